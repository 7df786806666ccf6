# ===========================================================================
# cts.tcl  clock trees and post-tree timing repair of lkc
# ===========================================================================

source flow/common.tcl

read_db $::env(IN_DB)
prepare_timing constraints/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Clock routing layers
# ---------------------------------------------------------------------------

# The global router keeps nets that reach no register or macro clock pin on
# these layers, which holds every trunk net to Metal4 and Metal5.
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The SRAM clock pins come off the core net before the tree is built and
# are driven by a lead buffer each, which joins the tree ahead of the
# registers.
set core_net   [$block findNet clk_core]
set sram_pins  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $core_net} {
            dict lappend sram_pins $inst $iterm
            $iterm disconnect
        }
    }
}
puts "SRAM clock pins held back: [llength [concat {*}[dict values $sram_pins]]]"

# Each macro gets its own clock buffer in front of its clock pins, just
# outside the halo. Its input is joined to the tree as it is built.
set lead_buffers {}
dict for {macro iterms} $sram_pins {
    set box     [[lindex $iterms 0] getBBox]
    set pin_x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set name    [string map {. _ \\ {} [ _ ] _} [$macro getName]]
    set buffer  [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_clock_lead]
    set net     [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK

    set macro_box [$macro getBBox]
    if {2 * $pin_y < [$macro_box yMin] + [$macro_box yMax]} {
        set pin_y [expr {[$macro_box yMin] - 41 * $dbu}]
    } else {
        set pin_y [expr {[$macro_box yMax] + 41 * $dbu}]
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    dict set lead_buffers $macro $buffer
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# The trees are built from the placement (clock_tree.tcl and section 8 of
# the specification). A macro's lead buffer joins the core tree as a
# buffer of level 4, which puts the macro's clock pins about 0.55 ns at
# slow ahead of the register mean (run K18); at level 3 the lead came out
# at 0.36 to 0.41 ns (runs K15 and K19). Its drive strength, and its tap
# if need be, are then fitted to the lead below.
source flow/clock_tree.tcl
set lead_items {}
dict for {macro buffer} $lead_buffers {
    set input [$buffer findITerm A]
    lappend lead_items [list {*}[iterm_xy $input] $input]
}
build_port_tree clk_core core [dict create 4 $lead_items]
build_port_tree clk_smp  smp
build_port_tree clk_ring ring

pad_wide_cells
detailed_placement

# Clock gates
set gate_misses {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set loads 0
    set flops 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {[[[$iterm getInst] getMaster] isSequential]} {
            incr flops
        }
    }
    puts [format "%-64s %3d loads %3d flops" [$inst getName] $loads $flops]
    if {$flops > 6 || $loads > 8} {
        lappend gate_misses [$inst getName]
    }
}
if {[llength $gate_misses]} {
    error "clock gates over six flops or eight loads: $gate_misses"
}

# ---------------------------------------------------------------------------
# Propagated timing after the tree
# ---------------------------------------------------------------------------

# Port budgets move to the mean register arrival once the tree exists, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

size_clock_buffers
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# SRAM clock lead
# ---------------------------------------------------------------------------

# Arrival in ns at one corner, midway between early and late
proc arrival_at {pin corner} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $times clk_core $corner] * 1e9}]
}

# The lead is held to a window of 0.40 to 0.60 ns at this stage, well
# above the least lead of 0.36 ns that the specification derives from the
# SRAM hold slacks. Nothing binds a longer lead below the insertion delay
# (specification section 8), and routing moved the lead by up to 0.04 ns
# in earlier runs. Within the window the drive strength nearest the
# middle is taken.
set lead_target 0.50
set lead_window {0.40 0.60}

proc lead_in_window {lead} {
    lassign $::lead_window low high
    return [expr {$lead >= $low && $lead <= $high}]
}

# Clock buffers of the tree, the taps a macro buffer can hang on
set taps    {}
set pending [list $core_net]
while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        # Another macro's lead buffer is no tap
        if {[string match *_clock_lead [$inst getName]]} continue
        set output [$inst findITerm X]
        if {[$output getNet] eq "NULL"} continue
        lappend taps    $output
        lappend pending [$output getNet]
    }
}

proc lead_of {iterms} {
    set pin [sta::find_pin [[lindex $iterms 0] getName]]
    return [expr {[mean_clock_arrival clk_core slow] - [arrival_at $pin slow]}]
}

