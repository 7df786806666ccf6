# ===========================================================================
# count_instances.tcl  instances and cell area of lkc by kind
# ===========================================================================

if {![info exists ::env(CHECK_DB)]} {
    set ::env(CHECK_DB) build/lkc/5_place.odb
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

proc is_sequential {master} {
    return [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]
}

proc is_clock_gate {master} {
    return [regexp {^sg13g2_s?lgcp} [$master getName]]
}

# ---------------------------------------------------------------------------
# Kind of each instance
# ---------------------------------------------------------------------------

# Buffers and inverters are told apart by the name prefix that each tool
# gives them. Synthesis names its cells _N_ and keeps the hierarchy path
# only in register names, from which the tie cells of repair_tie_fanout
# take theirs.
proc tie_load {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[$master isBlock]} {
                return "at SRAM pins"
            }
            if {[is_sequential $master]} {
                return "at flop [[$load getMTerm] getName] pins"
            }
        }
    }
    return "at other pins"
}

proc ties_only_spares {inst} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            if {![string match spare_g* [[$load getInst] getName]]} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

proc kind_of {inst} {
    set master [$inst getMaster]
    set cell   [$master getName]
    set name   [$inst getName]
    set type   [$master getType]

    if {[$master isBlock]} {
        return [list macros $cell]
    }
    if {[string match spare_g* $name]} {
        return [list spares $cell]
    }
    if {$type eq "CORE_SPACER"} {
        return [list "fill and tap" fill]
    }
    if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        return [list "fill and tap" "tap and end cells"]
    }
    if {$type eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* $cell]} {
        return [list "antenna diodes" $cell]
    }
    if {[regexp {^sg13g2_s?df} $cell]} {
        return [list flops [expr {[string match sg13g2_sdf* $cell] ? "scan flops" : "flops without scan"}]]
    }
    if {[regexp {^sg13g2_dl[hl]} $cell]} {
        return [list flops latches]
    }
    if {[is_clock_gate $master]} {
        return [list "clock gates" $cell]
    }
    if {[string match sg13g2_tie* $cell]} {
        if {[ties_only_spares $inst]} {
            return [list spares "tie cells of spares only"]
        }
        return [list "tie cells" [tie_load $inst]]
    }
    if {[regexp {^hold\d+$} $name]} {
        return [list "hold repair" $cell]
    }
    if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
        if {[regexp {^(clkbuf|clkload|delaybuf)|_clock_lead$} $name]} {
            set origin "clock tree (clkbuf, clkload, delaybuf, SRAM lead)"
        } elseif {[regexp {^(input|output)\d+$|^scan_out_buffer_} $name]} {
            set origin "port buffers (input, output)"
        } elseif {[regexp {^place\d+$} $name]} {
            set origin "placement repair (place)"
        } elseif {[regexp {^(fanout|wire|max_length|max_cap|rebuffer|split|load_slew)\d+$} $name]} {
            set origin "design and timing repair (fanout, wire, rebuffer ...)"
        } elseif {[regexp {^_\d+_$} $name]} {
            set origin "synthesis (ABC)"
        } else {
            set origin "other"
        }
        return [list "buffers and inverters" $origin]
    }
    if {[regexp {^_\d+_$} $name]} {
        return [list "other logic" synthesis]
    }
    return [list "other logic" "added or renamed by a repair step"]
}

set order {flops "clock gates" "tie cells" "buffers and inverters" "hold repair"
           "antenna diodes" macros "other logic" spares "fill and tap"}
foreach kind $order {
    set count($kind) 0
    set cell_area($kind) 0.0
    set parts($kind) {}
    set part_area($kind) {}
}

set total 0
set total_area 0.0
foreach inst [$block getInsts] {
    lassign [kind_of $inst] kind part
    set size [area $inst]
    incr count($kind)
    set cell_area($kind) [expr {$cell_area($kind) + $size}]
    dict incr parts($kind) $part
    if {![dict exists $part_area($kind) $part]} {
        dict set part_area($kind) $part 0.0
    }
    dict set part_area($kind) $part [expr {[dict get $part_area($kind) $part] + $size}]
    incr total
    set total_area [expr {$total_area + $size}]
}

# ---------------------------------------------------------------------------
# Complex multipliers
# ---------------------------------------------------------------------------

