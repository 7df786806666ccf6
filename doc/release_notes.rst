.. ===========================================================================
.. release_notes.rst  release notes of lkc
.. ===========================================================================

============================
Gangtok-LKC Release Notes
============================

Release 1.0.1 of ``lkc`` carries the netlist and layout of release 1.0
unchanged, with a scan chain view, the IR drop at a stated SoC feed, the
worst paths on record and tests that catch the three mutants that
release 1.0 left as survivors. Release 1.0.1 is commit b0679ac, tagged
``v1.0.1``. A release is named by its commit, and the commit is tagged as
well. Every figure below is
from run S15, one ``make -k signoff ROUTE_THREADS=8
SIGNOFF_FLAGS=--record`` from a clean checkout of commit b0679ac in an
empty build folder, unless another run is named. Its sign-off verdict,
with the figures recorded rather than compared, is:

::

   SIGNOFF PASS lkc: 30 passed; not applicable: frozen, levels, faults, record

and ``signoff run signoff/lkc.toml --release`` on the same results, which
compares the recorded figures too, gives:

::

   SIGNOFF PASS lkc: 31 passed; not applicable: frozen, levels, faults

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
   ======= ======== ============ ==========================================================

Commits after a release's commit change only documents and records.

2. Changes since release 1.0
============================

The RTL, the outline, the floorplan and the flow up to the routed
database are those of release 1.0, and run S15 gives the same netlist
and layout: 54,610 cells after routing, setup +0.095 ns and hold
+0.055 ns, the figures of run S11 to the picosecond.

* Scan view. ``make handoff`` writes ``lkc_scan.def``, the eight chains
  traced in the release database as a DEF ``SCANCHAINS`` section, and
  ``make handoff-readback`` traces every chain again in the final netlist
  and compares the two. ``make scan-view-selftest`` showed the read-back
  failing on a copy of the view with two flops swapped, naming both.
* IR drop. The specification shares the 3% limit between the SoC's grid
  and the block, 1.5% each per rail. The sign-off run now feeds each rail
  only at the crossings of one TopMetal2 strap at the north edge, the worst
  phase of a TopMetal2 grid at the block's height (1,160 um), and holds
  the drop to the block's share as a goal. The block's drop there is
  0.84% on VDD and 0.72% on VSS, estimates resting on that feed.
* Worst paths. ``make signoff`` extracts the worst setup and hold path of
  each mode at the slow and fast corners from the sign-off reports, and
  the release run's record gives them.
* Tests. The two-port macro's sign-off model carries a monitor on its
  pins that stops a run on a same-word access, which catches mutant M1,
  and run reset_core checks the edge at which the core domain leaves
  reset in both modes and after a test-mode pulse, which catches M2 and
  M3. The mutants check now catches 30 of 30 drawn mutants and 20 of 20
  in control logic.
* Specification. The core reset release is stated edge by edge, with the
  value of every core register at that point, and a core reset before
  functional use must hold ``rst_core_n`` low across a ``clk_core`` edge
  (case V1 of the design review).

3. Views delivered
==================

``make handoff`` writes every view from the release run's routed
database into ``build/lkc/handoff/``. The text views are committed in
``views/``, and the sign-off run's ``rebuilt`` check found them equal to
the views that run S15 built.

.. table:: Views of release 1.0.1

   ===================== ========================================================= ============
   View                  Contents                                                  Committed
   ===================== ========================================================= ============
   lkc.gds               layout with the SRAM layouts and the filler merged, as     no (built)
                         the run's DRC and LVS checked it
   lkc.lef               abstract: outline, pins on their layers with antenna      views/
                         figures, obstructions inside the outline, 554 reserved
                         Metal5 tracks open, 38 TopMetal1 supply pins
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
against the chains traced in the final netlist (4,423 flops on eight
chains). Every part passed on S15.

4. Exit criteria
================

The exit criteria of the specification hold on run S15, as listed below.

