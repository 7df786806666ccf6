.. ===========================================================================
.. release_notes.rst  release note of lkc 1.0
.. ===========================================================================

===============================
Gangtok-LKC Release 1.0 Notes
===============================

Release 1.0 of ``lkc`` is the commit tagged ``v1.0``. Its flow is that of
commit f6b6646: run S11 is one ``make -k signoff ROUTE_THREADS=8`` from a
clean checkout of that commit in an empty build folder. Its views are
those of commit 88d27e9, which holds the timing models that S11 built:
run S12 is the same command in S11's checkout after a pull of that
commit, which rebuilt nothing and ran the whole sign-off run, the
project's checks and the read-back again on S11's databases. Later
commits change only documents and records. Every figure below is from
those runs. The sign-off verdict of S12 is:

::

   SIGNOFF PASS lkc: 31 passed; not applicable: frozen, levels, faults

and ``signoff run signoff/lkc.toml --release`` on the same results gives:

::

   PASS  drc          3 of 3 items passed, 320 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS lkc: 31 passed; not applicable: frozen, levels, faults

1. Views delivered
==================

``make handoff`` writes every view from the release run's routed
database into ``build/lkc/handoff/``. The text views are committed in
``views/``, and the sign-off run's ``rebuilt`` check found them equal to
the views that run S11 built in run S12.

.. table:: Views of release 1.0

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
   lkc.v                 final netlist                                             no (built)
   lkc.spef,             parasitics at nominal, max and min RC                     no (built)
   lkc_slow.spef,
   lkc_fast.spef
   lkc_pins.txt          pin order with edge, layer and centre of each pin         views/
   ===================== ========================================================= ============

``make handoff-readback`` read every view back on the release database:
the abstract and each of the six models in OpenROAD, against the
database's outline, pins, reserved tracks and clock latency, and the GDS
in KLayout against the abstract's outline and pins. Every part passed
on S12: the abstract's size equals the die, its 109 pins match the
database, 55 inputs carry a gate area and 52 outputs a diffusion area,
all 554 reserved tracks are open, and each model's clock latency equals
the database's (``clk_core`` 1.065 to 1.611 ns at slow, 0.498 to
0.768 ns at fast).

2. Exit criteria
================

.. table:: Exit criteria on run S11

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

``make exit-report`` gives the first three from the routed database, and
``make exit-report-selftest`` showed each of its three parts failing on a
bad copy of the release database.

3. Known limits
===============

Nothing stands in the pending list. These limits stay:

* The static IR drop (0.55% on VDD, 0.49% on VSS, worst) assumes a feed
  along every TopMetal1 strap. The SoC's TopMetal2 feed pitch is not
  known, so the drop at the real feed points has not been computed.
* The timing models are nominal at their corner, without OCV derates, and
  carry no growth of the clock latency with the transition at
  ``clk_core`` (measured on run S6 only: +0.053 ns at slow for 0.1 ns of
  transition). The SoC applies its own OCV and its own driver.
* The abstract's antenna figures give the gate and diffusion area on each
  port net inside the block, not the metal area of the block's wires on
  it.
* Three mutants survive the mutants check (96.7% of all and 90% of the
  control mutants killed, within the specification's limits). The design
  review gives for each why no port shows it; no test catches them.
* The block holds 54,610 standard cells after routing, filler not
  counted, against the 33,000 instances planned, at the lowest
  ``DATA_WIDTH`` of 12. The specification restates the size from the
  measured counts.
* The router leaves 49,574 stacked-via pads under the minimum area, and
  why it passes over them was not found. The patch stage and its
  reroute rounds mend every one.
* The DRC of the release run left out the kit's extra rules, as it does
  for a block of over 10,000 cells; they ran in S12 with no marker.
* The scan order follows each run's placement and is written to the
  build folder, not to a committed view.