# Every instance of lkc_complex_multiplier holds a product register p_re,
# so its path is the prefix of those register names. The product logic
# itself is flat, so it is counted as the combinational fan-in of the
# register data pins, back to any register, macro or port.
set multiplier_flops {}
foreach inst [$block getInsts] {
    if {![is_sequential [$inst getMaster]]} continue
    if {[regexp {^(.*)\.p_re\\?\[} [$inst getName] -> path]} {
        dict set multiplier_flops $path {}
    }
}
foreach inst [$block getInsts] {
    if {![is_sequential [$inst getMaster]]} continue
    foreach path [dict keys $multiplier_flops] {
        if {[string first "$path." [$inst getName]] == 0} {
            dict lappend multiplier_flops $path $inst
        }
    }
}

proc fan_in_cone {flops} {
    set cells {}
    set seen_nets {}
    set pending {}
    foreach flop $flops {
        set data [$flop findITerm D]
        if {$data ne "NULL" && [$data getNet] ne "NULL"} {
            lappend pending [$data getNet]
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen_nets $net]} continue
        dict set seen_nets $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[$master isBlock] || [is_sequential $master] || [is_clock_gate $master]} continue
            if {[dict exists $cells $driver]} continue
            dict set cells $driver 1
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return [dict keys $cells]
}

# Logic depth in cells, from a register, macro or port to a register's D
proc cell_depth {inst} {
    if {[dict exists $::depth $inst]} {
        return [dict get $::depth $inst]
    }
    set deepest 0
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach iterm [[$input getNet] getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[$master isBlock] || [is_sequential $master] || [is_clock_gate $master]} continue
            set deepest [expr {max($deepest, [cell_depth $driver])}]
        }
    }
    dict set ::depth $inst [expr {$deepest + 1}]
    return [expr {$deepest + 1}]
}

proc cone_depth {flops} {
    set deepest 0
    foreach flop $flops {
        set data [$flop findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
        foreach iterm [[$data getNet] getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[$master isBlock] || [is_sequential $master] || [is_clock_gate $master]} continue
            set deepest [expr {max($deepest, [cell_depth $driver])}]
        }
    }
    return $deepest
}

set depth  {}
set owners {}
dict for {path flops} $multiplier_flops {
    set levels($path) [cone_depth $flops]
    set named($path) 0
    set named_area($path) 0.0
    foreach inst [$block getInsts] {
        if {[string first "$path." [$inst getName]] == 0} {
            incr named($path)
            set named_area($path) [expr {$named_area($path) + [area $inst]}]
        }
    }
    set cone($path) [fan_in_cone $flops]
    foreach inst $cone($path) {
        dict incr owners $inst
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

puts "Instances of lkc in $::env(CHECK_DB)"
puts ""
puts [format "%-56s %8s %12s" Kind Count "Area (um2)"]
foreach kind $order {
    puts [format "%-56s %8d %12.1f" $kind $count($kind) $cell_area($kind)]
    if {[dict size $parts($kind)] < 2 && $kind ni {"tie cells" "buffers and inverters"}} continue
    foreach part [lsort [dict keys $parts($kind)]] {
        puts [format "  %-54s %8d %12.1f" $part [dict get $parts($kind) $part] [dict get $part_area($kind) $part]]
    }
}
puts [format "%-56s %8d %12.1f" total $total $total_area]
puts [format "%-56s %8d %12.1f" "total without fill and tap" \
    [expr {$total - $count(fill and tap)}] [expr {$total_area - $cell_area(fill and tap)}]]

puts ""
puts "Complex multipliers. Named instances are the registers and their tie cells"
puts "under the multiplier's path. The cone is the logic in front of those"
puts "registers, and a shared cell lies in the cone of more than one multiplier."
puts "Depth is the most cells on a path through the cone."
puts ""
puts [format "%-32s %6s %10s %6s %10s %6s %6s" Path Named "Area (um2)" Cone "Area (um2)" Shared Depth]
dict for {path flops} $multiplier_flops {
    set cone_area 0.0
    set shared 0
    foreach inst $cone($path) {
        set cone_area [expr {$cone_area + [area $inst]}]
        if {[dict get $owners $inst] > 1} {
            incr shared
        }
    }
    puts [format "%-32s %6d %10.1f %6d %10.1f %6d %6d" $path $named($path) $named_area($path) \
        [llength $cone($path)] $cone_area $shared $levels($path)]
}
if {![dict size $multiplier_flops]} {
    puts "no complex multiplier found"
    exit 1
}
