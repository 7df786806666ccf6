.. ===========================================================================
.. release_s35.rst  record of runs E16 to E19, S34 and S35
.. ===========================================================================

==========================================
Runs E16 to E19, S34 and S35: Release 1.5
==========================================

1. The fix
==========

Review case V1 left the FFT wrong after a core reset pulse that no
``clk_core`` edge sees, with ``test_mode`` high, right after an output
step. The pin registers of the delay SRAMs keep the last step's access,
the macros make it at edge 1, and its read lands in a slot at edge 2,
one slot ahead of the drain pointer. The patch ``eco/reset_pulse_rtl.patch``
adds one register to ``lkc_sram_delay``, ``armed``, cleared by the reset
and set at every edge, and gives ``landing`` the read enable only while
``armed`` is set. Synthesis of the patched RTL with the release's
settings shares ``armed`` between the two delays, as it shares
``landing``, so the netlists differ in one register and in the next
state of ``landing`` (4,430 against 4,429 flops). Group 13, the nearest
to ``landing``, holds the flop (85 um away) and a mux (74 um).

A reader with no part in the fix worked the cases of the specification
through the patch and the planned change list. The faults shown became
cases P1 to P5 of the design review: the spare flop's data input left
tied low (P1), a chain of 666 flops (P2), no bench run that tells the two
RTLs apart (P3), the reset pin instead of ``core_rst_n`` (P4), and, outside
the fix, an acknowledge cut short by a core reset (P5, open). In the
cases that hold, the functional mode is unchanged cycle by cycle, the
write that the pin registers make at edge 1 repeats the last step's
write, and the canceller's tables have no such hazard.

2. Bench
========

The bench patch adds nine pulse points to run reset_core, selected by
``+pulse``: after an output step, after the steps of positions 128, 0
and 245, after a cycle without a step, with a C write pending, in the
cycle that serves a Cinv write and just after it, and low across one
edge, each with ``test_mode`` high and then low, with the stream running
on and every marked bin compared with the reference. The sign-off bench
holds twelve runs at most, so the points extend run reset_core instead
of forming a thirteenth run (the design check failed on 13 runs). On
release 1.4's RTL, its synthesized netlist and run S33's final netlist
the run fails, from every start of the gate-level runs, and the other
eleven runs pass:

::

   FAIL  bench        16 of 17 items passed, 83 s
           fail run/test=reset_core,pulse: BENCH FAIL, after: ERROR 306399.8 ns period 0
           (frame 32, enable 1 freeze 0 shift 1) bin 0 at position 0: got -535,258 expected -556,280
   FAIL  gatesim      22 of 24 items passed, 121 s
           fail synth/test=reset_core,pulse: fails from seed1, seed2, seed3, ones: BENCH FAIL, ...
           fail final/test=reset_core,pulse: fails from seed1, seed2, seed3, ones: BENCH FAIL, ...

The log of the RTL run shows the first pulse and every bin of the
following periods wrong:

::

   300271.4 ns core reset pulse after an output step, test_mode 1
   ERROR 306399.8 ns period 0 (frame 32, enable 1 freeze 0 shift 1) bin 0 at position 0: got -535,258 expected -556,280
   ERROR 306399.8 ns period 0 (frame 32, enable 1 freeze 0 shift 1) bin 128 at position 1: got 209,-113 expected -672,496
   ERROR 306399.8 ns period 0: 256 bins differ
   ERROR 308451.0 ns period 1: 256 bins differ

On the patched RTL with the patched bench, every run passes, with 100%
of lines and branches, and 30 of 30 and 20 of 20 mutants caught.

3. Trials E16 to E19
====================

Trials E16 to E18 ran the change stage on S33's final database (the
build of release 1.4's release run), and E19 on S34's, each with the
change's sign-off configuration without ``--record``, so the record
check had no row to compare.

.. table:: Trials of the change

   ===== ============================================ ================================================
   Trial Change list                                  Sign-off of the change
   ===== ============================================ ================================================
   E16   reset and scan enable on ``landing``'s nets   29 passed; electrical failed (``place7115/X``
         (8 pins each), spare renamed to the           drives 9 pins against the fanout limit of 8),
         synthesized register's name                   goals failed (one cell added, one removed)
   E17   reset of ``fill_slot`` and a scan enable net  30 passed; goals failed (one cell added, one
         with 7 pins each, spare renamed               removed, the rename)
   E18   as E17, the spare keeps its name              31 passed; record failed (no row without
                                                       ``--record``)
   E19   as E18, through ``make signoff-eco`` on S34   31 passed; record failed (no row without
                                                       ``--record``); every project check of the
                                                       change passed
   ===== ============================================ ================================================

