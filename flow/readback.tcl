# ===========================================================================
# readback.tcl  hand-off views of lkc read back against the database
# ===========================================================================

set view     $::env(READBACK_VIEW)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set faults   {}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL  $text"
}

proc pass {text} {
    puts "ok    $text"
}

proc note {text} {
    puts "note  $text"
}

proc finish {} {
    if {[llength $::faults]} {
        puts "read-back $::view failed with [llength $::faults] faults"
        exit 1
    }
    puts "read-back $::view passed"
}

proc microns {value} {
    return [format %.3f [expr {$value / 1000.0}]]
}

#                standard cells    SRAM macros
set corner_libs {
    slow        {slow_1p08V_125C   slow_1p08V_125C}
    typ         {typ_1p20V_25C     typ_1p20V_25C}
    fast        {fast_1p32V_m40C   fast_1p32V_m55C}
}

if {$view ni {figure model lef modes}} {
    error "READBACK_VIEW must be figure, model, lef or modes, not $view"
}

# ---------------------------------------------------------------------------
# Clock latency of the database
# ---------------------------------------------------------------------------

# Earliest and latest arrival of each clock edge at every register and SRAM
# clock pin, taken as the models are written: one corner, nominal delays
# and an ideal edge at the clock port. The result is written as a Tcl dict
# {clock {rise|fall {min max}}} for the model step.
if {$view eq "figure"} {
    set corner $::env(READBACK_CORNER)
    set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    lassign [dict get $corner_libs $corner] stdcell_suffix sram_suffix

    define_corners $corner
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$stdcell_suffix.lib
    foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
        read_liberty -corner $corner $sram_dir/lib/${master}_$sram_suffix.lib
    }
    read_db $::env(IN_DB)
    read_spef -corner $corner $::env(IN_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/$::env(READBACK_MODE).sdc
    set_propagated_clock [all_clocks]
    unset_timing_derate
    foreach port [all_inputs] {
        sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
    }
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min

    set sinks [sta::all_registers -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
                lappend sinks [sta::find_pin [$iterm getName]]
            }
        }
    }

    set figures {}
    foreach pin [lsort -unique $sinks] {
        foreach edge {rise rise fall fall} side {min max min max} {
            set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
                if {$mark ne [expr {$edge eq "rise" ? "^" : "v"}]} continue
                set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
                if {![dict exists $figures $clock $edge $side]} {
                    dict set figures $clock $edge $side $time
                } else {
                    dict set figures $clock $edge $side \
                        [tcl::mathfunc::$side $time [dict get $figures $clock $edge $side]]
                }
            }
            $paths finish
        }
    }

    set channel [open $::env(OUT_FILE) w]
    dict for {clock edges} $figures {
        foreach edge {rise fall} {
            set min [format %.4f [dict get $edges $edge min]]
            set max [format %.4f [dict get $edges $edge max]]
            puts $channel [list $clock $edge $min $max]
            puts [format "%-9s %-4s earliest %7s  latest %7s ns" $clock $edge $min $max]
        }
    }
    close $channel
    exit 0
}

# ---------------------------------------------------------------------------
# Abstract and models in a fresh session, as the SoC reads them
# ---------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(HANDOFF_DIR)/lkc.lef

set master [[ord::get_db] findMaster lkc]
if {$master eq "NULL"} {
    fault "$::env(HANDOFF_DIR)/lkc.lef has no macro lkc"
    finish
}

# Top level with one lkc instance, every signal pin on a port of its own
proc write_wrapper {master file} {
    set ports {}
    set bus_bits {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set direction [string tolower [$mterm getIoType]]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
            dict lappend bus_bits $name $bit
        }
        dict set ports $name $direction
    }
    set declarations {}
    set connections  {}
    dict for {name direction} $ports {
        set range ""
        if {[dict exists $bus_bits $name]} {
            set bits [lsort -integer [dict get $bus_bits $name]]
            set range "\[[lindex $bits end]:[lindex $bits 0]\] "
        }
        lappend declarations "    $direction $range$name;"
        lappend connections  "        .$name\($name\)"
    }
    set channel [open $file w]
    puts $channel "module lkc_top ([join [dict keys $ports] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "    lkc u_lkc (\n[join $connections ",\n"]\n    );"
    puts $channel "endmodule"
    close $channel
}

set work_dir $::env(READBACK_DIR)
file mkdir $work_dir
set wrapper $work_dir/lkc_top.v
write_wrapper $master $wrapper

