# Gangtok-LKC

Gangtok-LKC (`lkc`) is the transmit-leakage canceller of one receive channel
of a PMCW radar SoC, on IHP SG13G2 at 137 MHz. Each 256-chip code period it
transforms the received 12-bit I/Q samples with a 256-point radix-2^2 FFT,
estimates the leakage response of every bin with a regularized inverse of
the code spectrum and a first-order smoother, and subtracts the estimated
leakage before the range correlator. It is one flat level with six SRAM
macros, and the SoC places four copies. `DATA_WIDTH` is 12.

![Routed lkc, run S15](runs/lkc_routed.png)

The picture is the routed block of run S15, the release run of 1.0.1: FFT
delay SRAMs at the west corners, estimate SRAMs at the east corners, Cinv
above C at the east edge, TopMetal1 supply straps in orange and Metal5
signal wires in green.

## Status

The block is **signed off** as release 1.0.1. Run S15, one `make -k
signoff ROUTE_THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout of
commit b0679ac in an empty build folder, gives `SIGNOFF PASS lkc: 30
passed; not applicable: frozen, levels, faults, record` (record is not
compared in a run that records) with signoff/pending empty, and every project check passes on the same databases: floorplan,
reserved tracks, padding, trunk layers, insertion delay at slow and fast,
scan chains, scan shift on the final netlist, four-state reset, the exit
report, the read-back of every view including the scan view, and the
scan view's self-test. `signoff run signoff/lkc.toml --release` on S15's
results gives SIGNOFF PASS as well. The netlist and layout are those of
release 1.0 (run S11), with the same cell count and the same slack to the
picosecond. The items that stay open are listed under Open.

Every figure below comes from run S15 (record: "Runs F1, S14 and S15:
Release 1.0.1"), unless another run is named. Later commits change only
documents and records.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV, max RC | 7.299 ns | +0.095 ns WNS, TNS 0 | S15 |
| Hold at slow, typical and fast | 0 ns | +0.055 ns at fast, +0.094 ns at typical, +0.147 ns at slow | S15 |
| Bin latency L (bench_bin_latency_cycles) | at most 7 cycles | 7 | S15 |
| Period (bench_period_cycles) | at most 256 cycles | 256 | S15 |
| Bit-exact agreement with the reference model | every bin | every bench run passes on the RTL, the synthesized and the final netlist (bench, gatesim) | S15 |
| Mutants caught | at least 85% of 30 drawn, 70% of 20 in control logic | 100% (30 of 30), 100% (20 of 20) | S15 |
| Instances | about 33,000 planned (width 12 to 16) | 43,199 at the floorplan, 51,459 placed, 54,610 after routing without filler; the specification restates the size from these counts | S15 |
| Starting utilization | 52% (51 to 53%) | 52.2% | S15 |
| Outline | 1.6:1 rectangle, frozen | 1,857.12 x 1,160.46 um, 1.600:1, every row, rail and cell inside | S15 |
| Core clock insertion delay, slow and fast | at most 2.7 ns | 1.611 ns slow, 0.768 ns fast, extracted, from an ideal edge; the same in the timing models | S15 |
| Static IR drop, VDD and VSS | at most 3% (36 mV), of which 1.5% is the block's share | 0.84% on VDD (10.10 mV), 0.72% on VSS (8.67 mV), fed at one TopMetal2 strap per rail at the north edge (estimate, assumed feed) | S15 |
| Clock trunks on Metal4 and Metal5 only | no wire below Metal4 | 0 of 326 trunk nets (exit report) | S15 |
| Reserved Metal5 tracks | no shape | 0 of 22,656 Metal5 shapes on or beside the 554 tracks (exit report) | S15 |
| Padding on cells with six or more signal pins | one site each side | all 4,497 cells (exit report) | S15 |
| SRAM clock lead | at least 0.36 ns (derived) | 0.384 to 0.448 ns at slow | S15 |
| Density outside the halos after routing | at most 0.55 (derived) | 0.541 | S15 |
| Clock slew at typical | at most 150 ps | 64.7 ps | S15 |
| DRC (no waiver) | clean | clean: 0 markers of the 862 KLayout rules, 0 router violations | S15 |
| LVS | clean | passes (11 of 11 items) | S15 |
| Scan shift through eight chains | every chain | passes on the final netlist; the scan view equals the chains traced in the netlist | S15 |
| Four-state reset | no unknown control output | passes (Icarus) | S15 |

## Closed

- Specification with the floorplan, clocking, the frozen outline, the
  core reset release edge by edge and the IR-drop shares, interface
  specification, integration notes, design review and release notes
  (doc/).
- Bit-exact reference model (model/) with its unit tests.
- Whole RTL at full size (rtl/), frozen, with the outline of 1,857.12 by
  1,160.46 um.
- Testbench (tb/lkc_tb.sv) and the two-port macro's model with its
  same-word monitor (tb/lkc_sram_2p_model.sv), passing on the RTL, the
  synthesized and the final netlist. Line and branch coverage 100%. The
  mutants check catches every drawn mutant; M1 to M3, which release 1.0
  left as survivors, are caught by runs misplaced_start and reset_core
  (design review).
- Constraints by mode (`func`, `shift`) with crossing entries, and the
  flow from synthesis to GDS with a database saved after each stage.
- Hand-off views (`make handoff`): GDS, LEF abstract with antenna figures,
  Liberty models of both modes at three corners, resolved constraints of
  both modes, scan chain DEF, final netlist, SPEF at three corners and
  the pin order. The text views are committed in views/, and `make
  handoff-readback` reads every view back on the release database.
- IR drop at a stated feed: the block's drop with one TopMetal2 strap per
  rail at the north edge, the worst phase of a TopMetal2 grid at the
  block's height, which is the largest pitch the block allows; held to
  the block's share of 1.5% by a goal of the sign-off run (integration
  notes, section Power).
- Worst setup and hold paths of each mode at the slow and fast corners on
  record (`make worst-paths`, record of run S15).
- The whole sign-off run: SIGNOFF PASS in run S15, 30 checks passed
  (frozen, levels, faults and record not applicable), with no pending
  row, and SIGNOFF PASS with `--release`, 31 passed with record. Figures recorded in runs/signoff.csv.

## Open

Nothing stands in signoff/pending. The items below are open or are
known limits of the release, each with its figure:

- IR drop: the figures (0.84% on VDD, 0.72% on VSS) rest on the assumed
  feed and are estimates, and the SoC's drop down to the feed points is
  the SoC's, within its 1.5%. VSS drops more with its strap at the south
  edge (9.57 mV, 0.80%, run F1) than at the north edge that the sign-off
  run uses, still below the VDD figure and the share.
- A core reset pulse that no `clk_core` edge sees, with `test_mode` high
  right after an output step, leaves the FFT delays out of step until a
  reset that an edge sees (design review, case V1). The RTL is frozen, so
  the specification requires a reset before functional use to span a
  `clk_core` edge.
- Instances: the block holds 43,199 instances at the floorplan and
  54,610 after routing, against the 33,000 planned, at the lowest width of
  12. The specification restates the size from the measured counts; the
  five complex multipliers and the tie cells of flops without a reset
  take most of the difference.
- The detailed router does not mend the minimum-area misses of stacked
  via pads (49,574 pieces on Metal2 to Metal4 in run S15), and why it
  passes over them was not found. The patch stage and its reroute rounds
  mend all of them.
- Timing models carry no OCV derates, and the block's share of OCV on
  the boundary paths (about 0.1 ns at slow) is not in their setup and
  hold checks; they cannot carry the growth of the clock latency with
  the transition at `clk_core`, which was measured on run S6 only
  (integration notes, sections Views and Clocks and timing).
- The abstract's antenna figures give the gate and diffusion area on each
  port net, but not the metal area of the block's own wires on it.
- Timing repair runs at global route; a repair stage on the routed
  database was not used after it failed in run D1 (DRT-1010, since traced
  to extraction before the database was written).

## Releases

A release is named by the commit that its release run built from a clean
checkout, and that commit is tagged as well. Commits after it change only
documents and records. The release notes ("Gangtok-LKC Release Notes" in
doc/) keep the history.

| Release | Commit | Runs | Change |
|---|---|---|---|
| 1.0 | 5f2fd8e (tag v1.0) | S11, S12, S13 | first release |
| 1.0.1 | b0679ac (tag v1.0.1) | S15 | scan view, IR drop at a stated feed, worst paths, tests for M1 to M3; netlist and layout of 1.0 |

`signoff run signoff/lkc.toml --release` on S15's results gives:

    PASS  drc          3 of 3 items passed, 431 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS lkc: 31 passed; not applicable: frozen, levels, faults

The kit's extra DRC rules ran in S15's whole sign-off run with no marker.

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
shift simulation. It takes about ten minutes.

`make -k signoff ROUTE_THREADS=8` builds the design to GDS and the
hand-off views, runs the whole `signoff run signoff/lkc.toml`, extracts
the worst paths from its timing reports (`make worst-paths`, named by
`RUN_NAME`), and then runs each of the project's own checks on the final
database (floorplan, reserved tracks, clock tree, scan chains, scan shift
on the final netlist, four-state reset), the exit report (`make
exit-report`), the view read-back (`make handoff-readback`) and the scan
view's self-test (`make scan-view-selftest`). It takes about an hour on 8
threads. `SIGNOFF_FLAGS=--record` records the run's figures in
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
| views/ | hand-off views written by `make handoff` (LEF, Liberty, SDC, scan DEF, pin order) |
| runs/ | table and records of implementation runs, layout picture, recorded figures |
