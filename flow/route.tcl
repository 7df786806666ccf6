# ===========================================================================
# route.tcl  global and detailed routing of lkc
# ===========================================================================

source flow/common.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
prepare_timing constraints/func.sdc
pad_wide_cells

proc write_summary {stage} {
    set summary [open $::report_dir/$stage.rpt w]
    puts $summary [format "%-24s %10.3f ns" "setup WNS, slow" [sta::worst_slack -max -corner slow]]
    puts $summary [format "%-24s %10.3f ns" "setup TNS, slow" [sta::total_negative_slack -max -corner slow]]
    puts $summary [format "%-24s %10.3f ns" "hold WNS, slow"  [sta::worst_slack -min -corner slow]]
    puts $summary [format "%-24s %10.3f ns" "hold WNS, fast"  [sta::worst_slack -min -corner fast]]
    close $summary
    puts [exec cat $::report_dir/$stage.rpt]
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Metal1 carries the rails and pins only. Trunk nets, which reach no
# register or macro clock pin, stay on Metal4 and Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Crowding Metal2 slows detailed routing most, so its capacity is cut
# hardest
set_global_routing_layer_adjustment Metal2       0.65
set_global_routing_layer_adjustment Metal3       0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_iterations 50 \
             -congestion_report_file $report_dir/7_grt_congestion.rpt \
             -verbose

# ---------------------------------------------------------------------------
# Electrical repair on routed estimates
# ---------------------------------------------------------------------------

# Long detours only show once the nets are routed. Metal2 and Metal4 end
# at the SRAMs, so a vertical net between logic north and south of a macro
# runs round its end, and one such net of about 1 mm (169 fF) gave a slew of
# 2.28 ns at slow after extraction, under the limit but 1.8 ns of delay.
# Wires over 500 um get buffers, and the margins cover the step from the
# global route estimate to the extracted wires.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin $data_cap_margin -max_wire_length 500

# The fitted layer RC leaves this estimate about even with extraction on
# the worst paths, so setup is repaired to the sign-off margin of 0.25 ns.
repair_timing -setup -skip_last_gasp -setup_margin 0.25 -repair_tns 100

# The SRAM inputs need about 1 ns of hold at slow, and detailed routing
# moved such a hold slack by 0.05 ns from this estimate (+0.031 to -0.016
# ns on an FFT delay SRAM data pin), so hold is repaired here with margin.
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 5

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_grt_incremental_congestion.rpt

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
legalize_diodes
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $report_dir/7_grt_setup.rpt
report_checks -path_delay min -scenes {slow fast} -group_path_count 10 -sort_by_slack \
    -digits 3 > $report_dir/7_grt_hold.rpt
write_summary 7_grt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/7_grt_electrical.rpt

write_db [file join [file dirname $::env(OUT_DB)] 7_grt.odb]

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# Up to 8 threads here when nothing else runs beside the route
if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}

# Clock trunks first, alone on Metal4 and Metal5, then held while every
# other net is routed
source flow/clock_route.tcl
route_clock_trunks

set route_options [list -output_drc $report_dir/8_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
release_clock_trunks

# The antenna rounds of the next stage route again in sessions of their
# own, so the trunks are checked here while they are as the trunk pass
# left them.
check_clock_trunks
set_thread_count 4

# Extracted after the database is written, for the timing ECO that follows
write_db $::env(OUT_DB)
extract_corner_parasitics [file rootname $::env(OUT_DB)].spef
write_summary 8_0_droute
