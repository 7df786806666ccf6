# ===========================================================================
# exit_bad_padding.tcl  routed lkc with a padded cell abutting its neighbour
# ===========================================================================

read_db $::env(IN_DB)

set block [ord::get_db_block]

proc signal_pins {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

# Placed cells by row, filler left out
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# The first padded cell whose left neighbour has fewer than six signal
# pins is moved onto that neighbour's right edge, so that it alone fails
set moved ""
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells] && $moved eq ""} {incr i} {
        lassign [lindex $cells $i] x0 x1 inst
        set left [lindex $cells [expr {$i - 1}] 2]
        if {[signal_pins [$inst getMaster]] < 6 || [signal_pins [$left getMaster]] >= 6} continue
        set right_edge [[$left getBBox] xMax]
        $inst setLocation $right_edge $y
        if {[[$inst getBBox] xMin] != $right_edge} {
            error "[$inst getName] did not move to $right_edge"
        }
        set moved $inst
    }
    if {$moved ne ""} break
}
if {$moved eq ""} {
    error "no padded cell with an unpadded left neighbour"
}

puts "changed [$moved getName]"
write_db $::env(OUT_DB)
