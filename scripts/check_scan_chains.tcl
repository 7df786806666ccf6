# ===========================================================================
# check_scan_chains.tcl  scan chain structure of a stitched lkc
# ===========================================================================

if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
} else {
    read_db build/lkc/5_stitch.odb
}
if {[info exists ::env(CHECK_CHAINS)]} {
    set description $::env(CHECK_CHAINS)
} else {
    set description build/lkc/scan_chains.txt
}

source flow/spares.tcl

set block  [ord::get_db_block]
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL  $text"
}

proc pass {text} {
    puts "ok    $text"
}

# Follows a net back through buffers, inverters and clock gates to the
# register or port that drives it, counting inversions on the way
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list none {} $inversions]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list none {} $inversions]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            return [list flop $inst $inversions]
        }
        if {[string match sg13g2_slgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach other [$inst getITerms] {
            if {[[$other getMTerm] getIoType] eq "INPUT"} {
                lappend inputs $other
            }
        }
        if {[llength $inputs] != 1} {
            return [list logic [$inst getName] $inversions]
        }
        if {[string match *inv* $master]} {
            incr inversions
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [list none {} $inversions]
}

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

set flops {}
set open_enables 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_spare $inst] && ![spare_used $inst]} continue
    if {![string match sg13g2_sdf* $master] && ![string match sg13g2_slgcp* $master]} continue
    if {[string match sg13g2_sdf* $master]} {
        lappend flops $inst
    }
    lassign [source_of [[$inst findITerm SCE] getNet]] kind name inversions
    if {$kind ne "port" || $name ne "scan_en" || $inversions % 2} {
        incr open_enables
        if {$open_enables <= 5} {
            fault "[$inst getName]/SCE is not driven by scan_en"
        }
    }
}
if {$open_enables == 0} {
    pass "scan_en drives SCE of every scan flop and clock gate"
} else {
    fault "$open_enables SCE pins are not driven by scan_en"
}

# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------

set heads {}
set next  {}
set broken 0
foreach inst $flops {
    lassign [source_of [[$inst findITerm SCD] getNet]] kind name inversions
    if {$inversions % 2} {
        fault "the scan input of [$inst getName] is inverted"
    }
    if {$kind eq "port" && [regexp {^scan_in\[([0-9]+)\]$} $name -> port]} {
        dict lappend heads $port $inst
    } elseif {$kind eq "flop"} {
        dict lappend next $name $inst
    } else {
        incr broken
        if {$broken <= 5} {
            fault "the scan input of [$inst getName] comes from $kind $name"
        }
    }
}

set tails {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> port]} continue
    lassign [source_of [$bterm getNet]] kind driver inversions
    if {$kind ne "flop" || $inversions % 2} {
        fault "scan_out\[$port\] is not driven by a scan flop"
        continue
    }
    dict set tails $port $driver
}

set lengths {}
set seen    {}
for {set port 0} {$port < 8} {incr port} {
    if {![dict exists $heads $port] || [llength [dict get $heads $port]] != 1} {
        fault "scan_in\[$port\] does not start exactly one chain"
        continue
    }
    set inst   [dict get $heads $port]
    set chain  [list $inst]
    dict set seen $inst 1
    while {[dict exists $next $inst]} {
        set successors [dict get $next $inst]
        if {[llength $successors] != 1} {
            fault "[$inst getName] feeds the scan input of [llength $successors] flops"
        }
        set inst [lindex $successors 0]
        if {[dict exists $seen $inst]} {
            fault "chain $port loops at [$inst getName]"
            break
        }
        dict set seen $inst 1
        lappend chain $inst
    }
    if {![dict exists $tails $port] || [dict get $tails $port] ne $inst} {
        fault "chain $port does not end on scan_out\[$port\]"
    }
    if {[regexp {\.meta(\\\[[0-9]+\\\])?\$} [$inst getName]]} {
        fault "chain $port ends on synchroniser stage [$inst getName]"
    }

    set clocks {}
    foreach member $chain {
        lassign [source_of [[$member findITerm CLK] getNet]] kind name inversions
        dict incr clocks "$kind $name [expr {$inversions % 2 ? {falling} : {rising}}]"
    }
    set expected [expr {$port < 6 ? "clk_core" : ($port == 6 ? "clk_smp" : "clk_ring")}]
    if {[dict keys $clocks] ne [list "port $expected rising"]} {
        fault "chain $port is clocked by [dict keys $clocks], not the rising edge of $expected"
    }

    dict set lengths $port [llength $chain]
    puts [format "      chain %d  %-8s %5d flops" $port $expected [llength $chain]]
}

if {[dict size $seen] == [llength $flops]} {
    pass "all [llength $flops] scan flops are on a chain"
} else {
    fault "[expr {[llength $flops] - [dict size $seen]}] of [llength $flops] scan flops are on no chain"
}

# ---------------------------------------------------------------------------
# Balance and description
# ---------------------------------------------------------------------------

set core {}
for {set port 0} {$port < 6} {incr port} {
    if {[dict exists $lengths $port]} {
        lappend core [dict get $lengths $port]
    }
}
if {[llength $core] == 6 && [tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core] <= 1} {
    pass "core chains balanced within one flop ([join $core {, }])"
} else {
    fault "core chains are not balanced within one flop ([join $core {, }])"
}

set described {}
if {[file exists $description]} {
    set file [open $description]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain\s+([0-9]+)\s+\S+\s+\S+\s+\S+\s+([0-9]+)} $line -> port length]} {
            dict set described $port $length
        }
    }
    close $file
}
if {$described eq $lengths} {
    pass "lengths agree with $description"
} else {
    fault "lengths differ from $description ($described)"
}

if {[llength $faults]} {
    error "[llength $faults] scan chain checks failed"
}
puts "scan chains pass"
