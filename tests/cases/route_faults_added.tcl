# ===========================================================================
# route_faults_added.tcl  router wire faults drawn on a new net, and a
#                         net drawn to one of its two loads
# ===========================================================================

source flow/common.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
source flow/wire_query.tcl
source flow/route_faults.tcl

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

# Two pieces in line with 0.2 um between their ends, under the spacing
$encoder newPath $metal2 ROUTED
$encoder addPoint 6000 2000
$encoder addPoint 6000 3000
$encoder newPath $metal2 ROUTED
$encoder addPoint 6000 3400
$encoder addPoint 6000 4000
$encoder end

foreach fault [concat [router_fault_nets] [narrow_gap_nets]] {
    if {[lindex $fault 0] eq "fault_probe"} {
        puts "found [lindex $fault 2] [lindex $fault 3]"
    }
}

# The probe net has no pins, which the extraction cannot write
odb::dbNet_destroy $net

# A routed net of one driver and two loads drawn anew to its driver and
# its first load only, so that the extraction reaches one load of two
set ::clock_tree_built 1
prepare_timing constraints/func.sdc
set probe ""
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 3 || [llength [$net getBTerms]]} continue
    set outputs [lmap iterm $iterms {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set inputs  [lmap iterm $iterms {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] != 1 || [llength $inputs] != 2} continue
    set driver [lindex $outputs 0]
    set load   [lindex $inputs 0]
    set probe $net
    break
}
if {$probe eq ""} {
    error "no net of one driver and two loads"
}
odb::dbWire_destroy [$probe getWire]
set wire [odb::dbWire_create $probe]
set metal1 [$tech findLayer Metal1]
set via1   [$tech findVia Via1_XY]
lassign [iterm_centre $driver] x0 y0
lassign [iterm_centre $load] x1 y1
$encoder begin $wire
$encoder newPath $metal1 ROUTED
$encoder addPoint $x0 $y0
$encoder addTechVia $via1
$encoder addPoint $x1 $y0
$encoder addPoint $x1 $y1
$encoder addTechVia $via1
$encoder end
puts "probe net [$probe getName] drawn to [[$load getInst] getName]/[[$load getMTerm] getName] only"
extract_corner_parasitics $::env(OUT_DB).spef
foreach fault [open_extraction_nets] {
    if {[lindex $fault 0] eq [$probe getName]} {
        puts "found [lindex $fault 2] [lindex $fault 3]"
    }
}
