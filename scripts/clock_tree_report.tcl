# ===========================================================================
# clock_tree_report.tcl  the core clock tree of lkc, level by level
# ===========================================================================
#
# Reads one database of the flow (clock tree stage, global route or final)
# and reports the clk_core tree from its port: the cells of each level by
# kind and drive strength, their fanout, the wire of their output nets by
# layer, the arrival and delay per level at slow, the latest and earliest
# register, the register skew, the SRAM clock pins, the gated subtrees,
# the hold buffers and an estimate of the clock network power at typical.
#
#   REPORT_DB    database to read (required)
#   REPORT_SPEF  nominal SPEF of a routed database; its _slow and _fast
#                copies are read for those corners and the nominal one for
#                typical. Without it the wires are estimated from placement.
#   REPORT_OUT   file the report is written to (required)
#   REPORT_LABEL name of the run, written into the report
#
# Every object is found by query on the database: tree cells are the
# buffers, inverters and clock gates reached from the clk_core port, and a
# sink is any other pin that a tree net reaches. Names are read only to
# tell the tree builder's delay buffers (delaybuf*) and dummy loads
# (clkload*), the SRAM lead buffers (*_clock_lead) and hold buffers (holdN)
# apart, as the flow names them.
#
# Insertion delay is measured as the flow's clock tree check measures it:
# the late rising arrival at each register and SRAM clock pin from an
# ideal edge at the port, without OCV derates and without a driving cell.

foreach name {REPORT_DB REPORT_OUT} {
    if {![info exists ::env($name)]} {
        puts "Error: $name is not set"
        exit 1
    }
}
set label [expr {[info exists ::env(REPORT_LABEL)] ? $::env(REPORT_LABEL) : [file tail $::env(REPORT_DB)]}]

source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] .. flow wire_query.tcl]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# ---------------------------------------------------------------------------
# Corners, libraries and parasitics
# ---------------------------------------------------------------------------

define_corners slow fast typ
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   _typ_1p20V_25C}
}
dict for {corner names} $corner_libs {
    lassign $names cells suffix
    read_liberty -corner $corner $platform_dir/lib/$cells.lib
    foreach master $sram_masters {
        read_liberty -corner $corner $sram_dir/lib/$master$suffix.lib
    }
}
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Wire estimates as the flow makes them: the fitted RC, with capacitance at
# 1.12 of nominal at slow and 0.88 at fast
set corner_cap_scale {slow 1.12 fast 0.88 typ 1.0}
set channel [open [file join [file dirname [info script]] .. flow wire_rc.tcl]]
set rc_lines [split [read $channel] \n]
close $channel
dict for {corner scale} $corner_cap_scale {
    foreach line $rc_lines {
        if {![regexp {^(set_layer_rc -layer|set_wire_rc) .*-capacitance (\S+)} $line -> unused cap]} continue
        regsub -- {-capacitance \S+} $line "-capacitance [expr {$cap * $scale}] -corner $corner" line
        eval $line
    }
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc

if {[info exists ::env(REPORT_SPEF)]} {
    set root [file rootname $::env(REPORT_SPEF)]
    foreach {corner file} [list slow ${root}_slow.spef fast ${root}_fast.spef typ $::env(REPORT_SPEF)] {
        if {![file exists $file]} {
            puts "Error: $file is missing"
            exit 1
        }
        read_spef -corner $corner $file
    }
    set wires "extracted ([file tail $::env(REPORT_SPEF)] and its corner copies)"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# The insertion delay is read as the SoC sees it: no derates, no driver
unset_timing_derate
foreach port {clk_core clk_smp clk_ring} {
    sta::set_drive_cell_cmd NULL NULL [get_ports $port] NULL 0 0 NULL rise_fall all
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc pin_of {iterm} {
    return [sta::find_pin [$iterm getName]]
}

# ---------------------------------------------------------------------------
# The tree from the port
# ---------------------------------------------------------------------------

proc tree_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    set name [$master getName]
    return [expr {[regexp {^sg13g2_(buf|inv)_} $name] || [is_clock_gate $master]}]
}

proc is_clock_gate {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] eq "GCLK"} { return 1 }
    }
    return 0
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Kind of a tree cell
proc kind_of {inst sinks tree_loads} {
    set name [$inst getName]
    if {[is_clock_gate [$inst getMaster]]} { return "clock gate" }
    if {[string match delaybuf* $name]} { return "delay buffer" }
    if {[string match clkload* $name]}  { return "dummy load" }
    if {[string match *_clock_lead $name]} { return "SRAM lead buffer" }
    if {$sinks == 0 && $tree_loads == 0} { return "dummy load" }
    if {$sinks > 0} { return "leaf buffer" }
    if {$tree_loads == 1} { return "distance buffer" }
    return "fanout buffer"
}