# Tap and drive strength of a macro's clock buffer. Taps within 300 um
# come first, since a long clock wire from a far tap came out up to 0.07 ns
# later once extracted than its estimate. The first guess assumes 0.15 ns
# through the buffer and its wires, and each tried pair is then timed.
proc fit_lead {buffer iterms} {
    global taps dbu lead_target
    set box   [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sram_target [expr {[mean_clock_arrival clk_core slow] - $lead_target}]

    foreach reach {300 700} {
        set candidates {}
        foreach tap $taps {
            if {[$tap getInst] eq $buffer} continue
            # A tap keeps the fanout limit of 8 with the lead buffer on it
            set others [llength [lsearch -all -not -exact [net_loads [$tap getNet]] [$buffer findITerm A]]]
            if {$others >= 8} continue
            lassign [[$tap getInst] getLocation] x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            if {$distance > $reach} continue
            set guess [expr {[arrival_at [sta::find_pin [$tap getName]] slow] + 0.15}]
            if {abs($guess - $sram_target) > 0.1} continue
            lappend candidates [list [expr {abs($guess - $sram_target)}] $tap $distance]
        }
        if {[llength $candidates]} break
    }
    if {![llength $candidates]} {
        puts "no other clock tap within 700 um fits the lead of [[[lindex $iterms 0] getInst] getName]; its tap stays"
        return
    }

    # The present tap and strength stand unless a candidate does better
    set input [$buffer findITerm A]
    set lead  [lead_of $iterms]
    set driver {}
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set best  [list [expr {abs($lead - $lead_target)}] $driver [[$buffer getMaster] getName] $lead 0]
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
        lassign $candidate unused tap distance
        $input disconnect
        $input connect [$tap getNet]
        foreach master {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8} {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set lead  [lead_of $iterms]
            set error [expr {abs($lead - $lead_target)}]
            if {![llength $best] || $error < [lindex $best 0]} {
                set best [list $error $tap $master $lead $distance]
            }
            if {$error < 0.01} break
        }
        if {[lindex $best 0] < 0.01} break
    }
    lassign $best error tap master lead distance
    $input disconnect
    $input connect [$tap getNet]
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    puts [format "%-56s tap %-36s %6.0f um  %s  lead %.3f ns" [[[lindex $iterms 0] getInst] getName] \
        [driver_name [$tap getNet]] $distance $master $lead]
}

proc driver_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return [$net getName]
}

# Drive strength of a lead buffer at its tap; the lead that it gives
proc fit_lead_master {buffer iterms} {
    global lead_target
    set best {}
    foreach master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set lead [lead_of $iterms]
        set error [expr {abs($lead - $lead_target)}]
        if {![llength $best] || $error < [lindex $best 0]} {
            set best [list $error $master $lead]
        }
    }
    lassign $best error master lead
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    puts [format "%-56s tap %-36s %s  lead %.3f ns" [[[lindex $iterms 0] getInst] getName] \
        [driver_name [[$buffer findITerm A] getNet]] $master $lead]
    return $error
}

# A lead outside the window at its tap in the tree is fitted over the
# taps as well
dict for {macro iterms} $sram_pins {
    set buffer [dict get $lead_buffers $macro]
    fit_lead_master $buffer $iterms
    if {![lead_in_window [lead_of $iterms]]} {
        fit_lead $buffer $iterms
    }
}

pad_wide_cells
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing repair at both corners
# ---------------------------------------------------------------------------

# Setup is repaired to the margin of 0.25 ns that the block keeps at
# sign-off, plus the mean optimism of this estimate on the worst paths
# (0.05 ns on run S26). See section 8 of the specification.
repair_design -cap_margin $data_cap_margin
repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin 0.30
# The extracted SRAM lead comes out up to 0.05 ns longer than the estimate,
# and the SRAM inputs need 0.9 ns of hold at slow, so hold is repaired with
# a wider margin than the 50 ps uncertainty alone would need.
repair_timing -hold -hold_margin 0.15 -max_buffer_percent 20

detailed_placement
estimate_parasitics -placement

# Repair moves the register mean, so leads outside the window are fitted
# again
dict for {macro iterms} $sram_pins {
    if {![lead_in_window [lead_of $iterms]]} {
        fit_lead [dict get $lead_buffers $macro] $iterms
    }
}

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 > $report_dir/6_cts_setup.rpt
report_checks -path_delay min -scenes {slow fast} -group_path_count 10 -sort_by_slack \
    -digits 3 > $report_dir/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/6_cts_electrical.rpt

set summary [open $report_dir/6_cts.rpt w]
puts $summary [format "%-32s %10.3f ns" "setup WNS, slow" [sta::worst_slack -max -corner slow]]
puts $summary [format "%-32s %10.3f ns" "setup TNS, slow" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "%-32s %10.3f ns" "hold WNS, slow"  [sta::worst_slack -min -corner slow]]
puts $summary [format "%-32s %10.3f ns" "hold WNS, fast"  [sta::worst_slack -min -corner fast]]
foreach corner {slow fast} {
    set latest 0.0
    foreach pin [sta::all_registers -clock_pins] {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $times clk_core $corner]} {
            set latest [expr {max($latest, [dict get $times clk_core $corner] * 1e9)}]
        }
    }
    puts $summary [format "%-32s %10.3f ns" "core insertion max, $corner" $latest]
    puts $summary [format "%-32s %10.3f ns" "core register mean, $corner" [mean_clock_arrival clk_core $corner]]
}
dict for {macro iterms} $sram_pins {
    set pin [sta::find_pin [[lindex $iterms 0] getName]]
    regsub {\.(u_sram\.)?u_macro$} [$macro getName] {} label
    puts $summary [format "%-32s %10.3f ns" "lead [lindex [split $label .] end], slow" \
        [expr {[mean_clock_arrival clk_core slow] - [arrival_at $pin slow]}]]
}
puts $summary [format "%-32s %10d" "instances" [llength [$block getInsts]]]
close $summary
puts [exec cat $report_dir/6_cts.rpt]

write_db $::env(OUT_DB)
