# ===========================================================================
# handoff.mk  hand-off views of the routed lkc block
# ===========================================================================

HANDOFF_DIR     = $(LKC_BUILD)/handoff
HANDOFF_CORNERS = slow typ fast

HANDOFF_FUNC_LIBS  = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/lkc_%.lib)
HANDOFF_SHIFT_LIBS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/lkc_shift_%.lib)

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,                 \
                    lkc.gds lkc.lef lkc.v lkc_pins.txt        \
                    lkc_scan.def lkc_spares.txt               \
                    lkc.spef lkc_slow.spef lkc_fast.spef      \
                    lkc_func.sdc lkc_shift.sdc)               \
                $(HANDOFF_FUNC_LIBS) $(HANDOFF_SHIFT_LIBS)

# Parasitics timed at each corner
HANDOFF_SPEF_slow = $(LKC_BUILD)/final_slow.spef
HANDOFF_SPEF_typ  = $(LKC_BUILD)/final.spef
HANDOFF_SPEF_fast = $(LKC_BUILD)/final_fast.spef

.PHONY: handoff handoff-readback

handoff: $(HANDOFF_VIEWS)

# The corner parasitics are written by the finish stage next to final.spef
$(LKC_BUILD)/final_slow.spef $(LKC_BUILD)/final_fast.spef: $(LKC_BUILD)/final.odb

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

$(LKC_STAMPS)/handoff_lef.sha256:  $(LKC_BUILD)/final.odb flow/handoff.tcl flow/pdn_tracks.tcl
$(LKC_STAMPS)/handoff_pins.sha256: $(LKC_BUILD)/final.odb flow/handoff.tcl
$(LKC_STAMPS)/handoff_scan.sha256: $(LKC_BUILD)/final.odb flow/handoff.tcl
$(LKC_STAMPS)/handoff_spares.sha256: $(LKC_BUILD)/final.odb flow/handoff.tcl flow/spares.tcl
$(LKC_STAMPS)/handoff_slow.sha256: $(LKC_BUILD)/final.odb $(HANDOFF_SPEF_slow) flow/handoff.tcl $(FLOW_SDC)
$(LKC_STAMPS)/handoff_typ.sha256:  $(LKC_BUILD)/final.odb $(HANDOFF_SPEF_typ)  flow/handoff.tcl $(FLOW_SDC)
$(LKC_STAMPS)/handoff_fast.sha256: $(LKC_BUILD)/final.odb $(HANDOFF_SPEF_fast) flow/handoff.tcl $(FLOW_SDC)
$(LKC_STAMPS)/handoff_shift_slow.sha256: $(LKC_BUILD)/final.odb $(HANDOFF_SPEF_slow) flow/handoff.tcl $(FLOW_SDC)
$(LKC_STAMPS)/handoff_shift_typ.sha256:  $(LKC_BUILD)/final.odb $(HANDOFF_SPEF_typ)  flow/handoff.tcl $(FLOW_SDC)
$(LKC_STAMPS)/handoff_shift_fast.sha256: $(LKC_BUILD)/final.odb $(HANDOFF_SPEF_fast) flow/handoff.tcl $(FLOW_SDC)
$(LKC_STAMPS)/handoff_sdc.sha256:  $(LKC_BUILD)/final.odb $(HANDOFF_SPEF_slow) flow/handoff.tcl $(FLOW_SDC)

# ---------------------------------------------------------------------------
# Views written from the final database
# ---------------------------------------------------------------------------

$(HANDOFF_DIR)/lkc.lef: $(LKC_STAMPS)/handoff_lef.sha256
	@mkdir -p $(@D) $(LKC_LOGS)
	HANDOFF_VIEW=lef IN_DB=$(LKC_BUILD)/final.odb OUT_FILE=$@ \
	    $(OPENROAD) -log $(LKC_LOGS)/handoff_lef.log flow/handoff.tcl

$(HANDOFF_DIR)/lkc_pins.txt: $(LKC_STAMPS)/handoff_pins.sha256
	@mkdir -p $(@D) $(LKC_LOGS)
	HANDOFF_VIEW=pins IN_DB=$(LKC_BUILD)/final.odb OUT_FILE=$@ \
	    $(OPENROAD) -log $(LKC_LOGS)/handoff_pins.log flow/handoff.tcl

$(HANDOFF_DIR)/lkc_scan.def: $(LKC_STAMPS)/handoff_scan.sha256
	@mkdir -p $(@D) $(LKC_LOGS)
	HANDOFF_VIEW=scan IN_DB=$(LKC_BUILD)/final.odb OUT_FILE=$@ \
	    $(OPENROAD) -log $(LKC_LOGS)/handoff_scan.log flow/handoff.tcl

$(HANDOFF_DIR)/lkc_spares.txt: $(LKC_STAMPS)/handoff_spares.sha256
	@mkdir -p $(@D) $(LKC_LOGS)
	HANDOFF_VIEW=spares IN_DB=$(LKC_BUILD)/final.odb OUT_FILE=$@ \
	    $(OPENROAD) -log $(LKC_LOGS)/handoff_spares.log flow/handoff.tcl

