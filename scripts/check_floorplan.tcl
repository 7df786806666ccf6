# ===========================================================================
# check_floorplan.tcl  floorplan targets held on a placed lkc
# ===========================================================================

if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
} else {
    read_db build/lkc/5_place.odb
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set halo   [expr {40 * $dbu}]
set site   [[lindex [$block getRows] 0] getSite]
set step_x [$site getWidth]
set step_y [$site getHeight]
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL  $text"
}

proc pass {text} {
    puts "ok    $text"
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ---------------------------------------------------------------------------
# Utilization and density
# ---------------------------------------------------------------------------

# Cells that the resizer added and the spares are left out, so that the
# figure is the one taken at the floorplan after synthesis and scan
# replacement.
set cell_area  0.0
set added_area 0.0
set macro_area 0.0
set padded_area 0.0
set padded_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight]}]

    # Filler of a finished database is neither logic nor a neighbour
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals >= 6} {
        dict set padded_masters [$master getName] 1
        set padded_area [expr {$padded_area + 2.0 * $step_x * [$master getHeight]}]
    }
    if {[$inst getSourceType] eq "TIMING" || [string match spare_g* [$inst getName]]} {
        set added_area [expr {$added_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$utilization >= 0.51 && $utilization <= 0.53} {
    pass [format "utilization %.3f (cells without padding and macros over the core)" $utilization]
} else {
    fault [format "utilization %.3f, allowed 0.51 to 0.53" $utilization]
}

set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.6) <= 0.01} {
    pass [format "outline %.1f x %.1f um, %.3f:1" [microns [$die dx]] [microns [$die dy]] $aspect]
} else {
    fault [format "outline aspect %.3f:1, target 1.6:1" $aspect]
}

# Every row, supply shape and placed instance inside the die, so that a
# block can abut any edge
set outside {}
proc beyond_die {box} {
    global die
    return [expr {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
                  || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]}]
}
foreach row [$block getRows] {
    if {[beyond_die [$row getBBox]]} {
        lappend outside "row [$row getName]"
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[beyond_die $box]} {
                lappend outside [format "%s shape at %.2f %.2f um" [$net getName] [microns [$box xMin]] [microns [$box yMin]]]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [beyond_die [$inst getBBox]]} {
        lappend outside "instance [$inst getName]"
    }
}
if {[llength $outside]} {
    fault "[llength $outside] rows, supply shapes or instances reach outside the die, first: [lindex $outside 0]"
} else {
    pass "every row, supply shape and instance inside the die"
}

set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + double([$box dx]) * [$box dy]}]
}
# Counted without padding, against the bound that the specification
# derives from the frozen netlist
set density_limit 0.55
set density [expr {($cell_area + $added_area) / $free_area}]
set padded_density [expr {($cell_area + $added_area + $padded_area) / $free_area}]
if {$density <= $density_limit} {
    pass [format "density outside the halos %.3f, %.3f with padding" $density $padded_density]
} else {
    fault [format "density outside the halos %.3f, above %.2f" $density $density_limit]
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# name  orientation  vertical edge  horizontal place  side its pins face
set macro_plan {
    u_delay_bf2i   R0  north  west    south
    u_delay_bf2ii  MX  south  west    north
    u_estimate_re  R0  north  east    south
    u_estimate_im  MX  south  east    north
    u_table_cinv   R0  upper  east    south
    u_table_c      MX  lower  east    north
}

set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set macros {}
foreach {name orient vertical horizontal facing} $macro_plan {
    set before [llength $::faults]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && $name in [split [$inst getName] "./"]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fault "$name: [llength $found] macros match"
        continue
    }
    set inst [lindex $found 0]
    set box  [$inst getBBox]
    lappend macros $inst

    if {[$inst getOrient] ne $orient} {
        fault "$name: orientation [$inst getOrient], planned $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "$name: status [$inst getPlacementStatus], not fixed"
    }
    if {([$box xMin] - [$core xMin]) % $step_x || ([$box yMin] - [$core yMin]) % $step_y} {
        fault "$name: origin off the site grid"
    }

    set at_edge 1
    switch $vertical {
        north { set at_edge [expr {[$core yMax] - [$box yMax] < $step_y}] }
        south { set at_edge [expr {[$box yMin] == [$core yMin]}] }
        upper { set at_edge [expr {[$box yMin] > $middle_y}] }
        lower { set at_edge [expr {[$box yMax] < $middle_y}] }
    }
    switch $horizontal {
        west { set at_edge [expr {$at_edge && [$box xMin] == [$core xMin]}] }
        east { set at_edge [expr {$at_edge && [$core xMax] - [$box xMax] < $step_x}] }
    }
    if {!$at_edge} {
        fault "$name: not at the $vertical $horizontal place"
    }

    # Signal pins must lie along the edge that faces the logic
    set pin_low 0
    set pin_high 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        if {[$pin_box yMin] - [$box yMin] < $dbu} { incr pin_low }
        if {[$box yMax] - [$pin_box yMax] < $dbu} { incr pin_high }
    }
    set pins_face [expr {$pin_low > $pin_high ? "south" : "north"}]
    if {$pins_face ne $facing} {
        fault "$name: pins face $pins_face, planned $facing"
    }
    if {[llength $::faults] == $before} {
        pass "$name: [$inst getOrient] at the $vertical $horizontal place, pins face $pins_face"
    }
}

