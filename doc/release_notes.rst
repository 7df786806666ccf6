.. ===========================================================================
.. release_notes.rst  release notes of lkc
.. ===========================================================================

============================
Gangtok-LKC Release Notes
============================

Release 1.1 of ``lkc`` keeps the function, the testbench and the
reference vectors of release 1.0.1 and recovers area. The five complex
multipliers form their partial products by radix-4 Booth recoding, tie
cells are shared by up to 8 constant pins within 100 um, and the twiddle
multipliers' registers run on their stage's gated clock. The outline is
derived again from the smaller netlist at 52% starting utilization and
is 1,802.40 x 1,126.44 um. A route repair stage routes again the nets on
which the detailed router leaves faulty wires. Release 1.1 is commit
945433f, tagged ``v1.1``. A release is named by its commit, and the
commit is tagged as well. Every figure below is from run S23, one
``make -k signoff ROUTE_THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 945433f in an empty build folder, unless another run
is named. Its sign-off verdict, with the figures recorded rather than
compared, is:

::

   SIGNOFF PASS lkc: 30 passed; not applicable: frozen, levels, faults, record

and ``signoff run signoff/lkc.toml --release`` on the same results, which
compares the recorded figures too, gives:

::

   PASS  drc          3 of 3 items passed, 333 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS lkc: 31 passed; not applicable: frozen, levels, faults

The run, its worst paths and the comparison with release 1.0.1 are
recorded in "Run S23: Release 1.1" in runs/.

1. Release history
==================

The releases so far are listed below, with the run that built and signed
off each.

.. table:: Releases

   ======= ======== ============ ==========================================================
   Release Commit   Runs         Change
   ======= ======== ============ ==========================================================
   1.0     5f2fd8e  S11, S12,    first release: flow of commit f6b6646 built by S11, views
                    S13          of commit 88d27e9 signed off by S12, whole make signoff
                                 from a clean checkout of 5f2fd8e repeated by S13
   1.0.1   b0679ac  S15          scan chain view, IR drop at a stated feed with the
                                 block's share as a goal, worst paths on record, tests
                                 for mutants M1 to M3; netlist and layout of 1.0
   1.1     945433f  S23          area recovered with the function of 1.0.1 (Booth
                                 multipliers, shared tie cells, gated twiddle registers),
                                 outline derived again at 52%, route repair stage; area
                                 2.155 to 2.030 mm2 per copy and 8.620 to 8.121 mm2 for
                                 four copies; 54,610 to 42,594 standard cells after
                                 routing against 33,000 planned, held above the plan as
                                 section 1.1 of the specification gives
   ======= ======== ============ ==========================================================

Commits after a release's commit change only documents and records.
Release 1.1 holds about 29% more cells than the plan at the lowest
``DATA_WIDTH`` of 12. Section 1.1 of the Gangtok-LKC Block Specification
gives what holds the count there: the flops, the multiplier cones at
width 12, the buffers that the fanout limit of 8 on every output needs,
the clock tree and hold repair.

2. Changes in release 1.1
=========================

The ports, the registers, the testbench and the reference vectors are
those of release 1.0.1, and every bench run passes against the same
vectors. The area is recovered in three places, described in section 1.1
of the specification and measured one by one on the 1.0.1 outline in the
record "Runs A0 to A4: Area recovery":

* Shared tie cells. Each constant pin of a flop or of logic shares a tie
  cell with up to 7 others within 100 um, where it had one of its own.
  SRAM pins keep one tie cell each. Run A1, which shared the SRAM pins
  too, saved 4,471 instances and 32,448 um2 at placement. S23 places
  1,902 tie cells against 5,239 in release 1.0.1, and its farthest load
  is 96.8 um from its tie cell.
* Booth multipliers. The five complex multipliers form their partial
  products by radix-4 Booth recoding, with the same widths, registers and
  result. Run A2 saved 7,468 instances and 59,924 um2 at the floorplan,
  and setup slack at placement went from -0.015 ns to +0.070 ns.
* Gated twiddle registers. The registers of the three twiddle
  multipliers run on the gated clock of their stage instead of a hold
  multiplexer on the FFT step. Run A3 saved 868 instances and 5,287 um2
  at the floorplan.

