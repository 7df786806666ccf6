# ===========================================================================
# ties.tcl  tie cells shared by nearby constant pins
# ===========================================================================

# The Liberty of the kit gives the tie cells no limits of their own, so the
# library default fanout of 8 applies. The distance is taken from a tie
# cell's output to each load (Manhattan), and about half of it is used up
# by the 40 um halo in front of the SRAM pins.
set tie_fanout_limit   8
set tie_distance_limit 100.0

# Groups are formed 20 um inside the limit, which legalization may use up
# when it moves a tie cell off its median
set tie_group_limit    80.0

set tie_masters {}
foreach {polarity name} {lo sg13g2_tielo hi sg13g2_tiehi} {
    dict set tie_masters $polarity [[ord::get_db] findMaster $name]
}

proc pin_center {pin} {
    set box [$pin getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tie_polarity {inst} {
    dict for {polarity master} $::tie_masters {
        if {[$inst getMaster] eq $master} {
            return $polarity
        }
    }
    return ""
}

# ---------------------------------------------------------------------------
# Self-check
# ---------------------------------------------------------------------------

# Stops on a constant pin that no tie cell of its polarity drives, and on a
# tie net beyond either limit or with a port that is not alone on it.
# Returns the largest fanout and distance (um).
proc check_ties {pins fanout_limit distance_limit} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    dict for {pin polarity} $pins {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            error "constant pin [$pin getName] is on no net"
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {[llength $drivers] != 1 || [tie_polarity [lindex $drivers 0]] ne $polarity} {
            error "constant pin [$pin getName] is on net [$net getName], which no single tie$polarity cell drives"
        }
    }

    set largest_fanout   0
    set largest_distance 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set polarity [tie_polarity $inst]
        if {$polarity eq ""} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} break
        }
        set net [$output getNet]
        if {$net eq "NULL"} {
            error "tie cell [$inst getName] drives no net"
        }
        set loads [$net getBTerms]
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                lappend loads $iterm
            }
        }
        if {![llength $loads]} {
            error "tie net [$net getName] drives no pin"
        }
        if {[llength $loads] > $fanout_limit} {
            error "tie net [$net getName] drives [llength $loads] pins, more than $fanout_limit"
        }
        if {[llength [$net getBTerms]] && [llength $loads] > 1} {
            error "port [[lindex [$net getBTerms] 0] getName] shares tie net [$net getName]"
        }
        lassign [pin_center $output] tie_x tie_y
        foreach load $loads {
            if {![dict exists $pins $load] || [dict get $pins $load] ne $polarity} {
                error "tie net [$net getName] reaches [$load getName], which is not a tie$polarity pin"
            }
            lassign [pin_center $load] x y
            set distance [expr {double(abs($x - $tie_x) + abs($y - $tie_y)) / $dbu}]
            if {$distance > $distance_limit} {
                error [format "%s lies %.1f um from tie cell %s, beyond %.1f um" \
                    [$load getName] $distance [$inst getName] $distance_limit]
            }
            set largest_distance [expr {max($largest_distance, $distance)}]
        }
        set largest_fanout [expr {max($largest_fanout, [llength $loads])}]
    }
    list $largest_fanout $largest_distance
}

# ---------------------------------------------------------------------------
# Constant pins
# ---------------------------------------------------------------------------

# Synthesis leaves one tie cell of each polarity, whose nets reach every
# constant pin. Both are removed and their loads kept by polarity.
set constant_pins {}
set tied_ports    {}
foreach inst [$block getInsts] {
    set polarity [tie_polarity $inst]
    if {$polarity eq ""} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            dict set constant_pins $load $polarity
            $load disconnect
        }
        foreach port [$net getBTerms] {
            dict set constant_pins $port $polarity
            dict set tied_ports $port $polarity
            $port disconnect
        }
        odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
}

# ---------------------------------------------------------------------------
# Groups by position
# ---------------------------------------------------------------------------

# Loads are taken along x in strips half the group limit high, and a group
# is closed at the fanout limit or when it would span more than half that
# limit in x. The median of a group then lies within the group limit of
# every load.
proc group_loads {pins} {
    set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
    set half_limit [expr {round($::tie_group_limit * $dbu / 2)}]
    set loads {}
    foreach pin $pins {
        lassign [pin_center $pin] x y
        lappend loads [list $x $y $pin [expr {$y / $half_limit}]]
    }
    set loads [lsort -integer -index 3 [lsort -integer -index 0 $loads]]

    set groups {}
    set group  {}
    foreach load $loads {
        lassign $load x y pin strip
        if {[llength $group] && ([llength $group] == $::tie_fanout_limit
                || $strip != $group_strip || $x - $group_x > $half_limit)} {
            lappend groups $group
            set group {}
        }
        if {![llength $group]} {
            set group_strip $strip
            set group_x     $x
        }
        lappend group $load
    }
    if {[llength $group]} {
        lappend groups $group
    }
    return $groups
}

# ---------------------------------------------------------------------------
# Tie cells
# ---------------------------------------------------------------------------

# A group at a macro edge has its median inside the halo, where there are
# no rows. Its tie cell is put on the nearest row that covers the median's
# x, so that legalization does not carry it away from its loads.
set tie_count {lo 0 hi 0}

