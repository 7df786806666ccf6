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

.PHONY: handoff handoff-readback model-compare model-compare-selftest

handoff: $(HANDOFF_VIEWS)

# The corner parasitics are written by the finish stage next to final.spef
$(LKC_BUILD)/final_slow.spef $(LKC_BUILD)/final_fast.spef: $(LKC_BUILD)/final.odb

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

$(LKC_STAMPS)/handoff_lef.sha256:  $(LKC_BUILD)/final.odb flow/handoff.tcl flow/pdn_tracks.tcl flow/lef_antenna.tcl flow/wire_query.tcl
$(LKC_STAMPS)/handoff_pins.sha256: $(LKC_BUILD)/final.odb flow/handoff.tcl
$(LKC_STAMPS)/handoff_scan.sha256: $(LKC_BUILD)/final.odb flow/handoff.tcl
$(LKC_STAMPS)/handoff_spares.sha256: $(LKC_BUILD)/final.odb flow/handoff.tcl flow/spares.tcl
$(LKC_STAMPS)/handoff_slow.sha256: $(LKC_BUILD)/final.odb $(HANDOFF_SPEF_slow) flow/handoff.tcl flow/model_ocv.tcl $(FLOW_SDC)
$(LKC_STAMPS)/handoff_typ.sha256:  $(LKC_BUILD)/final.odb $(HANDOFF_SPEF_typ)  flow/handoff.tcl flow/model_ocv.tcl $(FLOW_SDC)
$(LKC_STAMPS)/handoff_fast.sha256: $(LKC_BUILD)/final.odb $(HANDOFF_SPEF_fast) flow/handoff.tcl flow/model_ocv.tcl $(FLOW_SDC)
$(LKC_STAMPS)/handoff_shift_slow.sha256: $(LKC_BUILD)/final.odb $(HANDOFF_SPEF_slow) flow/handoff.tcl flow/model_ocv.tcl $(FLOW_SDC)
$(LKC_STAMPS)/handoff_shift_typ.sha256:  $(LKC_BUILD)/final.odb $(HANDOFF_SPEF_typ)  flow/handoff.tcl flow/model_ocv.tcl $(FLOW_SDC)
$(LKC_STAMPS)/handoff_shift_fast.sha256: $(LKC_BUILD)/final.odb $(HANDOFF_SPEF_fast) flow/handoff.tcl flow/model_ocv.tcl $(FLOW_SDC)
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
# Antenna figures at the top level
# ---------------------------------------------------------------------------

# A small top holds the abstract, a copy without the partial areas of one
# input pin, and a control with that metal drawn, each with one top wire
# into that pin. The target fails while check_antennas ignores the partial
# areas of a macro pin, which the OpenROAD installed here does.
LEF_HARNESS_DIR = $(LKC_BUILD)/lef_antenna_harness

.PHONY: lef-antenna-harness

lef-antenna-harness: $(HANDOFF_DIR)/lkc.lef scripts/lef_antenna_harness.tcl
	@mkdir -p $(LEF_HARNESS_DIR)
	HARNESS_LEF=$< HARNESS_DIR=$(LEF_HARNESS_DIR) \
	    $(OPENROAD) -log $(LEF_HARNESS_DIR)/harness.log scripts/lef_antenna_harness.tcl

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

# ---------------------------------------------------------------------------
# Models against the flat block
# ---------------------------------------------------------------------------

# Every signal port is timed through each model in a top level that holds
# one lkc instance, with the hand-off constraints and the block's cell
# derates on the instance (0.95 early, 1.05 late, 1.0 on the checks), and
# through the flat block with the same hand-off constraints and its own
# OCV: setup at slow and hold at fast, one session for each mode and corner.
# The flat session also gives the clock arrival of every register that a
# budget counts from, which the top level adds to the budget at the model's
# clock pin.
COMPARE_DIR   = $(LKC_BUILD)/model_compare
SELFTEST_DIR  = $(LKC_BUILD)/model_compare_selftest
COMPARE_RUNS  = func_slow func_fast shift_slow shift_fast
COMPARE_STA   = sta -no_init -no_splash -exit -threads 4
COMPARE_MODE   = $(word 1,$(subst _, ,$*))
COMPARE_CORNER = $(word 2,$(subst _, ,$*))
COMPARE_LIB    = $(if $(filter shift,$(COMPARE_MODE)),lkc_shift_$(COMPARE_CORNER),lkc_$(COMPARE_CORNER)).lib

