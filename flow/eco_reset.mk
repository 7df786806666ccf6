# ===========================================================================
# eco_reset.mk  reset pulse fix as a metal-only change of release 1.4
# ===========================================================================

# Runs at commit 16f57ba (release 1.5), on release 1.4's database. From
# release 1.6 on the fix is in rtl/, and no make target reaches this file.

# The fix is a patch of the RTL and the bench, applied to copies in the
# change's build folder. rtl/ and tb/ stay those of release 1.4, from
# which the start database is built.
ECO_RESET_BUILD   ?= build/lkc_eco_reset
ECO_RESET_SRC      = $(ECO_RESET_BUILD)/src
ECO_RESET_PATCHES  = eco/reset_pulse_rtl.patch eco/reset_pulse_tb.patch
ECO_RESET_EXTEND   = +test=reset_core:+pulse
ECO_RESET_CHANGES  = eco/reset_pulse.eco
ECO_RESET_SIGNOFF ?= build/signoff/lkc_eco_reset
ECO_RESET_ORFS     = $(ECO_RESET_BUILD)/orfs
ECO_RESET_RESULTS  = $(ECO_RESET_ORFS)/results/ihp-sg13g2/lkc/base

.PHONY: eco-reset eco-reset-src eco-reset-synth eco-reset-signoff

# ---------------------------------------------------------------------------
# Patched copies
# ---------------------------------------------------------------------------

$(ECO_RESET_BUILD)/design.json: design.json $(ECO_RESET_PATCHES) scripts/eco_design.py $(FLOW_RTL) $(wildcard tb/*.sv)
	rm -rf $(ECO_RESET_SRC)
	mkdir -p $(ECO_RESET_SRC)
	cp -r rtl tb $(ECO_RESET_SRC)/
	@set -e; for patch in $(ECO_RESET_PATCHES); do \
	    echo "patch $$patch"; patch --no-backup-if-mismatch -p1 -d $(ECO_RESET_SRC) < $$patch; \
	done
	$(PYTHON) scripts/eco_design.py --design design.json --src $(ECO_RESET_SRC) \
	    $(foreach run,$(ECO_RESET_EXTEND),--extend $(run)) --out $@

eco-reset-src: $(ECO_RESET_BUILD)/design.json

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

# The release's synthesis settings on the patched copy. The netlist is the
# reference of the change's equivalence check.
$(ECO_RESET_BUILD)/patched_synth.v: $(ECO_RESET_BUILD)/design.json flow/config.mk
	rm -rf $(ECO_RESET_ORFS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(abspath $(ECO_RESET_ORFS)) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    LKC_RTL_FILES="$(sort $(abspath $(wildcard $(ECO_RESET_SRC)/rtl/*.sv)))" \
	    $(abspath $(ECO_RESET_RESULTS))/1_2_yosys.v
	cp $(ECO_RESET_RESULTS)/1_2_yosys.v $@

eco-reset-synth: $(ECO_RESET_BUILD)/patched_synth.v

# ---------------------------------------------------------------------------
# Change on release 1.4's final database
# ---------------------------------------------------------------------------

# The spare change stage and the release's rounds after it, into the
# change's own build folder
ECO_RESET_MAKE = $(MAKE) ECO_START=$(LKC_BUILD)/final.odb ECO_BUILD=$(ECO_RESET_BUILD) \
                 ECO_CHANGES=$(ECO_RESET_CHANGES) ECO_SIGNOFF=$(ECO_RESET_SIGNOFF)

# The views and checks of the release, run on the change's folder. The
# change's final files are made by the stage above, never by the release
# flow's rules, which -o holds back.
ECO_RESET_FINAL = $(addprefix $(ECO_RESET_BUILD)/,final.odb final.def final.v final.gds final.spef)
ECO_RESET_AS_RELEASE = $(MAKE) LKC_BUILD=$(ECO_RESET_BUILD) $(foreach file,$(ECO_RESET_FINAL),-o $(file))

# The stage's own rules make final.gds in the sub-make, so this target is
# a marker of its own: a rule here for final.gds would replace them there
# and call itself.
$(ECO_RESET_BUILD)/change.done: $(LKC_BUILD)/final.odb $(ECO_RESET_CHANGES) flow/spare_eco.tcl flow/spare_eco.mk
	$(ECO_RESET_MAKE) eco-trial
	touch $@

eco-reset: $(ECO_RESET_BUILD)/change.done $(ECO_RESET_BUILD)/patched_synth.v

# Chain description of the changed database, from its scan view
$(ECO_RESET_BUILD)/scan_chains.txt: $(ECO_RESET_BUILD)/change.done scripts/scan_chains_from_def.py
	$(ECO_RESET_AS_RELEASE) $(ECO_RESET_BUILD)/handoff/lkc_scan.def
	$(PYTHON) scripts/scan_chains_from_def.py --def $(ECO_RESET_BUILD)/handoff/lkc_scan.def --out $@

# ---------------------------------------------------------------------------
# Views and checks of the change
# ---------------------------------------------------------------------------

.PHONY: eco-reset-handoff eco-reset-checks eco-reset-four-state

eco-reset-handoff: $(ECO_RESET_BUILD)/change.done
	$(ECO_RESET_AS_RELEASE) handoff

# Four-state reset simulation on the changed routed netlist
eco-reset-four-state: $(ECO_RESET_BUILD)/change.done
	FOUR_STATE_BUILD=$(ECO_RESET_BUILD)/four_state FOUR_STATE_NETLIST=$(ECO_RESET_BUILD)/final.v \
	    sh scripts/four_state_sim.sh

eco-reset-checks: $(ECO_RESET_BUILD)/scan_chains.txt eco-reset-handoff eco-reset-four-state
	$(ECO_RESET_AS_RELEASE) RUN_NAME=$(RUN_NAME) final-floorplan final-tracks check-clock-tree final-chains \
	    final-scan-sim check-spares exit-report clock-tree-report handoff-readback model-compare picture

# ---------------------------------------------------------------------------
# Sign-off of the change
# ---------------------------------------------------------------------------

eco-reset-signoff: eco-reset eco-reset-handoff
	signoff validate signoff/lkc_eco_reset.toml
	signoff run signoff/lkc_eco_reset.toml -D eco_build=$(ECO_RESET_BUILD) -D build=$(LKC_BUILD) \
	    $(SIGNOFF_FLAGS) --out $(ECO_RESET_SIGNOFF)

# Worst paths of the change, and its layout with the changed nets marked
.PHONY: eco-reset-record

eco-reset-record: eco-reset-signoff
	$(PYTHON) scripts/worst_paths.py --timing $(ECO_RESET_SIGNOFF)/timing --run $(RUN_NAME) \
	    --out $(ECO_RESET_BUILD)/reports/worst_paths.rst
	$(KLAYOUT_PY) flow/layout_image.py $(ECO_RESET_BUILD)/final.def $(ECO_RESET_BUILD)/final_marked.png \
	    $(ECO_RESET_BUILD)/8_spare_eco_nets.txt

# Release 1.4's sign-off and checks, then the change's
.PHONY: signoff-eco

signoff-eco: eco-reset-signoff eco-reset-checks eco-reset-record
