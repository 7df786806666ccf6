# ===========================================================================
# exit_bad_trunks.tcl  routed lkc with a clock trunk piece on Metal3
# ===========================================================================

set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join $flow_dir common.tcl]
source [file join $flow_dir clock_route.tcl]

read_db $::env(IN_DB)
prepare_timing constraints/func.sdc

set tech   [ord::get_db_tech]
set metal3 [$tech findLayer Metal3]
set metal4 [$tech findLayer Metal4]

# First trunk net that is clean, with a 2 um Metal3 piece added at the
# start of its wire
foreach net [clock_trunk_nets] {
    if {[$net getWire] ne "NULL" && ![llength [wires_below $net [$metal4 getRoutingLevel]]]} break
}
set decoder [odb::dbWireDecoder]
$decoder begin [$net getWire]
while {[$decoder next] ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {}
lassign [$decoder getPoint] x y

set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $metal3 ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2000}] $y
$encoder end

puts "changed [$net getName]"
write_db $::env(OUT_DB)
