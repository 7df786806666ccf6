# ===========================================================================
# Makefile  build and check targets of the lkc block
# ===========================================================================

PYTHON  ?= python3
SIGNOFF  = signoff run signoff/lkc.toml

.PHONY: check signoff signoff-run final-checks final-floorplan final-tracks final-chains final-scan-sim four-state four-state-netlist four-state-selftest lock model-test bench mutants early size gatesim check-tracks twiddle clean
.PHONY: clock-tree-report exit-report exit-report-selftest scan-view-selftest ties-selftest route-faults-selftest instance-count worst-paths
.PHONY: stage-slack wire-rc check-spares check-spares-selftest reset-crossing-sim reset-crossing-selftest
.PHONY: late-sample-level-sim late-sample-level-selftest

include flow/flow.mk
include flow/dft.mk
include flow/stages.mk
include flow/handoff.mk
include flow/spare_eco.mk

# ---------------------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------------------

check: lock model-test multiplier-bench bench mutants reset-crossing-sim late-sample-level-sim place check-floorplan check-tracks early size stitch check-scan scan-sim

lock:
	signoff validate signoff/lkc.limits.toml
	signoff validate signoff/lkc.toml
	$(SIGNOFF) --only lock --out build/signoff/lock

bench:
	$(SIGNOFF) --only lock,design,bench,coverage --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

early: $(LKC_BUILD)/5_place.odb
	$(SIGNOFF) --early $(LKC_BUILD)/5_place.odb --out build/signoff/early

size: $(LKC_BUILD)/1_synth.v
	$(SIGNOFF) --only size --out build/signoff/size

gatesim: $(LKC_BUILD)/1_synth.v
	$(SIGNOFF) --only gatesim --out build/signoff/gatesim

check-tracks: $(LKC_BUILD)/5_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_reserved_tracks.tcl

# Resets read in another domain, and the sample and core resets read as data
# in their own, change there only at clock edges
RESET_CROSSING_BUILD = build/reset_crossing

reset-crossing-sim:
	sh scripts/reset_crossing_sim.sh $(RESET_CROSSING_BUILD)

# Release 1.5's RTL reads every reset between edges, so every check must
# fail on it. Release 1.6's RTL reads the other domains' resets at edges but
# lets the sample and core resets change the FIFO write side and the table
# pin inputs between edges, so only those two checks must fail there. Both
# releases name the watched signals as the bench's FIFO_RESET_GATE expects.
RESET_CROSSING_OLD = build/reset_crossing_selftest

# Line of one check in both modes: release, verdict pattern, check
define reset_crossing_expect
@for mode in functional test_mode; do \
    grep "^RESET-CROSSING [A-Z]* $(3), $$mode:" $(RESET_CROSSING_OLD)/release_$(1).log || \
        { echo "FAIL  no line for $(3), $$mode on release $(1)'s RTL"; exit 1; }; \
    grep -q "^RESET-CROSSING $(2) $(3), $$mode:" $(RESET_CROSSING_OLD)/release_$(1).log || \
        { echo "FAIL  $(3), $$mode on release $(1)'s RTL is not $(2)"; exit 1; }; \
done
endef

reset-crossing-selftest:
	rm -rf $(RESET_CROSSING_OLD)
	git clone -q . $(RESET_CROSSING_OLD)/release_1.5
	cd $(RESET_CROSSING_OLD)/release_1.5 && git checkout -q 16f57ba && git apply eco/reset_pulse_rtl.patch
	git clone -q . $(RESET_CROSSING_OLD)/release_1.6
	cd $(RESET_CROSSING_OLD)/release_1.6 && git checkout -q eb61964
	@for release in 1.5 1.6; do \
	    if sh scripts/reset_crossing_sim.sh $(RESET_CROSSING_OLD)/sim_$$release $(RESET_CROSSING_OLD)/release_$$release \
	        -DFIFO_RESET_GATE > $(RESET_CROSSING_OLD)/release_$$release.log 2>&1; then \
	        echo "FAIL  reset crossing check passed release $$release's RTL"; exit 1; \
	    fi; \
	done
	$(call reset_crossing_expect,1.5,FAIL,sample reset to FIFO read side)
	$(call reset_crossing_expect,1.5,FAIL,core reset to ring node)
	$(call reset_crossing_expect,1.5,FAIL,ring reset to core)
	$(call reset_crossing_expect,1.5,FAIL,sample reset to FIFO write side)
	$(call reset_crossing_expect,1.5,FAIL,core reset to table write pins)
	$(call reset_crossing_expect,1.6,PASS,sample reset to FIFO read side)
	$(call reset_crossing_expect,1.6,PASS,core reset to ring node)
	$(call reset_crossing_expect,1.6,PASS,ring reset to core)
	$(call reset_crossing_expect,1.6,FAIL,sample reset to FIFO write side)
	$(call reset_crossing_expect,1.6,FAIL,core reset to table write pins)
	@echo "reset crossing checks fail as expected on the RTL of releases 1.5 and 1.6"