Together (run A4) the cell area at the floorplan fell by 65,928 um2
(10.4%) and the placed cell area by 102,234 um2 (14.7%). The RTL was
frozen again at commit 715db38 with these changes. ``make
multiplier-proof`` proves the Booth unit equal to a behavioural complex
product at the three width pairs of the design (12 x 12, 12 x 16 and
16 x 16), by 555 obligations that ABC's ``&cec`` closes along a chain of
steps and a ``sat`` check of the register stages (record "Multiplier
equivalence proof"). It runs in ``make signoff``. In S23 every
obligation was proven equivalent, and the self-test failed the proof on
a wrong Booth digit, as it must:

::

   12x12  register checks 2 of 2, 161 of 161 obligations equivalent (longest 6.1 s), tool time 455 s, wall time 117 s
   12x16  register checks 2 of 2, 185 of 185 obligations equivalent (longest 7.5 s), tool time 714 s, wall time 183 s
   16x16  register checks 2 of 2, 209 of 209 obligations equivalent (longest 16.4 s), tool time 1008 s, wall time 257 s
   MULTIPLIER PROOF PASS
   MULTIPLIER PROOF SELFTEST PASS (the proof fails on the wrong recoding)

The outline is derived again from the frozen netlist, 566,479 um2 of
standard cells and 484,044 um2 of macros at 52%, and is 1,802.40 x
1,126.44 um (utilization 0.521 in S23). The pin order along each edge,
the pin layers and the pitches are unchanged. A buffer now stands at
every ``scan_out`` port.

Runs S19 and S21 left two Metal2 faults of the detailed router, a wire
that turns back on itself within the spacing and a turn with a zero
extension, which the router's checker passes and the sign-off routing
and DRC checks find. A route repair stage after the antenna rounds lists
such wires on Metal2 to Metal5 and routes their nets again with the
clock trunks fixed, for up to three rounds (record "Runs S21 and S22:
Route Repair"). In S23 the first round found 23 wires in 22 nets, both
faults among them, and left one jog of 0.175 um at a pin of ``_13903_``,
which the second round drew again the same way and which breaks no rule.
The sign-off routing and DRC checks found no marker.

What the SoC must change to take release 1.1 (outline, pin positions,
TopMetal1 straps, grid pitch, insertion delay and IR drop) is given in
section 9 of the Gangtok-LKC Integration Notes. The following table
compares the area of the two releases.

.. table:: Area of release 1.0.1 and release 1.1

   ================================= ====================== ======================
   Figure                            1.0.1 (run S15)        1.1 (run S23)
   ================================= ====================== ======================
   outline                           1,857.12 x 1,160.46 um 1,802.40 x 1,126.44 um
   area per copy                     2.155 mm2              2.030 mm2
   area of four copies               8.620 mm2              8.121 mm2
   cell area at the floorplan        632,407 um2            566,479 um2
   instances at the floorplan        43,199                 34,821
   instances after placement         51,459                 39,279
   standard cells after routing      54,610                 42,594
   standard-cell area after routing  767,992 um2            678,341 um2
   tie cells after routing           5,231                  1,894
   planned instances                 about 33,000           about 33,000
   ================================= ====================== ======================

Setup slack at slow is +0.269 ns in S23 against +0.095 ns in S15, and
hold slack at fast is +0.060 ns against +0.055 ns.

3. Views delivered
==================

``make handoff`` writes every view from the release run's routed
database into ``build/lkc/handoff/``. The text views are committed in
``views/``, and the sign-off run's ``rebuilt`` check found them equal to
the views that run S23 built. The views are listed below.

.. table:: Views of release 1.1

   ===================== ========================================================= ============
   View                  Contents                                                  Committed
   ===================== ========================================================= ============
   lkc.gds               layout with the SRAM layouts and the filler merged, as     no (built)
                         the run's DRC and LVS checked it
   lkc.lef               abstract: outline, pins on their layers with antenna      views/
                         figures, obstructions inside the outline, 538 reserved
                         Metal5 tracks open, 37 TopMetal1 supply pins (19 VDD,
                         18 VSS)
   lkc_slow.lib,         timing models of the functional mode at slow, typical     views/
   lkc_typ.lib,          and fast, with the clock tree latency on each clock
   lkc_fast.lib
   lkc_shift_slow.lib,   timing models of the scan shift mode at the same corners  views/
   lkc_shift_typ.lib,
   lkc_shift_fast.lib
   lkc_func.sdc,         constraints of both modes with the port budgets resolved  views/
   lkc_shift.sdc
   lkc_scan.def          scan chains: ports, flops in shift order with their scan  views/
                         pins, shift clock and edge of each chain
   lkc.v                 final netlist                                             no (built)
   lkc.spef,             parasitics at nominal, max and min RC                     no (built)
   lkc_slow.spef,
   lkc_fast.spef
   lkc_pins.txt          pin order with edge, layer and centre of each pin         views/
   ===================== ========================================================= ============

``make handoff-readback`` read every view back on the release database:
the abstract and each of the six models in OpenROAD, against the
database's outline, pins, reserved tracks and clock latency, the GDS in
KLayout against the abstract's outline and pins, and the scan view
against the chains traced in the final netlist (4,429 flops on eight
chains). Every part passed on S23.

4. Exit criteria
================

The exit criteria of the specification hold on run S23, as listed below.

.. table:: Exit criteria on run S23

   ================================================ =================================================
   Criterion                                        Result
   ================================================ =================================================
   No clock-trunk wire below Metal4                 0 of 384 trunk nets (exit report)
   No shape on a reserved Metal5 track              0 of 19,602 Metal5 shapes on or beside 538 tracks,
                                                    every track blocked for the router (exit report)
   Padding on every cell with six or more signal    all 4,540 cells have one free site on each side
   pins                                             (exit report)
   Core clock insertion delay, slow and fast, at    2.015 ns slow, 0.966 ns fast (clock tree check),
   most 2.7 ns                                      the same in the timing models
   Bit-exact agreement with the reference model     every bench run passes on the RTL and on the
   and bin latency within 7 cycles                  synthesized and final netlists; latency 7 cycles
   ================================================ =================================================

5. Known limits
===============

Nothing stands in the pending list. These limits stay:

* The block holds 42,594 standard cells after routing, filler not
  counted, against the 33,000 instances planned, at the lowest
  ``DATA_WIDTH`` of 12. Section 1.1 of the specification gives what holds
  the count there.
* The IR drop figures are estimates that rest on the assumed feed of one
  TopMetal2 strap per rail at the north edge, which gave the largest drop
  of both rails on the release 1.1 grid (run F2). S23 gives 9.53 mV
  (0.79%) on VDD and 10.13 mV (0.84%) on VSS. The SoC's own drop down to
  the feed points is the SoC's to compute within its 1.5%.
* The core clock insertion delay grew from 1.611 ns in release 1.0.1 to
  2.015 ns at slow, with the latest sink a table-access register at the
  east edge (``u_canceller.u_table_access.waiting_im[3][19]``). It stays
  0.685 ns inside the limit, and why the tree grew was not analysed.
* A core reset pulse that no ``clk_core`` edge sees, with ``test_mode``
  high and right after an output step, leaves the FFT delays' read-ahead
  slots out of step until a reset that an edge sees (case V1 of the
  design review). The specification requires a reset before functional
  use to span a ``clk_core`` edge.
* The multiplier proof covers ``lkc_complex_multiplier`` alone. The
  connections of its five instances (enable tied high, the gated clock of
  the twiddle multipliers) are outside it, and only the testbench of
  the whole block exercises them.
* The route repair stage finds only the two wire patterns that the
  router has left so far, a jog that turns back within the layer's
  spacing and a zero extension at a turn. Another kind of router fault
  would reach the sign-off routing and DRC checks unrepaired.
* The timing models are nominal at their corner, without OCV derates, and
  carry no growth of the clock latency with the transition at
  ``clk_core`` (measured on run S6 only: +0.053 ns at slow for 0.1 ns of
  transition). The SoC applies its own OCV and its own driver.
* The abstract's antenna figures give the gate and diffusion area on each
  port net inside the block, not the metal area of the block's wires on
  it.
* The router leaves 40,141 pieces on Metal2 to Metal4 under the minimum
  area (34,527, 4,450 and 1,164), and why it passes over them was not
  found. The patch stage mended every one in its first round.
* The release check leaves the kit's extra DRC rules out for a block of
  over 10,000 cells. They ran in the whole sign-off run of S23 with no
  marker.
* Timing repair runs at global route. The route repair stage on the
  routed database routes nets again and repairs no timing.

6. Release 1.0.1
================

Release 1.0.1 (commit b0679ac, run S15) kept the RTL, the outline, the
floorplan and the flow up to the routed database of release 1.0. Run S15
gave the same netlist and layout as run S11: 54,610 cells after routing,
setup +0.095 ns and hold +0.055 ns. It gave SIGNOFF PASS with the
figures recorded (30 checks passed) and with ``--release`` (31 passed).
It added the following:

* Scan view. ``make handoff`` writes ``lkc_scan.def`` from the chains
  traced in the release database, and ``make handoff-readback`` traces
  them again in the final netlist. S15 traced 4,423 flops on eight
  chains, and ``make scan-view-selftest`` showed the read-back failing on
  a copy of the view with two flops swapped.
* IR drop. The 3% limit is shared between the SoC's grid and the block,
  1.5% each per rail, and the sign-off run feeds each rail only at one
  TopMetal2 strap at the north edge, the worst phase of a grid at the
  block's height, with the block's share as a goal. S15 gave 0.84% on
  VDD and 0.72% on VSS.
* Worst paths. ``make signoff`` extracts the worst setup and hold path of
  each mode and corner from the sign-off reports into the run's record.
* Tests. A monitor in the two-port macro's model stops a run on a
  same-word access (mutant M1), and run reset_core checks the edge at
  which the core domain leaves reset (M2 and M3). The mutants check
  caught 30 of 30 drawn mutants and 20 of 20 in control logic.
* Specification. The core reset release is stated edge by edge, and a
  core reset before functional use must hold ``rst_core_n`` low across a
  ``clk_core`` edge.
