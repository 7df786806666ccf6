# ===========================================================================
# min_area.tcl  minimum-area patches on the routed lkc
# ===========================================================================

# The detailed router leaves the pad of a stacked via (Via1 under Via2,
# for example) as a piece of Metal2 of 0.21 x 0.29 um with nothing else on
# it, below the 0.144 um2 minimum area, and reports no violation. This
# stage finds every such piece on Metal2 to Metal5 and adds a patch along
# the preferred direction of its layer, on the side that keeps spacing.

source [file join [file dirname [info script]] wire_query.tcl]

read_db $::env(IN_DB)

set block      [ord::get_db_block]
set tech       [ord::get_db_tech]
set dbu        [$block getDbUnitsPerMicron]
set grid       [$tech getManufacturingGrid]

# Each patch is a path of one point with a rectangle around it, appended
# to the wire of its net
proc append_patches {net rects} {
    global grid tech
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    foreach rect $rects {
        lassign $rect name x0 y0 x1 y1
        set x [expr {(($x0 + $x1) / 2 / $grid) * $grid}]
        set y [expr {(($y0 + $y1) / 2 / $grid) * $grid}]
        $encoder newPath [$tech findLayer $name] ROUTED
        $encoder addPoint $x $y
        $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    }
    $encoder end
}

# Patches of the start database
# Extraction orders every wire that is not yet ordered and drops its
# rectangles. A metal-only change starts from the release's patches,
# which its route stages leave in unordered wires, so with KEEP_PATCHES
# set they are read first and put back afterwards. The release flow
# leaves it unset, and its stage drops the router's own rectangles.
set kept_patches [dict create]
if {[info exists ::env(KEEP_PATCHES)] && $::env(KEEP_PATCHES)} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isWireOrdered]} continue
        set rects [lsort -unique [wire_rects $net]]
        if {[llength $rects]} {
            dict set kept_patches $net $rects
        }
    }
}

# The path iterator below reads only wires that extraction has ordered. The
# database that this stage writes is not routed again, while the routed
# databases that reach it were written before extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

dict for {net rects} $kept_patches {
    append_patches $net $rects
}
if {[dict size $kept_patches]} {
    puts "patches kept from the start database: [llength [concat {*}[dict values $kept_patches]]]"
}

set bucket     [expr {2 * $dbu}]
set report_dir [file join [file dirname $::env(OUT_DB)] reports]
set start      [clock milliseconds]
file mkdir $report_dir

set layer_names {Metal2 Metal3 Metal4 Metal5}
foreach name $layer_names {
    set layer [$tech findLayer $name]
    set min_area($name) [expr {[$layer getArea] * $dbu * $dbu}]
    set spacing($name)  [$layer getSpacing]
    set vertical($name) [expr {[$layer getDirection] eq "VERTICAL"}]
}

# ---------------------------------------------------------------------------
# Shape index
# ---------------------------------------------------------------------------

# Every shape on the checked layers goes into 2 um buckets with the id of
# its net (-1 for obstructions), and the wires of each net are kept apart
# for the island search.
proc index_shape {layer owner x0 y0 x1 y1} {
    global bucket index
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
            lappend index($layer,$bx,$by) [list $owner $x0 $y0 $x1 $y1]
        }
    }
}

# Signal wires
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator   [odb::dbWirePathItr]
set wired_nets {}

foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set id [$net getId]
    lappend wired_nets $net
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                set x [$point getX]
                set y [$point getY]
                foreach box [[$shape getTechVia] getBoxes] {
                    set name [[$box getTechLayer] getName]
                    if {$name ni $layer_names} continue
                    set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                   [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    lappend wires($id,$name) [concat via $rect]
                    index_shape $name $id {*}$rect
                }
            } else {
                set name [[$shape getTechLayer] getName]
                if {$name ni $layer_names} continue
                set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                lappend wires($id,$name) [concat segment $rect]
                index_shape $name $id {*}$rect
            }
        }
    }
}

# Patches of an earlier round are rectangles of the wire, which the path
# iterator above does not return
foreach net $wired_nets {
    set id [$net getId]
    foreach rect [wire_rects $net] {
        set name [lindex $rect 0]
        if {$name ni $layer_names} continue
        set box [lrange $rect 1 end]
        lappend wires($id,$name) [concat patch $box]
        index_shape $name $id {*}$box
    }
}