# Run reset_smp with the sample reset's level one edge later than the RTL's
# own, which silicon allows
late-sample-level-sim:
	sh scripts/late_sample_level_sim.sh build/late_sample_level

# On release 1.6's RTL, whose FIFO read side took the level, a cut period is
# marked and the run must fail
LATE_LEVEL_OLD = build/late_sample_level_selftest

late-sample-level-selftest:
	rm -rf $(LATE_LEVEL_OLD)
	git clone -q . $(LATE_LEVEL_OLD)/release_1.6
	cd $(LATE_LEVEL_OLD)/release_1.6 && git checkout -q eb61964
	@if sh scripts/late_sample_level_sim.sh $(LATE_LEVEL_OLD)/sim $(LATE_LEVEL_OLD)/release_1.6 \
	    -DLKC_SAMPLE_LEVEL_NET=dut.smp_rst_in_core_n -DLKC_SAMPLE_LEVEL_STAGE=dut.u_reset_smp_in_core.seen \
	    -DLKC_SAMPLE_LEVEL_CLOCK=clk_core > $(LATE_LEVEL_OLD)/run.log 2>&1; then \
	    echo "FAIL  late sample level run passed release 1.6's RTL"; exit 1; \
	fi
	@grep -q '^late_sample_level_sim: RTL from' $(LATE_LEVEL_OLD)/run.log || \
	    { echo "FAIL  late sample level run did not start on release 1.6's RTL"; exit 1; }
	@grep -q 'was marked, but a sample reset dropped' $(LATE_LEVEL_OLD)/run.log || \
	    { echo "FAIL  late sample level run did not find a marked cut period on release 1.6's RTL"; exit 1; }
	@grep -c '^ERROR ' $(LATE_LEVEL_OLD)/run.log | sed 's/^/late sample level run fails on release 1.6 with ERROR lines: /'

# ---------------------------------------------------------------------------
# Sign-off from a clean checkout
# ---------------------------------------------------------------------------

# The whole sign-off run, then the project's own checks of what it does not
# measure, on the final database
signoff: signoff-run worst-paths stage-slack final-checks exit-report clock-tree-report handoff-readback scan-view-selftest ties-selftest route-faults-selftest check-spares-selftest model-compare model-compare-selftest multiplier-proof multiplier-proof-selftest picture four-state-selftest eco-trial-selftest reset-crossing-selftest late-sample-level-selftest

signoff-run: $(LKC_BUILD)/final.gds $(LKC_BUILD)/final.odb handoff
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/lkc

# Worst path of each mode, corner and check, read from the sign-off reports
RUN_NAME ?= local

worst-paths:
	$(PYTHON) scripts/worst_paths.py --timing build/signoff/lkc/timing --run $(RUN_NAME) \
	    --out $(LKC_BUILD)/reports/worst_paths.rst

# Setup slack of every endpoint at each stage, as that stage estimated it,
# against the extracted final database
STAGE_WORK = $(LKC_BUILD)/stage_timing

stage-slack: $(LKC_BUILD)/final.odb
	@mkdir -p $(STAGE_WORK)
	@set -e; pids=; \
	for stage in "place 5_stitch ideal" "cts 6_cts placement" "grt 7_grt global_routing" \
	             "droute 8_0_droute extracted" "final final extracted"; do \
	    set -- $$stage; \
	    env STAGE_DB=$(LKC_BUILD)/$$2.odb STAGE_PARASITICS=$$3 STAGE_OUT=$(STAGE_WORK)/$$1.tsv \
	        $$( [ $$3 = extracted ] && echo STAGE_SPEF=$(LKC_BUILD)/$$2.spef ) \
	        $(OPENROAD) scripts/stage_timing.tcl > $(STAGE_WORK)/$$1.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done
	$(PYTHON) scripts/stage_slack_table.py --run $(RUN_NAME) --out $(LKC_BUILD)/reports/stage_slack.rst \
	    --stage placement=$(STAGE_WORK)/place.tsv --stage "clock tree"=$(STAGE_WORK)/cts.tsv \
	    --stage "global route"=$(STAGE_WORK)/grt.tsv --stage "detailed route"=$(STAGE_WORK)/droute.tsv \
	    --stage extracted=$(STAGE_WORK)/final.tsv --worst-list $(STAGE_WORK)/worst50.txt --worst-count 50
	STAGE_DB=$(LKC_BUILD)/final.odb STAGE_PARASITICS=extracted STAGE_SPEF=$(LKC_BUILD)/final.spef \
	    STAGE_OUT=$(STAGE_WORK)/worst50.tsv STAGE_PATHS=$(STAGE_WORK)/worst50.txt \
	    $(OPENROAD) scripts/stage_timing.tcl > $(STAGE_WORK)/worst50.log 2>&1
	$(PYTHON) scripts/clock_path_ocv.py --paths $(STAGE_WORK)/worst50_paths.rpt --run $(RUN_NAME) \
	    --out $(LKC_BUILD)/reports/clock_path_ocv.rst

