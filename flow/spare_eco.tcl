# ===========================================================================
# spare_eco.tcl  metal-only change on the spare cells of lkc
# ===========================================================================

source flow/common.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
prepare_timing constraints/func.sdc

source flow/clock_route.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set stage [file rootname [file tail $::env(OUT_DB)]]

# Signals route on Metal1 to Metal5 only, so the grid on TopMetal1 and
# the SoC's TopMetal2 stay as they are
if {[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] ne "Metal5"} {
    error "the routing layers of $::env(IN_DB) end at\
        [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName], not Metal5"
}

# Tie rule of the specification (section 7)
set tie_fanout_limit   8
set tie_distance_limit 100.0
set tie_masters        {lo sg13g2_tielo hi sg13g2_tiehi}

# ---------------------------------------------------------------------------
# Timing of the start database
# ---------------------------------------------------------------------------

proc timing_figures {} {
    list \
        [sta::worst_slack -max -corner slow] \
        [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -max -corner fast] \
        [sta::worst_slack -min -corner slow] \
        [sta::worst_slack -min -corner fast]
}

set start_root [file rootname $::env(IN_DB)]
foreach corner [dict keys $corner_cap_scale] {
    read_spef -corner $corner ${start_root}_$corner.spef
}
set figures_before [timing_figures]

# ---------------------------------------------------------------------------
# Wires as the router writes them
# ---------------------------------------------------------------------------

# The start database was extracted before it was written, and extraction
# orders each wire into long paths with vias inside them, which the
# router misreads (its checker found 2,186 shorts, spacing and area
# markers in a 100 um window of release 1.3's final database, and none
# after this). Each wire is written again with one path for each
# segment, via and patch, as the router writes them, keeping its shapes.
proc write_router_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    set layer NULL
    set type  ROUTED
    set last  {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT {
                set layer [$decoder getLayer]
                set type  [$decoder getWireType]
                set last  {}
            } \
            $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
                if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                    set point [$decoder getPoint_ext]
                } else {
                    set point [$decoder getPoint]
                }
                if {[llength $last] && [lrange $point 0 1] ne [lrange $last 0 1]} {
                    lappend items [list segment $layer $type $last $point]
                }
                set last $point
            } \
            $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
                if {$opcode == $odb::dbWireDecoder_VIA} {
                    set via  [$decoder getVia]
                    set kind via
                } else {
                    set via  [$decoder getTechVia]
                    set kind tech_via
                }
                lappend items [list $kind [$via getBottomLayer] $type [lrange $last 0 1] $via]
                if {$layer eq [$via getBottomLayer]} {
                    set layer [$via getTopLayer]
                } else {
                    set layer [$via getBottomLayer]
                }
                set last [lrange $last 0 1]
            } \
            $odb::dbWireDecoder_RECT {
                set offsets {}
                set first [$decoder getJunctionId]
                for {set position $first} {$position < $first + 4} {incr position} {
                    lappend offsets [$wire getData $position]
                }
                lappend items [list rect $layer $type [lrange $last 0 1] $offsets]
            }
    }

    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach item $items {
        lassign $item kind layer type origin shape
        $encoder newPath $layer $type
        $encoder addPoint {*}$origin
        switch -- $kind {
            segment  { $encoder addPoint {*}$shape }
            via      { $encoder addVia $shape }
            tech_via { $encoder addTechVia $shape }
            rect     { $encoder addRect {*}$shape }
        }
    }
    $encoder end
}

# The nets keep the flag that extraction set, under which the next
# extraction would take the new paths as ordered and find no pin on them
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    write_router_paths [$net getWire]
    $net setWireOrdered 0
}

# ---------------------------------------------------------------------------
# Change list
# ---------------------------------------------------------------------------

# One edit a line, '#' starts a comment:
#   disconnect  INST/PIN
#   connect     INST/PIN  NET
#   tie         INST/PIN  lo|hi
#   net         NET                 (a new signal net)
#   exchange    INST      INST      (names, of two cells of one master)
set channel [open $::env(ECO_CHANGES)]
set lines [split [read $channel] \n]
close $channel

