# ===========================================================================
# lef_antenna.tcl  metal and cut area of a pin net for the abstract
# ===========================================================================

source [file join [file dirname [info script]] wire_query.tcl]

# Partial metal and cut areas that cell abstracts state for their pins, as a
# dict of MASTER/PIN to a dict of layer to area in um2
proc lef_partial_areas {file} {
    set channel [open $file]
    set areas [dict create]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO { set macro [lindex $words 1] }
            PIN   { set pin $macro/[lindex $words 1] }
            END   { if {[lindex $words 1] eq $macro} { set macro "" } }
            ANTENNAPARTIALMETALAREA -
            ANTENNAPARTIALCUTAREA {
                if {[lindex $words 2] ne "LAYER"} {
                    error "$pin states [lindex $words 0] without a layer"
                }
                dict set areas $pin [lindex $words 3] [lindex $words 1]
            }
        }
    }
    close $channel
    return $areas
}

# Drawn shapes of a routed net as "layer x0 y0 x1 y1" in database units:
# every wire segment with its end extensions, every box of each via, and
# the router's patches
proc drawn_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $shapes }

    # Segments and vias
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            set box   [$shape getBox]
            if {![$shape isVia]} {
                lappend shapes [list [[$shape getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set frame [$via getBBox]
            if {[$frame getDX] != [$box dx] || [$frame getDY] != [$box dy]} {
                error "via [$via getName] on [$net getName] is placed with a size other than its own"
            }
            set dx [expr {[$box xMin] - [$frame xMin]}]
            set dy [expr {[$box yMin] - [$frame yMin]}]
            foreach part [$via getBoxes] {
                lappend shapes [list [[$part getTechLayer] getName] \
                    [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
                    [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
            }
        }
    }

    # Patches, which the path iterator skips
    lappend shapes {*}[wire_rects $net]
    return $shapes
}

# Metal and cut area of a pin's net inside the block, as a dict of layer
# to area in um2, for ANTENNAPARTIALMETALAREA and ANTENNAPARTIALCUTAREA.
#
# The kit rules the metal layers by ANTENNACUMAREARATIO and the cut layers
# by ANTENNAAREARATIO and states no side area rule, so the drawn top area
# is counted: on a metal layer the union of the net's wires, via
# enclosures, patches and cell pin shapes, and on a cut layer the area of
# every cut. A cell pin whose abstract states its own partial area is
# counted by that figure instead of its pin shapes. The pin's own shapes
# are left out, because the top level sees them in the abstract. Every
# piece of the net on a layer is counted, also one that meets the rest of
# the net only on a higher layer, so the figure is an upper bound.
proc pin_partial_areas {bterm cell_partials} {
    set net   [$bterm getNet]
    set block [$net getBlock]
    set tech  [$block getTech]
    set dbu   [$block getDbUnitsPerMicron]
    if {[$net getWire] eq "NULL"} {
        error "pin [$bterm getName] has no routed wire inside the block"
    }

    set sets   [dict create]
    set stated [dict create]
    foreach shape [drawn_shapes $net] {
        lassign $shape layer x0 y0 x1 y1
        dict lappend sets $layer [odb::newSetFromRect $x0 $y0 $x1 $y1]
    }
    dict for {layer length} [wire_by_layer $net] {
        if {$length > 0.0 && ![dict exists $sets $layer]} {
            error "the shapes of [$net getName] miss its $length um of wire on $layer"
        }
    }

    # Cell pins
    foreach iterm [$net getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        set own [expr {[dict exists $cell_partials $key] ? [dict get $cell_partials $key] : {}}]
        dict for {layer area} $own {
            if {![dict exists $stated $layer]} {
                dict set stated $layer 0.0
            }
            dict set stated $layer [expr {[dict get $stated $layer] + $area}]
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            set name [$layer getName]
            if {[$layer getType] ne "ROUTING" || [dict exists $own $name]} continue
            dict lappend sets $name [odb::newSetFromRect [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }

    set areas [dict create]
    foreach layer [$tech getLayers] {
        set name [$layer getName]
        set area 0.0
        if {[dict exists $sets $name]} {
            set union [odb::orSets [dict get $sets $name]]
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $name} continue
                    set union [odb::subtractSet $union [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
            }
            foreach rect [odb::getRectangles $union] {
                set area [expr {$area + double([$rect area]) / ($dbu * $dbu)}]
            }
        }
        if {[dict exists $stated $name]} {
            set area [expr {$area + [dict get $stated $name]}]
        }
        if {$area > 0.0} {
            dict set areas $name $area
        }
    }
    return $areas
}
