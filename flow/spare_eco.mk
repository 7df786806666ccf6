# ===========================================================================
# spare_eco.mk  metal-only change on the spares of a release
# ===========================================================================

# The release's final database and its extraction, the change list and
# the build folder of the change
ECO_START   ?= $(LKC_BUILD)/final.odb
ECO_CHANGES ?= eco/trial_spares.eco
ECO_BUILD   ?= build/lkc_eco_trial
ECO_LOGS     = $(ECO_BUILD)/logs
ECO_REPORTS  = $(ECO_BUILD)/reports
ECO_SIGNOFF ?= build/signoff/eco_trial

.PHONY: eco-trial eco-trial-report eco-trial-signoff eco-trial-picks eco-trial-selftest

eco-trial: $(ECO_BUILD)/final.gds $(ECO_REPORTS)/eco_trial.rpt

# Run time of a step in seconds, written beside the reports
ECO_CLOCK = start=$$(date +%s)
ECO_TIME  = echo $$(( $$(date +%s) - start )) > $(ECO_REPORTS)/time_$(1).txt

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------

# The start database and its extraction are copied, so that the change
# never writes into the release's folder
$(ECO_BUILD)/start.odb: $(ECO_START)
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	cp $(basename $<)_slow.spef $(ECO_BUILD)/start_slow.spef
	cp $(basename $<)_fast.spef $(ECO_BUILD)/start_fast.spef
	cp $(dir $<)synth.v $(ECO_BUILD)/synth.v
	cp $< $@

# ---------------------------------------------------------------------------
# Change and route
# ---------------------------------------------------------------------------

$(ECO_BUILD)/8_spare_eco.odb: $(ECO_BUILD)/start.odb $(ECO_CHANGES) flow/spare_eco.tcl flow/clock_route.tcl \
                              flow/wire_query.tcl $(FLOW_COMMON)
	@set -e; $(ECO_CLOCK); \
	IN_DB=$< OUT_DB=$@ ECO_CHANGES=$(ECO_CHANGES) ROUTE_THREADS=$(ROUTE_THREADS) \
	    $(OPENROAD) -log $(ECO_LOGS)/8_spare_eco.log flow/spare_eco.tcl; \
	$(call ECO_TIME,8_spare_eco)

# The rounds of the release flow on the changed database. None of them
# adds a cell here, since the change leaves no antenna break.
$(ECO_BUILD)/8_antenna.odb: $(ECO_BUILD)/8_spare_eco.odb flow/antenna.tcl
	@set -e; $(ECO_CLOCK); input=$<; round=1; \
	while true; do \
	    output=$(ECO_BUILD)/8_route_round_$$round.odb; \
	    IN_DB=$$input OUT_DB=$$output ROUTE_THREADS=$(ROUTE_THREADS) \
	        $(OPENROAD) -log $(ECO_LOGS)/8_route_round_$$round.log flow/antenna.tcl; \
	    input=$$output; \
	    if [ "$$(cat $(ECO_BUILD)/8_route_round_$${round}_antenna_nets.txt)" = 0 ] || [ $$round -ge $(ANTENNA_ROUNDS) ]; then break; fi; \
	    round=$$((round + 1)); \
	done; \
	for suffix in .odb .spef _slow.spef _fast.spef; do \
	    cp $(ECO_BUILD)/8_route_round_$${round}$$suffix $(ECO_BUILD)/8_antenna$$suffix; \
	done; \
	$(call ECO_TIME,8_antenna)

$(ECO_BUILD)/8_route.odb: $(ECO_BUILD)/8_antenna.odb flow/route_repair.tcl flow/route_faults.tcl flow/route_wires.tcl \
                          flow/wire_query.tcl
	@set -e; $(ECO_CLOCK); input=$<; round=1; \
	while true; do \
	    output=$(ECO_BUILD)/8_route_repair_$$round.odb; \
	    IN_DB=$$input OUT_DB=$$output ROUTE_THREADS=$(ROUTE_THREADS) \
	        $(OPENROAD) -log $(ECO_LOGS)/8_route_repair_$$round.log flow/route_repair.tcl; \
	    input=$$output; \
	    read found left < $(ECO_BUILD)/8_route_repair_$${round}_faults.txt; \
	    if [ $$left = 0 ] || [ $$left -ge $$found ] || [ $$round -ge $(REPAIR_ROUNDS) ]; then break; fi; \
	    round=$$((round + 1)); \
	done; \
	for suffix in .odb .spef _slow.spef _fast.spef; do \
	    cp $(ECO_BUILD)/8_route_repair_$${round}$$suffix $(ECO_BUILD)/8_route$$suffix; \
	done; \
	$(call ECO_TIME,8_route)

