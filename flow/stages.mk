# ===========================================================================
# stages.mk  clock tree, routing and finishing rules of lkc
# ===========================================================================

# Detailed routing may take 8 threads when it runs alone
ROUTE_THREADS ?= 4

.PHONY: cts droute eco antenna route min-area finish gds picture check-clock-tree

cts:    $(LKC_BUILD)/6_cts.odb
route:  $(LKC_BUILD)/8_route.odb
antenna: $(LKC_BUILD)/8_antenna.odb
droute: $(LKC_BUILD)/8_0_droute.odb
eco:    $(LKC_BUILD)/8_eco.odb
min-area: $(LKC_BUILD)/8_1_min_area.odb
finish: $(LKC_BUILD)/final.odb
gds:    $(LKC_BUILD)/final.gds
picture: $(LKC_BUILD)/final.png

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

$(LKC_STAMPS)/cts.sha256:    $(LKC_BUILD)/5_stitch.odb flow/cts.tcl flow/clock_tree.tcl $(FLOW_COMMON)
$(LKC_STAMPS)/route.sha256:  $(LKC_BUILD)/6_cts.odb flow/route.tcl flow/clock_route.tcl flow/wire_query.tcl flow/route_wires.tcl $(FLOW_COMMON)
$(LKC_STAMPS)/eco.sha256:    $(LKC_BUILD)/8_0_droute.odb flow/eco.tcl flow/clock_route.tcl flow/wire_query.tcl flow/route_wires.tcl $(FLOW_COMMON)
$(LKC_STAMPS)/antenna.sha256: $(LKC_BUILD)/8_eco.odb flow/antenna.tcl flow/clock_route.tcl flow/wire_query.tcl flow/route_wires.tcl $(FLOW_COMMON)
$(LKC_STAMPS)/repair.sha256:  $(LKC_BUILD)/8_antenna.odb flow/route_repair.tcl flow/route_faults.tcl flow/clock_route.tcl flow/wire_query.tcl flow/route_wires.tcl $(FLOW_COMMON)
$(LKC_STAMPS)/min_area.sha256: $(LKC_BUILD)/8_route.odb flow/min_area.tcl flow/min_area_reroute.tcl flow/clock_route.tcl flow/wire_query.tcl flow/route_wires.tcl $(FLOW_COMMON)
$(LKC_STAMPS)/finish.sha256: $(LKC_BUILD)/8_1_min_area.odb flow/finish.tcl $(FLOW_COMMON)
$(LKC_STAMPS)/gds.sha256:    $(LKC_BUILD)/final.def flow/gds.py

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

$(LKC_BUILD)/6_cts.odb: $(LKC_STAMPS)/cts.sha256
	@mkdir -p $(LKC_LOGS)
	IN_DB=$(LKC_BUILD)/5_stitch.odb OUT_DB=$@ $(OPENROAD) -log $(LKC_LOGS)/6_cts.log flow/cts.tcl

# The global route database is written on the way to the detailed route
$(LKC_BUILD)/8_0_droute.odb: $(LKC_STAMPS)/route.sha256
	@mkdir -p $(LKC_LOGS)
	IN_DB=$(LKC_BUILD)/6_cts.odb OUT_DB=$@ ROUTE_THREADS=$(ROUTE_THREADS) \
	    $(OPENROAD) -log $(LKC_LOGS)/8_0_droute.log flow/route.tcl

$(LKC_BUILD)/7_grt.odb: $(LKC_BUILD)/8_0_droute.odb

# Timing ECO rounds on the routed database, each from the extraction that
# the session before it wrote, until no endpoint is below the sign-off
# setup margin and hold is met, a round leaves as many as the one before,
# or for three rounds
ECO_ROUNDS ?= 3

$(LKC_BUILD)/8_eco.odb: $(LKC_STAMPS)/eco.sha256
	@mkdir -p $(LKC_LOGS)
	@set -e; input=$(LKC_BUILD)/8_0_droute.odb; round=1; before=-1; \
	while true; do \
	    output=$(LKC_BUILD)/8_eco_round_$$round.odb; \
	    IN_DB=$$input OUT_DB=$$output ROUTE_THREADS=$(ROUTE_THREADS) \
	        $(OPENROAD) -log $(LKC_LOGS)/8_eco_round_$$round.log flow/eco.tcl; \
	    input=$$output; \
	    left=$$(cat $(LKC_BUILD)/8_eco_round_$${round}_left.txt); \
	    if [ $$left = 0 ] || { [ $$before -ge 0 ] && [ $$left -ge $$before ]; } || [ $$round -ge $(ECO_ROUNDS) ]; then break; fi; \
	    before=$$left; round=$$((round + 1)); \
	done; \
	for suffix in .odb .spef _slow.spef _fast.spef; do \
	    cp $(LKC_BUILD)/8_eco_round_$${round}$$suffix $(LKC_BUILD)/8_eco$$suffix; \
	done

# Antenna rounds, each in a session of its own, until none is left or for
# three rounds
ANTENNA_ROUNDS ?= 3

