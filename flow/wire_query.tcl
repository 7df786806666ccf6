# ===========================================================================
# wire_query.tcl  wire segments, lengths and vias of routed nets
# ===========================================================================

# Straight wire segments of a net as "layer x0 y0 x1 y1" in database units.
# A path carries on from a via on the via's other layer.
proc wire_segments {net} {
    set segments {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $segments }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set last  {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [$decoder getLayer]
            set last  {}
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            if {$opcode == $odb::dbWireDecoder_VIA} {
                set via [$decoder getVia]
            } else {
                set via [$decoder getTechVia]
            }
            if {$layer eq [$via getBottomLayer]} {
                set layer [$via getTopLayer]
            } else {
                set layer [$via getBottomLayer]
            }
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last] && $point ne $last} {
                lappend segments [list [$layer getName] {*}$last {*}$point]
            }
            set last $point
        }
    }
    return $segments
}

# Wire segments of a net below a routing level
proc wires_below {net level} {
    set tech  [[$net getBlock] getTech]
    set found {}
    foreach segment [wire_segments $net] {
        if {[[$tech findLayer [lindex $segment 0]] getRoutingLevel] < $level} {
            lappend found $segment
        }
    }
    return $found
}

# Wire length in um by routing layer
proc wire_by_layer {net} {
    set dbu     [[$net getBlock] getDbUnitsPerMicron]
    set lengths {}
    foreach segment [wire_segments $net] {
        lassign $segment layer x0 y0 x1 y1
        if {![dict exists $lengths $layer]} {
            dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    }
    return $lengths
}

# Rectangles of a net's wire, such as minimum-area patches, as "layer x0 y0
# x1 y1" in database units. The decoder's getRect takes reference arguments
# that Tcl cannot pass, so the offsets from the point before are read from
# the wire data that follows the rectangle opcode.
proc wire_rects {net} {
    set rects {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $rects }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set point {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [$decoder getLayer]
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            if {$opcode == $odb::dbWireDecoder_VIA} {
                set via [$decoder getVia]
            } else {
                set via [$decoder getTechVia]
            }
            if {$layer eq [$via getBottomLayer]} {
                set layer [$via getTopLayer]
            } else {
                set layer [$via getBottomLayer]
            }
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set first [$decoder getJunctionId]
            set offsets {}
            for {set position $first} {$position < $first + 4} {incr position} {
                lappend offsets [$wire getData $position]
            }
            lassign $point x y
            lassign $offsets dx0 dy0 dx1 dy1
            lappend rects [list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] \
                                                 [expr {$x + $dx1}] [expr {$y + $dy1}]]
        }
    }
    return $rects
}

# Distinct x and y coordinates of the edges of rectangles "x0 y0 x1 y1",
# each list sorted
proc rect_edges {rects} {
    set xs {}
    set ys {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    return [list [lsort -integer -unique $xs] [lsort -integer -unique $ys]]
}
