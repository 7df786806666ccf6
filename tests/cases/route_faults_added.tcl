# ===========================================================================
# route_faults_added.tcl  router wire faults drawn on a new net
# ===========================================================================

read_db $::env(IN_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
source flow/route_faults.tcl

# A Metal2 wire with both faults, in the free corner of the die
set net     [odb::dbNet_create $block fault_probe]
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
set metal2  [$tech findLayer Metal2]
$encoder begin $wire

# Turn back within 0.045 um
$encoder newPath $metal2 ROUTED
$encoder addPoint 2000 2000
$encoder addPoint 2000 2075
$encoder addPoint 2045 2075
$encoder addPoint 2045 2000

# Zero extension at a turn
$encoder newPath $metal2 ROUTED
$encoder addPoint 4000 2000 0
$encoder addPoint 4000 4000
$encoder newPath $metal2 ROUTED
$encoder addPoint 3040 2000
$encoder addPoint 4000 2000
$encoder end

foreach fault [router_fault_nets] {
    if {[lindex $fault 0] eq "fault_probe"} {
        puts "found [lindex $fault 2] [lindex $fault 3]"
    }
}