# Wire RC of the estimates fitted to a routed run's extraction. This
# writes flow/wire_rc.tcl, which every stage reads. The capacitance scale
# set the mean error of the global route estimate on the 100 worst paths
# of run G1 to +0.02 ns (specification section 8).
WIRE_CAP_SCALE ?= 0.90

wire-rc: $(LKC_BUILD)/final.odb
	RC_DB=$< RC_SPEF=$(LKC_BUILD)/final.spef RC_OUT=$(LKC_BUILD)/reports/wire_rc.csv \
	    $(OPENROAD) scripts/wire_rc_data.tcl
	$(PYTHON) scripts/wire_rc_fit.py --data $(LKC_BUILD)/reports/wire_rc.csv --run $(RUN_NAME) \
	    --cap-scale $(WIRE_CAP_SCALE) --out flow/wire_rc.tcl

final-checks: final-floorplan final-tracks check-clock-tree final-chains final-scan-sim four-state four-state-netlist check-spares

final-floorplan: $(LKC_BUILD)/final.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

final-tracks: $(LKC_BUILD)/final.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_reserved_tracks.tcl

final-chains: $(LKC_BUILD)/final.odb
	CHECK_DB=$< CHECK_CHAINS=$(LKC_BUILD)/scan_chains.txt $(OPENROAD) scripts/check_scan_chains.tcl

final-scan-sim: $(LKC_BUILD)/final.v
	$(PYTHON) scripts/scan_shift_sim.py --netlist $< \
	    --chains $(LKC_BUILD)/scan_chains.txt --work $(LKC_BUILD)/scan_sim_final --threads 4

four-state:
	sh scripts/four_state_sim.sh

# The same check on the routed netlist
four-state-netlist: $(LKC_BUILD)/final.v
	FOUR_STATE_BUILD=$(LKC_BUILD)/four_state FOUR_STATE_NETLIST=$< sh scripts/four_state_sim.sh

# The four-state check on a copy of the final netlist whose ring_out_valid
# register has an open reset pin must fail and name ring_out_valid
FOUR_STATE_WORK = $(LKC_BUILD)/four_state_selftest

four-state-selftest: $(LKC_BUILD)/final.v
	@mkdir -p $(FOUR_STATE_WORK)
	@sed -f tests/cases/four_state_reset_open.sed $< > $(FOUR_STATE_WORK)/reset_open.v
	@[ "$$(grep -c 'RESET_B()' $(FOUR_STATE_WORK)/reset_open.v)" = 1 ] || { echo "FAIL  reset pin of ring_out_valid not opened"; exit 1; }
	@if FOUR_STATE_BUILD=$(FOUR_STATE_WORK) FOUR_STATE_NETLIST=$(FOUR_STATE_WORK)/reset_open.v \
	    sh scripts/four_state_sim.sh > $(FOUR_STATE_WORK)/reset_open.log 2>&1; then \
	    echo "FAIL  four-state check passed an open reset pin"; exit 1; \
	fi
	@grep -q '^FOUR-STATE ERROR .* ring_out_valid = x' $(FOUR_STATE_WORK)/sim.log || { echo "FAIL  ring_out_valid not reported unknown"; exit 1; }
	@echo "four-state check fails on an open reset pin of ring_out_valid and names the output"

# ---------------------------------------------------------------------------
# Clock tree report
# ---------------------------------------------------------------------------

# The core clock tree level by level, its sinks, gates and hold buffers,
# and an estimate of the clock network power, on extracted wires of the
# final database (TREE_DB and TREE_SPEF give another database)
TREE_DB   ?= $(LKC_BUILD)/final.odb
TREE_SPEF ?= $(LKC_BUILD)/final.spef

