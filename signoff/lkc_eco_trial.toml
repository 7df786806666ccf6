# ===========================================================================
# lkc_eco_trial.toml  sign-off of the spare-cell ECO trial
# ===========================================================================

include = ["signoff/lkc.limits.toml", "signoff/lkc.common.toml"]
design  = "design.json"

# Build folders of the release and of the change (make ECO_BUILD=...)
[vars]
build     = "build/lkc"
eco_build = "build/lkc_eco_trial"

# The change moves gates onto spares of the same masters, so the start's
# synthesized netlist is still the reference of the equivalence check
[files]
synth = "$eco_build/synth.v"
odb   = "$eco_build/final.odb"
gds   = "$eco_build/final.gds"

# Metal-only change on the release's final database. Nothing below
# TopMetal1 is held, since the router may move wires of nets beside the
# changed ones, and the netlist differs in the connections that the
# change list makes. The register moved onto a spare flop exchanges names
# with it, so the placement shows the two names at each other's places.
[frozen]
start  = "$build/final.odb"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_g44_flop", "u_ring_node.operation[2]*"]
reason = "eco/trial_spares.eco moves register u_ring_node.operation[2] onto spare_g44_flop and exchanges their names, so that the register keeps its name; neither cell moves"
