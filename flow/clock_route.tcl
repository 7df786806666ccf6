# ===========================================================================
# clock_route.tcl  clock trunks routed first on the clock layers
# ===========================================================================

# Called from route.tcl, which has read the SDC and set report_dir

source [file join [file dirname [info script]] wire_query.tcl]
source [file join [file dirname [info script]] route_wires.tcl]

proc clock_tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Wire written again with every path of the given wire type
proc set_wire_type {net type} {
    set steps {}
    foreach step [wire_steps [$net getWire] 0] {
        switch -- [lindex $step 0] {
            path - junction { lset step 2 $type }
            short           { lset step 3 $type }
        }
        lappend steps $step
    }
    write_wire_steps [$net getWire] $steps
    $net setWireType $type
}

# ---------------------------------------------------------------------------
# Trunk nets
# ---------------------------------------------------------------------------

# Nets reached from a clock port through buffers, inverters and clock gates
# whose loads are all buffers and inverters, antenna diodes aside
proc clock_trunk_nets {} {
    set block   [ord::get_db_block]
    set trunks  {}
    set pending {}
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            lappend pending [[$block findBTerm [get_name $port]] getNet]
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set loads 0
        set leaf  0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
            incr loads
            if {![clock_tree_cell $inst]} {
                set leaf 1
                if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {$loads && !$leaf} {
            lappend trunks $net
        }
    }
    return $trunks
}

# Stops on an unrouted trunk, and stops or reports a trunk with wires
# below the clock layers
proc check_clock_trunks {{report_file ""}} {
    set block [ord::get_db_block]
    set level [$block getMinLayerForClock]
    set trunks [clock_trunk_nets]
    set lines  {}
    foreach net $trunks {
        if {[$net getWire] eq "NULL"} {
            error "clock trunk [$net getName] is not routed"
        }
        set low [wires_below $net $level]
        if {[llength $low] && $report_file eq ""} {
            error "clock trunk [$net getName] has wires below the clock layers: [lindex $low 0]"
        }
        foreach wire $low {
            lappend lines "[$net getName] $wire"
        }
    }
    if {$report_file ne ""} {
        set channel [open $report_file w]
        puts $channel [format "%-40s %6d" "clock trunk nets" [llength $trunks]]
        puts $channel [format "%-40s %6d" "wire segments below the clock layers" [llength $lines]]
        foreach line $lines {
            puts $channel "  $line"
        }
        close $channel
        puts [exec cat $report_file]
    }
}

# ---------------------------------------------------------------------------
# Trunk pass
# ---------------------------------------------------------------------------

proc route_clock_trunks {} {
    set block  [ord::get_db_block]
    set tech   [ord::get_db_tech]
    set trunks [clock_trunk_nets]
    puts "clock trunk nets: [llength $trunks]"

    # Guides held back. The detailed router leaves a net without guides
    # alone, so the guides of every other net are kept aside.
    set trunk_set {}
    foreach net $trunks {
        dict set trunk_set $net 1
    }
    set held_guides {}
    foreach net [$block getNets] {
        if {[dict exists $trunk_set $net]} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend held_guides [list $net [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides
    }

    # With the clock layers as the whole routing range, the router reaches
    # the Metal1 buffer pins by via stacks alone. Macro pins below that
    # range are reported off grid (DRT-0418) in this pass, which does not
    # route them.
    set signal_bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
    set signal_top    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    set clock_bottom  [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
    set clock_top     [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
    set drc_report    $::report_dir/8_route_trunk_drc.rpt

    set_routing_layers -signal $clock_bottom-$clock_top
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    if {[file size $drc_report] > 0} {
        error "the clock trunk pass left violations, see $drc_report"
    }
    check_clock_trunks

    # Trunks left as routed wires are ripped up near violations in the full
    # pass and come back with Metal2 and Metal3 jogs, so they are fixed
    # until it ends.
    foreach net $trunks {
        set_wire_type $net FIXED
    }

    foreach entry $held_guides {
        lassign $entry net layer via_layer x0 y0 x1 y1 congested jumper to_term
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $to_term
    }
    set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top

    # The router keeps its own copy of the design between calls in a
    # session, and the full pass ran about forty times slower on the copy
    # left by the trunk pass. pin_access builds the copy again from the
    # database.
    pin_access
}

# ---------------------------------------------------------------------------
# Release
# ---------------------------------------------------------------------------

# repair_antennas stops on fixed clock wires (ANT-0016, cannot create wire),
# so the trunks go back to routed wires once the full pass is done. The
# router's copy is built again here as well, since the next detailed_route
# on the old copy removed every trunk wire.
proc release_clock_trunks {} {
    foreach net [clock_trunk_nets] {
        set_wire_type $net ROUTED
    }
    pin_access
}

# ---------------------------------------------------------------------------
# Detailed route round the trunks
# ---------------------------------------------------------------------------

# The detailed route of the later rounds (antenna, route repair, minimum
# area): whatever is unrouted or whose region the router takes up is
# routed, with the trunks held as fixed wires as in the full pass, in up to
# ROUTE_THREADS threads, and the session goes back to 4 threads after it.
proc route_with_trunks_fixed {drc_report} {
    set trunks [clock_trunk_nets]
    foreach net $trunks {
        set_wire_type $net FIXED
    }
    if {[info exists ::env(ROUTE_THREADS)]} {
        set_thread_count $::env(ROUTE_THREADS)
    }
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set_thread_count 4
    foreach net $trunks {
        set_wire_type $net ROUTED
    }
}
