# ===========================================================================
# stitch.tcl  scan chains of lkc stitched by placement
# ===========================================================================

source flow/common.tcl

read_db $::env(IN_DB)

set block      [ord::get_db_block]
set site       [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set core       [$block getCoreArea]
set scan_en    [$block findNet scan_en]

# ---------------------------------------------------------------------------
# Scan flops and clock gates
# ---------------------------------------------------------------------------

# Spare flops are in no chain (specification section 8)
set flops {}
set gates {}
set spares 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_g* [$inst getName]]} {
        incr spares [[$inst getMaster] isSequential]
    } elseif {[string match sg13g2_sdf* $master]} {
        lappend flops $inst
    } elseif {[string match sg13g2_slgcp* $master]} {
        lappend gates $inst
    } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]} {
        error "[$inst getName] ($master) is a register without scan"
    }
}
puts [format "%-24s %6d" "scan flops" [llength $flops]]
puts [format "%-24s %6d" "clock gates" [llength $gates]]
puts [format "%-24s %6d" "spare flops, unchained" $spares]

# ---------------------------------------------------------------------------
# Clock domains
# ---------------------------------------------------------------------------

# Each clock port is followed forward through buffers, inverters and clock
# gates, so a gated register belongs to the domain of its gate's clock.
set domain {}
foreach clock {clk_core clk_smp clk_ring} {
    set nets [list [[$block findBTerm $clock] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                set pin    [[$iterm getMTerm] getName]
                if {[string match sg13g2_sdf* [$master getName]]} {
                    if {$pin ne "CLK"} {
                        error "clock $clock reaches [$inst getName]/$pin"
                    }
                    if {[dict exists $domain $inst] && [dict get $domain $inst] ne $clock} {
                        error "[$inst getName] is clocked by [dict get $domain $inst] and $clock"
                    }
                    dict set domain $inst $clock
                    continue
                }
                if {[string match sg13g2_slgcp* [$master getName]] && $pin ne "CLK"} continue
                if {[$master isBlock]} continue
                set inputs  0
                set outputs {}
                foreach other [$inst getITerms] {
                    set io [[$other getMTerm] getIoType]
                    if {$io eq "INPUT"} {
                        incr inputs
                    } elseif {$io eq "OUTPUT" && [$other getNet] ne "NULL"} {
                        lappend outputs [$other getNet]
                    }
                }
                if {$inputs == 1 || [string match sg13g2_slgcp* [$master getName]]} {
                    lappend next {*}$outputs
                } else {
                    error "clock $clock passes through logic at [$inst getName]"
                }
            }
        }
        set nets $next
    }
}
foreach inst $flops {
    if {![dict exists $domain $inst]} {
        error "no clock port reaches [$inst getName]"
    }
}

# ---------------------------------------------------------------------------
# Synchroniser stages
# ---------------------------------------------------------------------------

# A first stage (meta) is followed in its chain by its own second stage, so
# that its output feeds one register only and no chain can end on it.
set first_stage  {}
set second_stage {}
foreach inst $flops {
    if {![regexp {\.meta(\\\[[0-9]+\\\])?\$} [$inst getName]]} continue
    set partners {}
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [dict exists $domain [$load getInst]]} {
            lappend partners [$load getInst]
        }
    }
    if {[llength $partners] != 1} {
        error "synchroniser stage [$inst getName] feeds [llength $partners] registers"
    }
    if {[dict get $domain $inst] ne [dict get $domain [lindex $partners 0]]} {
        error "synchroniser stages of [$inst getName] lie in two clock domains"
    }
    dict set first_stage  $inst [lindex $partners 0]
    dict set second_stage [lindex $partners 0] $inst
}
puts [format "%-24s %6d" "synchroniser pairs" [dict size $first_stage]]

# ---------------------------------------------------------------------------
# Ordering
# ---------------------------------------------------------------------------

