# ===========================================================================
# pick_spare_changes.tcl  trial change list of gates moved onto spares
# ===========================================================================

# Finds, in a routed database, gates and one register that a spare of the
# same master within reach can take over, in three parts of the block, and
# writes the change list that moves each of them onto its spare. The picks
# depend only on the database, so the list can be written again on another
# release.

source flow/common.tcl

read_db $::env(PICK_DB)
set ::clock_tree_built 1
prepare_timing constraints/func.sdc
if {[info exists ::env(PICK_SPEF)]} {
    read_spef -corner slow $::env(PICK_SPEF)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A spare is taken within this distance (um, Manhattan, centre to centre)
set reach 60.0

# Gates next to the west delay SRAMs are those within this distance (um)
# of either macro's outline
set west_reach 250.0

set spare_masters {sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1
                   sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_buf_4}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]
}

proc by_name {instances} {
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $instances
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            return 1
        }
    }
    return 0
}

# Nets of the clock trees: every net that reaches a clock pin through
# buffers, inverters and clock gates
proc clock_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GATE}} {
                if {[$iterm getNet] ne "NULL"} {
                    dict set nets [$iterm getNet] 1
                }
            }
        }
    }
    set pending [dict keys $nets]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv|slgcp)} [[$driver getMaster] getName]]} continue
            foreach input [$driver getITerms] {
                set input_net [$input getNet]
                if {[$input isInputSignal] && $input_net ne "NULL" && ![dict exists $nets $input_net]} {
                    dict set nets $input_net 1
                    lappend pending $input_net
                }
            }
        }
    }
    return $nets
}
set clock_net_set [clock_nets]

# ---------------------------------------------------------------------------
# Spares and candidates
# ---------------------------------------------------------------------------

# A spare is free while its output is open
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        lappend spares $inst
    }
}
set free_spares {}
foreach inst [by_name $spares] {
    set output [output_iterm $inst]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} {
        dict lappend free_spares [[$inst getMaster] getName] $inst
    }
}
if {![dict size $free_spares]} {
    error "$::env(PICK_DB) holds no free spare"
}

# A gate can be moved when its master has spares, it is no spare, tie or
# clock tree cell, and no input of it is tied
proc movable {inst} {
    if {[string match spare_g* [$inst getName]] || [$inst isDoNotTouch]} {
        return 0
    }
    if {[[$inst getMaster] getName] ni $::spare_masters} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {$net eq "NULL"} {
            return 0
        }
        if {[dict exists $::clock_net_set $net] && [[$iterm getMTerm] getName] ne "CLK"} {
            return 0
        }
        if {[$iterm isInputSignal] && [is_tie_net $net]} {
            return 0
        }
    }
    return 1
}

# Nets of more pins than this (resets, scan enable) are not followed
set fanout_limit 16

proc followed {net} {
    expr {$net ne "NULL" && ![dict exists $::clock_net_set $net]
          && [llength [$net getITerms]] <= $::fanout_limit && ![is_tie_net $net]}
}

# Instances that share the data input or output net of a register whose
# name has the prefix
proc next_to_registers {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential] || ![string match $prefix* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getName] ni {D Q} || ![followed $net]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {![[$neighbour getMaster] isSequential]} {
                    dict set found $neighbour 1
                }
            }
        }
    }
    return [dict keys $found]
}

# ---------------------------------------------------------------------------
# Parts
# ---------------------------------------------------------------------------

# FFT gates beside the west delay SRAMs
set west_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_delay_bf2ii?\.} [$inst getName]]} {
        lappend west_macros [$inst getBBox]
    }
}
if {[llength $west_macros] != 2} {
    error "found [llength $west_macros] west delay SRAMs, not 2"
}
set fft_west {}
foreach inst [next_to_registers u_fft.] {
    lassign [center $inst] x y
    foreach box $west_macros {
        set dx [expr {max(0.0, double([$box xMin]) / $dbu - $x, $x - double([$box xMax]) / $dbu)}]
        set dy [expr {max(0.0, double([$box yMin]) / $dbu - $y, $y - double([$box yMax]) / $dbu)}]
        if {$dx + $dy <= $west_reach} {
            lappend fft_west $inst
            break
        }
    }
}

# Gates of the worst paths from the table access's code word to the
# leakage product's saved real part
set critical {}
set ends [find_timing_paths -path_delay max -from [get_cells u_canceller.u_table_access.code_word*] \
              -to [get_cells u_canceller.u_leakage.re_saved*] -group_path_count 20 -endpoint_path_count 2]
if {![llength $ends]} {
    error "no timing path from code_word to re_saved"
}
foreach end $ends {
    foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
            dict set critical $inst 1
        }
    }
}
set critical [dict keys $critical]

