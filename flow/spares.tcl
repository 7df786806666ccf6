# ===========================================================================
# spares.tcl  spare cell groups of lkc
# ===========================================================================

# Group contents by role (specification section 7.1)
set spare_roles {
    flop   sg13g2_sdfrbpq_1
    mux    sg13g2_mux2_1
    buf    sg13g2_buf_4
    xor    sg13g2_xor2_1
    aoi    sg13g2_a21oi_1
    oai    sg13g2_o21ai_1
    nand_a sg13g2_nand2_1
    nand_b sg13g2_nand2_1
    nor_a  sg13g2_nor2_1
    nor_b  sg13g2_nor2_1
    inv_a  sg13g2_inv_1
    inv_b  sg13g2_inv_1
}

# Groups stand on a checkerboard lattice whose diamonds of this radius
# (Manhattan) cover the rows. The 35 um left to the 150 um reach cover the
# group's own width and legalization. The pitch is a little under the
# radius, because every group stands on a row's lower edge, and with the
# full radius the diamonds left slivers between them that took 40 more
# groups.
set spare_radius 115.0
set spare_pitch  110.0

proc is_spare {inst} {
    string match spare_g* [$inst getName]
}

# A spare is used once one of its outputs drives a pin
proc spare_used {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------------------
# Group places
# ---------------------------------------------------------------------------

# Row area as boxes in um, and sample points along the middle of each row
proc spare_row_boxes {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set boxes {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    return $boxes
}

proc spare_samples {boxes step} {
    set samples {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {set x [expr {$x + $step}]} {
            lappend samples [list $x $y]
        }
    }
    return $samples
}

# Nearest point of a row whose row above also exists, at least 15 um
# inside both rows' ends, so that a whole group fits there
proc spare_nearest_row_point {boxes x y} {
    set above {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        dict lappend above [format %.3f $y0] [list $x0 $x1]
    }
    set best ""
    set best_distance 1e12
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set key [format %.3f $y1]
        if {![dict exists $above $key]} continue
        foreach span [dict get $above $key] {
            lassign $span upper_x0 upper_x1
            set left  [expr {max($x0, $upper_x0) + 15}]
            set right [expr {min($x1, $upper_x1) - 15}]
            if {$right < $left} continue
            set px [expr {min(max($x, $left), $right)}]
            set distance [expr {abs($px - $x) + abs($y0 - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $px $y0]
            }
        }
    }
    return $best
}

proc spare_uncovered {samples anchors radius} {
    set left {}
    foreach sample $samples {
        lassign $sample x y
        set covered 0
        foreach anchor $anchors {
            lassign $anchor ax ay
            if {abs($x - $ax) + abs($y - $ay) <= $radius} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend left $sample
        }
    }
    return $left
}

proc spare_anchors {radius pitch} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set x0 [expr {double([$core xMin]) / $dbu}]
    set y0 [expr {double([$core yMin]) / $dbu}]
    set x1 [expr {double([$core xMax]) / $dbu}]
    set y1 [expr {double([$core yMax]) / $dbu}]

    set boxes   [spare_row_boxes]
    set samples [spare_samples $boxes 10.0]

    # Lattice, each point moved onto the nearest row, and dropped where
    # its diamond holds no row
    set anchors {}
    for {set i 0} {$x0 + $i * $pitch < $x1 + $pitch} {incr i} {
        for {set j 0} {$y0 + ($j + 0.5) * $pitch < $y1 + $pitch} {incr j} {
            if {($i + $j) % 2} continue
            set x [expr {min($x1, $x0 + $i * $pitch)}]
            set y [expr {min($y1, $y0 + ($j + 0.5) * $pitch)}]
            set reach 0
            foreach sample $samples {
                lassign $sample sx sy
                if {abs($sx - $x) + abs($sy - $y) <= $radius} {
                    set reach 1
                    break
                }
            }
            if {!$reach} continue
            lappend anchors [spare_nearest_row_point $boxes $x $y]
        }
    }

    # Moved points can leave gaps, which get groups of their own, half a
    # radius into the gap where a row allows
    while {[llength [set left [spare_uncovered $samples $anchors $radius]]]} {
        lassign [lindex $left 0] x y
        set anchor [spare_nearest_row_point $boxes [expr {$x + $radius / 2}] [expr {$y + $radius / 2}]]
        lassign $anchor ax ay
        if {abs($ax - $x) + abs($ay - $y) > $radius} {
            set anchor [spare_nearest_row_point $boxes $x $y]
        }
        lappend anchors $anchor
    }
    return $anchors
}

# ---------------------------------------------------------------------------
# Insertion
# ---------------------------------------------------------------------------

# Left edges of a line of cells from start, each stepped past the blocked
# spans of its row, and the line's right end; the flop keeps a padding site
# on each side
proc spare_line_places {roles start row_y blocked site_width origin} {
    set spans [expr {[dict exists $blocked $row_y] ? [dict get $blocked $row_y] : {}}]
    set column $start
    set places {}
    foreach {role master_name} $roles {
        set width [[[ord::get_db] findMaster $master_name] getWidth]
        set pad   [expr {$role eq "flop" ? $site_width : 0}]
        set left  [expr {$column + $pad}]
        set moved 1
        while {$moved} {
            set moved 0
            foreach span $spans {
                lassign $span x0 x1
                if {$x0 < $left + $width + $pad && $x1 > $left - $pad} {
                    set left [expr {$x1 + $pad + ($site_width - ($x1 + $pad - $origin) % $site_width) % $site_width}]
                    set moved 1
                }
            }
        }
        lappend places $left
        set column [expr {$left + $width + $pad}]
    }
    lappend places $column
    return $places
}

# Groups are inserted before global placement and stay fixed (FIRM) from
# then on, so that the logic, the port and repair buffers are placed around
# them. Inserted after global placement, legalization spread a group over
# up to 93 um and 12 cells lost their reach, and held only through global
# placement, a group at the east edge still spread over 45 um. A fixed
# cell may not stand on the grid's upright Metal2 and Metal3 pieces, which
# the legalizer keeps free of cells, so each cell steps past them. Every
# input goes to the net of the synthesized tie-low cell, which the tie
# step then shares out under the tie rule. Outputs stay open. The
# flop's clock pin joins the core clock, so that it is a sink of the tree
# like any register, since a register with a constant clock would be an
# unclocked pin in every mode.
proc insert_spares {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set site  [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set core  [$block getCoreArea]

    set tie_net ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_tielo"} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set tie_net [$iterm getNet]
            }
        }
    }
    if {$tie_net eq ""} {
        error "no tie-low net to tie the spare inputs to"
    }
    set clock_net [[$block findBTerm clk_core] getNet]

    set orients   {}
    set row_spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set orients [$box yMin] [$row getOrient]
        dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set blocked {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                if {[[$box getTechLayer] getName] ni {Metal2 Metal3} || [$box getDY] <= [$box getDX]} continue
                for {set row_y [expr {[$box yMin] - ([$box yMin] - [$core yMin]) % $row_height}]} \
                    {$row_y < [$box yMax]} {incr row_y $row_height} {
                    dict lappend blocked $row_y [list [$box xMin] [$box xMax]]
                }
            }
        }
    }

    set anchors [spare_anchors $::spare_radius $::spare_pitch]
    set group 0
    foreach anchor $anchors {
        lassign $anchor ax ay
        set name [format spare_g%02d $group]
        set x [expr {round($ax * $dbu)}]
        set x [expr {$x - ($x - [$core xMin]) % $site_width}]
        set y [expr {round($ay * $dbu)}]
        set y [expr {$y - ($y - [$core yMin]) % $row_height}]

        # Two rows centred on the place: flop, mux and buffer, then the gates.
        # A line that runs past its row's end after the steps starts further
        # left, and the cells of earlier groups are stepped past too.
        set lines [list [lrange $::spare_roles 0 5] [lrange $::spare_roles 6 end]]
        foreach line {0 1} start [list [expr {$x - 13 * $dbu}] [expr {$x - 10 * $dbu}]] {
            set row_y [expr {$y + $line * $row_height}]
            set row_end [$core xMax]
            foreach span [dict get $row_spans $row_y] {
                lassign $span x0 x1
                if {$x0 <= $x && $x < $x1} {
                    set row_end $x1
                    set start [expr {max($start, $x0)}]
                }
            }
            for {set attempt 0} {$attempt < 8} {incr attempt} {
                set start [expr {$start - ($start - [$core xMin]) % $site_width}]
                set places [spare_line_places [lindex $lines $line] $start $row_y $blocked $site_width [$core xMin]]
                set over [expr {[lindex $places end] - $row_end}]
                if {$over <= 0} break
                set start [expr {$start - $over - $site_width}]
            }
            if {$over > 0} {
                error "$name line $line runs [expr {double($over) / $dbu}] um past its row"
            }
            foreach {role master_name} [lindex $lines $line] left [lrange $places 0 end-1] {
                set master [[ord::get_db] findMaster $master_name]
                set pad [expr {$role eq "flop" ? $site_width : 0}]
                dict lappend blocked $row_y [list [expr {$left - $pad}] [expr {$left + [$master getWidth] + $pad}]]
                set inst [odb::dbInst_create $block $master ${name}_$role]
                $inst setOrient [dict get $orients $row_y]
                $inst setLocation $left $row_y
                $inst setPlacementStatus FIRM
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    if {[$mterm getName] eq "CLK"} {
                        $iterm connect $clock_net
                    } elseif {[$mterm getIoType] eq "INPUT"} {
                        $iterm connect $tie_net
                    }
                }
            }
        }
        incr group
    }
    global_connect
    puts "spare groups inserted: $group"
    return $group
}

# Repair and the later stages keep every spare as it is. The flops stay
# free, because the tree builder stops on a sink that it may not touch;
# they lie on no data path, so repair has no reason to change them.
proc hold_spares {} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare $inst] && ![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    puts "spare cells held: $held"
    return $held
}
