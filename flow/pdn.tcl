# ===========================================================================
# pdn.tcl  power grid of lkc
# ===========================================================================

source [file join [file dirname [info script]] pdn_tracks.tcl]

read_db $::env(IN_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set start [clock milliseconds]

set report_dir [file join [file dirname $::env(OUT_DB)] reports]
file mkdir $report_dir

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Supply shapes of a net on one layer, vias left out
proc supply_boxes {net layer_name} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] eq $layer_name} {
                lappend found $box
            }
        }
    }
    return $found
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Strap plan
# ---------------------------------------------------------------------------

set rail_width     0.44
set strap_width    1.64
set strap_tracks   40
set top_width      5.00
set top_pitch      98.40
set top_margin     10.00

set metal5     [$tech findLayer Metal5]
set tracks     [lsort -integer -unique [[$block findTrackGrid $metal5] getGridY]]
set track_step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set strap_step [expr {$strap_tracks * $track_step}]

# A Metal5 block pin cannot move any more, so the strap lattice is shifted
# to put the first such pin in the middle of a gap, on a window middle.
set anchor [expr {[$core yMin] + $strap_step / 2}]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $metal5 && ![info exists pin_anchor]} {
                set pin_anchor [expr {([$box yMin] + [$box yMax]) / 2 - $strap_step / 2}]
                puts "Metal5 strap lattice aligned to pin [$bterm getName]"
            }
        }
    }
}
if {[info exists pin_anchor]} {
    set anchor $pin_anchor
}

# First strap on a track, at least one track above the core
set first_strap  [expr {$anchor - (($anchor - [$core yMin] - $track_step) / $strap_step) * $strap_step}]
set first_strap  [expr {[lindex $tracks 0] + round(double($first_strap - [lindex $tracks 0]) / $track_step) * $track_step}]
set strap_offset [microns [expr {$first_strap - [$core yMin]}]]
set strap_pitch  [microns [expr {2 * $strap_step}]]

# TopMetal1 pairs centred on the core
set core_width [microns [$core dx]]
set top_count  [expr {int(floor(($core_width - 2 * $top_margin) / ($top_pitch / 2))) + 1}]
set top_offset [expr {($core_width - ($top_count - 1) * $top_pitch / 2) / 2}]

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

# Rails reach TopMetal1 only through the stacks built further down, so the
# grid has no Metal1 connect of its own.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1    -followpins -width $rail_width
add_pdn_stripe -grid core -layer Metal5    -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch \
    -spacing [expr {$top_pitch / 2 - $top_width}] -offset $top_offset
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The core straps run on over the SRAMs, and the macro grid drops Via4
# arrays where they cross the Metal4 supply pins of the same net.
set sram_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -macro -name sram -cells [lsort -unique $sram_masters] -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

# Trimming would stop the TopMetal1 straps at the outermost Metal5 straps
# and leave the stacks of the outer rows without a strap above them.
pdngen -skip_trim -dont_add_pins

# ---------------------------------------------------------------------------
# Block pins
# ---------------------------------------------------------------------------

# pdngen ends the straps half a rail past the core, which starts one row
# inside the die. The TopVia1 pads of the outer rows' stacks reach past
# that end, and the slivers of TopMetal1 below the strap break its width
# rule (TM1.a, eight pads in run S10). Each TopMetal1 strap therefore runs
# the full height of the die and is made a pin.
set top_layer [$tech findLayer TopMetal1]
foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach strap [supply_boxes $net TopMetal1] {
        set swire [$strap getSWire]
        set x0 [$strap xMin]
        set x1 [$strap xMax]
        set y0 [$die yMin]
        set y1 [$die yMax]
        odb::dbSBox_destroy $strap
        odb::dbSBox_create $swire $top_layer $x0 $y0 $x1 $y1 STRIPE
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $top_layer $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
    }
}

# ---------------------------------------------------------------------------
# Reserved tracks
# ---------------------------------------------------------------------------

set plan     [metal5_track_plan $block]
set reserved [dict get $plan reserved]
set middles  [dict get $plan middles]
set half     [expr {[$metal5 getWidth] / 2}]

# Router blockages of one wire width, so that neighbouring tracks stay usable
foreach y $reserved {
    odb::dbObstruction_create $block $metal5 [$die xMin] [expr {$y - $half}] \
        [$die xMax] [expr {$y + $half}]
}

# ---------------------------------------------------------------------------
# Rail stacks
# ---------------------------------------------------------------------------

# A plain stack from a rail would land its Via4 and TopVia1 on the rail's
# own track, which is reserved on many rails. Each stack therefore steps on
# Metal2 from the rail to the nearest window middle and rises there.
proc nearest {sorted value} {
    set i    [lsearch -integer -sorted -bisect $sorted $value]
    set best [lindex $sorted [expr {max($i, 0)}]]
    set next [lindex $sorted [expr {$i + 1}]]
    if {$next ne "" && abs($next - $value) < abs($best - $value)} {
        set best $next
    }
    return $best
}