set kinds_order {"delay buffer" "distance buffer" "fanout buffer" "leaf buffer" "clock gate" "SRAM lead buffer" "dummy load"}

# Breadth-first walk from a clock port; each tree cell gets its level (the
# root buffer is level 1), its kind and the gate whose subtree it lies in.
# Returns the cells as {inst {level kind gate fanout input output}} and the
# sink pins as {iterm level gate}.
proc walk_tree {port} {
    set block [ord::get_db_block]
    set front [list [list [[$block findBTerm $port] getNet] 0 ""]]
    set cells {}
    set sink_pins {}
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net level gate
            foreach iterm [loads_of $net] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
                if {![tree_cell $inst]} {
                    lappend sink_pins [list $iterm $level $gate]
                    continue
                }
                set output [output_of $inst]
                set out_net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
                set sinks 0
                set tree_loads 0
                set fanout 0
                if {$out_net ne "NULL"} {
                    foreach load [loads_of $out_net] {
                        if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
                        incr fanout
                        if {[tree_cell [$load getInst]]} { incr tree_loads } else { incr sinks }
                    }
                }
                set kind [kind_of $inst $sinks $tree_loads]
                set own_gate $gate
                if {$kind eq "clock gate"} { set own_gate [$inst getName] }
                dict set cells $inst [list [expr {$level + 1}] $kind $gate $fanout $iterm $output]
                if {$out_net ne "NULL"} {
                    lappend next [list $out_net [expr {$level + 1}] $own_gate]
                }
            }
        }
        set front $next
    }
    return [list $cells $sink_pins]
}

lassign [walk_tree clk_core] cells sink_pins

# ---------------------------------------------------------------------------
# Gather
# ---------------------------------------------------------------------------

set lines {}
proc out {text} { lappend ::lines $text }

proc fmt_ns {value} {
    if {$value eq ""} { return "-" }
    return [format %.3f $value]
}

set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set max_level 0
dict for {inst info} $cells {
    lassign $info level kind gate fanout input output
    set max_level [expr {max($max_level, $level)}]
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr level_count $level
    dict incr level_kind $level,$kind
    dict incr level_master $level,[$master getName]
    dict incr kind_count $kind
    if {![info exists kind_area($kind)]} { set kind_area($kind) 0.0 }
    set kind_area($kind) [expr {$kind_area($kind) + $area}]
    dict incr kind_master $kind,[$master getName]
    lappend level_fanout($level) $fanout
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        dict for {layer length} [wire_by_layer [$output getNet]] {
            if {![info exists level_wire($level,$layer)]} { set level_wire($level,$layer) 0.0 }
            set level_wire($level,$layer) [expr {$level_wire($level,$layer) + $length}]
        }
    }
    set in_time  [late_arrival [pin_of $input] slow]
    set out_time [expr {$output eq "NULL" ? "" : [late_arrival [pin_of $output] slow]}]
    if {$in_time ne ""} {
        lappend level_in($level) $in_time
        if {$out_time ne ""} {
            lappend level_delay($level) [expr {$out_time - $in_time}]
        }
    }
}

