# ===========================================================================
# check_clock_tree.tcl  insertion delay, SRAM lead and trunk layers
# ===========================================================================

if {![info exists ::env(CHECK_DB)]} {
    set ::env(CHECK_DB) build/lkc/final.odb
}
set ::env(OUT_DB) $::env(CHECK_DB)
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] .. flow wire_query.tcl]

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
prepare_timing constraints/func.sdc

set block  [ord::get_db_block]
set faults {}

set insertion_limit 2.7
set lead_low        0.36

proc fault {text} {
    lappend ::faults $text
    puts "FAIL  $text"
}

proc pass {text} {
    puts "ok    $text"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The corner SPEFs of the run (max RC at slow, min RC at fast) are read
# when its nominal SPEF is given. Otherwise the routed database is
# extracted here, and an unrouted one fails, since its delays are guesses.
if {[info exists ::env(CHECK_SPEF)]} {
    foreach corner [dict keys $corner_cap_scale] {
        read_spef -corner $corner [file rootname $::env(CHECK_SPEF)]_$corner.spef
    }
} elseif {[$block designIsRouted 0]} {
    extract_corner_parasitics [file rootname $::env(CHECK_DB)]_check.spef
} else {
    fault "$::env(CHECK_DB) is not routed, so no extracted delay exists"
    exit 1
}

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------

# Nets reached from a clock port through buffers, inverters and clock gates
proc tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc clock_nets_from {port} {
    set nets {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![tree_cell $inst] && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $nets
}

# ---------------------------------------------------------------------------
# Insertion delay of the core clock
# ---------------------------------------------------------------------------

sta::worst_slack_cmd max
sta::worst_slack_cmd min

set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
            lappend sram_pins [sta::find_pin [$iterm getName]]
        }
    }
}

# ---------------------------------------------------------------------------
# SRAM clock lead
# ---------------------------------------------------------------------------

# The lead is judged at the slow corner against the least lead that the
# specification derives from the SRAM pin slacks. Nothing bounds it from
# above below the insertion delay itself. The fast corner figure is
# printed for the record.
foreach corner {slow fast} {
    set mean [mean_clock_arrival clk_core $corner]
    foreach pin $sram_pins {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times clk_core $corner]} {
            fault "[sta::get_full_name $pin] has no core clock arrival at $corner"
            continue
        }
        set lead [expr {$mean - [dict get $times clk_core $corner] * 1e9}]
        set text [format "SRAM lead at %s %.3f ns, %s" $corner $lead [sta::get_full_name $pin]]
        if {$corner ne "slow"} {
            puts "      $text"
        } elseif {$lead < $lead_low} {
            fault "$text, below $lead_low ns"
        } else {
            pass $text
        }
    }
}

# ---------------------------------------------------------------------------
# Insertion delay
# ---------------------------------------------------------------------------

# The figure given to the SoC: latest rising arrival at every register and
# SRAM clock pin, extracted, from an ideal edge at the clock pin and
# without OCV derates. The SoC's own driver and derates act on it at the
# top, as on the timing models, which carry the same figure.
unset_timing_derate
foreach port {clk_core clk_smp clk_ring} {
    sta::set_drive_cell_cmd NULL NULL [get_ports $port] NULL 0 0 NULL rise_fall all
}

# Arrivals are brought up to date by a slack query before they are read
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set sinks [concat [sta::all_registers -clock_pins] $sram_pins]

foreach corner {slow fast} {
    set latest  0.0
    set worst   ""
    set counted 0
    foreach pin $sinks {
        set arrival [late_arrival $pin $corner]
        if {$arrival eq ""} continue
        incr counted
        if {$arrival > $latest} {
            set latest $arrival
            set worst  [sta::get_full_name $pin]
        }
    }
    set text [format "core insertion delay at %s %.3f ns over %d sinks, latest %s" \
        $corner $latest $counted $worst]
    if {$latest > $insertion_limit || $counted == 0} {
        fault "$text, limit $insertion_limit ns"
    } else {
        pass $text
    }
}

# ---------------------------------------------------------------------------
# Trunk layers
# ---------------------------------------------------------------------------

# A trunk net feeds only tree buffers and inverters, antenna diodes aside.
# Every wire segment of one must lie on Metal4 or Metal5, and vias down to
# the buffer pins are allowed, with the patches that give their pads the
# minimum area.
set metal4_level [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]
foreach port {clk_core clk_smp clk_ring} {
    set trunks 0
    set low    {}
    foreach net [clock_nets_from $port] {
        set loads 0
        set leaf  0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
            incr loads
            if {![tree_cell [$iterm getInst]]} {
                set leaf 1
            }
        }
        if {$leaf || $loads == 0} continue
        incr trunks

        if {[$net getWire] eq "NULL"} {
            lappend low "[$net getName] (unrouted)"
            continue
        }
        set below [wires_below $net $metal4_level]
        if {[llength $below]} {
            lappend low "[$net getName] on [lindex $below 0 0]"
        }
    }
    set low [lsort -unique $low]
    if {[llength $low]} {
        fault "$port trunk wires below Metal4 on [llength $low] of $trunks nets, first [lindex $low 0]"
    } else {
        pass "$port trunk on Metal4 and Metal5 over $trunks nets"
    }
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

if {[llength $faults]} {
    puts "clock tree check failed with [llength $faults] faults"
    exit 1
}
puts "clock tree check passed"