clock-tree-report: $(TREE_DB)
	REPORT_DB=$(TREE_DB) REPORT_SPEF=$(TREE_SPEF) REPORT_LABEL=$(RUN_NAME) \
	    REPORT_OUT=$(dir $(TREE_DB))reports/clock_tree.txt $(OPENROAD) scripts/clock_tree_report.tcl

# ---------------------------------------------------------------------------
# Exit report and instance count
# ---------------------------------------------------------------------------

EXIT_DB   ?= $(LKC_BUILD)/final.odb
EXIT_WORK  = $(LKC_BUILD)/exit_selftest
COUNT_DB  ?= $(LKC_BUILD)/5_place.odb

exit-report: $(EXIT_DB)
	tclsh scripts/exit_report.tcl $< $(dir $<)reports/exit_report.rpt

# Each bad copy must fail its own part and name the object that was changed
exit-report-selftest: $(EXIT_DB)
	@mkdir -p $(EXIT_WORK)
	@for part in trunks tracks padding; do \
	    IN_DB=$< OUT_DB=$(EXIT_WORK)/bad_$$part.odb $(OPENROAD) tests/cases/exit_bad_$$part.tcl \
	        > $(EXIT_WORK)/bad_$$part.log 2>&1 || { echo "FAIL  bad $$part input not written"; exit 1; }; \
	    changed=$$(sed -n 's/^changed //p' $(EXIT_WORK)/bad_$$part.log); \
	    [ -n "$$changed" ] || { echo "FAIL  bad $$part input names no object"; exit 1; }; \
	    if tclsh scripts/exit_report.tcl $(EXIT_WORK)/bad_$$part.odb $(EXIT_WORK)/bad_$$part.rpt > /dev/null; then \
	        echo "FAIL  exit report passed the bad $$part input"; exit 1; \
	    fi; \
	    grep -E "^$$part +FAIL" $(EXIT_WORK)/bad_$$part.rpt && grep -qF "$$changed" $(EXIT_WORK)/bad_$$part.rpt \
	        || { echo "FAIL  bad $$part input ($$changed) not reported"; exit 1; }; \
	done
	@echo "exit report fails on every bad input"

# A copy of the scan view with two neighbouring flops of one chain swapped
# must fail the read-back, which must name both flops. A database with one
# scan link cut must stop the view and name the flop before the cut.
SCAN_WORK = $(LKC_BUILD)/scan_selftest

scan-view-selftest: $(HANDOFF_DIR)/lkc_scan.def $(HANDOFF_DIR)/lkc.v $(LKC_BUILD)/final.odb
	@mkdir -p $(SCAN_WORK)
	@$(PYTHON) tests/cases/scan_view_swapped.py $< $(SCAN_WORK)/swapped.def > $(SCAN_WORK)/swapped.txt \
	    || { echo "FAIL  swapped scan view not written"; exit 1; }
	@[ "$$(grep -c '^changed ' $(SCAN_WORK)/swapped.txt)" = 2 ] || { echo "FAIL  swapped scan view names no pair"; exit 1; }
	@if $(PYTHON) flow/readback_scan.py $(HANDOFF_DIR)/lkc.v $(SCAN_WORK)/swapped.def > $(SCAN_WORK)/swapped.log; then \
	    echo "FAIL  scan read-back passed the swapped view"; exit 1; \
	fi
	@grep '^FAIL' $(SCAN_WORK)/swapped.log
	@sed -n 's/^changed //p' $(SCAN_WORK)/swapped.txt | while read -r flop; do \
	    grep '^FAIL' $(SCAN_WORK)/swapped.log | grep -qF -- "$$flop" || { echo "FAIL  swapped flop $$flop not named"; exit 1; }; \
	done
	@IN_DB=$(LKC_BUILD)/final.odb OUT_DB=$(SCAN_WORK)/cut.odb $(OPENROAD) tests/cases/scan_cut_link.tcl \
	    > $(SCAN_WORK)/cut.log 2>&1 || { echo "FAIL  database with a cut scan link not written"; exit 1; }
	@if HANDOFF_VIEW=scan IN_DB=$(SCAN_WORK)/cut.odb OUT_FILE=$(SCAN_WORK)/cut.def \
	    $(OPENROAD) flow/handoff.tcl > $(SCAN_WORK)/cut_view.log 2>&1; then \
	    echo "FAIL  scan view written from a database with a cut scan link"; exit 1; \
	fi
	@flop=$$(sed -n 's/^changed //p' $(SCAN_WORK)/cut.log); \
	grep '^Error' $(SCAN_WORK)/cut_view.log | grep -F -- "$$flop" || { echo "FAIL  cut after $$flop not named"; exit 1; }
	@echo "scan view and read-back fail on every bad input and name the flops"

