# ===========================================================================
# model_compare.tcl  port slack of the flat lkc block or its model
# ===========================================================================

set view   $::env(COMPARE_VIEW)
set mode   $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set side   [dict get {slow max fast min} $corner]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

#                standard cells    SRAM macros
set corner_libs {
    slow        {slow_1p08V_125C   slow_1p08V_125C}
    fast        {fast_1p32V_m40C   fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] stdcell_suffix sram_suffix

if {$view ni {flat model}} {
    error "COMPARE_VIEW must be flat or model, not $view"
}

# Reference pins of the port budgets in the hand-off constraints
set channel [open $::env(COMPARE_SDC)]
set sdc_text [read $channel]
close $channel
set reference_pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $sdc_text]]
set reference_pins [lmap match $reference_pins {regsub {^-reference_pin \[get_pins \{(.*)\}\]$} $match {\1}}]

# Worst slack of the check at every signal port, clock ports aside
proc port_slacks {side} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set rows {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set direction [sta::port_direction $port]
        set point [expr {$direction eq "input" ? "-from" : "-to"}]
        set ends [find_timing_paths $point $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            lappend rows [list $name $direction none -]
            continue
        }
        set end [lindex $ends 0]
        set far [expr {$direction eq "input" ? [get_full_name [$end pin]] : [get_full_name [[[$end path] start_path] pin]]}]
        lappend rows [list $name $direction [format %.4f [expr {[$end slack] * 1e9}]] $far]
    }
    return $rows
}

proc write_rows {file rows} {
    set channel [open $file w]
    foreach row $rows {
        puts $channel $row
    }
    close $channel
    puts "[llength $rows] signal ports written to $file"
}

# ---------------------------------------------------------------------------
# Flat block
# ---------------------------------------------------------------------------

if {$view eq "flat"} {
    define_corners $corner
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$stdcell_suffix.lib
    foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
        read_liberty -corner $corner $sram_dir/lib/${master}_$sram_suffix.lib
    }
    read_db $::env(IN_DB)
    read_spef -corner $corner $::env(IN_SPEF)

    # The flat block takes the hand-off constraints, as the model does, and
    # the OCV derates of its own constraints, which write_sdc leaves out. The
    # budgets in constraints/ count from the register nearest the mean clock
    # arrival of the corners loaded, so a fast session picks other registers
    # than the hand-off, which is resolved at slow, and each clock's ports
    # would move by the difference in their arrivals (up to 9 ps).
    read_sdc $::env(COMPARE_SDC)
    set channel [open constraints/$mode.sdc]
    set derates [regexp -all -inline -line {^set_timing_derate .*$} [read $channel]]
    close $channel
    if {[llength $derates] != 4} {
        error "constraints/$mode.sdc has [llength $derates] set_timing_derate lines, not the early and late cell and net derates"
    }
    foreach line $derates {
        eval $line
    }
    set_propagated_clock [all_clocks]

    write_rows $::env(OUT_FILE) [port_slacks $side]

    # Each reference register's clock arrival behind its clock port, late
    # and early with the block's OCV, which the model's budgets count from
    set channel [open $::env(OUT_OFFSETS) w]
    foreach name $reference_pins {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "reference pin $name of $::env(COMPARE_SDC) is not in the database"
        }
        set times {}
        foreach path_side {max min} {
            set paths [[lindex [$pin vertices] 0] path_iterator rise $path_side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
                    dict set times $clock $path_side [$path arrival]
                }
            }
            $paths finish
        }
        if {[dict size $times] != 1} {
            error "reference pin $name has the clocks {[dict keys $times]}, not one"
        }
        set clock [lindex [dict keys $times] 0]
        # The port's own arrival is zero, and its driving cell's delay falls
        # on the pins that the port drives, as on the model's clock pin
        set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
        set loads [get_pins -of_objects [get_nets $source] -filter "direction == input"]
        set offsets {}
        foreach path_side {max min} {
            set port_time ""
            foreach load $loads {
                set paths [[lindex [$load vertices] 0] path_iterator rise $path_side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
                        set port_time [expr {$port_time eq "" ? [$path arrival] : [tcl::mathfunc::$path_side $port_time [$path arrival]]}]
                    }
                }
                $paths finish
            }
            if {$port_time eq "" || ![dict exists $times $clock $path_side]} {
                error "no $path_side arrival of $clock at $name or its port"
            }
            lappend offsets [format %.4f [expr {([dict get $times $clock $path_side] - $port_time) * 1e9}]]
        }
        puts $channel [list $name $clock {*}$offsets]
        puts [format "reference %-50s %-9s late %s early %s ns" $name $clock {*}$offsets]
    }
    close $channel
    exit 0
}

