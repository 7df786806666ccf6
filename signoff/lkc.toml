# ===========================================================================
# lkc.toml  sign-off configuration of the lkc level
# ===========================================================================

include = "signoff/lkc.limits.toml"
design  = "design.json"

[files]
synth = "build/lkc/synth.v"
odb   = "build/lkc/final.odb"
gds   = "build/lkc/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