# The tie cells of a database after global placement with one of them moved
# out of reach must stop the tie check, which must name that cell
TIES_WORK = $(LKC_BUILD)/ties_selftest

ties-selftest: $(LKC_BUILD)/5_place.odb
	@mkdir -p $(TIES_WORK)
	@if IN_DB=$(LKC_BUILD)/5_1_gpl.odb OUT_DB=$(TIES_WORK)/moved.odb $(OPENROAD) tests/cases/ties_moved.tcl \
	    > $(TIES_WORK)/moved.log 2>&1; then \
	    echo "FAIL  tie check passed a tie cell out of reach"; exit 1; \
	fi
	@tie=$$(sed -n 's/^moved //p' $(TIES_WORK)/moved.log); \
	[ -n "$$tie" ] || { echo "FAIL  no tie cell was moved"; exit 1; }; \
	grep '^Error' $(TIES_WORK)/moved.log | grep -F -- "tie cell $$tie," || { echo "FAIL  moved tie cell $$tie not named"; exit 1; }
	@echo "tie check fails on a tie cell out of reach and names it"

# The fault finder of the route repair stage must find the three kinds of
# wire fault on a net drawn with them, and a net that the extraction reads
# as open on a net drawn to one of its two loads
FAULTS_WORK = $(LKC_BUILD)/route_faults_selftest

route-faults-selftest: $(LKC_BUILD)/8_antenna.odb
	@mkdir -p $(FAULTS_WORK)
	@IN_DB=$< OUT_DB=$(FAULTS_WORK)/added.odb $(OPENROAD) tests/cases/route_faults_added.tcl \
	    > $(FAULTS_WORK)/added.log 2>&1 || { echo "FAIL  fault finder did not run, see $(FAULTS_WORK)/added.log"; exit 1; }
	@for kind in turn_back zero_extension narrow_gap open_extraction; do \
	    grep -q "^found $$kind " $(FAULTS_WORK)/added.log || { echo "FAIL  fault finder missed a drawn $$kind"; exit 1; }; \
	done
	@echo "fault finder finds a drawn turn back, zero extension and narrow gap, and a net drawn to one of its two loads"

instance-count: $(COUNT_DB)
	CHECK_DB=$< $(OPENROAD) scripts/count_instances.tcl

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------

SPARES_WORK = $(LKC_BUILD)/spares_selftest

check-spares: $(LKC_BUILD)/final.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_spares.tcl

# The check must fail on a group with one cell taken out, and name both
# the group and the cells that lost their reach
check-spares-selftest: $(LKC_BUILD)/final.odb
	@mkdir -p $(SPARES_WORK)
	IN_DB=$< OUT_DB=$(SPARES_WORK)/removed.odb $(OPENROAD) tests/cases/spares_removed.tcl > $(SPARES_WORK)/removed.log 2>&1
	@if CHECK_DB=$(SPARES_WORK)/removed.odb $(OPENROAD) scripts/check_spares.tcl > $(SPARES_WORK)/check.log 2>&1; then \
	    echo "FAIL  spare check passed a group with its mux removed"; exit 1; fi
	@grep -q "^FAIL  spare_g[0-9]* lacks mux" $(SPARES_WORK)/check.log || { echo "FAIL  spare check did not name the incomplete group"; exit 1; }
	@grep -q "have no complete group within" $(SPARES_WORK)/check.log || { echo "FAIL  spare check did not find the cells out of reach"; exit 1; }
	@echo "spare check fails on an incomplete group: $$(grep '^FAIL' $(SPARES_WORK)/check.log | head -2 | tr '\n' ' ')"

# ---------------------------------------------------------------------------
# Reference model
# ---------------------------------------------------------------------------

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

# ---------------------------------------------------------------------------
# Multiplier unit
# ---------------------------------------------------------------------------

.PHONY: multiplier-proof multiplier-proof-selftest multiplier-bench

MULTIPLIER_WORK ?= build/multiplier

multiplier-proof:
	sh scripts/prove_multiplier.sh -w $(MULTIPLIER_WORK)/proof

multiplier-proof-selftest:
	sh scripts/prove_multiplier.sh -s -w $(MULTIPLIER_WORK)/selftest

multiplier-bench:
	sh scripts/multiplier_bench.sh -w $(MULTIPLIER_WORK)/bench

# ---------------------------------------------------------------------------
# Generated RTL
# ---------------------------------------------------------------------------

twiddle:
	$(PYTHON) scripts/gen_twiddle.py rtl/lkc_twiddle_rom.sv

clean:
	rm -rf build/lkc build/signoff
