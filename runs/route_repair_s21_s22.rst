.. ===========================================================================
.. route_repair_s21_s22.rst  record of runs S21 and S22
.. ===========================================================================

==================================
Runs S21 and S22: Route Repair
==================================

1. Run S21, the candidate built again
=====================================

The build folders of S19 were not kept, so run S21 built commit 2be5f13
again with ``make -k signoff ROUTE_THREADS=8`` in an empty build folder.
Its layout is S19's: setup +0.269 ns and hold +0.060 ns, the same one
antenna round, and the same two faults of the detailed router. The
sign-off run gave:

::

   OPEN  routing      5 of 7 items passed, 246 s
           fail rules/Metal_Spacing/Metal2: 2 in .../routing/violations.txt: u_canceller.u_table_access.pending_word[1] at 1072.757 311.835 um, ...
           fail rules/NS_Metal/Metal2: 1 in .../routing/violations.txt: const_hi_643 at 265.870 165.650 um
   OPEN  drc          3 of 5 items passed, 1150 s
           fail rule/M2.a: 2 of '5.17. M2.a: Min. Metal2 width: 0.2 μm.' at (265.87, 165.65) in lkc, (265.87, 165.65) in lkc
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1072.89, 311.84) in lkc
   SIGNOFF OPEN lkc (not signed off): 29 passed; open: routing, drc; not applicable: frozen, levels, faults

2. Cause
========

The router writes every segment of a net as a path of its own. Near the
Via1 landing of ``pending_word[1]`` its Metal2 segments run from
(1072.755, 311.985) up 0.075 um, right 0.045 um, down 0.075 um and right
0.035 um, so the wire turns back on itself within less than the 0.21 um
spacing of Metal2. On ``const_hi_643`` a vertical Metal2 segment starts
with a zero extension, ``( 265920 165600 0 ) ( * 182700 )``, at the point
where a horizontal segment of the same net turns into it. Drawn as
separate rectangles, neither wire has a notch or a narrow part, and the
router's checker passes both on its own database. Read back from DEF,
consecutive short segments are joined into one path (the GDS writer warns
"Joining path (or parts of it) because of short-edged begin or end
segments"), and the two wires break M2.b and M2.a. How each reader
forms the shapes was not traced further.

A new stage after the antenna rounds (``flow/route_repair.tcl``, with the
finder in ``flow/route_faults.tcl``) lists every wire on Metal2 to Metal5
with a jog shorter than the layer's spacing whose neighbours at both ends
leave on the same side, or with a zero extension at a turn, and routes
those nets again with the clock trunks fixed. A round is a session of its
own, and the rounds stop when none is left, when a round leaves as many
as it found, or after three rounds. ``make route-faults-selftest`` draws
both kinds on a new net and passes when the finder lists both. With the
finder's spacing test switched off on a copy, it failed:

::

   FAIL  fault finder missed a drawn turn_back
   make: *** [Makefile:157: route-faults-selftest] Error 1

3. Run S22, the repair on S21's route
=====================================

Run S22 copied S21's databases up to the antenna round into an empty
build folder and ran ``make -k signoff ROUTE_THREADS=8`` in the working
tree with the repair stage, as committed in 945433f. The first round found 23 wires in 22 nets and
left one, a jog of 0.175 um at a pin of ``_13903_`` at (649.265, 266.585)
um, which the router drew again the same way in the second round and
which breaks no rule. Both faults of S21 are gone, and slack did not
move.

.. table:: Runs S21 and S22

   =================================== ============== ==============
   Figure                              S21            S22
   =================================== ============== ==============
   Repair rounds                       --             2
   Wires found, first round            --             23
   Wires left                          --             1
   Setup WNS at slow (ns)              +0.269         +0.269
   Hold WNS at fast (ns)               +0.060         +0.060
   Sign-off routing, rule markers      3              0
   Sign-off DRC, rule markers          3              0
   =================================== ============== ==============

S22's sign-off run failed only on the two pending rows that no longer
had anything under them, which were then removed:

::

   FAIL  routing      6 of 7 items passed, 248 s
           fail pending/*: nothing fails under the pending row lkc:routing: remove the row
   FAIL  drc          3 of 4 items passed, 1195 s
           fail pending/*: nothing fails under the pending row lkc:drc: remove the row
   SIGNOFF FAIL lkc (not signed off): 29 passed; failed: routing, drc; not applicable: frozen, levels, faults

Every project check passed on S22's databases. Its Liberty views differ
from S19's in the last digit of some values (0.70230 against 0.70231 ns,
for example), and they are the ones committed with the repair stage.
S22 was not a build from a clean checkout, so the release run follows.
