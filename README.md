# Gangtok-LKC

Gangtok-LKC (`lkc`) is the transmit-leakage canceller of one receive channel
of a PMCW radar SoC, on IHP SG13G2 at 137 MHz. Each 256-chip code period it
transforms the received 12-bit I/Q samples with a 256-point radix-2^2 FFT,
estimates the leakage response of every bin with a regularized inverse of
the code spectrum and a first-order smoother, and subtracts the estimated
leakage before the range correlator. It is one flat level with six SRAM
macros, and the SoC places four copies. `DATA_WIDTH` is 12.

![Routed lkc, release 1.8, run S38](runs/lkc_routed.png)

The picture is the routed block of release 1.8 from run S38: FFT delay
SRAMs at the west corners, estimate SRAMs at the east corners, Cinv
above C at the east edge, TopMetal1 supply straps in orange and Metal5
signal wires in green.

## Status

The signed-off release is **1.8**, commit 4e8687e (run S38). It is a new
layout of the RTL in which a table access is acknowledged only for a
service that was made across a core reset (specification, section 2.2;
design review, case Q7). `served` and the first stage of a
stopped-stream read take a service only while the core reset's level
and its catch stage are both released, so no service counts from the
first `clk_core` edge after `rst_core_n` falls up to edge 4 after it
rises. A write or estimate read held across a core reset is then
acknowledged at edge 262 or 265 in both modes, also after a pulse that
no edge sees, and every write answered OK is in the table. From its
second round the patch stage's reroute also blocks each piece left
without a patch (specification, section 8).

The reset mends of releases 1.5 to 1.7 are in `rtl/` too. Run S38, one
`make -k signoff ROUTE_THREADS=8 SIGNOFF_FLAGS=--record RUN_NAME=S38`
from a clean checkout of commit 4e8687e in an empty build folder, gave

    SIGNOFF PASS lkc: 30 passed; not applicable: frozen, levels, faults, record

with every project check passing, and `--release` on its results gave

    SIGNOFF PASS lkc: 31 passed; not applicable: frozen, levels, faults

Release 1.5's change list, patches, make file and sign-off
configuration (eco/, `flow/eco_reset.mk`, `signoff/lkc_eco_reset.toml`)
stay in the tree and run at commit 16f57ba; no target of this commit
reaches them. Earlier releases stay buildable from their commits
(below). Every figure below comes from run S38 for the 1.8 column and
from run S37 for the 1.7 column, unless another run is named. The
release notes ("Gangtok-LKC Release Notes" in doc/) give the figures of
earlier releases.

## Targets and results