# Serpentine over bands of whole rows. A band height of sqrt(3 A / n), for
# n flops spread over an area A, balances the return at the end of each band
# against the zigzag inside it, which keeps the chain wire shortest.
proc serpentine {units} {
    set x_min 1e12
    set x_max -1e12
    set y_min 1e12
    set y_max -1e12
    foreach unit $units {
        set box [[lindex $unit 0] getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    set count 0
    foreach unit $units {
        incr count [llength $unit]
    }
    set height [expr {sqrt(3.0 * ($x_max - $x_min) * ($y_max - $y_min) / $count)}]
    set rows   [expr {max(1, int(round($height / $::row_height)))}]
    set band   [expr {$rows * $::row_height}]

    set keyed {}
    foreach unit $units {
        set box   [[lindex $unit 0] getBBox]
        set index [expr {([$box yMin] - [$::core yMin]) / $band}]
        set x     [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$index % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $index $x $unit]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]

    set ordered {}
    foreach item $keyed {
        lappend ordered [lindex $item 2]
    }
    return [list $rows $ordered]
}

# Splits ordered units into chains whose lengths differ by one at most. A
# pair that would overfill a chain changes place with the next single flop.
proc split_chains {units chains} {
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set result {}
    set position 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set target [expr {$total / $chains + ($chain < $total % $chains)}]
        set members {}
        while {[llength $members] < $target} {
            set unit [lindex $units $position]
            if {[llength $members] + [llength $unit] > $target} {
                set single [lsearch -start $position -exact -index 1 [lmap item $units {list $item [llength $item]}] 1]
                if {$single < 0} {
                    error "no single flop left to balance chain $chain"
                }
                set swapped [lindex $units $single]
                set units   [lreplace $units $single $single $unit]
                set units   [lreplace $units $position $position $swapped]
                set unit    $swapped
            }
            lappend members {*}$unit
            incr position
        }
        lappend result $members
    }
    return $result
}

set chain_ports {
    clk_core {0 1 2 3 4 5}
    clk_smp  {6}
    clk_ring {7}
}

set chains {}
dict for {clock ports} $chain_ports {
    set units {}
    foreach inst $flops {
        if {[dict get $domain $inst] ne $clock || [dict exists $second_stage $inst]} continue
        if {[dict exists $first_stage $inst]} {
            lappend units [list $inst [dict get $first_stage $inst]]
        } else {
            lappend units [list $inst]
        }
    }
    lassign [serpentine $units] rows ordered
    puts [format "%-24s %6d rows" "band of $clock" $rows]
    foreach port $ports members [split_chains $ordered [llength $ports]] {
        dict set chains $port [list $clock $members]
    }
}

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

foreach inst $flops {
    [$inst findITerm SCE] connect $scan_en
}
foreach inst $gates {
    set iterm [$inst findITerm SCE]
    if {[$iterm getNet] ne $scan_en} {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $scan_en
    }
}

# ---------------------------------------------------------------------------
# Chain links
# ---------------------------------------------------------------------------

# The RTL ties scan_out low, so the tie cell of each output is removed and
# a buffer joins the port to the net of the chain's last flop, as at every
# other data port.
set dbu [$block getDbUnitsPerMicron]
set port_buffer [[ord::get_db] findMaster sg13g2_buf_1]
dict for {port chain} $chains {
    lassign $chain clock members

    set link   [[$block findBTerm "scan_in\[$port\]"] getNet]
    set length 0
    set last   ""
    foreach inst $members {
        [$inst findITerm SCD] connect $link
        set output [$inst findITerm Q]
        set link   [$output getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $output connect $link
        }
        if {$last ne ""} {
            set from [$last getBBox]
            set to   [$inst getBBox]
            incr length [expr {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])}]
        }
        set last $inst
    }
    if {[dict exists $first_stage $last]} {
        error "chain $port ends on synchroniser stage [$last getName]"
    }

    set output [$block findBTerm "scan_out\[$port\]"]
    set tie    [$output getNet]
    $output disconnect
    foreach iterm [$tie getITerms] {
        set driver [$iterm getInst]
        if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
            error "scan_out\[$port\] is driven by [$driver getName], not a tie cell"
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tie

    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$port"]
    set net    [odb::dbNet_create $block [$output getName]]
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect $link
    [$buffer findITerm X] connect $net
    $output connect $net
    set pin [$output getBBox]
    $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED

    puts [format "chain %d  %-8s %5d flops  %8.0f um" $port $clock [llength $members] [expr {double($length) / $dbu}]]
}
global_connect

# ---------------------------------------------------------------------------
# Completeness
# ---------------------------------------------------------------------------

set open {}
foreach inst $flops {
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            lappend open [$inst getName]/$pin
        }
    }
}
if {[llength $open]} {
    error "[llength $open] scan pins are still open, first [lindex $open 0]"
}

# ---------------------------------------------------------------------------
# Chain description
# ---------------------------------------------------------------------------

set description [file join [file dirname $::env(OUT_DB)] scan_chains.txt]
set file [open $description w]
puts $file "# ==========================================================================="
puts $file "# scan_chains.txt  generated by flow/stitch.tcl"
puts $file "# ==========================================================================="
puts $file ""
puts $file [format "# %-6s %-12s %-12s %-10s %s" chain input output clock length]
dict for {port chain} $chains {
    lassign $chain clock members
    puts $file [format "chain  %-6d %-12s %-12s %-10s %d" $port "scan_in\[$port\]" "scan_out\[$port\]" $clock [llength $members]]
}
puts $file ""
puts $file "# chain position instance, from scan_in to scan_out"
dict for {port chain} $chains {
    set position 0
    foreach inst [lindex $chain 1] {
        puts $file [format "flop   %-6d %-6d %s" $port $position [$inst getName]]
        incr position
    }
}
close $file

# ---------------------------------------------------------------------------
# Shift mode constraints
# ---------------------------------------------------------------------------

prepare_timing constraints/shift.sdc
check_constraints

# ---------------------------------------------------------------------------
# Scan enable tree and legalization
# ---------------------------------------------------------------------------

# The resizer leaves a net under case analysis alone, so the case on scan_en
# is lifted for repair_design. Its tree would otherwise stay one net of about
# 4,900 loads.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

puts [format "%-24s %6d" "scan_en loads" [llength [$scan_en getITerms]]]

# ---------------------------------------------------------------------------
# Shift timing, ideal clocks
# ---------------------------------------------------------------------------

set_case_analysis 1 [get_ports scan_en]
estimate_parasitics -placement

report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack \
    -digits 3 > $report_dir/5_stitch_hold.rpt

set summary [open $report_dir/5_stitch.rpt w]
puts $summary [format "%-24s %10.3f ns" "shift setup WNS, slow" [sta::worst_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "shift hold WNS, fast"  [sta::worst_slack -min -corner fast]]
puts $summary [format "%-24s %10d"      "instances"              [llength [$block getInsts]]]
close $summary
puts [exec cat $report_dir/5_stitch.rpt]

write_db $::env(OUT_DB)
write_verilog [file rootname $::env(OUT_DB)].v