# Ring node gates, and one of its registers whose two levels of fan-in
# and fan-out reach only registers of the ring node, so that no crossing
# or synchroniser changes its register names
set ring [next_to_registers u_ring_node.]

proc registers_near {inst depth} {
    set found {}
    set frontier [list $inst]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach here $frontier {
            foreach iterm [$here getITerms] {
                set net [$iterm getNet]
                if {[[$here getMaster] isSequential] && [[$iterm getMTerm] getName] ni {D Q}} continue
                if {![followed $net]} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $here} continue
                    if {[[$neighbour getMaster] isSequential] || [[$neighbour getMaster] isBlock]} {
                        dict set found $neighbour 1
                    } else {
                        lappend next $neighbour
                    }
                }
            }
        }
        set frontier [lsort -unique $next]
    }
    return [dict keys $found]
}

set ring_registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_ring_node.* $name] || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
    if {[regexp {sync|meta} $name]} continue
    set inside 1
    foreach register [registers_near $inst 2] {
        if {![string match u_ring_node.* [$register getName]] || [regexp {sync|meta} [$register getName]]} {
            set inside 0
            break
        }
    }
    if {$inside} {
        lappend ring_registers $inst
    }
}

# ---------------------------------------------------------------------------
# Pairs
# ---------------------------------------------------------------------------

# The candidates of a part, nearest spare first and by name at equal
# distance, each spare taken once
set taken {}
proc pick {candidates count} {
    set pairs {}
    foreach inst [by_name $candidates] {
        if {![movable $inst] || [dict exists $::taken $inst]} continue
        set master [[$inst getMaster] getName]
        if {![dict exists $::free_spares $master]} continue
        lassign [center $inst] x y
        foreach spare [dict get $::free_spares $master] {
            if {[dict exists $::taken $spare]} continue
            lassign [center $spare] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance <= $::reach} {
                lappend pairs [list $distance [$inst getName] $inst $spare]
            }
        }
    }
    set picked {}
    foreach pair [lsort -real -index 0 [lsort -index 1 $pairs]] {
        lassign $pair distance name inst spare
        if {[dict exists $::taken $inst] || [dict exists $::taken $spare]} continue
        dict set ::taken $inst 1
        dict set ::taken $spare 1
        lappend picked [list $inst $spare $distance]
        if {[llength $picked] == $count} break
    }
    if {[llength $picked] < $count} {
        error "found [llength $picked] of $count cells with a free spare within $::reach um"
    }
    return $picked
}

set parts [list \
    "FFT beside the west delay SRAMs" [pick $fft_west 2] \
    "code_word to re_saved paths"     [pick $critical 2] \
    "ring node"                       [pick $ring 2] \
    "ring node register"              [pick $ring_registers 1]]

# ---------------------------------------------------------------------------
# Change list
# ---------------------------------------------------------------------------

set channel [open $::env(PICK_OUT) w]
puts $channel "# Generated by scripts/pick_spare_changes.tcl from [file tail $::env(PICK_DB)]. Do not edit."
puts $channel "#"
puts $channel "# Each cell is moved onto a spare of its master: the spare takes its"
puts $channel "# input and output nets, its inputs are tied low and its output is left"
puts $channel "# open. A register's clock pin changes places with the spare's, and the"
puts $channel "# register and its spare exchange names."
dict for {part picked} $parts {
    puts $channel ""
    puts $channel "# $part"
    foreach entry $picked {
        lassign $entry inst spare distance
        set name       [$inst getName]
        set spare_name [$spare getName]
        puts $channel [format "# %s (%s) by %s, %.1f um" $name [[$inst getMaster] getName] $spare_name $distance]
        set spare_clock NULL
        if {[$spare findITerm CLK] ne "NULL"} {
            set spare_clock [[$spare findITerm CLK] getNet]
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
            puts $channel [format "%-11s %-56s %s" connect $spare_name/[$mterm getName] [[$iterm getNet] getName]]
        }
        set output [output_iterm $inst]
        puts $channel [format "%-11s %s" disconnect $name/[[$output getMTerm] getName]]
        puts $channel [format "%-11s %-56s %s" connect $spare_name/[[$output getMTerm] getName] [[$output getNet] getName]]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
            if {[$mterm getName] eq "CLK" && $spare_clock ne "NULL" && ![is_tie_net $spare_clock]} {
                puts $channel [format "%-11s %-56s %s" connect $name/CLK [$spare_clock getName]]
            } else {
                puts $channel [format "%-11s %-56s %s" tie $name/[$mterm getName] lo]
            }
        }
        if {[[$inst getMaster] isSequential]} {
            puts $channel [format "%-11s %-56s %s" exchange $name $spare_name]
        }
    }
}
close $channel
puts [exec cat $::env(PICK_OUT)]
