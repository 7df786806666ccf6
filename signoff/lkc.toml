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

# The committed views in views/ are those of the latest release, which is
# a change on this database: its own configuration compares them.
