# Gangtok-LKC

Gangtok-LKC (`lkc`) is the transmit-leakage canceller of one receive channel
of a PMCW radar SoC, on IHP SG13G2 at 137 MHz. Each 256-chip code period it
transforms the received 12-bit I/Q samples with a 256-point radix-2^2 FFT,
estimates the leakage response of every bin with a regularized inverse of
the code spectrum and a first-order smoother, and subtracts the estimated
leakage before the range correlator. It is one flat level with six SRAM
macros, and the SoC places four copies. `DATA_WIDTH` is 12.

![Routed lkc, release 1.5, run S35](runs/lkc_routed.png)

The picture is the routed block of release 1.5 from run S35: FFT delay
SRAMs at the west corners, estimate SRAMs at the east corners, Cinv
above C at the east edge, TopMetal1 supply straps in orange, Metal5
signal wires in green, and the nets of the release's metal-only change
in magenta, south-west of the middle.

## Status

The signed-off release is **1.5**, commit 16f57ba (run S35). It is
release 1.4 with one fix of function made in Metal1 to Metal5 and their
vias on two spare cells of group 13: a core reset pulse that no
`clk_core` edge sees now leaves the FFT in step in both modes (design
review, case V1; specification, sections 2.2 and 7.2). The fix and its
test are patches in eco/ applied to copies, so rtl/ and tb/ stay those
of release 1.4 and `make signoff` builds release 1.4 first. Run S35, one
`make -k signoff ROUTE_THREADS=8 SIGNOFF_FLAGS=--record RUN_NAME=S35`
from a clean checkout of commit 16f57ba in an empty build folder,
built release 1.4 again, made the change on its final database and gave

    SIGNOFF PASS lkc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lkc_eco_reset: 31 passed; not applicable: levels, faults, record

with every project check passing on both databases, and `--release` on
its results gave

    SIGNOFF PASS lkc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lkc_eco_reset: 32 passed; not applicable: levels, faults

