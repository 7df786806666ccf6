# ===========================================================================
# scan_cut_link.tcl  routed lkc with one scan link cut
# ===========================================================================

read_db $::env(IN_DB)

set block [ord::get_db_block]

# The first scan flop whose SCD hangs straight on another flop's Q is
# disconnected, so the chain stops at that other flop
set cut ""
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set scan_input [$inst findITerm SCD]
    set net [$scan_input getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "Q" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            set cut [$iterm getInst]
        }
    }
    if {$cut ne ""} {
        $scan_input disconnect
        break
    }
}
if {$cut eq ""} {
    error "no scan flop takes its SCD straight from a flop's Q"
}

puts "changed [$cut getName]"
write_db $::env(OUT_DB)