# Instances are found as the file is read, so the name exchanges, which
# would change what a later line names, must come last
set edits  {}
set faults {}
set number 0
set exchanged 0
set new_nets {}
foreach line $lines {
    incr number
    regsub {#.*$} $line {} line
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*$} $line -> operation pin_name argument]} {
        lappend faults "line $number: cannot read '[string trim $line]'"
        continue
    }
    if {$operation eq "exchange"} {
        set pair {}
        foreach inst_name [list $pin_name $argument] {
            if {$inst_name eq "" || [$block findInst $inst_name] eq "NULL"} {
                lappend faults "line $number: no instance '$inst_name'"
                continue
            }
            lappend pair [$block findInst $inst_name]
        }
        if {[llength $pair] == 2} {
            if {[[lindex $pair 0] getMaster] ne [[lindex $pair 1] getMaster]} {
                lappend faults "line $number: $pin_name and $argument have different masters"
                continue
            }
            lappend edits [list $number exchange {*}$pair]
        }
        set exchanged 1
        continue
    }
    if {$exchanged} {
        lappend faults "line $number: no edit may follow an exchange"
        continue
    }
    if {$operation eq "net"} {
        if {$argument ne "" || [$block findNet $pin_name] ne "NULL" || $pin_name in $new_nets} {
            lappend faults "line $number: net '$pin_name' exists or the line is not 'net NAME'"
            continue
        }
        lappend new_nets $pin_name
        lappend edits [list $number net $pin_name]
        continue
    }
    if {![regexp {^(.+)/([^/]+)$} $pin_name -> inst_name mterm_name]} {
        lappend faults "line $number: $pin_name is not INST/PIN"
        continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        lappend faults "line $number: no instance $inst_name"
        continue
    }
    set iterm [$inst findITerm $mterm_name]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        lappend faults "line $number: $inst_name has no signal pin $mterm_name"
        continue
    }
    switch -- $operation {
        disconnect {
            if {$argument ne ""} {
                lappend faults "line $number: disconnect takes no net"
                continue
            }
        }
        connect {
            if {$argument eq "" || ([$block findNet $argument] eq "NULL" && $argument ni $new_nets)} {
                lappend faults "line $number: no net '$argument'"
                continue
            }
            if {$argument ni $new_nets && [[$block findNet $argument] isSpecial]} {
                lappend faults "line $number: $argument is a supply net"
                continue
            }
        }
        tie {
            if {$argument ni {lo hi} || ![$iterm isInputSignal]} {
                lappend faults "line $number: tie takes an input pin and lo or hi"
                continue
            }
        }
        default {
            lappend faults "line $number: unknown edit $operation"
            continue
        }
    }
    lappend edits [list $number $operation $inst $iterm $argument]
}
if {[llength $faults]} {
    error "$::env(ECO_CHANGES) has [llength $faults] faults:\n[join $faults \n]"
}
if {![llength $edits]} {
    error "$::env(ECO_CHANGES) holds no edit"
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Nearest tie cell of the polarity, under the rule, whose net reaches no
# port and no SRAM pin (each SRAM pin keeps a tie cell of its own)
proc nearest_tie_net {iterm polarity} {
    set master_name [dict get $::tie_masters $polarity]
    lassign [pin_center $iterm] x y
    set best ""
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set output [tie_output $inst]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        set macro 0
        foreach load [$net getITerms] {
            if {$load eq $output} continue
            incr loads
            if {[[[$load getInst] getMaster] isBlock]} {
                set macro 1
            }
        }
        if {$macro || $loads >= $::tie_fanout_limit} continue
        lassign [pin_center $output] tie_x tie_y
        set distance [expr {double(abs($tie_x - $x) + abs($tie_y - $y)) / $::dbu}]
        if {$distance > $::tie_distance_limit} continue
        if {$best eq "" || $distance < [lindex $best 0]
            || ($distance == [lindex $best 0] && [string compare [$inst getName] [lindex $best 1]] < 0)} {
            set best [list $distance [$inst getName] $net]
        }
    }
    if {$best eq ""} {
        error "no $master_name with fewer than $::tie_fanout_limit loads lies within\
            $::tie_distance_limit um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lindex $best 2]
}

proc net_name {net} {
    expr {$net eq "NULL" ? "-" : [$net getName]}
}

# The global route follows every connection made between its start and
# end, and gives the changed nets new guides
set edit_start [clock milliseconds]
global_route -start_incremental

set touched  {}
set edited   {}
set cleared  {}
set applied  {}
foreach edit $edits {
    lassign $edit number operation inst iterm argument

    # A register moved onto a spare flop keeps its name in the netlist,
    # which the equivalence check pairs registers by, so the two cells
    # exchange names. Their masks do not change.
    if {$operation eq "exchange"} {
        set name  [$inst getName]
        set other [$iterm getName]
        $inst rename ${name}_exchange
        $iterm rename $name
        $inst rename $other
        dict set edited $name $iterm
        dict set edited $other $inst
        lappend applied [list $number exchange $name $other $name]
        continue
    }

    if {$operation eq "net"} {
        set net [odb::dbNet_create $block $inst]
        dict set touched $inst $net
        lappend applied [list $number net $inst - $inst]
        continue
    }

    set name [$inst getName]
    if {[$inst isDoNotTouch]} {
        if {![string match spare_g* $name]} {
            error "line $number: $name is dont_touch and is not a spare"
        }
        $inst setDoNotTouch 0
        lappend cleared $name
    }
    set before [$iterm getNet]
    if {$before ne "NULL"} {
        dict set touched [$before getName] $before
        $iterm disconnect
    }
    switch -- $operation {
        connect {
            set after [$block findNet $argument]
            $iterm connect $after
        }
        tie {
            set after [nearest_tie_net $iterm $argument]
            $iterm connect $after
        }
        default {
            set after NULL
        }
    }
    if {$after ne "NULL"} {
        dict set touched [$after getName] $after
    }
    dict set edited $name $inst
    lappend applied [list $number $operation "$name/[[$iterm getMTerm] getName]" [net_name $before] [net_name $after]]
}

# ---------------------------------------------------------------------------
# Consistency
# ---------------------------------------------------------------------------

# Every changed net has one driver for its loads, every input of an edited
# instance is on a net, and every tie net keeps to the rule
set faults {}
set idle   {}
dict for {name net} $touched {
    set drivers {}
    set loads   {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            lappend loads $iterm
        }
    }
    set port_drivers 0
    set port_loads   0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr port_drivers
        } else {
            incr port_loads
        }
    }
    set driver_count [expr {[llength $drivers] + $port_drivers}]
    set load_count   [expr {[llength $loads] + $port_loads}]
    if {$driver_count > 1} {
        lappend faults "net $name has $driver_count drivers"
    } elseif {$load_count && !$driver_count} {
        lappend faults "net $name has $load_count loads and no driver"
    } elseif {!$load_count} {
        lappend idle $name
    }

    if {[llength $drivers] != 1 || $port_drivers} continue
    set driver [lindex $drivers 0]
    if {[[[$driver getInst] getMaster] getName] ni [dict values $tie_masters]} continue
    if {$load_count > $tie_fanout_limit} {
        lappend faults "tie net $name drives $load_count pins"
    }
    if {$port_loads} {
        lappend faults "tie net $name reaches a port"
    }
    lassign [pin_center $driver] tie_x tie_y
    foreach load $loads {
        lassign [pin_center $load] x y
        set distance [expr {double(abs($tie_x - $x) + abs($tie_y - $y)) / $dbu}]
        if {$distance > $tie_distance_limit} {
            lappend faults [format "tie net %s reaches %s/%s at %.1f um" $name \
                [[$load getInst] getName] [[$load getMTerm] getName] $distance]
        }
    }
}
dict for {name inst} $edited {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend faults "input $name/[[$iterm getMTerm] getName] is on no net"
        }
    }
}
if {[llength $faults]} {
    error "the edits leave [llength $faults] faults:\n[join $faults \n]"
}

