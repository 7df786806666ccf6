# ===========================================================================
# common.tcl  libraries, corners and checks of the lkc stages
# ===========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set report_dir   [file join [file dirname $::env(OUT_DB)] reports]
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

define_corners slow fast

read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# ---------------------------------------------------------------------------
# Timing setup and checks
# ---------------------------------------------------------------------------

# Dont-use list, wire RC and the SDC, stopping on any object query of the
# SDC that found nothing
proc prepare_timing {sdc_file} {
    # The platform also bars sg13g2_slgcp_1, which is the clock gate of the
    # design, so the list is written here without it.
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
    source $::wire_rc_file
    scale_corner_rc

    tee -quiet -variable sdc_log [list read_sdc $sdc_file]
    puts -nonewline $sdc_log
    set misses [regexp -all -inline -line {^.*(?:not found|matched nothing|no matches).*$} $sdc_log]
    if {[llength $misses]} {
        error "$sdc_file names objects that do not exist:\n[join $misses \n]"
    }
    hold_data_limits
}

# The flow holds every net to a slew of 0.64 ns at slow, the last point of
# the Liberty tables below their 1.26 ns point, since a weak cell on a long
# net (1.23 ns on the worst path of run S26) turns a small error of the wire
# estimate into a large one of delay. The sign-off constraints keep the
# Liberty limits.
set data_slew_limit 0.64

# Repair keeps each pin at 60% of its Liberty capacitance limit, which for
# the x1 cells is 0.18 pF, the next-to-last point of their tables.
set data_cap_margin 40

proc hold_data_limits {} {
    set_max_transition $::data_slew_limit [current_design]
}

# ---------------------------------------------------------------------------
# Parasitics by corner
# ---------------------------------------------------------------------------

# The max-RC and min-RC extraction corners of the kit carry 12% more and
# 12% less capacitance than nominal. Slow is timed at max RC and fast at
# min RC, so the wire estimates and the extracted SPEF are scaled alike.
set corner_cap_scale {slow 1.12 fast 0.88}

# Wire RC fitted to the extracted wires of a routed run (flow/wire_rc.tcl)
set wire_rc_file [file join [file dirname [info script]] wire_rc.tcl]
if {[info exists ::env(WIRE_RC_FILE)]} {
    set wire_rc_file $::env(WIRE_RC_FILE)
}

proc scale_corner_rc {} {
    set channel [open $::wire_rc_file]
    set lines [split [read $channel] \n]
    close $channel
    dict for {corner scale} $::corner_cap_scale {
        foreach line $lines {
            if {![regexp {^(set_layer_rc -layer|set_wire_rc) .*-capacitance (\S+)} $line -> unused cap]} continue
            regsub -- {-capacitance \S+} $line "-capacitance [expr {$cap * $scale}] -corner $corner" line
            eval $line
        }
    }
}

# Clock wires estimated on the trunk layers, at each corner's scale
proc set_clock_wire_rc {layers} {
    foreach corner [dict keys $::corner_cap_scale] {
        set_wire_rc -clock -layers $layers -corner $corner
    }
}

# Nominal extraction written to spef_file, and a copy for each corner with
# the capacitance unit scaled, read back for that corner
proc extract_corner_parasitics {spef_file} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef_file
    set channel [open $spef_file]
    set text [read $channel]
    close $channel
    dict for {corner scale} $::corner_cap_scale {
        set corner_file [file rootname $spef_file]_$corner.spef
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" corner_text]} {
            error "$spef_file has no capacitance unit of 1 PF"
        }
        set channel [open $corner_file w]
        puts -nonewline $channel $corner_text
        close $channel
        read_spef -corner $corner $corner_file
    }
}

# ---------------------------------------------------------------------------
# Entry checks
# ---------------------------------------------------------------------------

# Stop on any endpoint or register that no clock or exception reaches. Scan
# pins that are still unconnected wait for the chain stitching and are
# counted apart.
proc check_constraints {} {
    tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -loops -generated_clocks}
    set untimed {}
    set unstitched 0
    foreach line [split $setup_log \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin ne "NULL" && ![$pin is_top_level_port] && [$pin net] eq "NULL"} {
            incr unstitched
        } else {
            lappend untimed $name
        }
    }
    set untimed [lsort -unique $untimed]
    puts "unconnected scan pins left for stitching: $unstitched"
    if {[llength $untimed] || [regexp {Warning: There are \d+ .*(loop|generated)} $setup_log]} {
        puts $setup_log
        error "the constraints leave [llength $untimed] endpoints or registers untimed, first [lindex $untimed 0]"
    }
}

# Stop on a macro that is not fixed, leaves the core, sits off the site and
# row grid or overlaps another macro
proc check_macros {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set site   [[lindex [$block getRows] 0] getSite]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth]
            || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
            error "macro $name is off the site and row grid"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macro $name overlaps [$other getName]"
            }
        }
    }
    puts "[llength $macros] macros fixed, inside the core, on the grid and apart"
}

# One site each side of every master with six or more signal pins, clock
# included, found in the libraries rather than typed. The padding is not
# kept in the database, so every stage that legalises sets it again.
proc pad_wide_cells {} {
    set padded {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock] || ![$master isCore]} continue
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals >= 6} {
                lappend padded [$master getName]
            }
        }
    }
    puts "padded masters: [lsort $padded]"
    set_placement_padding -masters $padded -left 1 -right 1
    return $padded
}

# ---------------------------------------------------------------------------
# Antenna diodes
# ---------------------------------------------------------------------------

# Antenna repair places each diode beside the gate that it protects
# without regard to padding (one abutted a padded flop in run D2), so the
# diodes are legalized again with every other instance locked.
proc legalize_diodes {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
