# ===========================================================================
# place.tcl  timing-driven placement of lkc
# ===========================================================================

source flow/common.tcl

read_db $::env(IN_DB)
prepare_timing constraints/func.sdc

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Entry checks
# ---------------------------------------------------------------------------

check_constraints

# Supply pins
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend floating [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $floating]} {
    error "[llength $floating] supply pins are unconnected, first [lindex $floating 0]"
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $report_dir/4_grid_$net.rpt]} {
        error "the $net grid leaves instances unconnected, see $report_dir/4_grid_$net.rpt"
    }
}

check_macros

# ---------------------------------------------------------------------------
# Padding
# ---------------------------------------------------------------------------

set padded [pad_wide_cells]

# ---------------------------------------------------------------------------
# Density
# ---------------------------------------------------------------------------

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set width [$master getWidth]
    if {[$master getName] in $padded} {
        set width [expr {$width + 2 * $site_width}]
    }
    set cell_area [expr {$cell_area + double($width) * [$master getHeight]}]
}
set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + double([$box dx]) * [$box dy]}]
}

# Rows exist only outside the halos, so this is the fill of the usable core.
# The target leaves 12 points for the clock tree and repair buffers.
set fill    [expr {$cell_area / $free_area}]
set density [expr {min(0.90, $fill + 0.12)}]
puts [format "fill outside halos %.3f, target density %.3f" $fill $density]

# ---------------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------------

source flow/spares.tcl
insert_spares

# ---------------------------------------------------------------------------
# SRAM output registers
# ---------------------------------------------------------------------------

# The read path has about 1.1 ns left after the clock-to-output of the
# macros, so every register fed by a DOUT pin directly or through the two
# gates of an enable mux is held in a column in front of that pin, just
# outside the halo, during global placement. Detailed placement legalizes
# them with the rest.
set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo       [expr {40 * [$block getDbUnitsPerMicron]}]
set held       {}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue

        set registers {}
        set nets [list [$iterm getNet]]
        for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $held $inst]} continue
                    if {[[$inst getMaster] isSequential]} {
                        lappend registers $inst
                        dict set held $inst 1
                        continue
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set nets $next
        }

        set pin_box [$iterm getBBox]
        set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set below   [expr {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]}]
        set step    0
        foreach inst $registers {
            set width [[$inst getMaster] getWidth]
            set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
            set x [expr {$x - ($x - [$core xMin]) % $site_width}]
            if {$below} {
                set y [expr {[$box yMin] - $halo - ($step + 1) * $row_height}]
                set y [expr {$y - ($y - [$core yMin]) % $row_height}]
            } else {
                set y [expr {[$box yMax] + $halo + $step * $row_height}]
                set y [expr {$y + ($row_height - ($y - [$core yMin]) % $row_height) % $row_height}]
            }
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr step
        }
    }
}
puts "registers held at SRAM outputs: [dict size $held]"

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $density

dict for {inst unused} $held {
    $inst setPlacementStatus PLACED
}

write_db [file join [file dirname $::env(OUT_DB)] 5_1_gpl.odb]

# ---------------------------------------------------------------------------
# Repair and detailed placement
# ---------------------------------------------------------------------------

# Shared tie cells
source flow/ties.tcl

# A buffer at each data port, so that the load or driver outside reaches
# no register directly
buffer_ports

# The placement estimate with ideal clocks read the 100 worst paths of run
# S26 0.15 ns better on average than extraction, most of it the clock skew
# still unknown here, so setup is repaired to that margin.
estimate_parasitics -placement
repair_design -cap_margin $data_cap_margin
repair_timing -setup -skip_last_gasp -setup_margin 0.15

detailed_placement
optimize_mirroring

# Loads that legalization left out of a tie cell's reach get tie cells of
# their own, for up to three rounds
for {set round 1} {$round <= 3} {incr round} {
    set moved [regroup_far_loads]
    puts "tie round $round: $moved loads out of reach"
    if {!$moved} break
    detailed_placement
}
report_ties $report_dir/5_place_ties.rpt
hold_spares

# Later legalization would carry tie cells out of reach again, so they stay
# where they were checked
foreach inst [$block getInsts] {
    if {[tie_polarity $inst] ne ""} {
        $inst setPlacementStatus FIRM
    }
}

check_placement -verbose

# ---------------------------------------------------------------------------
# Timing at the slow corner
# ---------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 > $report_dir/5_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack \
    -digits 3 > $report_dir/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/5_place_electrical.rpt

set summary [open $report_dir/5_place.rpt w]
puts $summary [format "%-24s %10.3f ns" "setup WNS, slow" [sta::worst_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "setup TNS, slow" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "%-24s %10.3f ns" "hold WNS, fast"  [sta::worst_slack -min -corner fast]]
puts $summary [format "%-24s %10d"      "instances"        [llength [$block getInsts]]]
close $summary
puts [exec cat $report_dir/5_place.rpt]

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
