# ===========================================================================
# lkc_eco_reset.toml  sign-off of the reset pulse fix on spares
# ===========================================================================

# Runs at commit 16f57ba (release 1.5), on release 1.4's database. From
# release 1.6 on the fix is in rtl/, and no make target reaches this file.

include = ["signoff/lkc.limits.toml", "signoff/lkc.common.toml"]
design  = "$eco_build/design.json"

# Build folders of release 1.4 and of the change (make ECO_RESET_BUILD=...)
[vars]
build     = "build/lkc"
eco_build = "build/lkc_eco_reset"

# The patched RTL synthesized with the release's settings is the reference
# of the equivalence check
[files]
synth = "$eco_build/patched_synth.v"
odb   = "$eco_build/final.odb"
gds   = "$eco_build/final.gds"

# Metal-only change on release 1.4's final database, built by the same
# run. The new register keeps the spare flop's name, its place and its
# clock net, and the equivalence check pairs it with the synthesized
# register by its logic, so nothing is excepted.
[frozen]
start  = "$build/final.odb"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Targets of the change
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.40

# Hold closed at every corner in both modes
[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_func_typ_1p20V_25C_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_shift_typ_1p20V_25C_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min    = 0.0

# Typical workload power of release 1.4 (run S33, 25.31 mW) within 0.1 mW
[[goal]]
figure = "power_mw"
min    = 25.21
max    = 25.41

# Core clock arrival of release 1.4 (run S33, 1.2958 ns at slow) within 5 ps
[[goal]]
figure = "clock_arrival_clk_core_func_slow_1p08V_125C_ns"
min    = 1.2908
max    = 1.3008

# Hand-off views
# Committed in views/ from the changed database, and written again by
# make eco-reset-handoff
[[rebuilt]]
committed = "views/lkc.lef"
built     = "$eco_build/handoff/lkc.lef"

[[rebuilt]]
committed = "views/lkc_*.lib"
built     = "$eco_build/handoff/lkc_*.lib"

[[rebuilt]]
committed = "views/lkc_*.sdc"
built     = "$eco_build/handoff/lkc_*.sdc"

[[rebuilt]]
committed = "views/lkc_pins.txt"
built     = "$eco_build/handoff/lkc_pins.txt"

[[rebuilt]]
committed = "views/lkc_scan.def"
built     = "$eco_build/handoff/lkc_scan.def"

[[rebuilt]]
committed = "views/lkc_spares.txt"
built     = "$eco_build/handoff/lkc_spares.txt"
