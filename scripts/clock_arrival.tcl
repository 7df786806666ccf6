# ===========================================================================
# clock_arrival.tcl  late core clock arrival at a pin
# ===========================================================================

# Late rising arrival of clk_core at a pin in ns at one corner, empty if
# none
proc late_arrival {pin corner} {
    set found {}
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        lassign $key clock key_corner
        if {$clock eq "clk_core" && $key_corner eq $corner} {
            set found [expr {$time * 1e9}]
        }
    }
    return $found
}
