# ===========================================================================
# exit_bad_tracks.tcl  routed lkc with a Metal5 wire on a reserved track
# ===========================================================================

source [file join [file dirname [info script]] .. .. flow pdn_tracks.tcl]

read_db $::env(IN_DB)

set block  [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set die    [$block getDieArea]

# A 3 um piece of the bin_valid net on the reserved track nearest the
# middle of the die
set reserved [dict get [metal5_track_plan $block] reserved]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set i [lsearch -integer -sorted -bisect $reserved $middle_y]
set y [lindex $reserved [expr {max($i, 0)}]]
set x [expr {([$die xMin] + [$die xMax]) / 2}]

set net [[$block findBTerm bin_valid] getNet]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $metal5 ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 3000}] $y
$encoder end

puts "changed [$net getName]"
write_db $::env(OUT_DB)