| Target | Limit | Release 1.7 (S37) | Release 1.8 (S38) |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV, max RC | 7.299 ns | +0.446 ns WNS, TNS 0 | +0.320 ns WNS, TNS 0 |
| Setup endpoints within 0.25 ns of zero, slow | -- | 0 | 0 |
| Global route estimate against extraction, setup at slow: WNS, and the 100 worst extracted endpoints within 0.15 ns of their global route slack | within 0.1 ns; all 100 (targets of 1.3) | +0.234 against +0.446 ns; 69 of 100 | +0.360 against +0.320 ns; 77 of 100 |
| Hold at slow, typical and fast, both modes | 0 ns | +0.100 ns at fast, +0.199 ns at typical, +0.237 ns at slow | +0.074 ns at fast, +0.187 ns at typical, +0.238 ns at slow |
| Bin latency L (bench_bin_latency_cycles) | at most 7 cycles | 7 | 7 |
| Period (bench_period_cycles) | at most 256 cycles | 256 | 256 |
| Bit-exact agreement with the reference model | every bin | every bench run passes on the RTL, the synthesized and the final netlist; the new reset points of runs reset_smp and reset_core fail on release 1.6's RTL, and so does run reset_smp with the sample reset's level one edge late (`make late-sample-level-selftest`) | every bench run passes on the RTL, the synthesized and the final netlist; the new points of run reset_core (table accesses across a short core reset) fail on release 1.7's RTL |
| Reset crossings | read only at clock edges | `make reset-crossing-sim`: 5 of 5 checks pass in both modes; the two new checks fail on release 1.6's RTL, and all five on release 1.5's (`make reset-crossing-selftest`) | `make reset-crossing-sim`: 5 of 5 checks pass in both modes; the self-test as in 1.7 |
| Mutants caught | at least 85% of 30 drawn, 70% of 20 in control logic | 100% (30 of 30), 100% (20 of 20) | 100% (30 of 30), 100% (20 of 20) |
| Instances | about 33,000 planned (width 12 to 16) | 41,590 placed, 43,939 after routing (standard cells), of which 1,056 spare cells and 350 tie cells of spares | 41,658 placed, 43,978 after routing (standard cells), of which 1,056 spare cells and 350 tie cells of spares |
| Flops | -- | 4,444 | 4,444 |
| Standard-cell area at the floorplan (flops as scan flops) | sets the outline | 566,764 um2 | 567,397 um2 |
| Standard-cell area after routing | -- | 660,817 um2, of which 17,389 um2 spares | 660,979 um2, of which 17,389 um2 spares |
| Starting utilization | 52% (51 to 53%) | 52.1% | 52.2% |
| Outline | 1.6:1 rectangle, frozen; die area at most 2,155,114 um2 | 1,802.40 x 1,126.44 um (2.030 mm2, 8.121 mm2 for four copies) | as 1.7 |
| Core clock insertion delay (latest register or SRAM pin), slow and fast | at most 2.7 ns | 1.389 ns slow, 0.643 ns fast | 1.437 ns slow, 0.688 ns fast |
| Register skew of the core clock (latest less earliest register pin), slow and fast | -- | 0.341 ns, 0.171 ns | 0.440 ns, 0.238 ns |
| SRAM clock lead at slow | at least 0.36 ns | 0.527 to 0.583 ns | 0.525 to 0.593 ns |
| Clock tree cells of the three clocks (buffers, clock gates apart) | -- | 678 cells, 13,824 um2 | 678 cells, 13,385 um2 |
| Hold buffers | -- | 606, 9,903 um2 | 575, 9,390 um2 |
| Power of the workload at typical, clock network and total | -- | 6.72 mW of 25.45 mW | 6.57 mW of 25.30 mW |
| Static IR drop, worse rail | at most 3% (36 mV), of which 1.5% is the block's share | 0.57% (6.87 mV), one TopMetal2 strap per rail at the north edge (estimate) | 0.56% (6.67 mV), the same feed (estimate) |
| Clock trunks on Metal4 and Metal5 only | no wire below Metal4 | 0 of 121 trunk nets | 0 of 121 trunk nets |
| Reserved Metal5 tracks | no shape | 0 of 19,457 Metal5 shapes on or beside 538 tracks | 0 of 19,276 Metal5 shapes on or beside 538 tracks |
| Padding on cells with six or more signal pins | one site each side | all 4,652 cells | all 4,655 cells |
| Density outside the halos after routing | at most 0.55 (derived) | 0.510 | 0.510 |
| Clock slew at typical | at most 150 ps | 82.3 ps | 93.0 ps |
| DRC (no waiver) | clean | clean: 0 markers of the 862 KLayout rules | clean: 0 markers of the 862 KLayout rules |
| Router check | clean | clean | clean |
| LVS | clean | passes (11 of 11 items) | passes (11 of 11 items) |
| Clock-domain crossings | every crossing listed, with its structure | passes (10 of 10 items); each reset pin reaches only the stages that its entry names | passes (10 of 10 items); each reset pin reaches only the stages that its entry names |
| Scan shift through eight chains | every chain | passes; the scan view equals the chains in the netlist; no spare on a chain | passes; the scan view equals the chains in the netlist; no spare on a chain |
| Four-state reset | no unknown control output | passes (Icarus) on the RTL and on the routed netlist | passes (Icarus) on the RTL and on the routed netlist |

