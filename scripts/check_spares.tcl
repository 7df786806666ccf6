# ===========================================================================
# check_spares.tcl  spare groups, their ties and their reach
# ===========================================================================

source flow/spares.tcl

read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set reach  150.0
set faults {}

proc fault {text} {
    lappend ::faults $text
    if {[llength $::faults] <= 10} {
        puts "FAIL  $text"
    }
}

proc pass {text} {
    puts "ok    $text"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

set groups {}
set spare_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $size}]
    if {![is_spare $inst]} continue
    set spare_area [expr {$spare_area + $size}]
    if {![regexp {^(spare_g[0-9]+)_(.+)$} [$inst getName] -> group role]} {
        fault "[$inst getName] is named like a spare but has no group and role"
        continue
    }
    dict set groups $group $role $inst
}

set complete {}
set free     {}
set used     {}
dict for {group members} $groups {
    set missing {}
    foreach {role master} $spare_roles {
        if {![dict exists $members $role]} {
            lappend missing $role
        } elseif {[[[dict get $members $role] getMaster] getName] ne $master} {
            fault "$group $role is [[[dict get $members $role] getMaster] getName], not $master"
        }
    }
    if {[llength $missing]} {
        fault "$group lacks [join $missing {, }]"
        continue
    }
    lappend complete $group
    set group_used 0
    dict for {role inst} $members {
        if {[spare_used $inst]} {
            lappend used [$inst getName]
            set group_used 1
        }
    }
    if {!$group_used} {
        lappend free $group
    }
}
if {[llength $used]} {
    pass "[llength $used] spares used by metal changes: [join $used {, }]"
}
set spare_count [expr {[llength $spare_roles] / 2 * [dict size $groups]}]
pass [format "%d groups, %d complete, %.0f um2 of spares, %.2f%% of %.0f um2 of standard cells" \
    [dict size $groups] [llength $complete] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
if {$spare_area < 0.01 * $cell_area || $spare_area > 0.03 * $cell_area} {
    fault "spare area is outside 1% to 3% of the standard-cell area"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Inputs on a tie cell's net, the flop's clock on a clock net, outputs open
# and logic cells held
set tied 0
foreach group $complete {
    dict for {role inst} [dict get $groups $group] {
        if {[spare_used $inst]} continue
        if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
            fault "[$inst getName] is not held (dont_touch)"
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                    fault "[$inst getName]/[$mterm getName] drives net [$net getName]"
                }
                continue
            }
            if {$net eq "NULL"} {
                fault "[$inst getName]/[$mterm getName] is on no net"
                continue
            }
            if {[$mterm getName] eq "CLK"} {
                if {[$net getSigType] ne "CLOCK"} {
                    fault "[$inst getName]/CLK is on [$net getName], not a clock net"
                }
                continue
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [[[$other getInst] getMaster] getName]
                }
            }
            if {$driver ni {sg13g2_tielo sg13g2_tiehi}} {
                fault "[$inst getName]/[$mterm getName] is on [$net getName], which no tie cell drives"
            } else {
                incr tied
            }
        }
    }
}
pass "$tied spare inputs on tie cells"

# ---------------------------------------------------------------------------
# Reach
# ---------------------------------------------------------------------------

# The farthest member of a group from a point is at most the distance to
# the far corner of the box around the members' centres
set boxes {}
set free_boxes {}
foreach group $complete {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    dict for {role inst} [dict get $groups $group] {
        lassign [center $inst] x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
    if {$group in $free} {
        lappend free_boxes [list $x0 $y0 $x1 $y1]
    }
}

set worst      0.0
set worst_cell ""
set cells      0
set beyond     0
set beyond_free 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_spare $inst] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    lassign [center $inst] x y
    set nearest 1e12
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set distance [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
        if {$distance < $nearest} {
            set nearest $distance
            if {$nearest <= 0.8 * $reach} break
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
    if {$nearest > $reach} {
        incr beyond
    }
    if {[llength $free_boxes] < [llength $boxes]} {
        set nearest_free 1e12
        foreach box $free_boxes {
            lassign $box x0 y0 x1 y1
            set nearest_free [expr {min($nearest_free, max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1)))}]
        }
        if {$nearest_free > $reach} {
            incr beyond_free
        }
    }
}
if {$beyond} {
    fault [format "%d of %d cells have no complete group within %.0f um, worst %s at %.1f um" \
        $beyond $cells $reach $worst_cell $worst]
} else {
    pass [format "every one of %d cells has a complete group within %.1f um (at most %.0f um), farthest %s" \
        $cells $worst $reach $worst_cell]
}

# The reach above counts the groups as placed in the base layers. Where a
# change has used spares, the reach of the unused groups is given too.
if {[llength $free_boxes] < [llength $boxes]} {
    pass [format "%d of %d groups unused; %d of %d cells have no unused complete group within %.0f um" \
        [llength $free_boxes] [llength $boxes] $beyond_free $cells $reach]
}

if {[llength $faults]} {
    error "[llength $faults] spare checks failed"
}
puts "spares pass"
