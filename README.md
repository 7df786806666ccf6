# Gangtok-LKC

Gangtok-LKC (`lkc`) is the transmit-leakage canceller of one receive channel
of a PMCW radar SoC, on IHP SG13G2 at 137 MHz. Each 256-chip code period it
transforms the received 12-bit I/Q samples with a 256-point radix-2^2 FFT,
estimates the leakage response of every bin with a regularized inverse of
the code spectrum and a first-order smoother, and subtracts the estimated
leakage before the range correlator. It is one flat level with six SRAM
macros, and the SoC places four copies. `DATA_WIDTH` is 12.

![Routed lkc, run S11](runs/lkc_routed.png)

The picture is the routed block of run S11, the release run: FFT delay
SRAMs at the west corners, estimate SRAMs at the east corners, Cinv above
C at the east edge, TopMetal1 supply straps in orange and Metal5 signal
wires in green.

## Status

The block is **signed off**. Run S12, the whole `signoff run
signoff/lkc.toml` on the databases that run S11 built, gives `SIGNOFF
PASS lkc: 31 passed; not applicable: frozen, levels, faults`, with
signoff/pending empty, and `signoff run signoff/lkc.toml --release` on
the same results gives SIGNOFF PASS as well. Every project check passes
on the same databases: floorplan, reserved tracks, padding, trunk
layers, insertion delay at slow and fast, scan chains, scan shift on the
final netlist, four-state reset, the exit report and the read-back of
every view. Run S13, one `make -k signoff ROUTE_THREADS=8` from a clean
checkout of the tag `v1.0` in an empty build folder (56 minutes), gives
the same `SIGNOFF PASS lkc: 31 passed; not applicable: frozen, levels,
faults` in one command, and every project check, the exit report and the
read-back pass on it. The items that stay open are listed under Open.

