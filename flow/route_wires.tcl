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
    set block   [ord::get_db_block]
    set decoder [odb::dbWireDecoder]
    set mended  0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue

        # Steps of the wire, with the turns that need a new path
        $decoder begin $wire
        set steps {}
        set turns 0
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
                    if {$last_kind eq "point" && [llength $before]
                        && [lindex $here 0] != [lindex $before 0]
                        && [lindex $here 1] != [lindex $before 1]} {
                        lappend steps [list split]
                        incr turns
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
                    error "[$net getName] has wire opcode $opcode, which is not copied"
                }
            # A pin attached to the last point leaves it the last step
            if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set last_kind point
            } elseif {$opcode ni [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM]} {
                set last_kind other
            }
        }
        if {!$turns} continue

        # Written again, with a junction at the turn point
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
        incr mended
    }
    puts "wires split at a turn before an extended point: $mended"
    return $mended
}