The change added, removed, resized and moved no cell, routed 13 nets
again (frozen check), changed 4 wires outside its change list,
and kept setup at slow at +0.524 ns, the workload's power at
25.31 mW and the latest core register at 1.512 ns at slow and
0.755 ns at fast, in 10.3 minutes (record "Runs E16 to E19, S34 and S35:
Release 1.5"). Its views are in views/.

Release 1.4 (commit f8298a4, run S33) stays buildable from its commit,
and it is what `signoff/lkc.toml` judges. It misses three of its own
targets, after three attempts: the latest core register at 1.512 ns at
slow and 0.755 ns at fast, and 6.65 mW of clock network power, against
1.50 ns, 0.727 ns and 6.6 mW (see Open). Releases 1.3 (commit b3a2302,
run S28), 1.2 (commit df72e8b, run S26), 1.1 (commit 945433f, run S23)
and 1.0.1 (commit b0679ac, run S15) stay buildable from their commits.
Every figure below comes from run S35 for the 1.5 column, from run S33
for the 1.4 column, from run S28 for release 1.3, S26 for release 1.2,
S23 for release 1.1 and S15 for release 1.0.1, unless another run is
named.

## Targets and results

Figures that a release does not change (function, outline, pins,
grid) are given once for the release that last changed them.

| Target | Limit | Release 1.0.1 (S15) | Release 1.1 (S23) | Release 1.2 (S26) | Release 1.3 (S28) | Release 1.4 (S33) | Release 1.5 (S35) |
|---|---|---|---|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV, max RC | 7.299 ns | +0.095 ns WNS, TNS 0 | +0.269 ns WNS, TNS 0 | +0.016 ns WNS, TNS 0 | +0.487 ns WNS, TNS 0 | +0.524 ns WNS, TNS 0 | +0.524 ns WNS, TNS 0 |
| Setup endpoints within 0.25 ns of zero, slow | -- | not counted | not counted | 8 | 0 | 0 | 0 |
| Global route estimate against extraction, setup at slow: WNS, and the 100 worst extracted endpoints within 0.15 ns of their global route slack | within 0.1 ns; all 100 (targets of 1.3) | not measured | not measured | -0.489 against +0.016 ns; 14 of 100 | +0.367 against +0.487 ns; 87 of 100 | +0.242 against +0.524 ns; 50 of 100 | the route of 1.4; the change routes 9 nets and their neighbours again |
| Hold at slow, typical and fast | 0 ns | +0.055 ns at fast, +0.094 ns at typical, +0.147 ns at slow | +0.060 ns at fast, +0.140 ns at typical, +0.220 ns at slow | +0.060 ns at fast, +0.158 ns at typical, +0.160 ns at slow | +0.092 ns at fast, +0.210 ns at typical, +0.215 ns at slow (both modes) | +0.076 ns at fast, +0.173 ns at typical, +0.198 ns at slow (both modes) | +0.076 ns at fast, +0.173 ns at typical, +0.198 ns at slow (both modes) |
| Bin latency L (bench_bin_latency_cycles) | at most 7 cycles | 7 | 7 | 7 | 7 | 7 | 7 |
| Period (bench_period_cycles) | at most 256 cycles | 256 | 256 | 256 | 256 | 256 | 256 |
| Bit-exact agreement with the reference model | every bin | every bench run passes on the RTL, the synthesized and the final netlist | the same, with the bench and reference vectors of 1.0.1 unchanged | the same | the same | the same | every bench run passes on the patched RTL, its synthesized netlist and the changed final netlist; run reset_core with +pulse fails on release 1.4's RTL and netlists |
| Mutants caught | at least 85% of 30 drawn, 70% of 20 in control logic | 100% (30 of 30), 100% (20 of 20) | 100% (30 of 30), 100% (20 of 20) | 100% (30 of 30), 100% (20 of 20) | 100% (30 of 30), 100% (20 of 20) | 100% (30 of 30), 100% (20 of 20) | 100% (30 of 30), 100% (20 of 20), on the patched RTL with the patched bench |
| Instances | about 33,000 planned (width 12 to 16) | 43,199 at the floorplan, 51,459 placed, 54,610 after routing | 34,821 at the floorplan, 39,279 placed, 42,594 after routing | placement of 1.1, 41,639 after routing | new placement, 40,156 placed, 42,425 after routing | 41,585 placed, 43,840 after routing, of which 1,056 spare cells and 350 tie cells of spares | as 1.4; 2 spare cells in use |
| Standard-cell area at the floorplan (flops as scan flops) | sets the outline | 632,407 um2 | 566,479 um2 | as 1.1 | as 1.1 | as 1.1 | as 1.1 |
| Standard-cell area after routing | -- | 767,992 um2 | 678,341 um2 | 633,639 um2 | 641,726 um2 | 659,768 um2, of which 17,389 um2 spares | as 1.4 |
| Starting utilization | 52% (51 to 53%) | 52.2% | 52.1% | as 1.1 | as 1.1 | as 1.1 (52.9% with the tie cells of spares, spares apart) | as 1.1 |
| Outline | 1.6:1 rectangle, frozen; die area at most 2,155,114 um2 | 1,857.12 x 1,160.46 um (2.155 mm2, 8.620 mm2 for four copies) | 1,802.40 x 1,126.44 um (2.030 mm2, 8.121 mm2 for four copies) | as 1.1 | as 1.1 | as 1.1 | as 1.1 |
| Core clock insertion delay, slow and fast | at most 2.7 ns | 1.611 ns slow, 0.768 ns fast | 2.015 ns slow, 0.966 ns fast | 1.522 ns slow, 0.727 ns fast | 1.414 ns slow, 0.686 ns fast | 1.512 ns slow, 0.755 ns fast (1.50 and 0.727 aimed at, missed) | 1.512 ns slow, 0.755 ns fast (as 1.4) |
| Register skew of the core clock (latest less earliest register pin), slow and fast | -- | 0.271 ns, 0.146 ns | 0.382 ns, 0.211 ns | 0.473 ns, 0.261 ns | 0.362 ns, 0.209 ns | 0.448 ns, 0.268 ns | 0.448 ns, 0.268 ns |
| SRAM clock lead at slow | at least 0.36 ns | 0.386 to 0.447 ns | 0.385 to 0.467 ns | 0.515 to 0.603 ns | 0.556 to 0.588 ns | 0.566 to 0.604 ns | 0.566 to 0.604 ns |
| Clock tree cells of the three clocks (buffers, clock gates apart) | -- | 1,219 cells, 48,573 um2 | 1,406 cells, 54,474 um2 | 664 cells, 13,222 um2 | 664 cells, 13,229 um2 | 676 cells, 13,857 um2 | as 1.4 |
| Hold buffers | -- | 698, 11,398 um2 | 752, 12,280 um2 | 543, 8,867 um2 | 586, 9,576 um2 | 615, 10,050 um2 | as 1.4 |
| Power of the workload at typical, clock network and total | -- | 18.20 mW of 38.59 mW (run S24, which builds 1.0.1 again with S15's figures) | 17.75 mW of 35.98 mW | 6.27 mW of 24.35 mW | 6.17 mW of 24.32 mW | 6.65 mW of 25.31 mW (6.6 mW aimed at, missed) | 6.65 mW of 25.31 mW |
| Static IR drop, VDD and VSS | at most 3% (36 mV), of which 1.5% is the block's share | 0.84% VDD, 0.72% VSS, one TopMetal2 strap per rail at the north edge (estimate) | 0.79% VDD (9.53 mV), 0.84% VSS (10.13 mV), the same feed on the new grid (estimate) | 0.53% VDD (6.31 mV), 0.54% VSS (6.48 mV), the same feed (estimate) | 0.53% VDD (6.36 mV), 0.58% VSS (6.94 mV), the same feed (estimate) | 0.57% (6.81 mV) on the worse rail, the same feed (estimate) | 0.57% (6.81 mV) on the worse rail, the same feed (estimate) |
| Clock trunks on Metal4 and Metal5 only | no wire below Metal4 | 0 of 326 trunk nets | 0 of 384 trunk nets | 0 of 120 trunk nets | 0 of 120 trunk nets | 0 of 121 trunk nets | 0 of 121 trunk nets |
| Reserved Metal5 tracks | no shape | 0 of 22,656 Metal5 shapes on or beside 554 tracks | 0 of 19,602 Metal5 shapes on or beside 538 tracks | 0 of 18,297 Metal5 shapes on or beside 538 tracks | 0 of 18,358 Metal5 shapes on or beside 538 tracks | 0 of 18,746 Metal5 shapes on or beside 538 tracks | 0 of 18,743 Metal5 shapes on or beside 538 tracks |
| Padding on cells with six or more signal pins | one site each side | all 4,497 cells | all 4,540 cells | all 4,540 cells | all 4,540 cells | all 4,628 cells | all 4,628 cells |
| Density outside the halos after routing | at most 0.55 (derived) | 0.541 | 0.524 | 0.489 | 0.495 | 0.509 | 0.509 |
| Clock slew at typical | at most 150 ps | 64.7 ps | 94.0 ps | 108.4 ps | 95.2 ps | 136.5 ps | 136.5 ps |
| DRC (no waiver) | clean | clean: 0 markers of the 862 KLayout rules | clean: 0 markers of the 862 KLayout rules | clean: 0 markers of the 862 KLayout rules | clean: 0 markers of the 862 KLayout rules | clean: 0 markers of the 862 KLayout rules | clean: 0 markers of the 862 KLayout rules |
| Router check | clean | clean | clean | clean | clean | clean | clean |
| LVS | clean | passes (11 of 11 items) | passes (11 of 11 items) | passes (11 of 11 items) | passes (11 of 11 items) | passes (11 of 11 items) | passes (11 of 11 items) |
| Scan shift through eight chains | every chain | passes; the scan view equals the chains in the netlist | passes; the scan view equals the chains in the netlist | passes; the chains and the scan view of 1.1 | passes; the scan view equals the chains in the netlist | passes; the scan view equals the chains in the netlist; no spare on a chain | passes on the changed netlist; the used spare flop on chain 2 (665 flops) |
| Four-state reset | no unknown control output | passes (Icarus) | passes (Icarus) | passes (Icarus) | passes (Icarus) | passes (Icarus) | passes (Icarus) on the RTL and on the changed routed netlist |

## Closed

- Specification with the floorplan, clocking, the outline frozen again
  for the recovered netlist, the instance and area budget by kind and by
  multiplier, the shared tie cells, the core reset release edge by edge
  and the IR-drop shares, interface specification, integration notes
  with the changes for the SoC, design review and release notes (doc/).
- Bit-exact reference model (model/) with its unit tests.
- Whole RTL at full size (rtl/), frozen at commit 715db38, with the
  Booth multiplier proven equal to a behavioural product at the three
  width pairs of the design (`make multiplier-proof`, 555 of 555 steps
  equivalent, record "Multiplier equivalence proof"), a proof seen to
  fail on a wrong Booth digit (`make multiplier-proof-selftest`), and a
  unit bench (`make multiplier-bench`).
- Testbench (tb/lkc_tb.sv) and the two-port macro's model
  (tb/lkc_sram_2p_model.sv), unchanged since release 1.0.1, passing on the
  RTL, the synthesized and the final netlist. Line and branch coverage
  100%; the mutants check catches every drawn mutant.
- Area recovery measured item by item at synthesis and placement (record
  "Runs A0 to A4: Area recovery"): 65,928 um2 (10.4%) less cell area at
  the floorplan, 12,180 fewer instances after placement and
  42,594 standard cells after routing against 54,610.
- Constraints by mode (`func`, `shift`) with crossing entries, and the
  flow from synthesis to GDS with a database saved after each stage.
- Core clock tree built from the floorplan by the flow's own builder
  (specification, section 8), with the trees of releases 1.0.1 and 1.1
  reported level by level and the growth of 1.1 explained
  (`make clock-tree-report`, record "Runs S24 and K1 to K19: Core Clock
  Tree"). Against S23 it has 53% fewer tree cells (664), 76% less tree
  area (13,222 um2), 65% less clock network power at the typical
  workload (6.27 mW) and 28% less hold repair (543 buffers), and its
  latest register is 0.493 ns earlier at slow.
- Setup margin back (record "Runs G1, X1, S27 and S28: Setup Margin"):
  the slack of S26's 100 worst endpoints at every stage against
  extraction (`make stage-slack`, in `make signoff`), wire RC fitted to
  extraction (`make wire-rc`), a slew limit of 0.64 ns and 60% of the
  Liberty capacitance on every net, setup margins of 0.15, 0.30 and
  0.25 ns at placement, clock tree and global route, and a timing ECO
  stage on the routed database (`flow/eco.tcl`), shown on S26 at a
  period 0.3 ns short (trial X1: -0.297 to +0.306 ns in two rounds).
  S28 reaches +0.487 ns at slow with no endpoint within 0.25 ns, and
  the latest core register 1.414 ns at slow, under the 1.5 ns that
  release 1.2 aimed at.
- Hand-off views of release 1.5 (`make eco-reset-handoff`) in views/,
  written from the changed database and compared with the committed
  ones by the change's sign-off run, and read back by `make
  handoff-readback`; the views of release 1.4 are those of commit
  f8298a4.
- Reset pulse fix of release 1.5 as a metal-only change (eco/,
  specification, sections 2.2 and 7.2): the RTL patch adds the register
  `armed`, the bench patch adds nine reset pulse points in both modes to
  run reset_core, which fails on release 1.4's RTL and netlists and
  passes on the patched RTL and both netlists of the change, and
  `eco/reset_pulse.eco` makes it on `spare_g13_flop` and
  `spare_g13_mux`, with the flop on chain 2. Reviewed by a reader with
  no part in it (design review, cases P1 to P5), and signed off with its
  own configuration (`signoff/lkc_eco_reset.toml`), targets and frozen
  table.
- The minimum-area round of a change keeps the start's patches and
  patches only pieces without one: the changed GDS holds no rectangle
  twice on Metal1 to Metal5 (`scripts/duplicate_shapes.py`). The 39,633
  of trial E14 were new patches in place of ones that extraction had
  dropped, not duplicates.
- The four-state reset check runs on the routed netlist too (`make
  four-state-netlist`, and on the change), and fails on a netlist with
  an open reset pin (`make four-state-selftest`).
- Spare cells (specification, section 7.1): 88 groups of twelve cells
  (scan flop with reset, mux, strong buffer, xor, AND-OR and OR-AND, two
  each of nand2, nor2 and inverter) fixed from before global placement,
  inputs on shared tie cells, a list of them as a view
  (`lkc_spares.txt`), counted apart in `make instance-count`, and
  `make check-spares` (complete groups, ties, open outputs, reach),
  which found every cell of S33 within 139.0 um of a complete group and
  fails on a group with one cell taken out (`make
  check-spares-selftest`).
- Metal-only ECO stage on the spares (`make eco-trial`, eco/README.rst):
  trial E15 on S33's final database moved six gates and one flop onto
  spares in the FFT beside the west delay SRAMs, on the `code_word` to
  `re_saved` paths and in the ring node (record "Runs S32, S33, K20 and
  E15: Release 1.4", section 6); E14 on candidate S29 before it.
- Timing models with the block's OCV in their checks and a comparison
  against the flat block (`make model-compare`, in `make signoff`):
  every signal port within +10/-50 ps in both modes on S28's, S30's
  and S33's databases, failing on the nominal models (`make
  model-compare-selftest`).
- The decoder walks of the clock route, the clock tree check and the
  minimum-area stage share flow/wire_query.tcl and flow/route_wires.tcl,
  with the same output on S28's database.
- IR drop at a stated feed on the new grid: one TopMetal2 strap per rail
  at the north edge, the worst of three positions for both rails (run
  F2), held to the block's share of 1.5% by a goal.
- Worst setup and hold paths of each mode on record (`make worst-paths`).
- Route repair of narrow gaps between one net's own shapes and of nets
  that the extraction reads as open (specification, section 8): the
  two Metal2 pockets and the two open tie nets of candidate S30 closed
  in S32 and S33, whose routing, DRC and parasitics checks passed.

## Open

signoff/pending lists what stays open. None of its rows names a check
of the sign-off command:

- Clock latency and clock power (targets of release 1.4): the latest
  register at 1.512 ns at slow and 0.755 ns at fast, and 6.65 mW of
  clock network power, against 1.50 ns, 0.727 ns and 6.6 mW, after
  three attempts: S29 (spares placed after global placement, 1.515 /
  0.718 ns, 6.50 mW, but 12 cells out of reach of a group), S30 (spares
  fixed before it, 1.512 / 0.755 ns) and K20 (the spare flops joined at
  level 1 of the core tree, 1.518 / 0.747 ns at detailed route). The
  whole tree is later than in release 1.3 from level 4 on with the
  spares in the placement, and the tree builder is held by this
  release. The spare flops take 0.506 mW of internal power at the
  workload, as their clock pins toggle.
- The abstract's partial metal and cut areas are not read by the
  installed OpenROAD's `check_antennas` (`make lef-antenna-harness`
  fails: on S32 the ratio at `scan_in[0]` is 139.87 with and without
  them, 260.12 with that metal drawn), so an SoC checked with that tool
  needs a margin or a diode at each input (integration notes, section 1).
- Design review case P5, found by reading and not reproduced: a core
  reset in the core cycle that serves an estimate read can let the ring
  node complete that access from cleared result registers. No spare
  change is planned, and the next base-layer release is to take the fix.

The known limits of release 1.5, each with its figure:

- The multiplier proof covers the unit alone, and its reference maps
  each product to a shift-and-add sum of the project's own (record
  "Multiplier equivalence proof", section 7).
- The detailed router leaves wires that its own report passes and the
  layout rules do not (in run S19 a Metal2 notch on
  `u_canceller.u_table_access.pending_word[1]` and a corner below the
  minimum width on `const_hi_643`). The route repair stage routes every
  such wire again (specification, section 8). In candidate S27 a jog of
  one grid step (0.005 um) on `clkbuf_core_g9_1_2_net` came back from
  every reroute and failed the sign-off routing and DRC checks, so the
  stage now moves the off-track points of such a jog onto the track.
  In S28 the stage closed that jog and left one of 0.055 um on
  `_18615_`, which the sign-off routing and DRC checks passed. Since
  candidate S30 it also routes again a net with a gap under the layer's
  spacing between its own shapes, and a net that the extraction reads
  as open, with the longest arm of each crossing blocked. The finder
  matches four known patterns, so a fault of another kind would show
  only at sign-off.
- The global route estimate misses the agreement that release 1.3
  aimed at: S33's global route reads a setup WNS of +0.242 ns against
  +0.524 ns extracted, and 50 of the 100 worst extracted endpoints are
  within 0.15 ns of their global route slack (S28: +0.367 against
  +0.487 ns, 87 of 100, after three attempts in release 1.3). The
  worst of S33 are the paths into `u_canceller.bin_i[*]`, which global
  route reads up to 0.28 ns worse than extraction (record "Setup slack
  by stage" of the run, `make stage-slack`). The scale of 0.90 on the layer
  capacitance was set on G1's worst paths, so it holds only with the
  slew and capacitance limits.
- In S28 every one of the 50 worst setup paths lost slack to the clock
  tree (the skew of the unshared branches plus their OCV, +0.028 to
  +0.353 ns). The worst paths launch from the `code_word` registers,
  which are among the latest of the tree (1.50 ns with the late derate),
  and capture at registers 0.15 ns earlier (record, section 5).
- Instances: 42,434 standard cells of logic after routing (and 1,406
  spare and tie cells of spares) against the 33,000 planned. The specification (section 1.1) gives what holds the count
  there: 4,429 flops, the multiplier cones, the fanout limit of 8 on every
  output, the clock tree and hold repair.
- IR drop: the figures rest on the assumed feed and are estimates, and
  the SoC's drop down to the feed points is the SoC's, within its 1.5%.
- Release 1.4 keeps design review case V1: with `test_mode` high, a
  core reset pulse that no `clk_core` edge sees right after an output
  step leaves the FFT wrong until a reset that an edge sees, so for
  release 1.4 a reset must span a `clk_core` edge. Release 1.5 fixes it,
  and its patch is the RTL of the next base-layer release.
- The reset pulse points are not swept against the sample and ring
  clocks (one seed, one pulse width), and a pulse during a ring packet,
  with an estimate read pending or on a stopped stream is not run. The
  sign-off bench holds twelve runs at most, so the points extend run
  reset_core.
- In the functional mode `scan_out` follows the last flop of each chain,
  seven of which have no reset, so the four-state check of a netlist
  counts its unknowns and does not judge them (interface
  specification, section 2).
- With group 13 in use, 162 of 42,784 cells have no unused complete
  spare group within 150 um (trial E18); `make check-spares` still
  finds every cell within reach of a complete group as placed.
- The detailed router does not mend the minimum-area misses of stacked
  via pads (about 39,000 pieces on Metal2 to Metal4 in each run), and why
  it passes over them was not found. The patch stage mends all of them,
  with a reroute of the nets round a piece that has no room.
- No timing model carries the growth of the clock latency with the
  transition at `clk_core`, and a Liberty arc holds one delay, so the
  clock-to-output arcs stay nominal and the SoC applies the block's
  derates to them (integration notes, sections Views and Clocks and
  timing).

## Releases

A release is named by the commit that its release run built from a clean
checkout. Commits after it change only documents and records. The release notes ("Gangtok-LKC Release Notes" in
doc/) keep the history.

| Release | Commit | Runs | Change |
|---|---|---|---|
| 1.0 | 5f2fd8e | S11, S12, S13 | first release |
| 1.0.1 | b0679ac | S15 | scan view, IR drop at a stated feed, worst paths, tests for M1 to M3; netlist and layout of 1.0 |
| 1.1 | 945433f | S23 | area recovery: Booth multipliers, shared tie cells, gated twiddle registers, route repair stage; 2.155 to 2.030 mm2 per copy, 8.620 to 8.121 mm2 for four copies; 54,610 to 42,594 standard cells after routing against about 33,000 planned (specification, section 1.1) |
| 1.2 | df72e8b | S26 | core clock tree built from the floorplan: 1,406 to 664 tree cells, 54,474 to 13,222 um2, clock power 17.75 to 6.27 mW of 35.98 to 24.35 mW, latest register 2.015 to 1.522 ns at slow; netlist, outline and pins of 1.1 |
| 1.3 | b3a2302 | S28 | setup margin back: wire RC fitted to extraction, slew 0.64 ns and 60% of the Liberty capacitance on every net, setup margins by stage, timing ECO on the routed database; setup at slow +0.016 to +0.487 ns, latest core register 1.522 to 1.414 ns at slow; netlist, outline and pins of 1.1 |
| 1.4 | f8298a4 | S32, S33 | 88 groups of spare cells in the base layers, metal-only ECO stage (trial E15), timing models with the block's OCV in their checks, abstract with the block's antenna metal, route repair of narrow gaps and of nets read as open; latest core register 1.414 to 1.512 ns at slow, setup at slow +0.524 ns; netlist, outline and pins of 1.1 |
| 1.5 | 16f57ba  | S35 | reset pulse fix (design review, case V1) as a metal-only change on two spares of release 1.4: register `armed` on `spare_g13_flop`, `landing`'s next state on `spare_g13_mux`; base layers, outline, pins and clock tree of 1.4 |

Release 1.0.1's `--release` run on S15's results also gave `SIGNOFF
PASS lkc: 31 passed`.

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
on the final netlist, four-state reset, spares), the exit report (`make
exit-report`), the view read-back (`make handoff-readback`) and the
self-tests of the scan view, the tie check and the route repair stage's
fault finder (`make scan-view-selftest`, `make ties-selftest`, `make
route-faults-selftest`), the spare check's self-test (`make
check-spares-selftest`), the comparison of the timing models with the
flat block and its self-test (`make model-compare`, `make
model-compare-selftest`), the multiplier proof and its self-test, and the
clock tree report (`make clock-tree-report`). It then makes release
1.5's change on that database (`make eco-reset`), writes its views,
runs `signoff run signoff/lkc_eco_reset.toml` and the same project
checks on the changed database and netlist, and draws the layout with
the changed nets marked. It takes about 119 minutes on 8
threads (S35). `SIGNOFF_FLAGS=--record` records the run's figures in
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
