# ===========================================================================
# lef_antenna_harness.tcl  top-level antenna check on the lkc abstract
# ===========================================================================

set abstract $::env(HARNESS_LEF)
set work_dir $::env(HARNESS_DIR)
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
file mkdir $work_dir

# ---------------------------------------------------------------------------
# Pin under test
# ---------------------------------------------------------------------------

# Antenna figures and first port shape of every pin in the abstract
set channel [open $abstract]
set text [read $channel]
close $channel
set pins [dict create]
set pin ""
foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set pin [lindex $words 1]
            dict set pins $pin [dict create direction "" gate 0.0 diff 0.0 partial {} layer "" rect {}]
        }
        DIRECTION { if {$pin ne ""} { dict set pins $pin direction [lindex $words 1] } }
        ANTENNAGATEAREA { dict set pins $pin gate [lindex $words 1] }
        ANTENNADIFFAREA { dict set pins $pin diff [lindex $words 1] }
        ANTENNAPARTIALMETALAREA { dict set pins $pin partial [lindex $words 3] [lindex $words 1] }
        LAYER {
            if {$pin ne "" && [dict get $pins $pin layer] eq ""} {
                dict set pins $pin layer [lindex $words 1]
            }
        }
        RECT {
            if {$pin ne "" && [dict get $pins $pin rect] eq ""} {
                dict set pins $pin rect [lrange $words 1 4]
            }
        }
        END { if {[lindex $words 1] eq $pin} { set pin "" } }
    }
}

# The input without diffusion whose own partial metal on its port layer is
# largest against its gate area. A diffusion would put the pin under the
# kit's far looser diode limit.
set best ""
set best_step 0.0
dict for {name figures} $pins {
    dict with figures {
        if {$direction ne "INPUT" || $diff > 0.0 || $gate <= 0.0 || ![dict exists $partial $layer]} continue
        set step [expr {[dict get $partial $layer] / $gate}]
    }
    if {$step > $best_step} {
        set best $name
        set best_step $step
    }
}
if {$best eq ""} {
    error "no input pin of $abstract without diffusion carries ANTENNAPARTIALMETALAREA on its own layer"
}
set pin_name $best
dict with pins $pin_name {
    set pin_layer   $layer
    set pin_gate    $gate
    set pin_partial [dict get $partial $layer]
    set pin_rect    $rect
}
puts [format "pin %s on %s: gate %.4f um2, partial metal %.4f um2, ratio step %.2f" \
    $pin_name $pin_layer $pin_gate $pin_partial $best_step]

# Copy of the abstract without the partial areas of that pin, as macro
# lkc_bare so that both can be placed in one top
set start [string first "\n  PIN $pin_name\n" $text]
set stop  [string first "\n  END $pin_name\n" $text $start]
set block_text [string range $text $start $stop]
regsub -all {\n *ANTENNAPARTIAL[A-Z]*AREA [^\n]*;} $block_text "" bare_block
set bare_text [string replace $text $start $stop $bare_block]
if {[regsub -all {(\n(?:MACRO|END|  FOREIGN) )lkc(\M)} $bare_text {\1lkc_bare\2} bare_text] != 3} {
    error "the abstract does not name macro lkc exactly three times (MACRO, FOREIGN, END)"
}
set bare_lef $work_dir/lkc_bare.lef
set channel [open $bare_lef w]
puts -nonewline $channel $bare_text
close $channel

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

read_lef $tech_lef
read_lef $abstract
read_lef $bare_lef

set db     [ord::get_db]
set tech   [$db getTech]
set dbu    [$tech getDbUnitsPerMicron]
set layer  [$tech findLayer $pin_layer]
set width  [$layer getWidth]
set limit  [[$layer getDefaultAntennaRule] getCAR]
set master [$db findMaster lkc]

# The abstract must reach the database with its partial areas, so that a
# ratio that ignores them is the checker's doing
set readback $work_dir/lkc_readback.lef
odb::write_lef [$master getLib] $readback
set channel [open $readback]
set readback_text [read $channel]
close $channel
set start [string first "PIN $pin_name\n" $readback_text]
set stop  [string first "END $pin_name\n" $readback_text $start]
set pattern "ANTENNAPARTIALMETALAREA (\[0-9.\]+) LAYER $pin_layer ;"
if {$start < 0 || ![regexp $pattern [string range $readback_text $start $stop] -> stored]
    || abs($stored - $pin_partial) > 1e-4} {
    error "the database does not hold the partial metal area of $pin_name on $pin_layer"
}
puts "the database holds ANTENNAPARTIALMETALAREA $stored LAYER $pin_layer of $pin_name"

# Top wire whose own area puts the ratio half a step below the limit, so
# that the block's metal takes it half a step over
set target [expr {$pin_gate * ($limit - $best_step / 2.0)}]
set length [expr {round(($target * $dbu * $dbu / $width - $width / 2.0) / 10.0) * 10}]
set top_area [expr {double($width) * ($length + $width / 2.0) / ($dbu * $dbu)}]
set drawn_length [expr {round((($target + $pin_partial) * $dbu * $dbu / $width - $width / 2.0) / 10.0) * 10}]
set drawn_area [expr {double($width) * ($drawn_length + $width / 2.0) / ($dbu * $dbu)}]

lassign [lmap value $pin_rect {expr {round($value * $dbu)}}] pin_x0 pin_y0 pin_x1 pin_y1
set size_x [$master getWidth]
set size_y [$master getHeight]

