# ===========================================================================
# model_ocv.tcl  block OCV carried into the lkc timing models
# ===========================================================================

# write_timing_model sets every derate aside while it times the block, so
# each model comes out nominal. These procedures time the boundary paths of
# the loaded block in the current derate state, as the model writer does,
# and rewrite the model's checks with the derated margins.

namespace eval model_ocv {
    variable tolerance 2e-12
    variable late      1.05
    variable early     0.95
    variable kinds
    array set kinds {}
}

# Setup and hold margins of every input, as the model writer finds them:
# data delay from the pin, less the capture clock delay, plus the library
# check. The result is a dict {port {clock {max|min {rise|fall seconds}}}}
# holding the largest margin over every endpoint.
proc model_ocv::input_margins {} {
    set clock_pins {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            lappend clock_pins [get_full_name $pin]
        }
    }
    set margins {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_pins} continue
        foreach input_edge {rise fall} {
            foreach side {max min} {
                set ends [find_timing_paths -${input_edge}_from $port -path_delay $side \
                              -group_path_count 1000000 -endpoint_path_count 1]
                foreach end $ends {
                    set edge [$end target_clk_edge]
                    if {$edge eq "NULL" || $edge eq ""} continue
                    if {[$edge transition] ne "^"} {
                        error "$name reaches a falling edge check of [get_name [$edge clock]], which the correction does not handle"
                    }
                    set clock [get_name [$edge clock]]
                    set path  [$end path]
                    set delay [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
                    if {[$end is_path_delay]} {
                        if {$side ne "max"} {
                            error "$name has a minimum path delay end, which the correction does not handle"
                        }
                        # The check ignores or counts the clock latency as
                        # the exception says, so the margin is taken from the
                        # required time against the exception's own value.
                        set values [lsort -unique -real [lmap {all value unit} \
                            [regexp -all -inline {PathDelay ([0-9.]+)(ns|ps)} [$path tag]] \
                            {expr {$value * ($unit eq "ns" ? 1e-9 : 1e-12)}}]]
                        if {[llength $values] != 1} {
                            error "$name ends in a path delay whose value cannot be read from [$path tag]"
                        }
                        set margin [expr {$delay - ([$end data_required_time] - [lindex $values 0])}]
                        set ::model_ocv::kinds($name,$clock) PathDelay
                    } elseif {$side eq "max"} {
                        set margin [expr {$delay - [$end target_clk_delay] + [$end margin]}]
                    } else {
                        set margin [expr {[$end target_clk_delay] - $delay + [$end margin]}]
                    }
                    if {![dict exists $margins $name $clock $side $input_edge]
                        || $margin > [dict get $margins $name $clock $side $input_edge]} {
                        dict set margins $name $clock $side $input_edge $margin
                    }
                }
            }
        }
    }
    return $margins
}

# Latest and earliest arrival at every output from each clock's rising
# edge, as a dict {port {clock {max|min {rise|fall seconds}}}}, and the
# port's external load in farads under the key load
proc model_ocv::output_arrivals {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set arrivals {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        dict set arrivals $name load [sta::port_ext_pin_cap $port max]
        set vertex [lindex [[sta::find_pin $name] vertices] 0]
        foreach output_edge {rise fall} {
            foreach side {max min} {
                set paths [$vertex path_iterator $output_edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) clk_src} [$path tag] -> clock clock_edge]} continue
                    if {$clock_edge ne "^"} {
                        error "$name is launched by a falling edge of $clock, which the correction does not handle"
                    }
                    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
                    if {![dict exists $arrivals $name $clock $side $output_edge]} {
                        dict set arrivals $name $clock $side $output_edge $time
                    } else {
                        dict set arrivals $name $clock $side $output_edge \
                            [tcl::mathfunc::$side $time [dict get $arrivals $name $clock $side $output_edge]]
                    }
                }
                $paths finish
            }
        }
    }
    return $arrivals
}

proc model_ocv::values_line {indent values} {
    return "${indent}values(\"[join [lmap value $values {format %.5f $value}] ,]\");"
}

# A timing group with the values of its tables passed through a command
# prefix, called with the table name, its load index and its values
proc model_ocv::map_tables {lines command} {
    set table ""
    set index {}
    set result {}
    foreach line $lines {
        if {[regexp {^\s*(\w+)\([^)]*\) \{$} $line -> name]} {
            set table $name
            set index {}
        }
        if {[regexp {^\s*index_1\("([^"]*)"\);$} $line -> text]} {
            set index [split [string map {" " ""} $text] ,]
        }
        if {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent text]} {
            set values [split [string map {" " ""} $text] ,]
            set line [values_line $indent [{*}$command $table $index $values]]
        }
        lappend result $line
    }
    return $result
}

# Value of a one-dimensional table at x, straight beyond its ends
proc model_ocv::interpolate {index values x} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# A delay table moved to the derated arrival at the anchor load, with its
# slope scaled by the derate
proc model_ocv::anchor_delays {anchor arrival factor table index values} {
    if {$table ni {cell_rise cell_fall}} {
        return $values
    }
    if {[llength $index] < 2} {
        error "the $table table has no load index"
    }
    set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    set at_anchor [interpolate $index $values $anchor]
    return [lmap value $values {
        expr {[dict get $arrival $edge] * 1e9 + [dict get $factor $edge] * ($value - $at_anchor)}
    }]
}

proc model_ocv::set_constraints {margin table index values} {
    switch -- $table {
        rise_constraint { return [list [expr {[dict get $margin rise] * 1e9}]] }
        fall_constraint { return [list [expr {[dict get $margin fall] * 1e9}]] }
    }
    return $values
}