Every figure below comes from run S11, one `make -k signoff
ROUTE_THREADS=8` from a clean checkout of commit f6b6646 in an empty
build folder, judged by run S12 at commit 88d27e9, which committed S11's
timing models and rebuilt nothing (record: "Runs S7 to S11: Closure of
the Open Classes", section 9), unless another run is named. Later
commits change only documents and records.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV, max RC | 7.299 ns | +0.095 ns WNS, TNS 0 | S11 |
| Hold at slow, typical and fast | 0 ns | +0.055 ns at fast, +0.094 ns at typical, +0.147 ns at slow | S11 |
| Bin latency L (bench_bin_latency_cycles) | at most 7 cycles | 7 | S11 |
| Period (bench_period_cycles) | at most 256 cycles | 256 | S11 |
| Bit-exact agreement with the reference model | every bin | every bench run passes on the RTL, the synthesized and the final netlist (bench, gatesim) | S11 |
| Instances | about 33,000 planned (width 12 to 16) | 43,199 at the floorplan, 51,459 placed, 54,610 after routing without filler; the specification restates the size from these counts | S11 |
| Starting utilization | 52% (51 to 53%) | 52.2% | S11 |
| Outline | 1.6:1 rectangle, frozen | 1,857.12 x 1,160.46 um, 1.600:1, every row, rail and cell inside | S11 |
| Core clock insertion delay, slow and fast | at most 2.7 ns | 1.611 ns slow, 0.768 ns fast, extracted, from an ideal edge; the same in the timing models | S11 |
| Static IR drop, VDD and VSS | at most 3% (36 mV) | 0.55% worst (6.59 mV), fed along every TopMetal1 strap (assumed feed) | S11 |
| Clock trunks on Metal4 and Metal5 only | no wire below Metal4 | 0 of 326 trunk nets (exit report) | S11 |
| Reserved Metal5 tracks | no shape | 0 of 22,656 Metal5 shapes on or beside the 554 tracks (exit report) | S11 |
| Padding on cells with six or more signal pins | one site each side | all 4,497 cells (exit report) | S11 |
| SRAM clock lead | at least 0.36 ns (derived) | 0.384 to 0.448 ns at slow | S11 |
| Density outside the halos after routing | at most 0.55 (derived) | 0.541 | S11 |
| Clock slew at typical | at most 150 ps | 64.7 ps | S11 |
| DRC (no waiver) | clean | clean: 0 markers of the 862 KLayout rules, 0 router violations | S11 |
| LVS | clean | passes (11 of 11 items) | S11 |
| Scan shift through eight chains | every chain | passes on the final netlist | S11 |
| Four-state reset | no unknown control output | passes (Icarus) | S11 |

## Closed

- Specification with the floorplan, clocking and the frozen outline,
  interface specification, integration notes, design review and release
  note (doc/).
- Bit-exact reference model (model/) with its unit tests.
- Whole RTL at full size (rtl/), frozen, with the outline of 1,857.12 by
  1,160.46 um.
- Testbench (tb/lkc_tb.sv), passing on the RTL, the synthesized and the
  final netlist. Line and branch coverage 100%.
- Constraints by mode (`func`, `shift`) with crossing entries, and the
  flow from synthesis to GDS with a database saved after each stage.
- Hand-off views (`make handoff`): GDS, LEF abstract with antenna figures,
  Liberty models of both modes at three corners, resolved constraints of
  both modes, final netlist, SPEF at three corners and the pin order. The
  text views are committed in views/, and `make handoff-readback` reads
  every view back on the release database.
- The classes left open by run S6, each fixed at its cause: minimum-area
  pieces (patch stage and reroute rounds), clock trunk jogs (antenna
  rounds in sessions of their own with the trunks held), rails outside
  the outline (core one row and one site inside the die), the SRAM lead
  and density windows (derived in the specification), the insertion
  delay defined once, and the instance count restated.
- The whole sign-off run: SIGNOFF PASS in run S12, 31 checks passed
  (frozen, levels and faults not applicable), with no pending row, and
  SIGNOFF PASS with `--release`. Figures recorded in runs/signoff.csv.
- The project's own checks on the release database: utilization,
  outline, macros, pins, routing layers, padding, reserved tracks,
  insertion delay and trunk layers, scan chains and scan shift on the
  final netlist, four-state reset, the exit report and the view
  read-back.

## Open

Nothing stands in signoff/pending. The items below are open or are
known limits of the release, each with its figure:

- IR drop: the block's static drop (0.55% worst) is computed with every
  TopMetal1 strap fed along its full length, which stands for an SoC
  TopMetal2 grid much finer than the strap length. The SoC's TopMetal2
  feed pitch is not known, so the drop at the real feed points has not
  been computed (integration notes, section Power).
- Mutants: three mutants survive the mutants check (96.7% of all and 90%
  of the control mutants killed, both within the specification's
  limits). For each the design review gives why no port shows it (cases
  M1 to M3); no test catches them.
- Instances: the block holds 43,199 instances at the floorplan and
  54,610 after routing, against the 33,000 planned, at the lowest width of
  12. The specification restates the size from the measured counts; the
  five complex multipliers and the tie cells of flops without a reset
  take most of the difference.
- The detailed router does not mend the minimum-area misses of stacked
  via pads (49,574 pieces on Metal2 to Metal4 in run S11), and why it passes
  over them was not found. The patch stage and its reroute rounds mend
  all of them (one reroute of two nets in S11).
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
- The scan order is written to the build folder by every run and is not
  a committed view.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its flow is that of commit
f6b6646, which run S11 built from an empty build folder, and its views
are those of commit 88d27e9, which run S12 signed off on S11's
databases; the commits after 88d27e9 change only documents and records.
`signoff run signoff/lkc.toml --release` on S11's results gives:

    SIGNOFF PASS lkc: 31 passed; not applicable: frozen, levels, faults

Its DRC left out the kit's extra rules, as the release run does for a
block of over 10,000 cells; they ran in S12 with no marker. The release
has no pending item. Its open items and known limits are those listed
under Open, with their figures: the IR drop on an assumed feed (0.55%),
three surviving mutants (96.7% and 90% killed), 54,610 cells against
33,000 planned, the router's unexplained treatment of via pads (49,574
pieces mended by the patch stage), timing models without OCV or
transition-dependent latency, no metal area in the abstract's antenna
figures, no post-route repair stage, and the scan order outside the
committed views.

The release note is "Gangtok-LKC Release 1.0 Notes" in doc/.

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
hand-off views, runs the whole `signoff run signoff/lkc.toml`, and then
each of the project's own checks on the final database (floorplan,
reserved tracks, clock tree, scan chains, scan shift on the final netlist,
four-state reset), the exit report (`make exit-report`) and the view
read-back (`make handoff-readback`). It takes about an hour (run S11: 59 minutes from an empty build folder, 32 of them to GDS) on 8 threads.
`SIGNOFF_FLAGS=--record` records the run's figures in runs/signoff.csv,
and `make exit-report-selftest` shows each part of the exit report
failing on a bad copy of the database. Thread counts are fixed (4 for
every stage, `ROUTE_THREADS` for detailed routing), since runs repeat
exactly at a fixed count.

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
| views/ | hand-off views written by `make handoff` (LEF, Liberty, SDC, pin order) |
| runs/ | table and records of implementation runs, layout picture, recorded figures |
