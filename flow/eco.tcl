# ===========================================================================
# eco.tcl  timing ECO on the routed lkc
# ===========================================================================

source flow/common.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1

# A trial may time the block against other constraints
set sdc_file constraints/func.sdc
if {[info exists ::env(ECO_SDC)]} {
    set sdc_file $::env(ECO_SDC)
}
prepare_timing $sdc_file
pad_wide_cells

source flow/clock_route.tcl

set block [ord::get_db_block]
set stage [file rootname [file tail $::env(OUT_DB)]]

# The block keeps 0.25 ns of setup slack at sign-off. The changed nets
# are timed from their global route until they are routed, so setup is
# repaired to 0.30 ns and hold to 0.05 ns, and the stage runs in rounds
# (section 8 of the specification).
set setup_margin 0.30
set hold_margin  0.05

# ---------------------------------------------------------------------------
# Parasitics of the routed database
# ---------------------------------------------------------------------------

# Nets that repair changes are estimated from their global route with the
# fitted layer RC, and every other net keeps its extracted parasitics. The
# extraction was made in the session that wrote the database, since the
# router misreads the wires of a database extracted in its own session.
set spef_file [file rootname $::env(IN_DB)].spef
estimate_parasitics -global_routing
foreach corner [dict keys $corner_cap_scale] {
    read_spef -corner $corner [file rootname $spef_file]_$corner.spef
}

proc timing_figures {} {
    set near 0
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint -scenes slow] {
        if {[$end check_role] in {setup {output setup}} && [$end slack] < 0.25e-9} {
            incr near
        }
    }
    return [list \
        [sta::worst_slack -max -corner slow] \
        [sta::total_negative_slack -max -corner slow] \
        $near \
        [sta::worst_slack -min -corner slow] \
        [sta::worst_slack -min -corner fast]]
}

proc write_figures {file label figures} {
    lassign $figures setup tns near hold_slow hold_fast
    set channel [open $file a]
    puts $channel [format "%-24s %-28s %10.3f ns" $label "setup WNS, slow" $setup]
    puts $channel [format "%-24s %-28s %10.3f ns" $label "setup TNS, slow" $tns]
    puts $channel [format "%-24s %-28s %10d" $label "endpoints below 0.25 ns" $near]
    puts $channel [format "%-24s %-28s %10.3f ns" $label "hold WNS, slow" $hold_slow]
    puts $channel [format "%-24s %-28s %10.3f ns" $label "hold WNS, fast" $hold_fast]
    close $channel
}

set summary_file $report_dir/$stage.rpt
file delete $summary_file
write_figures $summary_file "routed, extracted" [timing_figures]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 > $report_dir/${stage}_setup_before.rpt

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

set masters_before {}
set places_before  {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set places_before  [$inst getName] [$inst getLocation]
}

# Only moves that change a cell's master or add a cell are allowed, since
# the reroute below takes the nets of those cells. Pin swaps and gate
# clones move loads between nets of cells whose master stays, and buffer
# removal merges nets, so their old wires would stay on the wrong pins.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -max_buffer_percent 1 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1

write_figures $summary_file "repaired, estimated" [timing_figures]

# ---------------------------------------------------------------------------
# Placement of the changed cells
# ---------------------------------------------------------------------------

set changed {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]
        || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every net of a changed cell loses its wires and is routed again
set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
check_placement -verbose

# ---------------------------------------------------------------------------
# Change list
# ---------------------------------------------------------------------------

set channel [open $report_dir/${stage}_changes.rpt w]
set resized   0
set displaced 0
set added     0
foreach inst $changed {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters_before $name]} {
        puts $channel [format "%-8s %-56s %-22s -> %s" resized $name [dict get $masters_before $name] $master]
        incr resized
        if {[dict get $places_before $name] ne [$inst getLocation]} {
            incr displaced
        }
    } else {
        puts $channel [format "%-8s %-56s %-22s" added $name $master]
        incr added
    }
}
set removed 0
dict for {name master} $masters_before {
    if {[$block findInst $name] eq "NULL"} {
        puts $channel [format "%-8s %-56s %s" removed $name $master]
        incr removed
    }
}
close $channel

set channel [open $summary_file a]
puts $channel [format "%-24s %-28s %10d" "change" "cells resized" $resized]
puts $channel [format "%-24s %-28s %10d" "change" "cells added" $added]
puts $channel [format "%-24s %-28s %10d" "change" "cells removed" $removed]
puts $channel [format "%-24s %-28s %10d" "change" "resized cells moved" $displaced]
puts $channel [format "%-24s %-28s %10d" "change" "nets rerouted" [dict size $rerouted]]
close $channel

# ---------------------------------------------------------------------------
# Route of the changed nets
# ---------------------------------------------------------------------------

source flow/route_wires.tcl
split_turns_before_extensions
route_with_trunks_fixed $report_dir/${stage}_drc.rpt
check_clock_trunks

# Written before extraction, which the router of the next stage would
# misread
write_db $::env(OUT_DB)

extract_corner_parasitics [file rootname $::env(OUT_DB)].spef
set figures [timing_figures]
write_figures $summary_file "rerouted, extracted" $figures

# What is left for another round: endpoints below the sign-off setup
# margin, and hold misses at either corner
lassign $figures setup tns near hold_slow hold_fast
set channel [open [file rootname $::env(OUT_DB)]_left.txt w]
puts $channel [expr {$near + ($hold_slow < 0) + ($hold_fast < 0)}]
close $channel
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 > $report_dir/${stage}_setup.rpt
report_checks -path_delay min -scenes {slow fast} -group_path_count 10 -sort_by_slack \
    -digits 3 > $report_dir/${stage}_hold.rpt
puts [exec cat $summary_file]
