# ===========================================================================
# ties_moved.tcl  shared tie cells with one moved out of reach
# ===========================================================================

source flow/common.tcl

read_db $::env(IN_DB)

set block [ord::get_db_block]
source flow/ties.tcl

# The first tie cell with more than one load is moved twice the distance
# limit towards the middle of the core, and the check is run again
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
set moved ""
foreach inst [$block getInsts] {
    if {[tie_polarity $inst] eq ""} continue
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} break
    }
    if {[llength [[$output getNet] getITerms]] < 3} continue
    lassign [$inst getLocation] x y
    set step [expr {round(2 * $tie_distance_limit * $dbu)}]
    if {$x > ([$core xMin] + [$core xMax]) / 2} {
        set step [expr {-$step}]
    }
    $inst setLocation [expr {$x + $step}] $y
    set moved $inst
    break
}
if {$moved eq ""} {
    error "no tie cell drives more than one pin"
}

puts "moved [$moved getName]"
check_ties $constant_pins $tie_fanout_limit $tie_distance_limit
