# ===========================================================================
# route_faults.tcl  routed wires that the router leaves faulty
# ===========================================================================

source [file join [file dirname [info script]] wire_query.tcl]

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

# ---------------------------------------------------------------------------
# Gaps between a net's own shapes
# ---------------------------------------------------------------------------

# The router also leaves runs a few nanometres off their track beside a via
# of the same net on the track, and the outline of the two then has a
# pocket narrower than the layer's spacing. Candidate S30 had two that the
# sign-off Metal2 spacing rule read (M2.b): a 0.04 um bump on const_lo_325
# and a 0.005 um step before a turn on net6626, each leaving a gap of
# 0.175 um beside a via. The router's own check passes both, and 182 other
# off-track runs beside a via of that database leave no such gap, so the
# gap itself is what is found here: on Metal2 and above, a space between
# two facing edges of one net's shapes, wires and via enclosures together,
# that is narrower than the layer's spacing.

# Shapes of a net's wire by routing layer, as a dict of layer to lists of
# "x0 y0 x1 y1" in database units, via enclosures included
proc net_layer_shapes {net} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                dict lappend shapes [$shape getTechLayer] \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            # The via's boxes are drawn about its origin, and the shape is
            # the via's outline moved to its place
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set outline [$via getBBox]
            set dx [expr {[$shape xMin] - [$outline xMin]}]
            set dy [expr {[$shape yMin] - [$outline yMin]}]
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                dict lappend shapes $layer [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                                                 [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            }
        }
    }
    return $shapes
}

# Spaces narrower than limit between facing edges of the rectangles, on a
# grid of their own edges: a run of empty cells along a column or a row
# with filled cells at both ends. Each is "axis position start gap": the
# column's (or row's) low edge, where the empty run starts, and its length.
proc narrow_gaps {rects limit} {
    lassign [rect_edges $rects] xs ys
    set index 0
    foreach x $xs { set column($x) $index; incr index }
    set index 0
    foreach y $ys { set row($y) $index; incr index }
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        for {set i $column($x0)} {$i < $column($x1)} {incr i} {
            for {set j $row($y0)} {$j < $row($y1)} {incr j} {
                set filled($i,$j) 1
            }
        }
    }
    set found {}
    set columns [expr {[llength $xs] - 1}]
    set rows    [expr {[llength $ys] - 1}]
    foreach {axis outer inner} [list x $columns $rows y $rows $columns] {
        set across [expr {$axis eq "x" ? $xs : $ys}]
        set along  [expr {$axis eq "x" ? $ys : $xs}]
        for {set i 0} {$i < $outer} {incr i} {
            set last -1
            for {set j 0} {$j < $inner} {incr j} {
                set key [expr {$axis eq "x" ? "$i,$j" : "$j,$i"}]
                if {![info exists filled($key)]} continue
                if {$last >= 0 && $last < $j - 1} {
                    set start [lindex $along [expr {$last + 1}]]
                    set gap [expr {[lindex $along $j] - $start}]
                    if {$gap < $limit} {
                        lappend found [list $axis [lindex $across $i] $start $gap]
                    }
                }
                set last $j
            }
        }
    }
    return $found
}

# Nets with such a gap, as faults of the kind "narrow_gap" with the gap in
# um and its corner
proc narrow_gap_nets {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set faults {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        dict for {layer rects} [net_layer_shapes $net] {
            if {[$layer getRoutingLevel] < 2} continue
            foreach gap [narrow_gaps $rects [$layer getSpacing]] {
                lassign $gap axis position start length
                set x [expr {$axis eq "x" ? $position : $start}]
                set y [expr {$axis eq "x" ? $start : $position}]
                lappend faults [list [$net getName] [$layer getName] narrow_gap \
                    [expr {double($length) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
        }
    }
    return $faults
}

# ---------------------------------------------------------------------------
# Nets that the extraction reads as open
# ---------------------------------------------------------------------------

# A routed wire can hold a path that crosses another path of its net with
# no point in common. The shapes touch, but the extraction builds its
# network from the paths' points and reads the net in two parts, so that
# some of its pins get no parasitics: candidate S30 had two such tie nets
# of spare groups (const_lo_268, const_lo_9). With the extraction read in,
# the timer lists the drivers of partly annotated nets; their nets are
# faults of the kind "open_extraction", placed at the driver.
proc open_extraction_nets {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
    set faults {}
    set partial 0
    set header 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set partial 1
            set header 1
            continue
        }
        if {[regexp {^Found \d+ } $line]} {
            set partial 0
            continue
        }
        if {!$partial || ![regexp {^ (\S+)$} $line -> driver]} continue
        set iterm [$block findITerm $driver]
        if {$iterm ne "NULL"} {
            set net [$iterm getNet]
            lassign [[$iterm getInst] getLocation] x y
        } else {
            set bterm [$block findBTerm $driver]
            if {$bterm eq "NULL"} {
                error "driver $driver of a partly annotated net is neither a pin nor a port"
            }
            set net [$bterm getNet]
            set box [$bterm getBBox]
            set x [$box xMin]
            set y [$box yMin]
        }
        lappend faults [list [$net getName] - open_extraction 0.0 \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {!$header || ![regexp -line {^Found \d+ unannotated drivers\.$} $annotation]} {
        error "report_parasitic_annotation gave no count of unannotated and partly annotated drivers"
    }
    if {[llength $faults] != $count} {
        error "report_parasitic_annotation listed $count partly annotated drivers, [llength $faults] read"
    }
    return $faults
}

# Places where two straight lines of one net cross on one layer, each
# running on past the other. The wire may end four segments at the point,
# but the extraction joins collinear segments into lines first and then
# finds no end at the crossing, so it reads the net in two parts: both
# open tie nets of candidate S30, and const_lo_9 again once routed anew,
# had such a crossing at the via to a spare gate's input. Each is
# "layer x y arms" in database units, arms being the lengths of the four
# arms from the point (east, west, north, south).
proc net_crossings {net} {
    array unset lines
    foreach segment [wire_segments $net] {
        lassign $segment layer x0 y0 x1 y1
        if {$x0 == $x1} {
            lappend lines($layer,v,$x0) [list [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
        } elseif {$y0 == $y1} {
            lappend lines($layer,h,$y0) [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
        }
    }
    # Collinear segments that touch or overlap make one line
    set merged {}
    foreach key [array names lines] {
        lassign [split $key ,] layer direction across
        set spans [lsort -integer -index 0 $lines($key)]
        lassign [lindex $spans 0] low high
        foreach span [lrange $spans 1 end] {
            lassign $span next_low next_high
            if {$next_low <= $high} {
                set high [expr {max($high, $next_high)}]
            } else {
                lappend merged [list $layer $direction $across $low $high]
                lassign $span low high
            }
        }
        lappend merged [list $layer $direction $across $low $high]
    }
    set crossings {}
    foreach upright [lsearch -all -inline -index 1 $merged v] {
        lassign $upright layer - x y_low y_high
        foreach across [lsearch -all -inline -index 1 $merged h] {
            lassign $across other - y x_low x_high
            if {$other ne $layer} continue
            if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
                lappend crossings [list $layer $x $y [list [expr {$x_high - $x}] [expr {$x - $x_low}] \
                                                          [expr {$y_high - $y}] [expr {$y - $y_low}]]]
            }
        }
    }
    return $crossings
}