proc place_tie {polarity loads} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set master [dict get $::tie_masters $polarity]
    set middle [expr {([llength $loads] - 1) / 2}]
    set x [expr {[lindex [lsort -integer -index 0 $loads] $middle 0] - [$master getWidth] / 2}]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [lindex [lsort -integer -index 1 $loads] $middle 1]

    set nearest ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + [$master getWidth] > [$box xMax]} continue
        if {$nearest eq "" || abs([$box yMin] - $y) < abs([lindex $nearest 0] - $y)} {
            set nearest [list [$box yMin] [$row getOrient]]
        }
    }

    set number [dict get $::tie_count $polarity]
    dict incr ::tie_count $polarity
    set inst [odb::dbInst_create $block $master tie_${polarity}_$number]
    set net  [odb::dbNet_create $block const_${polarity}_$number]
    $inst setSourceType TIMING
    $inst setOrient [lindex $nearest 1]
    $inst setLocation $x [lindex $nearest 0]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach load $loads {
        [lindex $load 2] connect $net
    }
}

# Tied output ports stay alone, because the scan stitch removes their tie
# cells and nets
dict for {port polarity} $tied_ports {
    place_tie $polarity [list [concat [pin_center $port] $port]]
}

# SRAM pins keep one tie cell each. Neighbouring SRAM pins on one tie net
# were joined by the router with a Metal2 bridge whose notch against the
# pin edges broke M2.a and M2.b (four markers in run S16).
proc place_groups {polarity pins} {
    set macro_pins {}
    set other_pins {}
    foreach pin $pins {
        if {[[[$pin getInst] getMaster] isBlock]} {
            dict lappend macro_pins [$pin getInst] $pin
        } else {
            lappend other_pins $pin
        }
    }
    foreach group [group_loads $other_pins] {
        place_tie $polarity $group
    }
    foreach pin [concat {*}[dict values $macro_pins]] {
        place_tie $polarity [list [concat [pin_center $pin] $pin]]
    }
}

foreach polarity {lo hi} {
    set pins {}
    dict for {pin pin_polarity} $constant_pins {
        if {$pin_polarity eq $polarity && ![dict exists $tied_ports $pin]} {
            lappend pins $pin
        }
    }
    place_groups $polarity $pins
}
global_connect

# ---------------------------------------------------------------------------
# Loads carried out of reach
# ---------------------------------------------------------------------------

# Legalization in a full region can carry a tie cell far from its median.
# Loads left beyond the distance limit are taken off their tie net and get
# tie cells of their own, and the caller legalizes again. Returns the
# number of loads moved.
proc regroup_far_loads {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set far {lo {} hi {}}
    foreach inst [[ord::get_db_block] getInsts] {
        set polarity [tie_polarity $inst]
        if {$polarity eq ""} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} break
        }
        lassign [pin_center $output] tie_x tie_y
        foreach load [[$output getNet] getITerms] {
            if {$load eq $output} continue
            lassign [pin_center $load] x y
            if {double(abs($x - $tie_x) + abs($y - $tie_y)) / $dbu > $::tie_distance_limit} {
                dict lappend far $polarity $load
            }
        }
    }
    set moved 0
    dict for {polarity pins} $far {
        foreach pin $pins {
            $pin disconnect
            incr moved
        }
        place_groups $polarity $pins
    }

    # Tie cells left without a load go
    foreach inst [[ord::get_db_block] getInsts] {
        if {[tie_polarity $inst] eq ""} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} break
        }
        set net [$output getNet]
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    if {$moved} {
        global_connect
    }
    return $moved
}

check_ties $constant_pins $tie_fanout_limit $tie_distance_limit

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# Checks the tie cells and writes their counts by load kind, after the
# last legalization
proc report_ties {file} {
    lassign [check_ties $::constant_pins $::tie_fanout_limit $::tie_distance_limit] largest_fanout largest_distance

    set table {}
    foreach kind {"tie cells" "flop reset pins" "SRAM pins" "other pins" "output ports"} {
        dict set table $kind {lo 0 hi 0}
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set polarity [tie_polarity $inst]
        if {$polarity ne ""} {
            dict set table "tie cells" $polarity [expr {[dict get $table "tie cells" $polarity] + 1}]
        }
    }
    dict for {pin polarity} $::constant_pins {
        if {[dict exists $::tied_ports $pin]} {
            set kind "output ports"
        } elseif {[[[$pin getInst] getMaster] isBlock]} {
            set kind "SRAM pins"
        } elseif {[[[$pin getInst] getMaster] isSequential] && [[$pin getMTerm] getName] eq "RESET_B"} {
            set kind "flop reset pins"
        } else {
            set kind "other pins"
        }
        dict set table $kind $polarity [expr {[dict get $table $kind $polarity] + 1}]
    }

    set report [open $file w]
    puts $report [format "%-20s %8s %8s %8s" "" tielo tiehi total]
    dict for {kind counts} $table {
        set lo [dict get $counts lo]
        set hi [dict get $counts hi]
        puts $report [format "%-20s %8d %8d %8d" $kind $lo $hi [expr {$lo + $hi}]]
    }
    puts $report [format "%-20s %8d"         "largest fanout"   $largest_fanout]
    puts $report [format "%-20s %8.1f um (limit %.1f um)" "largest distance" $largest_distance $::tie_distance_limit]
    close $report
    puts [exec cat $file]
}