# Supply wires and vias
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set id [$net getId]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                foreach via_box [$via getBoxes] {
                    set name [[$via_box getTechLayer] getName]
                    if {$name ni $layer_names} continue
                    index_shape $name $id [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                                          [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
                }
            } elseif {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layer_names} {
                index_shape [[$box getTechLayer] getName] $id [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Block pins and routing obstructions
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set id  [expr {$net eq "NULL" ? -1 : [$net getId]}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set name [[$box getTechLayer] getName]
            if {$name in $layer_names} {
                index_shape $name $id [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                lappend pins($id,$name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layer_names} {
        index_shape [[$box getTechLayer] getName] -1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Pins and obstructions of cells and macros on the checked layers
proc place_box {inst box} {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set width  [$master getWidth]
    set height [$master getHeight]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    switch [$inst getOrient] {
        R0    { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
        MX    { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
        MY    { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
        R180  { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
        default { error "instance [$inst getName] has orientation [$inst getOrient]" }
    }
}

set master_boxes [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $master_boxes $master]} {
        set master_found {}
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layer_names} {
                lappend master_found [list "" $box]
            }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layer_names} {
                        lappend master_found [list [$mterm getName] $box]
                    }
                }
            }
        }
        dict set master_boxes $master $master_found
    }
    foreach entry [dict get $master_boxes $master] {
        lassign $entry mterm_name box
        set id -1
        if {$mterm_name ne ""} {
            set net [[$inst findITerm $mterm_name] getNet]
            if {$net ne "NULL"} {
                set id [$net getId]
            }
        }
        set name [[$box getTechLayer] getName]
        set rect [place_box $inst $box]
        index_shape $name $id {*}$rect
        if {$id >= 0} {
            lappend pins($id,$name) $rect
        }
    }
}

# ---------------------------------------------------------------------------
# Island search
# ---------------------------------------------------------------------------

# Area of the union of a few rectangles, by coordinate compression
proc union_area {rects} {
    lassign [rect_edges $rects] xs ys
    set area 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            foreach rect $rects {
                lassign $rect x0 y0 x1 y1
                if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
                    set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return $area
}

# Connected groups of touching rectangles of one net on one layer
proc islands {rects} {
    set count [llength $rects]
    for {set i 0} {$i < $count} {incr i} {
        set parent($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $rects $i] ax0 ay0 ax1 ay1
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $rects $j] bx0 by0 bx1 by1
            if {$ax0 > $bx1 || $bx0 > $ax1 || $ay0 > $by1 || $by0 > $ay1} continue
            set root_i $i
            while {$parent($root_i) != $root_i} { set root_i $parent($root_i) }
            set root_j $j
            while {$parent($root_j) != $root_j} { set root_j $parent($root_j) }
            set parent($root_j) $root_i
        }
    }
    set groups [dict create]
    for {set i 0} {$i < $count} {incr i} {
        set root $i
        while {$parent($root) != $root} { set root $parent($root) }
        dict lappend groups $root [lindex $rects $i]
    }
    return [dict values $groups]
}

# True when the rectangle keeps spacing to every shape that it does not
# overlap or abut on its own net
proc keeps_spacing {layer id x0 y0 x1 y1} {
    global bucket index spacing
    set space $spacing($layer)
    set qx0 [expr {$x0 - $space}]
    set qy0 [expr {$y0 - $space}]
    set qx1 [expr {$x1 + $space}]
    set qy1 [expr {$y1 + $space}]
    for {set bx [expr {$qx0 / $bucket}]} {$bx <= $qx1 / $bucket} {incr bx} {
        for {set by [expr {$qy0 / $bucket}]} {$by <= $qy1 / $bucket} {incr by} {
            if {![info exists index($layer,$bx,$by)]} continue
            foreach entry $index($layer,$bx,$by) {
                lassign $entry owner sx0 sy0 sx1 sy1
                if {$owner == $id && $owner >= 0
                    && $sx0 <= $x1 && $x0 <= $sx1 && $sy0 <= $y1 && $y0 <= $sy1} continue
                # Spacing is measured as the rule measures it, corner to
                # corner where two shapes are diagonal. A box grown by the
                # spacing is stricter there: it failed two pads 0.23 um
                # apart corner to corner against 0.21 um (run S8).
                set dx [expr {max($sx0 - $x1, $x0 - $sx1, 0)}]
                set dy [expr {max($sy0 - $y1, $y0 - $sy1, 0)}]
                if {$dx * $dx + $dy * $dy < $space * $space} {
                    set ::blocker $owner
                    return 0
                }
            }
        }
    }
    return 1
}

# Ids of the nets with a shape on the layer that meets the window
proc neighbours {layer x0 y0 x1 y1} {
    global bucket index
    set found {}
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
            if {![info exists index($layer,$bx,$by)]} continue
            foreach entry $index($layer,$bx,$by) {
                lassign $entry owner sx0 sy0 sx1 sy1
                if {$sx0 <= $x1 && $x0 <= $sx1 && $sy0 <= $y1 && $y0 <= $sy1} {
                    lappend found $owner
                }
            }
        }
    }
    return [lsort -unique $found]
}

proc touches_pin {layer id x0 y0 x1 y1} {
    global pins
    if {![info exists pins($id,$layer)]} {
        return 0
    }
    foreach rect $pins($id,$layer) {
        lassign $rect sx0 sy0 sx1 sy1
        if {$sx0 <= $x1 && $x0 <= $sx1 && $sy0 <= $y1 && $y0 <= $sy1} {
            return 1
        }
    }
    return 0
}

proc snap_up {value} {
    global grid
    return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

set patches {}
foreach name $layer_names {
    set found($name)   0
    set patched($name) 0
}
set unpatched {}
set unpatched_nets {}
set unpatched_pieces {}

foreach net $wired_nets {
    set id [$net getId]
    foreach name $layer_names {
        if {![info exists wires($id,$name)]} continue
        set rects [lmap entry $wires($id,$name) {lrange $entry 1 end}]
        foreach group [islands $rects] {
            if {[llength $group] > 12} continue
            if {[union_area $group] >= $min_area($name)} continue

            set x0 [tcl::mathfunc::min {*}[lmap rect $group {lindex $rect 0}]]
            set y0 [tcl::mathfunc::min {*}[lmap rect $group {lindex $rect 1}]]
            set x1 [tcl::mathfunc::max {*}[lmap rect $group {lindex $rect 2}]]
            set y1 [tcl::mathfunc::max {*}[lmap rect $group {lindex $rect 3}]]

            # A piece that lands on a pin of its net is part of the pin
            if {[touches_pin $name $id $x0 $y0 $x1 $y1]} continue
            incr found($name)

            # Full width of the island across the layer direction, long
            # enough along it for the area, centred first, then flush with
            # either end, then slid along in steps of 50 nm. Patches across
            # the layer direction, of the island's full length, are tried
            # after those.
            set candidates {}
            foreach along {preferred across} {
                set along_y [expr {$vertical($name) == ($along eq "preferred")}]
                if {$along_y} {
                    set width [expr {$x1 - $x0}]
                    set low   $y0
                    set high  $y1
                } else {
                    set width [expr {$y1 - $y0}]
                    set low   $x0
                    set high  $x1
                }
                set length [snap_up [expr {int(ceil(double($min_area($name)) / $width))}]]
                set length [expr {max($length, $high - $low)}]
                set middle [expr {(($low + $high) / 2 / $grid) * $grid}]
                set starts [list [expr {$middle - (($length / 2) / $grid) * $grid}] $low [expr {$high - $length}]]
                set step [expr {10 * $grid}]
                for {set origin [expr {$high - $length + $step}]} {$origin < $low} {incr origin $step} {
                    lappend starts $origin
                }
                foreach origin $starts {
                    if {$along_y} {
                        lappend candidates [list $x0 $origin $x1 [expr {$origin + $length}]]
                    } else {
                        lappend candidates [list $origin $y0 [expr {$origin + $length}] $y1]
                    }
                }
            }

            set placed 0
            set blockers {}
            foreach patch $candidates {
                set clear [keeps_spacing $name $id {*}$patch]
                if {$clear} {
                    lappend patches [list $net $name $patch]
                    index_shape $name $id {*}$patch
                    incr patched($name)
                    set placed 1
                    break
                }
                lappend blockers $::blocker
            }
            if {!$placed} {
                lappend unpatched_nets [$net getName]

                # Signal nets whose wires leave no room go to the reroute
                # too, so that the router can move them aside. Clock nets
                # stay, since the trunks are held through the reroute.
                # The nets with a wire on the piece's layer within 1 um of
                # it go too: in run S25 the reroute of the piece's net and
                # its two blockers gave the same wires in three rounds.
                lappend blockers {*}[neighbours $name [expr {$x0 - $dbu}] [expr {$y0 - $dbu}] \
                    [expr {$x1 + $dbu}] [expr {$y1 + $dbu}]]
                foreach owner [lsort -unique $blockers] {
                    if {$owner < 0 || $owner == $id} continue
                    set other [odb::dbNet_getNet $block $owner]
                    if {[$other isSpecial] || [$other getSigType] eq "CLOCK"} continue
                    lappend unpatched_nets [$other getName]
                }
                lappend unpatched [format "%s %s at %.3f %.3f um" [$net getName] $name \
                    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
                lappend unpatched_pieces [list $name $x0 $y0 $x1 $y1]
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Patches
# ---------------------------------------------------------------------------

set by_net [dict create]
foreach entry $patches {
    lassign $entry net name patch
    dict lappend by_net $net [list $name {*}$patch]
}
dict for {net rects} $by_net {
    append_patches $net $rects
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $report_dir/[file rootname [file tail $::env(OUT_DB)]].rpt w]
foreach name $layer_names {
    puts $report [format "%-32s %8d" "$name pieces under min area" $found($name)]
    puts $report [format "%-32s %8d" "$name pieces patched"        $patched($name)]
}
puts $report [format "%-32s %8d" "pieces left without a patch" [llength $unpatched]]
foreach line $unpatched {
    puts $report "  $line"
}
puts $report [format "%-32s %8.1f s" "run time" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $report
puts [exec cat $report_dir/[file rootname [file tail $::env(OUT_DB)]].rpt]

# Nets and pieces for the reroute stage
set channel [open [file rootname $::env(OUT_DB)]_nets.txt w]
puts -nonewline $channel [join [lsort -unique $unpatched_nets] \n]
close $channel
set channel [open [file rootname $::env(OUT_DB)]_pieces.txt w]
puts -nonewline $channel [join $unpatched_pieces \n]
close $channel

write_db $::env(OUT_DB)