proc add_rail_stack {swire x rail_y window_y} {
    set tech   [[[$swire getBlock] getDataBase] getTech]
    set metal2 [$tech findLayer Metal2]
    set low    [expr {min($rail_y, $window_y) - 145}]
    set high   [expr {max($rail_y, $window_y) + 145}]
    if {$high - $low < 720} {
        set middle [expr {($low + $high) / 2}]
        set low    [expr {$middle - 360}]
        set high   [expr {$middle + 360}]
    }
    odb::dbSBox_create $swire [$tech findVia Via1_XY] $x $rail_y STRIPE
    odb::dbSBox_create $swire $metal2 [expr {$x - 105}] $low [expr {$x + 105}] $high STRIPE
    foreach name {Via2_YX_s Via3_XY_s Via4_YX TopVia1EWNS} {
        odb::dbSBox_create $swire [$tech findVia $name] $x $window_y STRIPE
    }
}

# Stacks under every TopMetal1 strap of the rail's net
set metal2_x [lsort -integer -unique [[$block findTrackGrid [$tech findLayer Metal2]] getGridX]]
set stacks   0
set skipped  0
set bare     0
array set steps {}

foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set tops  [supply_boxes $net TopMetal1]
    foreach rail [supply_boxes $net Metal1] {
        set rail_y [expr {([$rail yMin] + [$rail yMax]) / 2}]
        set window [nearest $middles $rail_y]
        set before $stacks
        foreach top $tops {
            if {[$top xMax] <= [$rail xMin] || [$top xMin] >= [$rail xMax]} continue
            set x [nearest $metal2_x [expr {([$top xMin] + [$top xMax]) / 2}]]
            # The Via1 needs rail beyond it, the TopVia1 pad needs strap
            if {$x - 400 < [$rail xMin] || $x + 400 > [$rail xMax]
                || $x - 750 < [$top xMin] || $x + 750 > [$top xMax]} {
                incr skipped
                continue
            }
            add_rail_stack $swire $x $rail_y $window
            incr stacks
            incr steps([expr {abs($window - $rail_y) / $track_step}])
        }
        if {$stacks == $before} {
            puts "rail of $net_name at y [microns $rail_y] from x [microns [$rail xMin]] has no stack"
            incr bare
        }
    }
}

# ---------------------------------------------------------------------------
# Checks and report
# ---------------------------------------------------------------------------

foreach net_name {VDD VSS} {
    if {![check_power_grid -net $net_name -error_file $report_dir/4_pdn_$net_name.rpt]} {
        error "the $net_name grid is not fully connected, see $report_dir/4_pdn_$net_name.rpt"
    }
}

# SRAM Via4 arrays
set macro_vias 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL"
                && [[[$box getBlockVia] getBottomLayer] getName] eq "Metal4"} {
                incr macro_vias
            }
        }
    }
}

set report [open $report_dir/4_pdn.rpt w]
puts $report [format "%-36s %10.2f um" "Metal1 rail width"              $rail_width]
puts $report [format "%-36s %10.2f um" "Metal5 strap width"             $strap_width]
puts $report [format "%-36s %10.2f um" "Metal5 strap pitch, one net"    $strap_pitch]
puts $report [format "%-36s %10.2f um" "Metal5 first strap above core"  $strap_offset]
puts $report [format "%-36s %10.2f um" "TopMetal1 strap width"          $top_width]
puts $report [format "%-36s %10.2f um" "TopMetal1 pitch, one net"       $top_pitch]
puts $report [format "%-36s %10d"      "TopMetal1 straps (block pins)"  $top_count]
puts $report [format "%-36s %10d"      "Metal5 strap bands"             [llength [dict get $plan bands]]]
puts $report [format "%-36s %10d"      "reserved Metal5 tracks"         [llength $reserved]]
puts $report [format "%-36s %10d"      "window middles"                 [llength $middles]]
puts $report [format "%-36s %10d"      "SRAM Via4 arrays"               $macro_vias]
puts $report [format "%-36s %10d"      "rail stacks"                    $stacks]
puts $report [format "%-36s %10d"      "rail crossings without a stack" $skipped]
puts $report [format "%-36s %10d"      "rails without a stack"          $bare]
foreach step [lsort -integer [array names steps]] {
    puts $report [format "%-36s %10d" "stacks stepping $step tracks"    $steps($step)]
}
puts $report [format "%-36s %10.1f s"  "run time"                       [expr {([clock milliseconds] - $start) / 1000.0}]]
close $report
puts [exec cat $report_dir/4_pdn.rpt]

write_db $::env(OUT_DB)
