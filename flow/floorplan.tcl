# ===========================================================================
# floorplan.tcl  outline, macros, pins and rows of lkc
# ===========================================================================

source flow/common.tcl

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}

read_verilog $::env(IN_DB)
link_design lkc
prepare_timing constraints/func.sdc
check_constraints

# Buffers from ABC only follow its own load model, and repair rebuilds what
# placement needs, so all of them go before the area is taken.
remove_buffers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Flops are counted at the area of the scan flop that replaces them in the
# next stage, so that the outline is sized for the netlist that is placed.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(df.*)$} [$master getName] -> flop]} {
        set scan_master [[$master getLib] findMaster sg13g2_s$flop]
        if {$scan_master ne "NULL"} {
            set master $scan_master
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization  0.52
set aspect_ratio 1.6
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# The outline was derived at RTL freeze from the area of that netlist:
# height in whole rows and width in whole sites, rounded up so that the
# utilization stays at or just below its target. It is fixed since, and a
# netlist that would need another outline stops here.
set die_width  1802.40
set die_height 1126.44
set derived_area   [expr {($cell_area + $macro_area) / $utilization}]
set derived_height [expr {ceil(sqrt($derived_area / $aspect_ratio) / $row_height) * $row_height}]
set derived_width  [expr {ceil($derived_height * $aspect_ratio / $site_width) * $site_width}]
puts [format "outline %.2f x %.2f um, derived from this netlist %.2f x %.2f um" \
    $die_width $die_height $derived_width $derived_height]

# The Metal1 rails are centred on the row edges, so rows that reached the
# north and south edges put half a rail outside the die, and the wells of
# the cells at the west and east ends reach 0.24 um past their outline. The
# core therefore starts one row inside the north and south edges and one
# site inside the west and east edges, and the utilization is taken on it.
set core_inset_x $site_width
set core_inset_y $row_height
set core_width   [expr {$die_width - 2 * $core_inset_x}]
set core_height  [expr {$die_height - 2 * $core_inset_y}]
set frozen_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$frozen_utilization < 0.51 || $frozen_utilization > 0.53} {
    error [format "utilization %.3f in the frozen outline, allowed 0.51 to 0.53" $frozen_utilization]
}

initialize_floorplan -die_area  [list 0 0 $die_width $die_height] \
                     -core_area [list $core_inset_x $core_inset_y \
                                      [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]] \
                     -site CoreSite

# Tracks on the cell grid of the kit: the platform's own pitches miss it
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal Metal1-Metal5

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The instance whose hierarchical name has exactly this component, so that
# u_delay_bf2i never picks up u_delay_bf2ii
proc find_macro {block name} {
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {$name in [split [$inst getName] "./"]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro under $name, found [llength $found]"
    }
    return [lindex $found 0]
}