## Closed

- Table accesses across a core reset, mended in release 1.8
  (specification, section 2.2; interface specification, section 6;
  design review, case Q7): run reset_core takes 60 accesses across a
  0.6 ns core reset pulse on a stopped stream, with the request
  reaching the core from six edges before the pulse to five after it,
  in both modes, and fails on release 1.7's RTL.
- Resets taken as data by registers that they do not clear, mended in
  release 1.7 (specification, section 2.2; interface specification,
  sections 3.1 and 6; design review, cases Q4 to Q6): runs reset_smp
  (sample reset pulses between two core edges, and around the write of
  a period's last sample) and reset_core (core resets at the service
  edge of a LOAD_C or LOAD_CINV), `make late-sample-level-sim` (run
  reset_smp with the sample reset's level one edge late, in `make
  check`), and the two new checks of `make reset-crossing-sim`, each
  failing on release 1.6's RTL, with crossing entries for the two new
  levels.
- Resets of one domain read by another, mended in release 1.6 (design
  review, cases P5 and Q1 to Q3), with the bench runs reset_core and
  reset_ring failing on release 1.5's RTL and the reset crossing
  simulation.
- The interface specification gives the edge at which a table access
  is accepted or refused and a register write takes effect (section
  4.1), when a sample makes its FFT step (section 3.1), and the core
  edge and period from which CONTROL and SHIFT act (section 4.3).
- Release 1.4's own target of the latest register (1.50 ns at slow and
  0.727 ns at fast): 1.389 and 0.643 ns.
- Specification with the floorplan, clocking, the outline, the instance
  and area budget, the resets edge by edge and the IR-drop shares,
  interface specification, integration notes with the changes for the
  SoC, design review and release notes (doc/); bit-exact reference model
  (model/) with its unit tests.
- Whole RTL at full size (rtl/), with the Booth multiplier proven equal
  to a behavioural product at the three width pairs of the design
  (`make multiplier-proof`, record "Multiplier equivalence proof"), a
  proof seen to fail on a wrong Booth digit (`make
  multiplier-proof-selftest`), and a unit bench (`make
  multiplier-bench`).
- Testbench (tb/lkc_tb.sv) and the two-port macro's model
  (tb/lkc_sram_2p_model.sv), passing on the RTL, the synthesized and the
  final netlist; line and branch coverage 100%.
- Constraints by mode (`func`, `shift`) with crossing entries, the flow
  from synthesis to GDS with a database saved after each stage, the core
  clock tree built from the floorplan, wire RC fitted to extraction,
  setup margins by stage, the timing ECO stage, the route repair stage
  and the minimum-area patch stage (specification, section 8).
- Hand-off views of release 1.8 in views/, written by `make handoff`,
  compared with the committed ones by the sign-off run and read back by
  `make handoff-readback`; timing models with the block's OCV in their
  checks, compared with the flat block (`make model-compare`).
- Spare cells (specification, section 7.1): 88 groups of twelve cells,
  all free in release 1.8, the spare list view, `make check-spares` and
  its self-test, and the metal-only ECO stage on the spares (`make
  eco-trial`, eco/README.rst) with its self-test.
- The project's own checks of what the sign-off command does not
  measure: floorplan, reserved tracks, clock trunks and padding (`make
  exit-report`), clock tree, scan chains, scan shift, four-state reset
  on the RTL and the routed netlist, each with its self-test where it
  has one.

## Open

signoff/pending lists what stays open. None of its rows names a check
of the sign-off command:

- The abstract's partial metal and cut areas are not read by the
  installed OpenROAD's `check_antennas` (`make lef-antenna-harness`
  fails on S38's abstract: the ratio at `rst_core_n` is 147.97 with and
  without them, 252.03 by the figures, 252.03 with that metal drawn), so
  an SoC checked with that tool needs a margin or a diode at each input
  (integration notes, section 1).

Release 1.4's own target of 6.6 mW of clock network power, missed by
release 1.7 (6.72 mW), is met again by release 1.8 (6.57 mW), with no
change aimed at it, and its pending row is gone.

The known limits of release 1.8, each with its figure:

- A core reset that falls after the service of an access and before
  its acknowledge leaves the access unacknowledged, and so does a
  service from the first `clk_core` edge after `rst_core_n` falls up to
  edge 4 after it rises. Such an access is served again after the
  reset: an estimate read then returns zero with STATUS bit 5 clear,
  since the reset clears the estimate-valid flag (specification, section
  2.2).
- The write side takes a sample reset at `clk_smp` edges, so the samples
  presented at the first two edges after `rst_smp_n` falls are still
  written; the period that they belong to loses the samples after them
  and is not marked (interface specification, section 3.1).
- The reset crossing simulation and the bench have no delays: they show
  where the signals that take a reset change, not what two registers
  take at one edge, and no simulation places a reset inside the setup
  or hold window of a table write; the crossing simulation has five
  checks.
- The multiplier proof covers the unit alone, and its reference maps
  each product to a shift-and-add sum of the project's own (record
  "Multiplier equivalence proof", section 7).
- The detailed router leaves wires that its own report passes and the
  layout rules do not. The route repair stage routes every such wire
  again; its finder matches four known patterns, so a fault of another
  kind would show only at sign-off (specification, section 8).
- The global route estimate misses the agreement that release 1.3
  aimed at: 77 of the 100 worst extracted endpoints are within 0.15 ns
  of their global route slack in S38, and the global route reads
  +0.360 ns against +0.320 ns extracted (record "Setup slack by stage" of
  the run, `make stage-slack`).
- Instances: 42,572 standard cells of logic after routing (and 1,406
  spare and tie cells of spares) against the 33,000 planned. The
  specification (section 1.1) gives what holds the count there: 4,444
  flops, the multiplier cones, the fanout limit of 8 on every output,
  the clock tree and hold repair.
- IR drop: the figures rest on the assumed feed and are estimates, and
  the SoC's drop down to the feed points is the SoC's, within its 1.5%.
- In the functional mode `scan_out` follows the last flop of each chain,
  seven of which have no reset, so the four-state check of a netlist
  counts its unknowns and does not judge them (interface
  specification, section 2).
- The detailed router does not mend the minimum-area misses of stacked
  via pads (tens of thousands of pieces on Metal2 to Metal4 in each run),
  and why it passes over them was not found. The patch stage mends all
  of them.
- No timing model carries the growth of the clock latency with the
  transition at `clk_core`, and a Liberty arc holds one delay, so the
  clock-to-output arcs stay nominal and the SoC applies the block's
  derates to them (integration notes, sections Views and Clocks and
  timing).

## Releases

A release is named by the commit that its release run built from a clean
checkout. Commits after it change only documents and records. The
release notes ("Gangtok-LKC Release Notes" in doc/) keep the history.

| Release | Commit | Runs | Change |
|---|---|---|---|
| 1.0 | 5f2fd8e | S11, S12, S13 | first release |
| 1.0.1 | b0679ac | S15 | scan view, IR drop at a stated feed, worst paths, tests for M1 to M3; netlist and layout of 1.0 |
| 1.1 | 945433f | S23 | area recovery: Booth multipliers, shared tie cells, gated twiddle registers, route repair stage; 2.155 to 2.030 mm2 per copy |
| 1.2 | df72e8b | S26 | core clock tree built from the floorplan; netlist, outline and pins of 1.1 |
| 1.3 | b3a2302 | S28 | setup margin back: wire RC fitted to extraction, margins by stage, timing ECO; netlist, outline and pins of 1.1 |
| 1.4 | f8298a4 | S32, S33 | 88 groups of spare cells, metal-only ECO stage, timing models with the block's OCV, route repair of narrow gaps; netlist, outline and pins of 1.1 |
| 1.5 | 16f57ba | S35 | reset pulse fix (design review, case V1) as a metal-only change on two spares of release 1.4 |
| 1.6 | eb61964 | C1, S36 | resets of one domain read only at clock edges elsewhere, access handshake and results through a core reset, reset pulse fix in the RTL; new layout in the outline and pins of 1.1 |
| 1.7 | 7c3994c | C2, S37 | a sample reset clears neither FIFO pointer nor the read side, and the core reset reaches the C and Cinv write pins only at clock edges; new layout in the outline and pins of 1.1 |
| 1.8 | 4e8687e | C3, C4, S38 | a table access acknowledged only for a service that was made across a core reset; the patch stage's reroute blocks pieces left without a patch; new layout in the outline and pins of 1.1 |

## Use

The tools needed are the machine's `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang),
Verilator, Icarus Verilog, KLayout's Python module and Python 3, with the
IHP SG13G2 PDK.