# Rewrite the model in file. The checks take the derated margins. The
# nominal margins come from the same session, and the written checks must
# equal them, so that a change in how the model writer times the block is
# caught here. Path delay checks are exempt, since the writer counts the
# clock latency into them even where the exception ignores it. The
# clock-to-output arcs are anchored at the nominal arrival under the
# budget's load and transition, and the derated arrivals must be those
# times the block's derates.
proc model_ocv::correct {file nominal_inputs derated_inputs budget_outputs derated_outputs} {
    variable late
    variable early
    variable tolerance
    set channel [open $file]
    set lines [split [read -nonewline $channel] \n]
    close $channel

    set result {}
    set pending {}
    set pin ""
    set checks 0
    set splits 0
    set replaced 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[llength $pending] && ![regexp {^\s*timing\(\) \{$} $line]} {
            lappend result {*}[sorted_groups $pending]
            set pending {}
        }
        if {[regexp {^(\s*comment\s+:) "";$} $line -> head]} {
            lappend result "$head \"block OCV in every check and clock-to-output arc, by flow/model_ocv.tcl\";"
            continue
        }
        if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
            set pin_capacitance ""
            lappend result $line
            continue
        }
        if {$pin ne "" && [regexp {^\s*capacitance : ([0-9.]+);$} $line -> pin_capacitance]} {
            lappend result $line
            continue
        }
        if {![regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
            lappend result $line
            continue
        }

        # One timing group
        set group [list $line]
        while {[incr index] < [llength $lines]} {
            set line [lindex $lines $index]
            lappend group $line
            if {$line eq "$indent\}"} break
        }
        set text [join $group \n]
        regexp {related_pin : "([^"]+)";} $text -> clock
        regexp {timing_type : (\w+);} $text -> type

        switch -- $type {
            setup_rising - hold_rising {
                set side [expr {$type eq "setup_rising" ? "max" : "min"}]
                if {![dict exists $derated_inputs $pin $clock $side]} {
                    error "$file: no derated $side margin of $pin against $clock"
                }
                set nominal [dict get $nominal_inputs $pin $clock $side]
                foreach edge {rise fall} {
                    set pattern [string cat $edge {_constraint\(scalar\) \{\s+values\("([-0-9.]+)"\)}]
                    if {![regexp $pattern $text -> written]} continue
                    if {![dict exists $nominal $edge] || ![dict exists $derated_inputs $pin $clock $side $edge]} {
                        error "$file: the $type arc of $pin has a ${edge}_constraint that the timing does not find"
                    }
                    set difference [expr {abs($written * 1e-9 - [dict get $nominal $edge])}]
                    if {$difference > $tolerance} {
                        if {[model_ocv::kind $pin $clock] ne "PathDelay"} {
                            error [format "%s: %s %s %s against %s is %.5f ns, the nominal timing gives %.5f ns" \
                                $file $pin $edge $type $clock $written [expr {[dict get $nominal $edge] * 1e9}]]
                        }
                        incr replaced
                    }
                }
                lappend pending [map_tables $group [list model_ocv::set_constraints [dict get $derated_inputs $pin $clock $side]]]
                incr checks
            }
            rising_edge {
                if {![dict exists $derated_outputs $pin $clock]} {
                    error "$file: no derated arrival of $pin from $clock"
                }
                if {$pin_capacitance eq ""} {
                    error "$file: output $pin has no capacitance"
                }
                set budget  [dict get $budget_outputs $pin $clock]
                set derated [dict get $derated_outputs $pin $clock]
                foreach edge {rise fall} {
                    foreach side {max min} factor [list $late $early] {
                        set ratio [expr {[dict get $derated $side $edge] / [dict get $budget $side $edge]}]
                        if {abs($ratio - $factor) > 0.002} {
                            error [format "%s: %s %s arrival of %s from %s is %.4f times nominal, not %.2f" \
                                $file $side $edge $pin $clock $ratio $factor]
                        }
                    }
                }
                set anchor [expr {[dict get $budget_outputs $pin load] * 1e12 + $pin_capacitance}]
                lappend pending [map_tables $group [list model_ocv::anchor_delays $anchor [dict get $budget max] {rise 1.0 fall 1.0}]]
                incr splits
            }
            max_clock_tree_path - min_clock_tree_path {
                lappend pending $group
            }
            default {
                error "$file: timing type $type of $pin is not handled"
            }
        }
    }

    if {[llength $pending]} {
        lappend result {*}[sorted_groups $pending]
    }

    set channel [open $file w]
    puts $channel [join $result \n]
    close $channel
    puts "$checks check arcs derated, $splits clock-to-output arcs anchored, $replaced path delay values replaced"
}

# The timing groups of one pin in a fixed order, by related pin, timing
# type and text. The model writer lists the groups of an input that is
# checked against several clocks in an order that changes from session to
# session (rst_core_n against clk_core, clk_smp and clk_ring came out in
# two orders from the same database, runs S30 and S32), and the order of
# the groups carries no meaning in Liberty.
proc model_ocv::sorted_groups {groups} {
    set keyed {}
    foreach group $groups {
        set text [join $group \n]
        set clock ""
        set type ""
        regexp {related_pin : "([^"]+)";} $text -> clock
        regexp {timing_type : (\w+);} $text -> type
        lappend keyed [list $clock $type $text $group]
    }
    set result {}
    foreach item [lsort -index 0 [lsort -index 1 [lsort -index 2 $keyed]]] {
        lappend result {*}[lindex $item 3]
    }
    return $result
}

# How the nominal margin of a pin was found, recorded by input_margins
proc model_ocv::kind {pin clock} {
    variable kinds
    if {[info exists kinds($pin,$clock)]} {
        return $kinds($pin,$clock)
    }
    return ""
}