# ---------------------------------------------------------------------------
# Route of the changed nets
# ---------------------------------------------------------------------------

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set edit_time [expr {([clock milliseconds] - $edit_start) / 1000.0}]

set route_start [clock milliseconds]
route_with_trunks_fixed $report_dir/8_route_drc.rpt
check_clock_trunks
set route_time [expr {([clock milliseconds] - $route_start) / 1000.0}]

set open_nets {}
dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open_nets $name
    }
}
if {[llength $open_nets]} {
    error "the router left [llength $open_nets] changed nets without wires: [join $open_nets]"
}

set channel [open $report_dir/8_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# A metal-only change can add no diode, so an antenna break left by the
# route stops the stage rather than reach the antenna rounds, which would
# place one
set antenna_nets [check_antennas -report_file $report_dir/${stage}_antenna.rpt]
if {$antenna_nets} {
    error "the route of the changed nets leaves $antenna_nets antenna nets, see $report_dir/${stage}_antenna.rpt"
}

# ---------------------------------------------------------------------------
# Database, extraction and report
# ---------------------------------------------------------------------------

# Written before extraction, which the router of the next stage would
# misread
write_db $::env(OUT_DB)

set channel [open [file rootname $::env(OUT_DB)]_nets.txt w]
puts -nonewline $channel [join [lsort [dict keys $touched]] \n]
close $channel

extract_corner_parasitics [file rootname $::env(OUT_DB)].spef
set figures_after [timing_figures]

set report [open $report_dir/$stage.rpt w]
puts $report "Edits applied from $::env(ECO_CHANGES)"
puts $report [format "%-6s %-11s %-56s %-28s %s" line edit pin before after]
foreach entry $applied {
    puts $report [format "%-6s %-11s %-56s %-28s %s" {*}$entry]
}
puts $report ""
puts $report [format "%-40s %8d" "edits applied" [llength $applied]]
puts $report [format "%-40s %8d" "spares with dont_touch cleared" [llength [lsort -unique $cleared]]]
puts $report [format "%-40s %8d" "nets rerouted" [dict size $touched]]
puts $report [format "%-40s %8d" "nets left without a load" [llength $idle]]
puts $report [format "%-40s %8d" "router markers" $markers]
puts $report [format "%-40s %8d" "antenna nets" $antenna_nets]
puts $report [format "%-40s %8.1f s" "edits and global route" $edit_time]
puts $report [format "%-40s %8.1f s" "detailed route" $route_time]
puts $report ""
puts $report [format "%-28s %12s %12s" "" start rerouted]
foreach label {"setup WNS, slow" "setup TNS, slow" "setup WNS, fast" "hold WNS, slow" "hold WNS, fast"} \
        before $figures_before after $figures_after {
    puts $report [format "%-28s %9.3f ns %9.3f ns" $label $before $after]
}
puts $report ""
puts $report "Nets rerouted"
foreach name [lsort [dict keys $touched]] {
    puts $report "  $name"
}
if {[llength $idle]} {
    puts $report "Nets left without a load"
    foreach name $idle {
        puts $report "  $name"
    }
}
close $report
puts [exec cat $report_dir/$stage.rpt]