# One session for each mode and corner
$(HANDOFF_FUNC_LIBS): $(HANDOFF_DIR)/lkc_%.lib: $(LKC_STAMPS)/handoff_%.sha256
	@mkdir -p $(@D) $(LKC_LOGS)
	HANDOFF_VIEW=lib HANDOFF_MODE=func HANDOFF_CORNER=$* IN_DB=$(LKC_BUILD)/final.odb IN_SPEF=$(HANDOFF_SPEF_$*) \
	    OUT_FILE=$@ $(OPENROAD) -log $(LKC_LOGS)/handoff_$*.log flow/handoff.tcl

$(HANDOFF_SHIFT_LIBS): $(HANDOFF_DIR)/lkc_shift_%.lib: $(LKC_STAMPS)/handoff_shift_%.sha256
	@mkdir -p $(@D) $(LKC_LOGS)
	HANDOFF_VIEW=lib HANDOFF_MODE=shift HANDOFF_CORNER=$* IN_DB=$(LKC_BUILD)/final.odb IN_SPEF=$(HANDOFF_SPEF_$*) \
	    OUT_FILE=$@ $(OPENROAD) -log $(LKC_LOGS)/handoff_shift_$*.log flow/handoff.tcl

# Constraints of each mode with the port budgets resolved on the routed
# block, read at the slow corner
$(HANDOFF_DIR)/lkc_%.sdc: $(LKC_STAMPS)/handoff_sdc.sha256
	@mkdir -p $(@D) $(LKC_LOGS)
	HANDOFF_VIEW=sdc HANDOFF_MODE=$* HANDOFF_CORNER=slow IN_DB=$(LKC_BUILD)/final.odb \
	    IN_SPEF=$(HANDOFF_SPEF_slow) OUT_FILE=$@ $(OPENROAD) -log $(LKC_LOGS)/handoff_$*_sdc.log flow/handoff.tcl

# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------

$(HANDOFF_DIR)/lkc.%: $(LKC_BUILD)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/lkc_%.spef: $(LKC_BUILD)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------

# Every view is read back by the tools that the SoC uses and held against
# the database that it came from. Any difference fails the target. The scan
# chains are traced again in the netlist by a script that shares no code
# with the database trace.
READBACK_DIR    = $(LKC_BUILD)/readback
READBACK_MODELS = $(foreach mode,func shift,$(HANDOFF_CORNERS:%=$(mode)_%))

READBACK_ENV = HANDOFF_DIR=$(HANDOFF_DIR) READBACK_DIR=$(READBACK_DIR) IN_DB=$(LKC_BUILD)/final.odb

# Clock latency of the database at each mode and corner
$(READBACK_DIR)/figure_%.tcl: $(LKC_BUILD)/final.odb flow/readback.tcl $(FLOW_SDC)
	@mkdir -p $(@D)
	$(READBACK_ENV) READBACK_VIEW=figure READBACK_MODE=$(word 1,$(subst _, ,$*)) \
	    READBACK_CORNER=$(word 2,$(subst _, ,$*)) IN_SPEF=$(HANDOFF_SPEF_$(word 2,$(subst _, ,$*))) \
	    OUT_FILE=$@ $(OPENROAD) -log $(READBACK_DIR)/figure_$*.log flow/readback.tcl

# Each model in a session of its own, since report_clock_latency gives the
# internal latency of the first model read for every scene
READBACK_CHECKS = $(READBACK_MODELS:%=readback-model-%)

.PHONY: $(READBACK_CHECKS)

$(READBACK_CHECKS): readback-model-%: $(READBACK_DIR)/figure_%.tcl $(HANDOFF_VIEWS)
	$(READBACK_ENV) READBACK_VIEW=model READBACK_MODE=$(word 1,$(subst _, ,$*)) \
	    READBACK_CORNER=$(word 2,$(subst _, ,$*)) IN_FIGURE=$< \
	    $(OPENROAD) -log $(READBACK_DIR)/model_$*.log flow/readback.tcl

handoff-readback: $(HANDOFF_VIEWS) $(READBACK_CHECKS)
	$(READBACK_ENV) READBACK_VIEW=lef \
	    $(OPENROAD) -log $(READBACK_DIR)/lef.log flow/readback.tcl
	$(KLAYOUT_PY) flow/readback_gds.py $(HANDOFF_DIR)/lkc.gds $(HANDOFF_DIR)/lkc.lef
	$(READBACK_ENV) READBACK_VIEW=modes READBACK_MODE=func \
	    $(OPENROAD) -log $(READBACK_DIR)/modes_func.log flow/readback.tcl
	$(READBACK_ENV) READBACK_VIEW=modes READBACK_MODE=shift \
	    $(OPENROAD) -log $(READBACK_DIR)/modes_shift.log flow/readback.tcl
	$(PYTHON) flow/readback_scan.py $(HANDOFF_DIR)/lkc.v $(HANDOFF_DIR)/lkc_scan.def