# Clocks of each mode at the top level, with every clock propagated and the
# test pins held as the block's own constraints hold them
proc write_top_sdc {mode file} {
    set periods [dict get {func {clk_core 7.299 clk_smp 8.000 clk_ring 40.000}
                           shift {clk_core 50.0 clk_smp 50.0 clk_ring 50.0}} $mode]
    set level [expr {$mode eq "func" ? 0 : 1}]
    set channel [open $file w]
    dict for {clock period} $periods {
        puts $channel "create_clock -name $clock -period $period \[get_ports $clock\]"
    }
    puts $channel "set_propagated_clock \[all_clocks\]"
    puts $channel "set_case_analysis $level \[get_ports {scan_en test_mode}\]"
    puts $channel "set_input_delay  0 -clock clk_core \[get_ports {scan_in\[0\] rst_core_n}\]"
    puts $channel "set_output_delay 0 -clock clk_core \[get_ports {scan_out\[0\] bin_valid}\]"
    close $channel
}

# ---------------------------------------------------------------------------
# Timing model of one mode and corner
# ---------------------------------------------------------------------------

if {$view eq "model"} {
    set corner $::env(READBACK_CORNER)
    set mode   $::env(READBACK_MODE)
    set model  $::env(HANDOFF_DIR)/[expr {$mode eq "func" ? "lkc_$corner" : "lkc_${mode}_$corner"}].lib
    lassign [dict get $corner_libs $corner] stdcell_suffix

    read_liberty $platform/lib/sg13g2_stdcell_$stdcell_suffix.lib
    read_liberty $model

    # Cell and pins against the abstract
    set cell ""
    set libraries [sta::liberty_library_iterator]
    while {[$libraries has_next]} {
        set candidate [$libraries next]
        if {[string match lkc* [$candidate name]]} {
            set library $candidate
            set cell [$candidate find_liberty_cell lkc]
        }
    }
    $libraries finish
    if {$cell eq "" || $cell eq "NULL"} {
        fault "$model has no cell lkc"
        finish
    }
    puts "model $model, library [$library name], cell [$cell name]"

    set model_pins {}
    set supplies {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            lappend supplies [$port name]
            continue
        }
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set model_pins [$member name] [sta::liberty_port_direction $member]
            }
            $members finish
        } else {
            dict set model_pins [$port name] [sta::liberty_port_direction $port]
        }
    }
    $ports finish

    set lef_pins {}
    set lef_supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend lef_supplies [$mterm getName]
            continue
        }
        dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
    if {[lsort $supplies] ne [lsort $lef_supplies]} {
        fault "model supply pins {[lsort $supplies]} against the abstract's {[lsort $lef_supplies]}"
    } else {
        pass "supply pins [lsort $supplies] are pg_pin groups of the model"
    }
    set differences {}
    foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $model_pins]]] {
        set in_lef   [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : "missing"}]
        set in_model [expr {[dict exists $model_pins $name] ? [dict get $model_pins $name] : "missing"}]
        if {$in_lef ne $in_model} {
            lappend differences "$name (LEF $in_lef, model $in_model)"
        }
    }
    if {[llength $differences]} {
        fault "model and abstract pins differ on [llength $differences] pins, first [lindex $differences 0]"
    } else {
        pass "[dict size $model_pins] model pins match the abstract by name and direction"
    }

    # Arcs by role, counted through the sets that the reader built
    set roles {}
    foreach arc_set [$cell timing_arc_sets] {
        dict incr roles [$arc_set role]
    }
    dict for {role count} $roles {
        puts [format "      %-28s %4d arc sets" $role $count]
    }

    # Clock latency as the top level sees it through one instance
    read_verilog $wrapper
    link_design lkc_top
    set sdc $work_dir/lkc_top_$mode.sdc
    write_top_sdc $mode $sdc
    read_sdc $sdc

    set figures {}
    set channel [open $::env(IN_FIGURE)]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 4} {
            lassign $line clock edge min max
            dict set figures $clock $edge [list $min $max]
        }
    }
    close $channel

    foreach clock {clk_core clk_smp clk_ring} {
        tee -quiet -variable report [list report_clock_latency -clocks $clock -include_internal_latency -digits 4]
        foreach edge {rise fall} {
            set start [string first "$edge -> $edge" $report]
            if {$start < 0 || ![regexp -start $start -line {^\s*([-0-9.]+)\s+([-0-9.]+) internal clock latency} $report -> min max]} {
                fault "$clock has no $edge clock tree path in $model"
                continue
            }
            lassign [dict get $figures $clock $edge] database_min database_max
            set text [format "%s %s latency in the model %.3f to %.3f ns, database %.3f to %.3f ns" \
                $clock $edge $min $max $database_min $database_max]
            if {abs($min - $database_min) > 0.002 || abs($max - $database_max) > 0.002} {
                fault $text
            } else {
                pass $text
            }
        }
    }
    finish
}

# ---------------------------------------------------------------------------
# One mode at both corners
# ---------------------------------------------------------------------------

# The SoC reads the models of one mode as scenes of that mode, one session
# for each mode. With the functional and shift models in one session, the
# shift scenes took the functional arcs, since both cells are named lkc.
if {$view eq "modes"} {
    set mode $::env(READBACK_MODE)
    foreach corner {slow fast} {
        lassign [dict get $corner_libs $corner] stdcell_suffix
        read_liberty $platform/lib/sg13g2_stdcell_$stdcell_suffix.lib
        read_liberty $::env(HANDOFF_DIR)/[expr {$mode eq "func" ? "lkc_$corner" : "lkc_${mode}_$corner"}].lib
    }
    read_verilog $wrapper
    link_design lkc_top
    set sdc $work_dir/lkc_top_$mode.sdc
    write_top_sdc $mode $sdc
    read_sdc -mode $mode $sdc
    foreach corner {slow fast} {
        lassign [dict get $corner_libs $corner] stdcell_suffix
        set model [expr {$mode eq "func" ? "lkc_$corner" : "lkc_${mode}_$corner"}]
        define_scene ${mode}_$corner -mode $mode -liberty [list sg13g2_stdcell_$stdcell_suffix $model]
    }

    set found {}
    foreach corner {slow fast} {
        set scene ${mode}_$corner
        foreach path_delay {max min} {
            foreach {from to} {scan_in[0] u_lkc/clk_core rst_core_n u_lkc/clk_core u_lkc/clk_core bin_valid} {
                set points [expr {$from eq "u_lkc/clk_core" ? [list -to [get_ports $to]] : [list -from [get_ports $from]]}]
                tee -quiet -variable report [list report_checks -scenes $scene -path_delay $path_delay {*}$points -format end -digits 3]
                if {[regexp -line {^\S+ \(\S+\)\s+([-0-9.]+)\s+([-0-9.]+)} $report -> required arrival]} {
                    puts [format "      %-10s %-4s %-14s to %-15s required %8s arrival %8s" $scene $path_delay $from $to $required $arrival]
                    dict set found $corner $path_delay $from $arrival
                } else {
                    puts [format "      %-10s %-4s %-14s to %-15s no path" $scene $path_delay $from $to]
                }
            }
        }
    }
    foreach path_delay {max min} {
        foreach corner {slow fast} {
            if {![dict exists $found $corner $path_delay scan_in\[0\]]} {
                fault "scan_in\[0\] has no $path_delay check at $corner"
            }
        }
    }
    set slow [dict get $found slow max u_lkc/clk_core]
    set fast [dict get $found fast max u_lkc/clk_core]
    if {$slow <= $fast} {
        fault "clock to bin_valid is $slow ns at slow and $fast ns at fast, so the scenes share one model"
    } else {
        pass "each corner takes its own model, clock to bin_valid $slow ns slow and $fast ns fast"
    }
    finish
}

# ---------------------------------------------------------------------------
# Abstract against the database
# ---------------------------------------------------------------------------