# Origins are kept on the site and row grid of the core
proc place_on_grid {inst x y orient} {
    set block [$inst getBlock]
    set core  [$block getCoreArea]
    set site  [[lindex [$block getRows] 0] getSite]
    set step_x [$site getWidth]
    set step_y [$site getHeight]
    set x [expr {[$core xMin] + int(floor(($x - [$core xMin]) / double($step_x))) * $step_x}]
    set y [expr {[$core yMin] + int(floor(($y - [$core yMin]) / double($step_y))) * $step_y}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

set delay_128     [find_macro $block u_delay_bf2i]
set delay_64      [find_macro $block u_delay_bf2ii]
set estimate_real [find_macro $block u_estimate_re]
set estimate_imag [find_macro $block u_estimate_im]
set table_cinv    [find_macro $block u_table_cinv]
set table_c       [find_macro $block u_table_c]

set core      [$block getCoreArea]
set two_port  [$delay_128 getMaster]
set one_port  [$table_cinv getMaster]
set wide      [$two_port getWidth]
set tall      [$two_port getHeight]
set table_w   [$one_port getWidth]
set table_h   [$one_port getHeight]

# Pins are on the long bottom edge, so R0 faces them south and MX north
place_on_grid $delay_128     [$core xMin]                  [expr {[$core yMax] - $tall}] R0
place_on_grid $estimate_real [expr {[$core xMax] - $wide}] [expr {[$core yMax] - $tall}] R0
place_on_grid $delay_64      [$core xMin]                  [$core yMin]                  MX
place_on_grid $estimate_imag [expr {[$core xMax] - $wide}] [$core yMin]                  MX

# The tables stand at the east edge with equal channels above Cinv, between
# the two tables (the bin outlet) and below C, so that the estimate pins
# above and below them stay reachable.
set band_bottom [[$estimate_imag getBBox] yMax]
set band_top    [[$estimate_real getBBox] yMin]
set channel     [expr {($band_top - $band_bottom - 2 * $table_h) / 3}]
place_on_grid $table_c    [expr {[$core xMax] - $table_w}] [expr {$band_bottom + $channel}]                  MX
place_on_grid $table_cinv [expr {[$core xMax] - $table_w}] [expr {$band_bottom + 2 * $channel + $table_h}] R0

check_macros

# Halos of 40 um: no row is left under a macro or its halo
cut_rows -halo_width_x 40 -halo_width_y 40

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set middle_x [expr {($core_x0 + $core_x1) / 2}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]

# Bus pins in bit order, so that the pin order of the abstract reads naturally
proc bus_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set bus {}
        foreach port [get_ports $pattern] {
            lappend bus [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $bus]
    }
    return $names
}

# Samples and their reset in the middle of the west edge
set_io_pin_constraint -region left:[expr {$middle_y - 60}]-[expr {$middle_y + 60}] \
    -pin_names [bus_order {smp_i* smp_q* smp_valid smp_start rst_smp_n}] -group -order

# Bins through the outlet between Cinv and C
set east_low  [microns [[$table_c getBBox] yMax]]
set east_high [microns [[$table_cinv getBBox] yMin]]
set_io_pin_constraint -region right:[expr {$east_low + 20}]-[expr {$east_high - 20}] \
    -pin_names [bus_order {bin_i* bin_q* bin_valid bin_first bin_tick}] -group -order

# Core reset beside its clock in the north gap, 5 um clear of the clock
# pin, which is placed by hand and not seen by the pin placer
set_io_pin_constraint -region top:[expr {$middle_x - 30}]-[expr {$middle_x - 5}] \
    -pin_names [get_ports rst_core_n]

# Ring, ring clock and test pins in the south gap
set south_low  [microns [[$delay_64 getBBox] xMax]]
set south_high [microns [[$estimate_imag getBBox] xMin]]
set_io_pin_constraint -region bottom:[expr {$south_low + 40}]-[expr {$south_high - 40}] \
    -pin_names [bus_order {clk_ring rst_ring_n ring_node_id* ring_in_* ring_out_* scan_en test_mode scan_in* scan_out*}] \
    -group -order

# Clock pins on the upper layers, on a track at the middle of their edge
set core_clock_x [expr {round($middle_x / 0.48) * 0.48}]
place_pin -pin_name clk_core -layer Metal4 -location [list $core_clock_x $core_y1] \
    -pin_size {0.42 0.84} -force_to_die_boundary
set sample_clock_y [expr {round($middle_y / 0.42) * 0.42}]
place_pin -pin_name clk_smp -layer Metal5 -location [list $core_x0 $sample_clock_y] \
    -pin_size {0.84 0.42} -force_to_die_boundary

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + [microns [$box dx]] * [microns [$box dy]]}]
}

set report [open $report_dir/2_floorplan.rpt w]
puts $report [format "%-28s %12.1f x %.1f um" "core"               $core_width $core_height]
puts $report [format "%-28s %12.1f um2" "standard cells"           $cell_area]
puts $report [format "%-28s %12.1f um2" "macros"                   $macro_area]
puts $report [format "%-28s %12.3f" "utilization"                  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %12.1f um2" "rows outside the halos"   $free_area]
puts $report [format "%-28s %12.3f" "cell density outside halos"   [expr {$cell_area / $free_area}]]
puts $report [format "%-28s %12d" "instances"                      [llength [$block getInsts]]]
close $report
puts [exec cat $report_dir/2_floorplan.rpt]

# Supply pins stay open here and are joined by the power grid stage, because
# scan_replace crashes on instances whose supplies are already connected.
write_db $::env(OUT_DB)