A rename counts in the frozen check as a cell removed and a cell added.
With the name left, the equivalence and rtl checks pair the spare with
the synthesized register by its logic, so E18 needs no exception in its
frozen table. E16 had also put ``armed`` in chain 0 before
``landing``; the reader's case P2 moved it to chain 2 before E16 ran.

4. Release runs S34 and S35
===========================

S34, the first release run of 1.5 (commit 571adb8), built release 1.4
again, whose final DEF equals S33's byte for byte, signed it off
(``SIGNOFF PASS lkc: 29 passed``) and passed every project check on it.
It then stopped in the build of the change: the rule for the change's
``final.gds`` in ``flow/eco_reset.mk`` replaced the stage's own rule in
the sub-make that runs the stage, which then called itself (673 levels
when it was stopped). The build now reaches the stage through a marker
target, and trial E19 ran ``make signoff-eco`` with it on S34's release
1.4 database: every step ran and every project check of the change
passed (design review, case P6).

S35 was one ``make -k signoff ROUTE_THREADS=8 SIGNOFF_FLAGS=--record
RUN_NAME=S35`` from a clean checkout of commit 16f57ba  in an empty
build folder, in 119 minutes. It built release 1.4 again,
whose final DEF equals S33's byte for byte, and signed it off:

::

   SIGNOFF PASS lkc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check on release 1.4's database passed, the four-state
check on its routed netlist among them. The run then synthesized the
patched RTL, made the change on release 1.4's final database, wrote the
views of release 1.5 and signed the change off with its own
configuration:

::

   SIGNOFF PASS lkc_eco_reset: 31 passed; not applicable: levels, faults, record

Every project check on the changed database and netlist passed: the
floorplan, reserved tracks, clock tree, scan chains (665, 665, 665, 664,
664 and 664 flops in the core chains), scan shift on the changed
netlist, the four-state check on the changed netlist, spares, the exit
report, the read-back of every view and the comparison of the timing
models with the flat block. ``--release`` on the results of each
configuration gave:

::

   SIGNOFF PASS lkc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lkc_eco_reset: 32 passed; not applicable: levels, faults

5. The change
=============

The change stage's report gives the figures below.

.. table:: The change of release 1.5 in run S35

   ============================================ ===================================
   Figure                                       Value
   ============================================ ===================================
   cells added, removed, resized, moved         0, 0, 0, 0
   nets rerouted (frozen check)                 13
   nets of the change list                      9, of them 2 new
   nets whose wires changed                     11, of them 4 outside the list
   setup WNS at slow, before and after (ns)     +0.52381, +0.52381
   hold WNS at fast, before and after (ns)      +0.07584, +0.07584
   workload power at typical, before/after      25.310, 25.311 mW
   latest core register, slow / fast            1.512 / 0.755 ns (both)
   run time                                     615 s: route 208, antenna 57,
                                                repair 238, min-area 43,
                                                finish 67, GDS 2
   ============================================ ===================================

The wires changed outside the change list are ``const_lo_1257`` and
``const_lo_1302``, which the router moved, and ``const_lo_61`` and
``net7395``, which the route repair round routed again, as in trial E15. The
minimum-area round kept the 40,157 patches of the start and patched no
new piece. ``scripts/duplicate_shapes.py`` counts no rectangle drawn
twice on Metal1 to Metal5 in the GDS of release 1.4 or of the change;
both hold the same 37 TopMetal1 supply pins twice on layer 126/0, which
the DEF-to-GDS map draws as pin and as shape.

The worst paths of the change are in "Worst paths, run S35", and the
layout picture with the changed nets marked is runs/lkc_routed.png.

6. What was not run or stays open
==================================

* Case P5 of the design review (an acknowledge cut short by a core
  reset) was found by reading and not reproduced in a simulation.
* The reset pulse points are not swept against the sample and ring
  clock edges, and a pulse during a ring packet, with an estimate read
  pending or on a stopped stream is not run.
* ``make lef-antenna-harness`` was run again on the abstract of release
  1.5 and still fails: the installed ``check_antennas`` reads 139.87 at
  ``scan_in[0]`` with and without the partial areas.
* The latency and clock power targets of release 1.4 stay missed; the
  change moves neither (1.512 and 0.755 ns, 6.65 mW).