foreach inst $macros {
    foreach other $macros {
        if {$inst eq $other} continue
        set box [$inst getBBox]
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fault "[$inst getName] overlaps [$other getName]"
        }
    }
}

# No row and no placed cell inside a halo
set halo_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc inside_halo {box} {
    foreach halo $::halo_boxes {
        lassign $halo x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            return 1
        }
    }
    return 0
}

set rows_in_halo 0
foreach row [$block getRows] {
    if {[inside_halo [$row getBBox]]} { incr rows_in_halo }
}
set cells_in_halo 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[inside_halo [$inst getBBox]]} { incr cells_in_halo }
}
if {$rows_in_halo || $cells_in_halo} {
    fault "$rows_in_halo rows and $cells_in_halo cells inside the 40 um halos"
} else {
    pass "no row or cell inside the 40 um halos"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc pin_side {bterm} {
    set die  [[ord::get_db_block] getDieArea]
    set box  [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

proc pin_layer {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [[$box getTechLayer] getName]
        }
    }
    return none
}

# pattern  side  layer (any for the placer's choice)
set pin_plan {
    clk_smp     west   Metal5
    rst_smp_n   west   any
    smp_*       west   any
    bin_*       east   any
    clk_core    north  Metal4
    rst_core_n  north  any
    clk_ring    south  any
    rst_ring_n  south  any
    ring_*      south  any
    scan_*      south  any
    test_mode   south  any
}

set pin_count 0
set pin_faults 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set planned ""
    foreach {pattern side layer} $pin_plan {
        if {[string match $pattern $name]} {
            set planned [list $side $layer]
            break
        }
    }
    incr pin_count
    if {$planned eq ""} {
        fault "$name has no planned side"
        incr pin_faults
        continue
    }
    lassign $planned side layer
    set actual [pin_side $bterm]
    if {$actual ne $side} {
        fault "$name on the $actual edge, planned $side"
        incr pin_faults
    }
    set actual_layer [pin_layer $bterm]
    if {$layer ne "any" && $actual_layer ne $layer} {
        fault "$name on $actual_layer, planned $layer"
        incr pin_faults
    }
    if {$actual_layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        fault "$name on $actual_layer, above the signal layers"
        incr pin_faults
    }
}
if {!$pin_faults} {
    pass "$pin_count pins on their planned edges and layers"
}

# Samples enter in the middle band, bins leave between Cinv and C, and the
# ring and test pins sit between the south macros
proc macro_box {name} {
    foreach inst $::macros {
        if {$name in [split [$inst getName] "./"]} {
            return [$inst getBBox]
        }
    }
}
set outlet_low  [[macro_box u_table_c] yMax]
set outlet_high [[macro_box u_table_cinv] yMin]
set gap_low     [[macro_box u_delay_bf2ii] xMax]
set gap_high    [[macro_box u_estimate_im] xMin]
set band_low    [expr {[[macro_box u_delay_bf2ii] yMax] + $halo}]
set band_high   [expr {[[macro_box u_delay_bf2i] yMin] - $halo}]
set misplaced 0
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    switch [pin_side $bterm] {
        west {
            if {[$box yMin] < $band_low || [$box yMax] > $band_high} { incr misplaced }
        }
        east {
            if {[$box yMin] < $outlet_low || [$box yMax] > $outlet_high} { incr misplaced }
        }
        south {
            if {[$box xMin] < $gap_low || [$box xMax] > $gap_high} { incr misplaced }
        }
    }
}
if {$misplaced} {
    fault "$misplaced west, east or south pins outside their macro gaps"
} else {
    pass "samples in the middle band, bins between Cinv and C, south pins between the south macros"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set low  [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
set tech [[ord::get_db] getTech]
set low_name  [[$tech findRoutingLayer $low] getName]
set high_name [[$tech findRoutingLayer $high] getName]
# The router may start above Metal1, whose rails and pins it only reaches by vias
if {$low_name in {Metal1 Metal2} && $high_name eq "Metal5"} {
    pass "signal routing on $low_name to $high_name"
} else {
    fault "signal routing on $low_name to $high_name, planned Metal1 to Metal5"
}

# ---------------------------------------------------------------------------
# Padding
# ---------------------------------------------------------------------------

# Every cell with six or more signal pins keeps one free site on each side
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set padded_count 0
set crowded {}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $cells $i] x0 x1 inst
        if {![dict exists $padded_masters [[$inst getMaster] getName]]} continue
        incr padded_count
        set left_gap  [expr {$i > 0 ? $x0 - [lindex $cells [expr {$i - 1}] 1] : $step_x}]
        set right_gap [expr {$i < $count - 1 ? [lindex $cells [expr {$i + 1}] 0] - $x1 : $step_x}]
        if {$left_gap < $step_x || $right_gap < $step_x} {
            lappend crowded [$inst getName]
        }
    }
}
if {$padded_count == 0} {
    fault "no placed cell with six or more signal pins"
} elseif {[llength $crowded]} {
    fault "[llength $crowded] of $padded_count padded cells have a neighbour closer than one site, first [lindex $crowded 0]"
} else {
    pass "$padded_count cells with six or more signal pins have one free site on each side"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $faults]} {
    puts "FLOORPLAN CHECK FAILED: [llength $faults] faults"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
