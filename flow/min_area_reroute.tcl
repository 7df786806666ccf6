# ===========================================================================
# min_area_reroute.tcl  reroute of nets with unpatched min-area pieces
# ===========================================================================

source flow/common.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
prepare_timing constraints/func.sdc
pad_wide_cells

set block [ord::get_db_block]

# Wires that the router would misread, written again before it reads them
source flow/route_wires.tcl
split_turns_before_extensions

# Nets named by the patch stage, one a line
set channel [open $::env(REROUTE_NETS)]
set names [lsort -unique [split [string trim [read $channel]] \n]]
close $channel

# ---------------------------------------------------------------------------
# Wires taken up
# ---------------------------------------------------------------------------

# The database is the one that the patch stage read, without its patches,
# so that the router reads only wires that it wrote itself. The patches
# are made again after every reroute.
set reroute {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name of the patch stage is not in the database"
    }
    lappend reroute $net
}
puts "nets routed again: [llength $reroute]"

foreach net $reroute {
    odb::dbWire_destroy [$net getWire]
}

# ---------------------------------------------------------------------------
# Pieces blocked
# ---------------------------------------------------------------------------

# With BLOCK_PIECES set, each piece that the patch stage left is blocked on
# its layer for this route, so that the router must reach that pin another
# way. In trial C3 the reroute of the piece's net, its blockers and its
# neighbours gave the same piece of _34397_ on Metal2 in four rounds.
set blocked {}
if {[info exists ::env(BLOCK_PIECES)] && $::env(BLOCK_PIECES) ne ""} {
    set channel [open $::env(BLOCK_PIECES)]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    foreach line $lines {
        if {[llength $line] != 5} {
            error "piece of the patch stage not read: $line"
        }
        lassign $line layer_name x0 y0 x1 y1
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "piece of the patch stage on an unknown layer: $line"
        }
        lappend blocked [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        puts "piece blocked on $layer_name from $x0 $y0 to $x1 $y1"
    }
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The trunks are fixed wires while the router works round the new routes,
# as in the full pass of the route stage.
source flow/clock_route.tcl
route_with_trunks_fixed $report_dir/8_1_reroute_drc.rpt
check_clock_trunks
foreach obstruction $blocked {
    odb::dbObstruction_destroy $obstruction
}

set antenna_report $report_dir/8_1_reroute_antenna.rpt
check_antennas -report_file $antenna_report

write_db $::env(OUT_DB)
