# ===========================================================================
# route_faults.tcl  routed wires that the router leaves faulty
# ===========================================================================

# The detailed router passes two kinds of wire that its own checker does
# not flag and that the layout breaks once the wire is read as written:
# a jog that turns back within less than the layer's spacing, whose
# outline then has a notch (M2.b), and a turn whose point carries a zero
# extension, which leaves the corner narrower than the layer's width
# (M2.a). The procedure below lists each of them with its net, layer,
# kind, the length of the jog in um and its place.
proc router_fault_nets {} {
    set block   [ord::get_db_block]
    set tech    [ord::get_db_tech]
    set dbu     [$block getDbUnitsPerMicron]
    set decoder [odb::dbWireDecoder]
    set faults  {}

    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue

        # Runs of points on one layer, split at every path start and via
        $decoder begin $wire
        set runs  {}
        set run   {}
        set layer ""
        while {1} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} break
            switch -- $opcode \
                $odb::dbWireDecoder_PATH - \
                $odb::dbWireDecoder_JUNCTION - \
                $odb::dbWireDecoder_SHORT {
                    lappend runs [list $layer $run]
                    set layer [$decoder getLayer]
                    set run {}
                } \
                $odb::dbWireDecoder_POINT {
                    lappend run [concat [$decoder getPoint] -1]
                } \
                $odb::dbWireDecoder_POINT_EXT {
                    lappend run [$decoder getPoint_ext]
                } \
                $odb::dbWireDecoder_VIA - \
                $odb::dbWireDecoder_TECH_VIA {
                    set last [lindex $run end]
                    lappend runs [list $layer $run]
                    set layer [$decoder getLayer]
                    set run {}
                    if {[llength $last]} {
                        lappend run [concat [lrange $last 0 1] -1]
                    }
                }
        }
        lappend runs [list $layer $run]

        # Segments of each layer, with the extension of each end
        array unset ends
        set segments {}
        foreach entry $runs {
            lassign $entry layer run
            if {$layer eq "" || $layer eq "NULL" || [llength $run] < 2} continue
            if {[$layer getType] ne "ROUTING"} continue
            for {set index 1} {$index < [llength $run]} {incr index} {
                set first [lindex $run [expr {$index - 1}]]
                set second [lindex $run $index]
                if {[lrange $first 0 1] eq [lrange $second 0 1]} continue
                set segment [list $layer {*}$first {*}$second]
                lappend segments $segment
                lappend ends($layer,[lindex $first 0],[lindex $first 1]) $segment
                lappend ends($layer,[lindex $second 0],[lindex $second 1]) $segment
            }
        }

        foreach segment $segments {
            lassign $segment layer x0 y0 e0 x1 y1 e1
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            set name   [$layer getName]

            # A short segment whose neighbours at its two ends both leave
            # on the same side of it
            if {$length < [$layer getSpacing]} {
                array unset sides
                foreach {x y} [list $x0 $y0 $x1 $y1] {
                    foreach other $ends($layer,$x,$y) {
                        if {$other eq $segment} continue
                        lassign $other - ox0 oy0 - ox1 oy1
                        set far [expr {$ox0 == $x && $oy0 == $y ? [list $ox1 $oy1] : [list $ox0 $oy0]}]
                        lassign $far fx fy
                        if {$x0 == $x1 && $fx != $x} {
                            lappend sides($x,$y) [expr {$fx > $x ? 1 : -1}]
                        } elseif {$y0 == $y1 && $fy != $y} {
                            lappend sides($x,$y) [expr {$fy > $y ? 1 : -1}]
                        }
                    }
                }
                set first  [expr {[info exists sides($x0,$y0)] ? $sides($x0,$y0) : {}}]
                set second [expr {[info exists sides($x1,$y1)] ? $sides($x1,$y1) : {}}]
                array unset sides
                if {[lsearch $first 1] >= 0 && [lsearch $second 1] >= 0
                    || [lsearch $first -1] >= 0 && [lsearch $second -1] >= 0} {
                    lappend faults [list [$net getName] $name turn_back \
                        [expr {double($length) / $dbu}] \
                        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
                }
            }

            # A zero extension at a point where another segment turns
            foreach {x y extension} [list $x0 $y0 $e0 $x1 $y1 $e1] {
                if {$extension != 0} continue
                foreach other $ends($layer,$x,$y) {
                    lassign $other - ox0 oy0 - ox1 oy1
                    set across [expr {($x0 == $x1) != ($ox0 == $ox1)}]
                    if {$other ne $segment && $across} {
                        lappend faults [list [$net getName] $name zero_extension 0.0 \
                            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                    }
                }
            }
        }
    }
    return $faults
}
