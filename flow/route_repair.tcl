# ===========================================================================
# route_repair.tcl  reroute of nets with router wire faults
# ===========================================================================

source flow/common.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
prepare_timing constraints/func.sdc
pad_wide_cells

source flow/clock_route.tcl
source flow/route_wires.tcl
source flow/route_faults.tcl

set block [ord::get_db_block]
set stage [file rootname [file tail $::env(OUT_DB)]]

proc write_faults {file_name faults} {
    set channel [open $file_name w]
    foreach fault $faults {
        puts $channel [format "%-48s %-7s %-15s %6.3f %10.3f %10.3f" {*}$fault]
    }
    close $channel
}

# ---------------------------------------------------------------------------
# Faults as routed
# ---------------------------------------------------------------------------

set found [router_fault_nets]
write_faults $report_dir/${stage}_found.rpt $found
puts "router wire faults found: [llength $found]"
foreach fault $found {
    puts [format "  %-48s %-7s %-15s %6.3f %10.3f %10.3f" {*}$fault]
}

# ---------------------------------------------------------------------------
# Reroute
# ---------------------------------------------------------------------------

# Only the faulty nets lose their wires. The trunks are fixed wires through
# the route, as in the antenna rounds, and each round is a session of its
# own for the same reason.
if {[llength $found]} {
    split_turns_before_extensions

    set names [lsort -unique [lmap fault $found {lindex $fault 0}]]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name is not in the database"
        }
        odb::dbWire_destroy [$net getWire]
    }
    puts "nets routed again: [llength $names]"

    route_with_trunks_fixed $report_dir/8_route_drc.rpt
    check_clock_trunks
}

# ---------------------------------------------------------------------------
# Faults left, antennas and timing
# ---------------------------------------------------------------------------

set left [router_fault_nets]
if {[close_grid_jogs $left]} {
    set left [router_fault_nets]
}
write_faults $report_dir/${stage}_left.rpt $left
set channel [open [file rootname $::env(OUT_DB)]_faults.txt w]
puts $channel "[llength $found] [llength $left]"
close $channel
puts "router wire faults left: [llength $left]"

set antenna_nets [check_antennas -report_file $report_dir/${stage}_antenna.rpt]

write_db $::env(OUT_DB)
set spef_file [file rootname $::env(OUT_DB)].spef
extract_corner_parasitics $spef_file
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $report_dir/${stage}_setup.rpt
report_checks -path_delay min -scenes {slow fast} -group_path_count 10 -sort_by_slack \
    -digits 3 > $report_dir/${stage}_hold.rpt

set summary [open $report_dir/$stage.rpt w]
puts $summary [format "%-24s %10d"      "faults found"    [llength $found]]
puts $summary [format "%-24s %10d"      "faults left"     [llength $left]]
puts $summary [format "%-24s %10.3f ns" "setup WNS, slow" [sta::worst_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "setup TNS, slow" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "hold WNS, slow"  [sta::worst_slack -min -corner slow]]
puts $summary [format "%-24s %10.3f ns" "hold WNS, fast"  [sta::worst_slack -min -corner fast]]
puts $summary [format "%-24s %10d"      "antenna nets"    $antenna_nets]
close $summary
puts [exec cat $report_dir/$stage.rpt]
