# ===========================================================================
# exit_report.tcl  trunk layers, reserved tracks and padding report
# ===========================================================================

lassign $argv database report
if {$database eq "" || $report eq ""} {
    puts stderr "usage: tclsh exit_report.tcl DATABASE REPORT"
    exit 2
}
set scripts  [file dirname [info script]]
set openroad {openroad -exit -no_init -threads 4}
file mkdir [file dirname $report]

# Output of one check script on the database, kept in a log beside the
# report. A script that cannot start or exits non-zero counts as failed.
proc run_check {name script} {
    set ::env(CHECK_DB) $::database
    set log "[file rootname $::report]_$name.log"
    file delete -force $log
    set failed [catch {exec {*}$::openroad [file join $::scripts $script] >& $log}]
    set output ""
    if {[file exists $log]} {
        set channel [open $log]
        set output [read $channel]
        close $channel
    }
    return [list $failed $output]
}

proc figure {output label} {
    if {[regexp -line "^$label +(\\d+)\$" $output -> value]} {
        return $value
    }
    return ?
}

set rows    {}
set details {}

# ---------------------------------------------------------------------------
# Clock trunk layers
# ---------------------------------------------------------------------------

lassign [run_check trunks check_trunk_layers.tcl] failed output
set passed [expr {!$failed && [regexp -line {^PASS clock trunk layers$} $output]}]
lappend rows trunks $passed [format "%s of %s clock trunk nets have wires below Metal4 (%s segments)" \
    [figure $output "trunk nets with wires below Metal4"] [figure $output "clock trunk nets"] \
    [figure $output "wire segments below Metal4"]]
foreach line [regexp -all -inline -line {^  \S+ .*$} $output] {
    lappend details "trunks  [string trim $line]"
}

# ---------------------------------------------------------------------------
# Reserved Metal5 tracks
# ---------------------------------------------------------------------------

lassign [run_check tracks check_reserved_tracks.tcl] failed output
set passed [expr {!$failed && [regexp -line {^PASS reserved Metal5 tracks$} $output]}]
lappend rows tracks $passed [format "%s of %s Metal5 shapes on or beside %s reserved tracks, %s tracks without router blockage" \
    [figure $output "shapes on or beside"] [figure $output "Metal5 shapes checked"] \
    [figure $output "reserved tracks"] [figure $output "reserved without block"]]
foreach line [regexp -all -inline -line {^  (?:on|beside|no router).*$} $output] {
    lappend details "tracks  [string trim $line]"
}

# ---------------------------------------------------------------------------
# Padding
# ---------------------------------------------------------------------------

# The floorplan check holds other targets too, so only its padding line is
# judged here
lassign [run_check padding check_floorplan.tcl] failed output
set line [lindex [regexp -all -inline -line {^(?:ok|FAIL) +.*(?:six or more signal pins|padded cells).*$} $output] 0]
if {$line eq ""} {
    lappend rows padding 0 "no padding result from check_floorplan.tcl"
} else {
    regexp {^(\S+) +(.*)$} $line -> verdict text
    lappend rows padding [expr {$verdict eq "ok"}] $text
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set failures {}
set channel [open $report w]
puts $channel "Exit criterion 1 of lkc on $database"
puts $channel ""
puts $channel [format "%-8s %-6s %s" Check Result Figures]
foreach {name passed text} $rows {
    puts $channel [format "%-8s %-6s %s" $name [expr {$passed ? "PASS" : "FAIL"}] $text]
    if {!$passed} {
        lappend failures $name
    }
}
if {[llength $details]} {
    puts $channel ""
    foreach line [lrange $details 0 19] {
        puts $channel "  $line"
    }
    if {[llength $details] > 20} {
        puts $channel "  ... [expr {[llength $details] - 20}] more"
    }
}
puts $channel ""
if {[llength $failures]} {
    puts $channel "EXIT REPORT FAILED: [join $failures {, }]"
} else {
    puts $channel "EXIT REPORT PASSED"
}
close $channel

set channel [open $report]
puts -nonewline [read $channel]
close $channel
exit [expr {[llength $failures] ? 1 : 0}]
