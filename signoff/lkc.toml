# ===========================================================================
# lkc.toml  sign-off configuration of the lkc level
# ===========================================================================

include = ["signoff/lkc.limits.toml", "signoff/lkc.common.toml"]
design  = "design.json"

# Build folder of the flow (make LKC_BUILD=...)
[vars]
build = "lkc"

[files]
synth = "build/$build/synth.v"
odb   = "build/$build/final.odb"
gds   = "build/$build/final.gds"

# Hand-off views
# Committed in views/ and written again by make handoff
[[rebuilt]]
committed = "views/lkc.lef"
built     = "build/$build/handoff/lkc.lef"

[[rebuilt]]
committed = "views/lkc_*.lib"
built     = "build/$build/handoff/lkc_*.lib"

[[rebuilt]]
committed = "views/lkc_*.sdc"
built     = "build/$build/handoff/lkc_*.sdc"

[[rebuilt]]
committed = "views/lkc_pins.txt"
built     = "build/$build/handoff/lkc_pins.txt"

[[rebuilt]]
committed = "views/lkc_scan.def"
built     = "build/$build/handoff/lkc_scan.def"

[[rebuilt]]
committed = "views/lkc_spares.txt"
built     = "build/$build/handoff/lkc_spares.txt"