proc stats {values} {
    if {![llength $values]} { return {- - -} }
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

out "Core clock tree of $label"
out ""
out "Database: [file tail $::env(REPORT_DB)], wires $wires."
out "Arrivals: late rising edge of clk_core from an ideal edge at the port, no"
out "OCV derates, no driving cell, in ns."
out ""

out "By level (level 1 is the root buffer; sinks are counted at the level of"
out "the cell that drives them)"
out ""
set header [format "%-5s %5s  %-52s %-34s %-15s %-32s %-17s %s" level cells kinds masters "fanout min/mean/max" "wire um M2/M3/M4/M5" "input arr. slow" "cell delay slow"]
out $header
for {set level 1} {$level <= $max_level} {incr level} {
    if {![dict exists $level_count $level]} continue
    set kinds {}
    foreach kind $kinds_order {
        if {[dict exists $level_kind $level,$kind]} { lappend kinds "[dict get $level_kind $level,$kind] [string map {" buffer" "" " " _} $kind]" }
    }
    set masters {}
    dict for {key count} $level_master {
        lassign [split $key ,] key_level master
        if {$key_level == $level} { lappend masters "$count [string map {sg13g2_ {}} $master]" }
    }
    lassign [stats $level_fanout($level)] fmin fmean fmax
    set wire {}
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        lappend wire [expr {[info exists level_wire($level,$layer)] ? round($level_wire($level,$layer)) : 0}]
    }
    lassign [stats [expr {[info exists level_in($level)] ? $level_in($level) : {}}]] imin imean imax
    lassign [stats [expr {[info exists level_delay($level)] ? $level_delay($level) : {}}]] dmin dmean dmax
    out [format "%-5d %5d  %-52s %-34s %-15s %-32s %-17s %s" $level [dict get $level_count $level] \
        [join $kinds ", "] [join [lsort $masters] ", "] [format "%d/%.1f/%d" $fmin $fmean $fmax] [join $wire /] \
        "[fmt_ns $imin]-[fmt_ns $imax]" "[fmt_ns $dmin]/[fmt_ns $dmean]/[fmt_ns $dmax]"]
}
out ""

out "By kind (cells of the clk_core tree; area in um2)"
out ""
set total_cells 0
set total_area  0.0
foreach kind $kinds_order {
    if {![dict exists $kind_count $kind]} continue
    set masters {}
    dict for {key count} $kind_master {
        lassign [split $key ,] key_kind master
        if {$key_kind eq $kind} { lappend masters "$count [string map {sg13g2_ {}} $master]" }
    }
    out [format "%-18s %6d %10.1f   %s" $kind [dict get $kind_count $kind] $kind_area($kind) [join [lsort $masters] ", "]]
    incr total_cells [dict get $kind_count $kind]
    set total_area [expr {$total_area + $kind_area($kind)}]
}
out [format "%-18s %6d %10.1f" total $total_cells $total_area]
out ""

# Sinks: registers and SRAM clock pins
set reg_times   {slow {} fast {}}
set sram_report {}
foreach corner {slow fast} {
    set latest  {0.0 ""}
    set earliest {1e9 ""}
    foreach item $sink_pins {
        lassign $item iterm level gate
        set inst [$iterm getInst]
        set pin  [pin_of $iterm]
        set time [late_arrival $pin $corner]
        if {$time eq ""} continue
        if {[[$inst getMaster] isBlock]} {
            dict set sram_report [$iterm getName] $corner $time
            if {$time > [lindex $latest 0]} { set latest [list $time [$iterm getName]] }
            continue
        }
        if {![[$inst getMaster] isSequential]} continue
        dict lappend reg_times $corner $time
        if {$time > [lindex $latest 0]}   { set latest   [list $time [$iterm getName]] }
        if {$time < [lindex $earliest 0]} { set earliest [list $time [$iterm getName]] }
        if {$corner eq "slow"} {
            dict incr sink_level $level
        }
    }
    set regs [dict get $reg_times $corner]
    lassign [stats $regs] rmin rmean rmax
    set summary($corner) [list $latest $earliest $rmin $rmean $rmax [llength $regs]]
}

