# ===========================================================================
# check_trunk_layers.tcl  clock trunk wires on Metal4 and Metal5
# ===========================================================================

set ::env(OUT_DB) $::env(CHECK_DB)
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir common.tcl]
source [file join $flow_dir clock_route.tcl]

read_db $::env(CHECK_DB)
prepare_timing constraints/func.sdc

# The layer is taken from the rule rather than from the block's clock layer
# setting, which an unset database would give as zero.
set block  [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set level  [$metal4 getRoutingLevel]
set dbu    [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Trunk nets
# ---------------------------------------------------------------------------

set trunks   [clock_trunk_nets]
set failing  {}
set segments {}
foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
        lappend failing [$net getName]
        lappend segments "[$net getName] unrouted"
        continue
    }
    set low [wires_below $net $level]
    if {![llength $low]} continue
    lappend failing [$net getName]
    foreach piece $low {
        lassign $piece layer x0 y0 x1 y1
        lappend segments [format "%s %s %.3f %.3f %.3f %.3f" [$net getName] $layer \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

puts [format "%-36s %6d" "clock trunk nets" [llength $trunks]]
puts [format "%-36s %6d" "trunk nets with wires below Metal4" [llength $failing]]
puts [format "%-36s %6d" "wire segments below Metal4" [llength $segments]]
foreach line [lrange $segments 0 49] {
    puts "  $line"
}

if {![llength $trunks]} {
    puts "FAIL clock trunk layers: no trunk net found"
    exit 1
}
if {[llength $failing]} {
    puts "FAIL clock trunk layers"
    exit 1
}
puts "PASS clock trunk layers"
