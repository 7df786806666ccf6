# ===========================================================================
# wire_shapes.tcl  shape checksum of every routed net
# ===========================================================================

# Writes one line a net, "name checksum shapes", from the shapes of its
# wire: segments merged along their centre lines, vias and patches. Two
# databases whose wires are encoded differently (before and after
# extraction) give the same line for the same shapes.

read_db $::env(SHAPES_DB)

set block [ord::get_db_block]

proc net_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set last  {}
    set lines {}
    set shapes {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [$decoder getLayer]
            set last  {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set half [expr {[$layer getWidth] / 2}]
            if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y extension
            } else {
                lassign [$decoder getPoint] x y
                set extension $half
            }
            if {[llength $last]} {
                lassign $last lx ly lext
                if {$ly == $y && $lx != $x} {
                    set low  [expr {$lx < $x ? $lx - $lext : $x - $extension}]
                    set high [expr {$lx < $x ? $x + $extension : $lx + $lext}]
                    dict lappend lines [list [$layer getName] h $y $half] [list $low $high]
                } elseif {$lx == $x && $ly != $y} {
                    set low  [expr {$ly < $y ? $ly - $lext : $y - $extension}]
                    set high [expr {$ly < $y ? $y + $extension : $ly + $lext}]
                    dict lappend lines [list [$layer getName] v $x $half] [list $low $high]
                }
            }
            set last [list $x $y $extension]
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            if {$opcode == $odb::dbWireDecoder_VIA} {
                set via [$decoder getVia]
            } else {
                set via [$decoder getTechVia]
            }
            lappend shapes "via [$via getName] [lrange $last 0 1]"
            if {$layer eq [$via getBottomLayer]} {
                set layer [$via getTopLayer]
            } else {
                set layer [$via getBottomLayer]
            }
            set last [list {*}[lrange $last 0 1] [expr {[$layer getWidth] / 2}]]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set first [$decoder getJunctionId]
            set offsets {}
            for {set position $first} {$position < $first + 4} {incr position} {
                lappend offsets [$wire getData $position]
            }
            lassign $last x y
            lassign $offsets x0 y0 x1 y1
            lappend shapes "rect [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]"
        }
    }

    # Overlapping or touching pieces of one centre line are merged
    dict for {line intervals} $lines {
        set merged {}
        foreach interval [lsort -integer -index 0 $intervals] {
            lassign $interval low high
            if {[llength $merged] && $low <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
            } else {
                lappend merged [list $low $high]
            }
        }
        foreach interval $merged {
            lappend shapes "wire $line $interval"
        }
    }
    return [lsort -unique $shapes]
}

set channel [open $::env(SHAPES_OUT) w]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set shapes [net_shapes $net]
    set text [join $shapes \n]
    puts $channel [format "%s %08x %d" [$net getName] [zlib crc32 $text] [llength $shapes]]
}
close $channel