# Outward direction of the pin's edge
set edges [list \
    south [list $pin_y0 0 -1] \
    north [list [expr {$size_y - $pin_y1}] 0 1] \
    west  [list $pin_x0 -1 0] \
    east  [list [expr {$size_x - $pin_x1}] 1 0]]
set nearest [lindex [lsort -integer -stride 2 -index {1 0} $edges] 1]
lassign $nearest distance step_x step_y

# Three copies side by side, each with its own input port and wire: the
# abstract, the bare copy, and the bare copy with the block's metal drawn
# as a longer top wire, which must fail
set margin [expr {$drawn_length + 50 * $dbu}]
set pitch  [expr {$size_x + 2 * $margin}]
set chip   [odb::dbChip_create $db $tech]
set block  [odb::dbBlock_create $chip top]
$block setDefUnits $dbu
$block setDieArea [odb::new_Rect 0 0 [expr {3 * $pitch}] [expr {$size_y + 2 * $margin}]]

set cases [list full lkc $length bare lkc_bare $length drawn lkc_bare $drawn_length]
set column 0
foreach {case macro wire_length} $cases {
    set inst [odb::dbInst_create $block [$db findMaster $macro] u_$case]
    set origin_x [expr {$column * $pitch + $margin}]
    $inst setOrient R0
    $inst setLocation $origin_x $margin
    $inst setPlacementStatus FIRM
    incr column

    set net [odb::dbNet_create $block net_$case]
    [$inst findITerm $pin_name] connect $net

    set center_x [expr {$origin_x + ($pin_x0 + $pin_x1) / 2}]
    set center_y [expr {$margin + ($pin_y0 + $pin_y1) / 2}]
    set half     [expr {$step_x != 0 ? ($pin_x1 - $pin_x0) / 2 : ($pin_y1 - $pin_y0) / 2}]
    set start_x  [expr {$center_x + $step_x * ($half + $wire_length)}]
    set start_y  [expr {$center_y + $step_y * ($half + $wire_length)}]

    # Input port at the far end of the wire
    set bterm [odb::dbBTerm_create $net in_$case]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$start_x - $width / 2}] [expr {$start_y - $width / 2}] \
        [expr {$start_x + $width / 2}] [expr {$start_y + $width / 2}]
    $bpin setPlacementStatus FIRM

    # One straight wire into the pin, ending at its middle
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $start_x $start_y
    $encoder addPoint $center_x $center_y
    $encoder end
    $net setWireType ROUTED
}
write_def $work_dir/top.def

# ---------------------------------------------------------------------------
# Antenna check
# ---------------------------------------------------------------------------

set report $work_dir/antenna.rpt
check_antennas -verbose -report_file $report

# Cumulative area ratio of each net on the pin's layer, from the report
set channel [open $report]
set ratios [dict create]
set net ""
set layer_name ""
foreach line [split [read $channel] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Layer: (\S+)} $line -> layer_name]} continue
    if {[regexp {Cumulative area ratio:\s+([-0-9.]+)} $line -> value]} {
        set last $value
        continue
    }
    if {$layer_name eq $pin_layer && [regexp {Required ratio:\s+([-0-9.]+) \(Cumulative area\)\s*(\(VIOLATED\))?} $line -> required violated]} {
        dict set ratios $net [list $last $required [expr {$violated ne ""}]]
    }
}
close $channel
foreach case {full bare drawn} {
    if {![dict exists $ratios net_$case]} {
        error "the antenna report has no cumulative ratio on $pin_layer for net_$case"
    }
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set expected [dict create \
    full  [expr {($top_area + $pin_partial) / $pin_gate}] \
    bare  [expr {$top_area / $pin_gate}] \
    drawn [expr {$drawn_area / $pin_gate}]]
set meaning [dict create \
    full  "abstract with the partial areas" \
    bare  "abstract without them" \
    drawn "without them, block metal drawn on top"]

puts [format "top wire %.3f um on %s, %.4f um2 after the pin shape; limit %.1f" \
    [expr {double($length) / $dbu}] $pin_layer $top_area $limit]
puts [format "%-6s %-40s %9s %9s %9s" case lef ratio expected result]
# A checker may count the pin's own shape as well, so its area is allowed
set pin_area  [expr {double($pin_x1 - $pin_x0) * ($pin_y1 - $pin_y0) / ($dbu * $dbu)}]
set tolerance [expr {$pin_area / $pin_gate + 0.01}]
set failures {}
foreach case {full bare drawn} {
    lassign [dict get $ratios net_$case] ratio required violated
    set want [dict get $expected $case]
    puts [format "%-6s %-40s %9.2f %9.2f %9s" $case [dict get $meaning $case] $ratio $want \
        [expr {$violated ? "violated" : "met"}]]
    if {abs($ratio - $want) > $tolerance} {
        lappend failures [format "%s: check_antennas gives %.2f, the figures give %.2f" $case $ratio $want]
    }
    if {$violated != ($want > $limit)} {
        lappend failures "$case: check_antennas [expr {$violated ? {fails} : {passes}}] the net"
    }
}
set full_ratio [lindex [dict get $ratios net_full] 0]
set bare_ratio [lindex [dict get $ratios net_bare] 0]
if {abs($full_ratio - $bare_ratio) < 0.01} {
    lappend failures "check_antennas reads no ANTENNAPARTIALMETALAREA of a macro pin: the ratio is $full_ratio with and without it, and only the gate area of the pin is used"
}
if {[llength $failures]} {
    error "top-level antenna check of $pin_name:\n  [join $failures "\n  "]"
}
puts "check_antennas counts the partial metal area of $pin_name"