out "Sinks at slow and fast"
out ""
foreach corner {slow fast} {
    lassign $summary($corner) latest earliest rmin rmean rmax count
    out [format "%-4s latest register or SRAM pin %.3f  %s" $corner {*}$latest]
    out [format "%-4s earliest register pin       %.3f  %s" $corner {*}$earliest]
    out [format "%-4s register pins %d: mean %.3f, skew (latest - earliest register) %.3f" $corner $count $rmean [expr {$rmax - $rmin}]]
}
set levels {}
foreach level [lsort -integer [dict keys $sink_level]] { lappend levels "[dict get $sink_level $level] behind $level" }
out "register pins by number of tree cells ahead of them: [join $levels {, }]"
out ""
out "SRAM clock pins (arrival slow / fast, lead = register mean - arrival)"
dict for {name times} $sram_report {
    set slow_time [dict get $times slow]
    set fast_time [expr {[dict exists $times fast] ? [dict get $times fast] : ""}]
    out [format "  %-64s %.3f / %s  lead slow %.3f" $name $slow_time [fmt_ns $fast_time] [expr {[lindex $summary(slow) 3] - $slow_time}]]
}
out ""

# Gated subtrees
out "Clock gates: level, cells of their subtree, register pins, arrival at GCLK slow"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $cells]] {
    lassign [dict get $cells $inst] level kind gate fanout input output
    if {$kind ne "clock gate"} continue
    set subtree 0
    dict for {other info} $cells {
        if {[lindex $info 2] eq [$inst getName]} { incr subtree }
    }
    set regs 0
    foreach item $sink_pins {
        if {[lindex $item 2] eq [$inst getName]} { incr regs }
    }
    out [format "  %-60s level %2d  %4d cells  %4d sinks  GCLK %s" [$inst getName] $level $subtree $regs [fmt_ns [late_arrival [pin_of $output] slow]]]
}
out ""

# Hold buffers and clock tree cells of every clock, as the instance count
# groups them by name
set hold_count 0
set hold_area  0.0
set named_count 0
set named_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]] && [regexp {^(clkbuf|clkload|delaybuf)|_clock_lead$} [$inst getName]]} {
        incr named_count
        set named_area [expr {$named_area + $area}]
    }
}
out [format "hold buffers %d, %.1f um2" $hold_count $hold_area]
out [format "clock tree cells of all three clocks (clkbuf, clkload, delaybuf, SRAM lead): %d, %.1f um2" $named_count $named_area]
out ""

# ---------------------------------------------------------------------------
# Clock network power at typical
# ---------------------------------------------------------------------------

# The clock pins toggle at their clock's rate from the SDC. Data nets,
# clock gate enables included, keep the tool's default activity, so this
# is an estimate for comparing trees, not the workload figure.
set scene [sta::find_scene typ]
set network_power {}
foreach port {clk_core clk_smp clk_ring} {
    set power 0.0
    foreach inst [dict keys [lindex [walk_tree $port] 0]] {
        set power [expr {$power + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]}]
    }
    dict set network_power $port [expr {$power * 1e3}]
}
set network_total [tcl::mathop::+ {*}[dict values $network_power]]
out [format "clock network power estimate at typical: %.3f mW (clk_core %.3f, clk_smp %.3f, clk_ring %.3f;" $network_total \
    [dict get $network_power clk_core] [dict get $network_power clk_smp] [dict get $network_power clk_ring]]
out "  internal power of the cells and switching of the nets they drive; clock rates from the SDC, other"
out "  activity at the tool's default)"

set channel [open $::env(REPORT_OUT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