if {$view eq "lef"} {
    source flow/pdn_tracks.tcl

    set design_db [odb::dbDatabase_create]
    odb::read_db $design_db $::env(IN_DB)
    set block [[$design_db getChip] getBlock]
    set die   [$block getDieArea]

    # Outline
    lassign [$master getOrigin] origin_x origin_y
    set size [format "%s by %s" [microns [$master getWidth]] [microns [$master getHeight]]]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]
        || [$die xMin] != 0 || [$die yMin] != 0 || $origin_x != 0 || $origin_y != 0} {
        fault "abstract size $size against the die [microns [$die dx]] by [microns [$die dy]] at [microns [$die xMin]] [microns [$die yMin]]"
    } else {
        pass "abstract size $size equals the die"
    }

    # Pins, by name, direction, layer and shape
    proc pin_shapes {boxes} {
        set shapes {}
        foreach box $boxes {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        return [lsort $shapes]
    }
    set design_pins {}
    foreach bterm [$block getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        dict set design_pins [$bterm getName] [list [$bterm getIoType] [pin_shapes $boxes]]
    }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
        dict set lef_pins [$mterm getName] [list [$mterm getIoType] [pin_shapes $boxes]]
    }
    set differences {}
    foreach name [lsort -unique [concat [dict keys $design_pins] [dict keys $lef_pins]]] {
        if {![dict exists $lef_pins $name]} {
            lappend differences "$name missing from the abstract"
        } elseif {![dict exists $design_pins $name]} {
            lappend differences "$name not in the database"
        } elseif {[dict get $lef_pins $name] ne [dict get $design_pins $name]} {
            lappend differences "$name differs in direction, layer or shape"
        }
    }
    if {[llength $differences]} {
        fault "[llength $differences] pins differ, first [lindex $differences 0]"
    } else {
        pass "[dict size $lef_pins] pins match the database by name, direction, layer and shape"
    }

    # Antenna figures: OpenROAD reads a gate area on every signal input,
    # and the abstract gives a diffusion area on every output
    set channel [open $::env(HANDOFF_DIR)/lkc.lef]
    set lef_text [read $channel]
    close $channel
    set missing {}
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
            if {![$mterm hasDefaultAntennaModel]} {
                lappend missing "$name has no gate area"
            }
        } else {
            incr outputs
            set pattern "\n  PIN [string map {[ \\[ ] \\]} $name]\n(?:    \[^\n\]*\n)*?    ANTENNADIFFAREA \[0-9.\]+ ;"
            if {![regexp $pattern $lef_text]} {
                lappend missing "$name has no diffusion area"
            }
        }
    }
    if {[llength $missing]} {
        fault "[llength $missing] signal pins lack antenna figures, first [lindex $missing 0]"
    } else {
        pass "$inputs inputs carry a gate area and $outputs outputs a diffusion area"
    }

    # Layers of the signal and supply pins
    set layers {}
    foreach mterm [$master getMTerms] {
        set kind [expr {[$mterm getSigType] in {POWER GROUND} ? [$mterm getSigType] : "SIGNAL"}]
        foreach shape [lindex [dict get $lef_pins [$mterm getName]] 1] {
            dict incr layers "$kind [lindex $shape 0]"
        }
    }
    dict for {key count} $layers {
        puts [format "      %-24s %4d pin shapes" $key $count]
    }
    foreach supply {VDD VSS} {
        set mterm [$master findMTerm $supply]
        if {$mterm eq "NULL"} {
            fault "no supply pin $supply"
            continue
        }
        set shapes [lindex [dict get $lef_pins $supply] 1]
        set off [lsearch -all -inline -not -index 0 $shapes TopMetal1]
        set full 0
        foreach shape $shapes {
            if {[lindex $shape 2] <= [$die yMin] && [lindex $shape 4] >= [$die yMax]} {
                incr full
            }
        }
        if {[llength $off] || ![llength $shapes]} {
            fault "$supply has [llength $off] of [llength $shapes] shapes off TopMetal1"
        } else {
            pass "$supply ([$mterm getSigType]) has [llength $shapes] TopMetal1 straps, $full of them the full height"
        }
    }

    # Obstructions inside the outline, and none on the SoC's TopMetal2
    set outside {}
    set top_layer {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "TopMetal2"} {
            lappend top_layer $box
        }
        set overhang [list \
            [expr {[$die yMin] - [$box yMin]}] [expr {[$box yMax] - [$die yMax]}] \
            [expr {[$die xMin] - [$box xMin]}] [expr {[$box xMax] - [$die xMax]}]]
        foreach side {south north west east} amount $overhang {
            if {$amount > 0} {
                dict set outside $layer $side [microns $amount]
            }
        }
    }
    if {[dict size $outside]} {
        dict for {layer sides} $outside {
            note "obstruction on $layer outside the outline by [join [lmap {side amount} $sides {format "%s um %s" $amount $side}] {, }]"
        }
    } else {
        pass "every obstruction lies inside the outline"
    }
    if {[llength $top_layer]} {
        fault "[llength $top_layer] obstructions on TopMetal2"
    } else {
        pass "no obstruction on TopMetal2"
    }

    # Reserved Metal5 tracks open across the whole block
    set metal5   [[$design_db getTech] findLayer Metal5]
    set reserved [dict get [metal5_track_plan $block] reserved]
    set covered  {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne [[ord::get_db_tech] findLayer Metal5]} continue
        set rule [expr {[$box getDesignRuleWidth] > 0 ? [$box getDesignRuleWidth] : min([$box getDX], [$box getDY])}]
        set reach [expr {[$metal5 getWidth] / 2 + [$metal5 getSpacing $rule [$box getDX]]}]
        foreach y $reserved {
            if {$y + $reach > [$box yMin] && $y - $reach < [$box yMax]} {
                lappend covered $y
            }
        }
    }
    set covered [lsort -integer -unique $covered]
    if {[llength $covered]} {
        fault "[llength $covered] of [llength $reserved] reserved Metal5 tracks are obstructed in the abstract, first y [microns [lindex $covered 0]]"
    } else {
        pass "all [llength $reserved] reserved Metal5 tracks are open in the abstract"
    }
    finish
}
