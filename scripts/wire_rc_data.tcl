# ===========================================================================
# wire_rc_data.tcl  estimated and extracted wire RC of every net
# ===========================================================================

foreach name {RC_DB RC_SPEF RC_OUT} {
    if {![info exists ::env($name)]} {
        puts "Error: $name is not set"
        exit 1
    }
}
set ::env(OUT_DB) $::env(RC_OUT)
source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(RC_DB)
set ::clock_tree_built 1
prepare_timing constraints/func.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set scene [sta::cmd_scene]

# The estimates are read with the kit's own wire RC at nominal scale, so that
# the fit can take the placement length back out of them
source $::platform_dir/setRC.tcl

proc wire_rc {} {
    set values {}
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
        dict set values [get_full_name $net] [list \
            [rsz::sum_parasitic_network_resist $net] \
            [$net wire_capacitance $::scene max]]
    }
    return $values
}

# ---------------------------------------------------------------------------
# Estimates and extraction
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set placement [wire_rc]

estimate_parasitics -global_routing
set global_route [wire_rc]

read_spef $::env(RC_SPEF)
set extracted [wire_rc]

# ---------------------------------------------------------------------------
# One row a net, with the global route length by layer
# ---------------------------------------------------------------------------

set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        lappend layers [$layer getName]
    }
}

set table [open $::env(RC_OUT) w]
puts $table [join [concat {net type pins placement_res placement_cap global_route_res global_route_cap extracted_res extracted_cap} $layers] ,]
foreach net [get_nets *] {
    set name [get_full_name $net]
    if {![dict exists $extracted $name]} continue
    set db_net  [sta::sta_to_db_net $net]
    set lengths [grt::route_layer_lengths $db_net]
    set row [list $name [string tolower [$db_net getSigType]] [llength [$db_net getITerms]]]
    foreach source [list $placement $global_route $extracted] {
        lassign [dict get $source $name] res cap
        lappend row [format %.4e $res] [format %.4e $cap]
    }
    set index 0
    foreach layer [$tech getLayers] {
        if {[$layer getRoutingLevel] > 0} {
            lappend row [ord::dbu_to_microns [lindex $lengths $index]]
        }
        incr index
    }
    puts $table [join $row ,]
}
close $table
puts "wire RC of [dict size $extracted] nets written to $::env(RC_OUT)"
