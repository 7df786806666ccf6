# ===========================================================================
# flow.mk  stage rules of the lkc implementation
# ===========================================================================

LKC_BUILD   ?= build/lkc
LKC_STAMPS   = $(LKC_BUILD)/stamps
LKC_LOGS     = $(LKC_BUILD)/logs
ORFS_WORK    = $(LKC_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/lkc/base

OPENROAD     = openroad -exit -no_init -threads 4
KLAYOUT_PY  ?= $(or $(PYTHON_EXE),python3)

FLOW_RTL     = $(sort $(wildcard rtl/*.sv))
FLOW_SDC     = $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON  = flow/common.tcl flow/wire_rc.tcl $(FLOW_SDC)

# The platform list also bars the clock gate that the RTL instantiates
FLOW_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

.PHONY: synth floorplan scan pdn place check-floorplan
.DELETE_ON_ERROR:

synth:     $(LKC_BUILD)/1_synth.v
floorplan: $(LKC_BUILD)/2_floorplan.odb
scan:      $(LKC_BUILD)/3_scan.odb
pdn:       $(LKC_BUILD)/4_pdn.odb
place:     $(LKC_BUILD)/5_place.odb

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a file that is touched but not changed redoes nothing.
$(LKC_STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

FORCE:

$(LKC_STAMPS)/synth.sha256:     $(FLOW_RTL) flow/config.mk
$(LKC_STAMPS)/floorplan.sha256: $(LKC_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON)
$(LKC_STAMPS)/scan.sha256:      $(LKC_BUILD)/2_floorplan.odb flow/scan.tcl $(FLOW_COMMON)
$(LKC_STAMPS)/pdn.sha256:       $(LKC_BUILD)/3_scan.odb flow/pdn.tcl $(wildcard flow/pdn_*.tcl)
$(LKC_STAMPS)/place.sha256:     $(LKC_BUILD)/4_pdn.odb flow/place.tcl flow/spares.tcl flow/ties.tcl flow/layout_image.py $(FLOW_COMMON)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

$(LKC_BUILD)/1_synth.v: $(LKC_STAMPS)/synth.sha256
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(abspath $(ORFS_WORK)) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    $(abspath $(ORFS_RESULTS))/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $@ $(LKC_BUILD)/synth.v

$(LKC_BUILD)/2_floorplan.odb: $(LKC_STAMPS)/floorplan.sha256
	@mkdir -p $(LKC_LOGS)
	IN_DB=$(LKC_BUILD)/1_synth.v OUT_DB=$@ $(OPENROAD) -log $(LKC_LOGS)/2_floorplan.log flow/floorplan.tcl

$(LKC_BUILD)/3_scan.odb: $(LKC_STAMPS)/scan.sha256
	@mkdir -p $(LKC_LOGS)
	IN_DB=$(LKC_BUILD)/2_floorplan.odb OUT_DB=$@ $(OPENROAD) -log $(LKC_LOGS)/3_scan.log flow/scan.tcl

$(LKC_BUILD)/4_pdn.odb: $(LKC_STAMPS)/pdn.sha256
	@mkdir -p $(LKC_LOGS)
	IN_DB=$(LKC_BUILD)/3_scan.odb OUT_DB=$@ $(OPENROAD) -log $(LKC_LOGS)/4_pdn.log flow/pdn.tcl

$(LKC_BUILD)/5_place.odb: $(LKC_STAMPS)/place.sha256
	@mkdir -p $(LKC_LOGS)
	IN_DB=$(LKC_BUILD)/4_pdn.odb OUT_DB=$@ $(OPENROAD) -log $(LKC_LOGS)/5_place.log flow/place.tcl
	$(KLAYOUT_PY) flow/layout_image.py $(LKC_BUILD)/5_place.def $(LKC_BUILD)/5_place.png

# ---------------------------------------------------------------------------
# Floorplan targets
# ---------------------------------------------------------------------------

check-floorplan: $(LKC_BUILD)/5_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl
