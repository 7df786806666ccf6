# ===========================================================================
# stage_timing.tcl  setup slack of every endpoint at one flow stage
# ===========================================================================

foreach name {STAGE_DB STAGE_PARASITICS STAGE_OUT} {
    if {![info exists ::env($name)]} {
        puts "Error: $name is not set"
        exit 1
    }
}
set ::env(OUT_DB) $::env(STAGE_OUT)
source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(STAGE_DB)

# Timing as the flow's stage saw it
switch -- $::env(STAGE_PARASITICS) {
    ideal {
        prepare_timing constraints/func.sdc
        estimate_parasitics -placement
    }
    placement {
        set ::clock_tree_built 1
        prepare_timing constraints/func.sdc
        # Release 1.2 estimated clock wires on the trunk layers
        if {[info exists ::env(STAGE_CLOCK_LAYERS)]} {
            set_clock_wire_rc $::env(STAGE_CLOCK_LAYERS)
        }
        estimate_parasitics -placement
    }
    global_routing {
        set ::clock_tree_built 1
        prepare_timing constraints/func.sdc
        estimate_parasitics -global_routing
    }
    extracted {
        set ::clock_tree_built 1
        prepare_timing constraints/func.sdc
        if {[info exists ::env(STAGE_SPEF)]} {
            read_spef -corner slow [file rootname $::env(STAGE_SPEF)]_slow.spef
        } else {
            extract_corner_parasitics [file rootname $::env(STAGE_OUT)].spef
        }
    }
    default {
        puts "Error: unknown parasitics $::env(STAGE_PARASITICS)"
        exit 1
    }
}

# ---------------------------------------------------------------------------
# Every setup endpoint at slow
# ---------------------------------------------------------------------------

# The launch latency is the capture latency plus the skew of the path, so
# the data delay is the arrival less the launch latency.
set ends [sta::find_timing_paths -path_delay max -group_path_count 10000000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint -scenes slow]
set table [open $::env(STAGE_OUT) w]
puts $table [join {endpoint role slack arrival required capture_latency launch_latency startpoint} \t]
foreach end $ends {
    set path    [$end path]
    set capture [$end target_clk_delay]
    set launch  [expr {$capture + [$end clk_skew]}]
    puts $table [join [list [sta::get_full_name [$end pin]] [$end check_role] \
        [format %.4f [expr {[$end slack] * 1e9}]] \
        [format %.4f [expr {[$end data_arrival_time] * 1e9}]] \
        [format %.4f [expr {[$end data_required_time] * 1e9}]] \
        [format %.4f [expr {$capture * 1e9}]] \
        [format %.4f [expr {$launch * 1e9}]] \
        [sta::get_full_name [[$path start_path] pin]]] \t]
}
close $table
puts "[llength $ends] endpoints written to $::env(STAGE_OUT)"

# ---------------------------------------------------------------------------
# Full paths of the listed endpoints
# ---------------------------------------------------------------------------

if {[info exists ::env(STAGE_PATHS)]} {
    set channel [open $::env(STAGE_PATHS)]
    set endpoints [split [string trim [read $channel]] \n]
    close $channel
    set report [file rootname $::env(STAGE_OUT)]_paths.rpt
    file delete $report
    foreach endpoint $endpoints {
        set pin [sta::find_pin $endpoint]
        if {$pin eq "NULL"} {
            error "endpoint $endpoint is not in $::env(STAGE_DB)"
        }
        report_checks -path_delay max -scenes slow -to $pin -format full_clock_expanded \
            -fields {cap slew fanout} -digits 4 >> $report
    }
    puts "[llength $endpoints] paths written to $report"
}