# ---------------------------------------------------------------------------
# Model in a top level, as the SoC times it
# ---------------------------------------------------------------------------

read_liberty $platform_dir/lib/sg13g2_stdcell_$stdcell_suffix.lib
read_liberty $::env(COMPARE_MODEL)

set cell ""
set libraries [sta::liberty_library_iterator]
while {[$libraries has_next]} {
    set library [$libraries next]
    if {[$library find_liberty_cell lkc] ne "NULL"} {
        set cell [$library find_liberty_cell lkc]
    }
}
$libraries finish
if {$cell eq ""} {
    error "$::env(COMPARE_MODEL) has no cell lkc"
}

# Top level with one lkc instance, every signal pin on a port of its own
set declarations {}
set connections  {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set name  [$port name]
    set range ""
    if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [[$members next] name] -> bit
            lappend bits $bit
        }
        $members finish
        set bits [lsort -integer $bits]
        set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    lappend declarations "    [sta::liberty_port_direction $port] $range$name;"
    lappend connections  "        .$name\($name\)"
}
$ports finish
set work_dir [file dirname $::env(OUT_FILE)]
set wrapper $work_dir/lkc_top_${mode}_$corner.v
set channel [open $wrapper w]
puts $channel "module lkc_top ([join [lmap line $declarations {lindex [regexp -inline {(\w+);$} $line] 1}] {, }]);"
puts $channel [join $declarations \n]
puts $channel "    lkc u_lkc (\n[join $connections ",\n"]\n    );"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design lkc_top

# The budgets count from registers inside the block. Each reference pin
# becomes the model's clock pin, and the register's arrival behind it is
# added to the delay, late for maximum and early for minimum delays.
set offsets {}
set channel [open $::env(IN_OFFSETS)]
foreach line [split [read -nonewline $channel] \n] {
    lassign $line name clock late early
    dict set offsets $name [list $clock $late $early]
}
close $channel
set clock_ports {}
foreach {all clock port} [regexp -all -inline {create_clock -name (\S+) [^\n]*\[get_ports \{([^\}]+)\}\]} $sdc_text] {
    dict set clock_ports $clock $port
}
set translated {}
set moved 0
foreach line [split $sdc_text \n] {
    if {[regexp {^(set_(?:input|output)_delay) ([-0-9.]+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command delay middle name rest]} {
        if {![dict exists $offsets $name]} {
            error "reference pin $name has no arrival from the flat block"
        }
        lassign [dict get $offsets $name] clock late early
        if {![regexp {(^| )-(max|min) } " $middle " -> - delay_side]} {
            error "unparsed budget line: $line"
        }
        # An input delay counts from the arrival, an output delay back
        set offset [expr {$delay_side eq "max" ? $late : $early}]
        set delay  [expr {$command eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
        set line [format "%s %.4f %s-reference_pin \[get_pins {u_lkc/%s}\] %s" \
            $command $delay $middle [dict get $clock_ports $clock] $rest]
        incr moved
    } elseif {[string match "current_design *" $line]} {
        continue
    } elseif {[string match "*-reference_pin*" $line]} {
        error "unparsed reference pin in: $line"
    }
    lappend translated $line
}
set top_sdc $work_dir/lkc_top_${mode}_$corner.sdc
set channel [open $top_sdc w]
puts $channel [join $translated \n]
close $channel
puts "$moved port budgets moved to the model's clock pins"
read_sdc $top_sdc

# The SoC's own derates stay off the model. Its checks carry the block's
# OCV, and its clock-to-output arcs take the block's derates here.
set_timing_derate -cell_delay -early 0.95 [get_cells u_lkc]
set_timing_derate -cell_delay -late  1.05 [get_cells u_lkc]
set_timing_derate -cell_check -early 1.0  [get_cells u_lkc]
set_timing_derate -cell_check -late  1.0  [get_cells u_lkc]

write_rows $::env(OUT_FILE) [port_slacks $side]