$(COMPARE_RUNS:%=$(COMPARE_DIR)/flat_%.txt): $(COMPARE_DIR)/flat_%.txt: $(LKC_BUILD)/final.odb \
        $(HANDOFF_DIR)/lkc_func.sdc $(HANDOFF_DIR)/lkc_shift.sdc scripts/model_compare.tcl $(FLOW_SDC)
	@mkdir -p $(@D)
	COMPARE_VIEW=flat COMPARE_MODE=$(COMPARE_MODE) COMPARE_CORNER=$(COMPARE_CORNER) \
	    COMPARE_SDC=$(HANDOFF_DIR)/lkc_$(COMPARE_MODE).sdc IN_DB=$(LKC_BUILD)/final.odb \
	    IN_SPEF=$(HANDOFF_SPEF_$(COMPARE_CORNER)) OUT_OFFSETS=$(COMPARE_DIR)/reference_$*.txt OUT_FILE=$@ \
	    $(OPENROAD) -log $(COMPARE_DIR)/flat_$*.log scripts/model_compare.tcl

$(COMPARE_RUNS:%=$(COMPARE_DIR)/model_%.txt): $(COMPARE_DIR)/model_%.txt: $(COMPARE_DIR)/flat_%.txt \
        $(HANDOFF_FUNC_LIBS) $(HANDOFF_SHIFT_LIBS) scripts/model_compare.tcl
	COMPARE_VIEW=model COMPARE_MODE=$(COMPARE_MODE) COMPARE_CORNER=$(COMPARE_CORNER) \
	    COMPARE_SDC=$(HANDOFF_DIR)/lkc_$(COMPARE_MODE).sdc COMPARE_MODEL=$(HANDOFF_DIR)/$(COMPARE_LIB) \
	    IN_OFFSETS=$(COMPARE_DIR)/reference_$*.txt OUT_FILE=$@ \
	    $(COMPARE_STA) scripts/model_compare.tcl > $(COMPARE_DIR)/model_$*.log 2>&1 || { tail -5 $(COMPARE_DIR)/model_$*.log; exit 1; }

model-compare: $(COMPARE_RUNS:%=$(COMPARE_DIR)/model_%.txt) scripts/model_compare.py
	@mkdir -p $(LKC_BUILD)/reports
	$(PYTHON) scripts/model_compare.py --flat $(COMPARE_DIR) --model $(COMPARE_DIR) \
	    --title "Timing models against the flat block" --report $(LKC_BUILD)/reports/model_compare.rst

# Nominal models, written as the hand-off wrote them before they carried
# the block's OCV. The comparison must fail on them.
$(COMPARE_RUNS:%=$(SELFTEST_DIR)/%.lib): $(SELFTEST_DIR)/%.lib: $(LKC_BUILD)/final.odb flow/handoff.tcl flow/model_ocv.tcl $(FLOW_SDC)
	@mkdir -p $(@D)
	HANDOFF_NOMINAL=1 HANDOFF_VIEW=lib HANDOFF_MODE=$(COMPARE_MODE) HANDOFF_CORNER=$(COMPARE_CORNER) \
	    IN_DB=$(LKC_BUILD)/final.odb IN_SPEF=$(HANDOFF_SPEF_$(COMPARE_CORNER)) OUT_FILE=$@ \
	    $(OPENROAD) -log $(SELFTEST_DIR)/$*.log flow/handoff.tcl

$(COMPARE_RUNS:%=$(SELFTEST_DIR)/model_%.txt): $(SELFTEST_DIR)/model_%.txt: $(SELFTEST_DIR)/%.lib \
        $(COMPARE_DIR)/flat_%.txt scripts/model_compare.tcl
	COMPARE_VIEW=model COMPARE_MODE=$(COMPARE_MODE) COMPARE_CORNER=$(COMPARE_CORNER) \
	    COMPARE_SDC=$(HANDOFF_DIR)/lkc_$(COMPARE_MODE).sdc COMPARE_MODEL=$< \
	    IN_OFFSETS=$(COMPARE_DIR)/reference_$*.txt OUT_FILE=$@ \
	    $(COMPARE_STA) scripts/model_compare.tcl > $(SELFTEST_DIR)/model_$*.log 2>&1 || { tail -5 $(SELFTEST_DIR)/model_$*.log; exit 1; }

# Passes only when the comparison fails on a port outside the band; an
# error of the comparison itself (exit 2) fails the self-test too
model-compare-selftest: $(COMPARE_RUNS:%=$(SELFTEST_DIR)/model_%.txt) scripts/model_compare.py
	@$(PYTHON) scripts/model_compare.py --flat $(COMPARE_DIR) --model $(SELFTEST_DIR) \
	    --title "Nominal timing models against the flat block" --report $(SELFTEST_DIR)/model_compare.rst; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "model-compare-selftest passed: the comparison fails on the nominal models"; \
	elif [ $$status -eq 0 ]; then echo "model-compare-selftest FAILED: the comparison passes the nominal models"; exit 1; \
	else echo "model-compare-selftest FAILED: the comparison did not run (exit $$status)"; exit 1; fi
