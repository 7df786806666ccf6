# ===========================================================================
# spares_removed.tcl  one spare group left incomplete
# ===========================================================================

source flow/spares.tcl

read_db $::env(IN_DB)

# The mux of the group nearest the middle of the core is taken out, so
# that the group no longer counts and the cells around it lose their reach
set block [ord::get_db_block]
set core  [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set chosen ""
set best   1e18
foreach inst [$block getInsts] {
    if {![string match spare_g*_mux [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance < $best} {
        set best   $distance
        set chosen $inst
    }
}
if {$chosen eq ""} {
    error "the database has no spare mux"
}
puts "removed [$chosen getName]"
$chosen setDoNotTouch 0
odb::dbInst_destroy $chosen
write_db $::env(OUT_DB)