$(LKC_BUILD)/8_antenna.odb: $(LKC_STAMPS)/antenna.sha256
	@mkdir -p $(LKC_LOGS)
	@set -e; input=$(LKC_BUILD)/8_eco.odb; round=1; \
	while true; do \
	    output=$(LKC_BUILD)/8_route_round_$$round.odb; \
	    IN_DB=$$input OUT_DB=$$output ROUTE_THREADS=$(ROUTE_THREADS) \
	        $(OPENROAD) -log $(LKC_LOGS)/8_route_round_$$round.log flow/antenna.tcl; \
	    input=$$output; \
	    if [ "$$(cat $(LKC_BUILD)/8_route_round_$${round}_antenna_nets.txt)" = 0 ] || [ $$round -ge $(ANTENNA_ROUNDS) ]; then break; fi; \
	    round=$$((round + 1)); \
	done; \
	for suffix in .odb .spef _slow.spef _fast.spef; do \
	    cp $(LKC_BUILD)/8_route_round_$${round}$$suffix $(LKC_BUILD)/8_antenna$$suffix; \
	done

# Nets with router wire faults routed again, each round in a session of its
# own, until none is left, a round leaves as many as it found, or for three
# rounds. What is left stays in the last round's report for the sign-off
# run to judge.
REPAIR_ROUNDS ?= 3

$(LKC_BUILD)/8_route.odb: $(LKC_STAMPS)/repair.sha256
	@mkdir -p $(LKC_LOGS)
	@set -e; input=$(LKC_BUILD)/8_antenna.odb; round=1; \
	while true; do \
	    output=$(LKC_BUILD)/8_route_repair_$$round.odb; \
	    IN_DB=$$input OUT_DB=$$output ROUTE_THREADS=$(ROUTE_THREADS) \
	        $(OPENROAD) -log $(LKC_LOGS)/8_route_repair_$$round.log flow/route_repair.tcl; \
	    input=$$output; \
	    read found left < $(LKC_BUILD)/8_route_repair_$${round}_faults.txt; \
	    if [ $$left = 0 ] || [ $$left -ge $$found ] || [ $$round -ge $(REPAIR_ROUNDS) ]; then break; fi; \
	    round=$$((round + 1)); \
	done; \
	for suffix in .odb .spef _slow.spef _fast.spef; do \
	    cp $(LKC_BUILD)/8_route_repair_$${round}$$suffix $(LKC_BUILD)/8_route$$suffix; \
	done

# Patches, then a reroute of the nets whose pieces had no room for one,
# for up to four rounds. The reroute starts from the unpatched database of
# its round, and each round's reports are kept under its number. From the
# second round on, the reroute also blocks the pieces left without a patch.
MIN_AREA_ROUNDS ?= 4

$(LKC_BUILD)/8_1_min_area.odb: $(LKC_STAMPS)/min_area.sha256
	@mkdir -p $(LKC_LOGS)
	@set -e; input=$(LKC_BUILD)/8_route.odb; round=1; \
	while true; do \
	    patched=$(LKC_BUILD)/8_1_patch_$$round.odb; \
	    IN_DB=$$input OUT_DB=$$patched $(OPENROAD) -log $(LKC_LOGS)/8_1_patch_$$round.log flow/min_area.tcl; \
	    if [ ! -s $(LKC_BUILD)/8_1_patch_$${round}_nets.txt ] || [ $$round -ge $(MIN_AREA_ROUNDS) ]; then break; fi; \
	    rerouted=$(LKC_BUILD)/8_1_reroute_$$round.odb; \
	    pieces=; [ $$round -lt 2 ] || pieces=$(LKC_BUILD)/8_1_patch_$${round}_pieces.txt; \
	    IN_DB=$$input OUT_DB=$$rerouted REROUTE_NETS=$(LKC_BUILD)/8_1_patch_$${round}_nets.txt BLOCK_PIECES=$$pieces \
	        ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) -log $(LKC_LOGS)/8_1_reroute_$$round.log flow/min_area_reroute.tcl; \
	    input=$$rerouted; \
	    round=$$((round + 1)); \
	done; \
	cp $$patched $@

$(LKC_BUILD)/final.odb: $(LKC_STAMPS)/finish.sha256
	@mkdir -p $(LKC_LOGS)
	IN_DB=$(LKC_BUILD)/8_1_min_area.odb OUT_DB=$@ $(OPENROAD) -log $(LKC_LOGS)/final.log flow/finish.tcl

$(LKC_BUILD)/final.def $(LKC_BUILD)/final.v $(LKC_BUILD)/final.spef: $(LKC_BUILD)/final.odb

$(LKC_BUILD)/final.gds: $(LKC_STAMPS)/gds.sha256
	$(KLAYOUT_PY) flow/gds.py $(LKC_BUILD)/final.def $@ > $(LKC_LOGS)/final_gds.log

# Layout picture of the routed block (runs/lkc_routed.png is a copy)
$(LKC_BUILD)/final.png: $(LKC_BUILD)/final.def flow/layout_image.py
	$(KLAYOUT_PY) flow/layout_image.py $< $@

# ---------------------------------------------------------------------------
# Clock tree targets
# ---------------------------------------------------------------------------

check-clock-tree: $(LKC_BUILD)/final.odb
	CHECK_DB=$< CHECK_SPEF=$(LKC_BUILD)/final.spef $(OPENROAD) scripts/check_clock_tree.tcl
