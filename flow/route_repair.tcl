# ===========================================================================
# route_repair.tcl  reroute of nets with router wire faults, narrow gaps
#                   between their own shapes, or wires that the extraction
#                   reads as open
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

# The extraction that the stage before wrote from the same wires is read
# for the nets it found open
set input_spef [file rootname $::env(IN_DB)]_slow.spef
if {![file exists $input_spef]} {
    error "no extraction of the input database: $input_spef"
}
read_spef -corner slow $input_spef
set found [concat [router_fault_nets] [narrow_gap_nets] [open_extraction_nets]]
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

    # A net that the extraction read as open comes back with the same
    # crossing when it is simply routed again (const_lo_9 of candidate S30),
    # so the longest arm of each of its crossings is blocked on its layer
    # for this route, beyond the spacing from the crossing and from the
    # arm's end, and the router must take that stretch another way.
    set blocked {}
    foreach fault $found {
        lassign $fault name - kind
        if {$kind ne "open_extraction"} continue
        foreach crossing [net_crossings [$block findNet $name]] {
            lassign $crossing layer_name x y arms
            set layer  [[ord::get_db_tech] findLayer $layer_name]
            set half   [expr {[$layer getWidth] / 2}]
            set keep   [expr {[$layer getWidth] + [$layer getSpacing]}]
            set length [tcl::mathfunc::max {*}$arms]
            set arm    [lsearch -exact $arms $length]
            if {$length < 3 * $keep} {
                puts "crossing of $name at $x $y: no arm long enough to block"
                continue
            }
            lassign [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] x0 y0 x1 y1
            switch -- $arm {
                0 { set x0 [expr {$x + $keep}]; set x1 [expr {$x + $length - $keep}] }
                1 { set x0 [expr {$x - $length + $keep}]; set x1 [expr {$x - $keep}] }
                2 { set y0 [expr {$y + $keep}]; set y1 [expr {$y + $length - $keep}] }
                3 { set y0 [expr {$y - $length + $keep}]; set y1 [expr {$y - $keep}] }
            }
            lappend blocked [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
            puts "crossing of $name at $x $y on $layer_name: arm [lindex {east west north south} $arm] blocked from $x0 $y0 to $x1 $y1"
        }
    }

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
    foreach obstruction $blocked {
        odb::dbObstruction_destroy $obstruction
    }
}

# ---------------------------------------------------------------------------
# Faults left, antennas and timing
# ---------------------------------------------------------------------------

set left [router_fault_nets]
if {[close_grid_jogs $left]} {
    set left [router_fault_nets]
}
set left [concat $left [narrow_gap_nets]]

set antenna_nets [check_antennas -report_file $report_dir/${stage}_antenna.rpt]

write_db $::env(OUT_DB)
set spef_file [file rootname $::env(OUT_DB)].spef
extract_corner_parasitics $spef_file

set left [concat $left [open_extraction_nets]]
write_faults $report_dir/${stage}_left.rpt $left
set channel [open [file rootname $::env(OUT_DB)]_faults.txt w]
puts $channel "[llength $found] [llength $left]"
close $channel
puts "router wire faults left: [llength $left]"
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
