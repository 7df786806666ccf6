# ===========================================================================
# route_wires.tcl  routed wires prepared for another detailed route
# ===========================================================================

# The router's reader ends a path at a turn only when the point after the
# turn has no extension. A turn whose next point carries one is read as a
# single skewed segment, and the route stops (DRT-1010). Such wires are
# written by the router itself at some SRAM and port pins, so before a
# routed database is routed again each of them gets a new path at the
# turn, which keeps the same shapes.
proc split_turns_before_extensions {} {
    set block  [ord::get_db_block]
    set mended 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set steps [wire_steps $wire 1]
        if {[lsearch -exact $steps split] < 0} continue
        write_wire_steps $wire $steps
        incr mended
    }
    puts "wires split at a turn before an extended point: $mended"
    return $mended
}

# Steps of a wire as the encoder takes them again. With splits set, a turn
# whose next point carries an extension gets a split step before it.
proc wire_steps {wire splits} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    set points {}
    set last_kind ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        set id [$decoder getJunctionId]
        switch -- $opcode \
            $odb::dbWireDecoder_PATH {
                lappend steps [list path [$decoder getLayer] [$decoder getWireType]]
                set points {}
            } \
            $odb::dbWireDecoder_JUNCTION {
                lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
                set points {}
            } \
            $odb::dbWireDecoder_SHORT {
                lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
                set points {}
            } \
            $odb::dbWireDecoder_POINT {
                lappend steps [list point $id {*}[$decoder getPoint]]
                lappend points [lrange [$decoder getPoint] 0 1]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                set point [$decoder getPoint_ext]
                set here  [lrange $point 0 1]
                set before [lindex $points end-1]
                if {$splits && $last_kind eq "point" && [llength $before]
                    && [lindex $here 0] != [lindex $before 0]
                    && [lindex $here 1] != [lindex $before 1]} {
                    lappend steps [list split]
                }
                lappend steps [list point $id {*}$point]
                lappend points $here
            } \
            $odb::dbWireDecoder_VIA {
                lappend steps [list via $id [$decoder getVia]]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lappend steps [list tech_via $id [$decoder getTechVia]]
            } \
            $odb::dbWireDecoder_RECT {
                set offsets {}
                for {set position $id} {$position < $id + 4} {incr position} {
                    lappend offsets [$wire getData $position]
                }
                lappend steps [list rect {*}$offsets]
            } \
            $odb::dbWireDecoder_ITERM {
                lappend steps [list iterm [$decoder getITerm]]
            } \
            $odb::dbWireDecoder_BTERM {
                lappend steps [list bterm [$decoder getBTerm]]
            } \
            default {
                error "[[$wire getNet] getName] has wire opcode $opcode, which is not copied"
            }
        # A pin attached to the last point leaves it the last step
        if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set last_kind point
        } elseif {$opcode ni [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM]} {
            set last_kind other
        }
    }
    return $steps
}

# A wire written again from its steps, with a junction at each split
proc write_wire_steps {wire steps} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids  {}
    set type ROUTED
    set last_id {}
    foreach step $steps {
        set values [lassign $step kind]
        switch -- $kind {
            path     { set type [lindex $values 1]; $encoder newPath [lindex $values 0] $type }
            junction { set type [lindex $values 1]; $encoder newPath [dict get $ids [lindex $values 0]] $type }
            short    { set type [lindex $values 2]; $encoder newPathShort [dict get $ids [lindex $values 0]] [lindex $values 1] $type }
            split    { $encoder newPath $last_id $type }
            point    { set last_id [$encoder addPoint {*}[lrange $values 1 end]]; dict set ids [lindex $values 0] $last_id }
            via      { dict set ids [lindex $values 0] [$encoder addVia [lindex $values 1]] }
            tech_via { dict set ids [lindex $values 0] [$encoder addTechVia [lindex $values 1]] }
            rect     { $encoder addRect {*}$values }
            iterm    { $encoder addITerm [lindex $values 0] }
            bterm    { $encoder addBTerm [lindex $values 0] }
        }
    }
    $encoder end
}

# A jog of one manufacturing grid step that turns back is the router's
# way to reach a via on its track from a wire beside it, and routing the
# net again brought it back in run S27 (clkbuf_core_g9_1_2_net, 0.005 um
# on Metal2 at a flop's clock pin). Every point of the net on that layer
# and on the off-track side of the jog, within the spacing of it along
# the wire, is moved onto the track, so the jog closes and the outline
# keeps to the shapes it had.
proc close_grid_jogs {faults} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set grid  [$tech getManufacturingGrid]
    set closed 0
    foreach fault $faults {
        lassign $fault name layer_name kind length x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        if {$kind ne "turn_back" || round($length * $dbu) != $grid} continue
        set net   [$block findNet $name]
        set layer [$tech findLayer $layer_name]
        set wire  [$net getWire]

        # The jog runs from (x, y) one grid step along x or y; the track is
        # the side on the layer's track grid
        set steps [wire_steps $wire 1]
        set axis {}
        set index 0
        set current ""
        foreach step $steps {
            set values [lassign $step step_kind]
            if {$step_kind eq "path"} { set current [lindex $values 0] }
            if {$step_kind eq "short"} { set current [lindex $values 1] }
            if {$step_kind eq "point" && $current eq $layer} {
                lassign [lrange $values 1 2] px py
                if {$py == $y && abs($px - $x) == $grid} { set axis x; set other $px }
                if {$px == $x && abs($py - $y) == $grid} { set axis y; set other $py }
            }
        }
        if {$axis eq ""} continue
        set here   [expr {$axis eq "x" ? $x : $y}]
        set tracks [lsort -integer [expr {$axis eq "x" ? [[$block findTrackGrid $layer] getGridX] : [[$block findTrackGrid $layer] getGridY]}]]
        if {[lsearch -sorted -integer $tracks $here] >= 0} {
            lassign [list $other $here] off_track on_track
        } elseif {[lsearch -sorted -integer $tracks $other] >= 0} {
            lassign [list $here $other] off_track on_track
        } else {
            continue
        }

        # Every point on the off-track line must lie near the jog, or a
        # moved point would skew a longer wire
        set window [expr {2 * [$layer getSpacing] + [$layer getWidth]}]
        set moved {}
        set far 0
        set current ""
        foreach step $steps {
            set values [lassign $step step_kind]
            if {$step_kind eq "path"} { set current [lindex $values 0] }
            if {$step_kind eq "short"} { set current [lindex $values 1] }
            if {$step_kind eq "point" && $current eq $layer} {
                lassign $values id px py
                set along [expr {$axis eq "x" ? abs($py - $y) : abs($px - $x)}]
                set across [expr {$axis eq "x" ? $px : $py}]
                if {$across == $off_track} {
                    if {$along > $window} { set far 1 }
                    if {$axis eq "x"} { set px $on_track } else { set py $on_track }
                }
                set step [list point $id $px $py {*}[lrange $values 3 end]]
            }
            lappend moved $step
        }
        if {$far} continue
        write_wire_steps $wire $moved
        incr closed
    }
    puts "grid jogs closed: $closed"
    return $closed
}