The test command is `make check`, which `.ci/run` calls. It validates the
limits and the configuration, runs the model's unit tests,
`signoff run --only lock,design,bench,coverage` and the mutants, the flow
from synthesis through placement and chain stitching, `signoff run --early`
on the placed database, the size check on the synthesized netlist, and the
project's floorplan, reserved-track and scan chain checks with a scan
shift simulation, the reset crossing simulation and run reset_smp with
the sample reset's level one edge late (Verilator 5.046, the one in
/usr/local/bin). It takes about ten minutes.

`make -k signoff ROUTE_THREADS=8` builds the design to GDS and the
hand-off views, runs the whole `signoff run signoff/lkc.toml`, extracts
the worst paths from its timing reports (`make worst-paths`, named by
`RUN_NAME`), and then runs each of the project's own checks on the final
database (floorplan, reserved tracks, clock tree, scan chains, scan shift
on the final netlist, four-state reset, spares), the exit report (`make
exit-report`), the view read-back (`make handoff-readback`) and the
self-tests of the scan view, the tie check and the route repair stage's
fault finder (`make scan-view-selftest`, `make ties-selftest`, `make
route-faults-selftest`), the spare check's self-test (`make
check-spares-selftest`), the comparison of the timing models with the
flat block and its self-test (`make model-compare`, `make
model-compare-selftest`), the multiplier proof and its self-test, the
reset crossing simulation's self-test on the RTL of releases 1.5 and
1.6 (`make reset-crossing-selftest`), the late-level run's self-test on
release 1.6's RTL (`make late-sample-level-selftest`), the spare ECO
stage's self-test, and the
clock tree report (`make clock-tree-report`), and draws the layout. It
takes about 80 minutes on 8 threads on an otherwise idle machine (S37; S38 took 123 minutes beside other runs). `SIGNOFF_FLAGS=--record` records the run's figures in
runs/signoff.csv, and `make exit-report-selftest` shows each part of the
exit report failing on a bad copy of the database. Thread counts are
fixed (4 for every stage, `ROUTE_THREADS` for detailed routing), since
runs repeat exactly at a fixed count.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface specification, integration notes, design review, release note |
| model/ | bit-exact reference model in Python |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench |
| tests/ | reference vectors and bad inputs of the project's checks (tests/cases/), four-state testbench |
| constraints/ | timing constraints by mode (`func`, `shift`) |
| flow/ | synthesis settings, the Tcl stages of the flow and the hand-off views |
| scripts/ | generators and the project's own checks |
| signoff/ | sign-off configuration, locked limits, open items (pending) |
| views/ | hand-off views written by `make handoff` (LEF, Liberty, SDC, scan DEF, pin order, spare list) |
| eco/ | change lists of metal-only ECOs on the spares and their format |
| runs/ | table and records of implementation runs, layout picture, recorded figures |