# Rectangles already in the wires are kept, and only pieces without one
# get a patch
$(ECO_BUILD)/8_1_min_area.odb: $(ECO_BUILD)/8_route.odb flow/min_area.tcl flow/min_area_reroute.tcl flow/wire_query.tcl
	@set -e; $(ECO_CLOCK); input=$<; round=1; \
	while true; do \
	    patched=$(ECO_BUILD)/8_1_patch_$$round.odb; \
	    IN_DB=$$input OUT_DB=$$patched KEEP_PATCHES=1 \
	        $(OPENROAD) -log $(ECO_LOGS)/8_1_patch_$$round.log flow/min_area.tcl; \
	    if [ ! -s $(ECO_BUILD)/8_1_patch_$${round}_nets.txt ] || [ $$round -ge $(MIN_AREA_ROUNDS) ]; then break; fi; \
	    rerouted=$(ECO_BUILD)/8_1_reroute_$$round.odb; \
	    IN_DB=$$input OUT_DB=$$rerouted REROUTE_NETS=$(ECO_BUILD)/8_1_patch_$${round}_nets.txt \
	        ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) -log $(ECO_LOGS)/8_1_reroute_$$round.log flow/min_area_reroute.tcl; \
	    input=$$rerouted; \
	    round=$$((round + 1)); \
	done; \
	cp $$patched $@; \
	$(call ECO_TIME,8_1_min_area)

# ---------------------------------------------------------------------------
# Finish and GDS
# ---------------------------------------------------------------------------

# The fillers are already in place, so the filler step finds no gap
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/8_1_min_area.odb flow/finish.tcl
	@set -e; $(ECO_CLOCK); \
	IN_DB=$< OUT_DB=$@ $(OPENROAD) -log $(ECO_LOGS)/final.log flow/finish.tcl; \
	$(call ECO_TIME,final)

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds.py
	@set -e; $(ECO_CLOCK); \
	$(KLAYOUT_PY) flow/gds.py $< $@ > $(ECO_LOGS)/final_gds.log; \
	$(call ECO_TIME,final_gds)

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# Nets whose shapes differ between the start and the final database, and
# the figures and run times of every step
$(ECO_REPORTS)/eco_trial.rpt: $(ECO_BUILD)/final.odb scripts/wire_shapes.tcl scripts/spare_eco_report.py
	SHAPES_DB=$(ECO_BUILD)/start.odb SHAPES_OUT=$(ECO_REPORTS)/shapes_start.txt \
	    $(OPENROAD) scripts/wire_shapes.tcl > $(ECO_LOGS)/shapes_start.log & \
	SHAPES_DB=$(ECO_BUILD)/final.odb SHAPES_OUT=$(ECO_REPORTS)/shapes_final.txt \
	    $(OPENROAD) scripts/wire_shapes.tcl > $(ECO_LOGS)/shapes_final.log & \
	wait
	$(PYTHON) scripts/spare_eco_report.py --build $(ECO_BUILD) --changes $(ECO_CHANGES) --out $@

eco-trial-report: $(ECO_REPORTS)/eco_trial.rpt

# The change list of the trial, written again from the start database
eco-trial-picks: $(ECO_BUILD)/start.odb
	PICK_DB=$< PICK_SPEF=$(ECO_BUILD)/start_slow.spef PICK_OUT=$(ECO_CHANGES) OUT_DB=$(ECO_BUILD)/picks \
	    $(OPENROAD) -log $(ECO_LOGS)/pick_spare_changes.log scripts/pick_spare_changes.tcl

# The stage must stop on a change list with a missing pin, a net with two
# drivers and an unknown edit, before it routes anything
eco-trial-selftest: $(ECO_BUILD)/start.odb
	@mkdir -p $(ECO_BUILD)/selftest
	@for case in tests/cases/spare_eco_*.eco; do \
	    if IN_DB=$< OUT_DB=$(ECO_BUILD)/selftest/8_spare_eco.odb ECO_CHANGES=$$case \
	        $(OPENROAD) flow/spare_eco.tcl > $(ECO_BUILD)/selftest/$$(basename $$case .eco).log 2>&1; then \
	        echo "FAIL: the stage accepted $$case"; exit 1; \
	    fi; \
	    grep -h -A1 "Error:" $(ECO_BUILD)/selftest/$$(basename $$case .eco).log | head -2; \
	done
	@echo "spare ECO self-test passed"

# ---------------------------------------------------------------------------
# Sign-off of the trial
# ---------------------------------------------------------------------------

eco-trial-signoff: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.odb
	signoff validate signoff/lkc_eco_trial.toml
	signoff run signoff/lkc_eco_trial.toml -D eco_build=$(ECO_BUILD) -D build=$(patsubst %/,%,$(dir $(ECO_START))) \
	    $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)