.. table:: Exit criteria on run S15

   ================================================ =================================================
   Criterion                                        Result
   ================================================ =================================================
   No clock-trunk wire below Metal4                 0 of 326 trunk nets (exit report)
   No shape on a reserved Metal5 track              0 of 22,656 Metal5 shapes on or beside 554 tracks,
                                                    every track blocked for the router (exit report)
   Padding on every cell with six or more signal    all 4,497 cells have one free site on each side
   pins                                             (exit report)
   Core clock insertion delay, slow and fast, at    1.611 ns slow, 0.768 ns fast, the same in the
   most 2.7 ns                                      timing models and in the integration notes
   Bit-exact agreement with the reference model     every bench run passes on the RTL and on the
   and bin latency within 7 cycles                  synthesized and final netlists; latency 7 cycles
   ================================================ =================================================

5. Known limits
===============

Nothing stands in the pending list. These limits stay:

* The IR drop figures are estimates that rest on the assumed feed of one
  TopMetal2 strap per rail at the north edge. The SoC's own drop down to
  the feed points is the SoC's to compute within its 1.5%. VSS drops more
  with its strap at the south edge (9.57 mV, 0.80%, run F1), still below
  the VDD figure and the share.
* A core reset pulse that no ``clk_core`` edge sees, with ``test_mode``
  high and right after an output step, leaves the FFT delays' read-ahead
  slots out of step until a reset that an edge sees (case V1 of the
  design review). The RTL is frozen, so the specification requires a
  reset before functional use to span a ``clk_core`` edge.
* The timing models are nominal at their corner, without OCV derates, and
  carry no growth of the clock latency with the transition at
  ``clk_core`` (measured on run S6 only: +0.053 ns at slow for 0.1 ns of
  transition). The SoC applies its own OCV and its own driver.
* The abstract's antenna figures give the gate and diffusion area on each
  port net inside the block, not the metal area of the block's wires on
  it.
* The block holds 54,610 standard cells after routing, filler not
  counted, against the 33,000 instances planned, at the lowest
  ``DATA_WIDTH`` of 12. The specification restates the size from the
  measured counts.
* The router leaves 49,574 stacked-via pads under the minimum area, and
  why it passes over them was not found. The patch stage and its
  reroute rounds mend every one.
* The DRC of the release run leaves out the kit's extra rules, as it does
  for a block of over 10,000 cells; they ran in the whole sign-off run of
  S15 with no marker.
* Timing repair runs at global route, with no repair stage on the routed
  database.

6. Release 1.1 candidate
========================

The main line holds a candidate for release 1.1, which is not released.
It keeps the function, the testbench and the reference vectors of
release 1.0.1 and recovers area in three places: radix-4 Booth recoding
in the five complex multipliers, tie cells shared by up to 8 constant
register and logic pins within 100 um, and the twiddle multipliers'
registers on their stage's gated clock. The RTL is frozen again at
commit 715db38, and the outline is derived from it at 52% starting
utilization. Run S19 built commit f8fe5a9 from a clean checkout.

.. table:: Area of release 1.0.1 and the 1.1 candidate

   ================================= ====================== ======================
   Figure                            1.0.1 (run S15)        1.1 candidate (S19)
   ================================= ====================== ======================
   outline                           1,857.12 x 1,160.46 um 1,802.40 x 1,126.44 um
   area per copy                     2.155 mm2              2.030 mm2
   area of four copies               8.620 mm2              8.121 mm2
   cell area at the floorplan        632,407 um2            566,479 um2
   instances at the floorplan        43,199                 34,821
   standard cells after routing      54,610                 42,594
   planned instances                 about 33,000           about 33,000
   ================================= ====================== ======================

The candidate is not signed off because the detailed router leaves two
Metal2 faults in its layout, which the routing and DRC checks of the
sign-off run find and the router's own report does not (record "Runs S16
to S19: Release 1.1 Candidate"). The SoC changes that the candidate would
bring are listed in section 9 of the integration notes.
