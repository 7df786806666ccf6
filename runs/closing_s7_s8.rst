.. ===========================================================================
.. closing_s7_s8.rst  closure of the open classes, runs S7 and S8
.. ===========================================================================

=====================================================
Runs S7 and S8: Closure of the Open Classes
=====================================================

Run S6 (commit d6421ea) left four classes open: 13 minimum-area pieces
that the patch stage could not mend, one clock trunk with Metal3 jogs
after an antenna round, the Metal1 rails of the edge rows outside the
outline, and the planning windows of the SRAM lead and the density. The
insertion delay was also given twice, as 2.119 ns by the clock tree check
and as 1.777 ns by the slow timing model. Each class was first taken apart
on copies of run S6's databases (trials E1 to E6, below), then fixed in the
flow. Run S7 was the first whole pass with the fixes, and run S8 is the
closing run.

1. Minimum-area pieces
======================

The kit's technology LEF gives Metal2 to Metal5 an area rule of 0.144 um2,
and the router reads it, as its constraint report shows:

::

   Routing layer Metal2.
   Spacing table
   Spacing table PRL
   Area 144000
   Width 200

The router mends a minimum-area miss only with patch rectangles in a net's
wire. Run S6's routed database holds none (no ``RECT`` in the nets of its
DEF), the last pass of its detailed route reported no violation, and the
router's checker run alone (``drt::check_drc``) over a 100 by 100 um
window of run S8's full route marks none either, while the patch stage
finds about 48,000 pads of stacked vias under the minimum on Metal2 to
Metal4. The router's minimum-area check passes over any polygon with an
edge that it takes as fixed, and why it counts these pads so was not
found.

The patch stage mends all but a few pieces where the wires of other nets
leave no room. Those nets are now routed again in a session of their own
(``flow/min_area_reroute.tcl``) and patched again, for up to three rounds.
Three things were learnt on the way.

* The router misreads a database that was extracted before it was
  written. On run S6's route database (written after extraction), a
  reroute in a new session reported 34 wires that it cannot read and then
  ended without a message (trials E2 and E5), as the repair attempt of
  run D1 did:

  ::

     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1740.48, 1018.92)
                      end=(1741.2, 1020.73), layer Metal2 on net net14876

  The wire in the database is orthogonal, a wrong-way jog of 0.72 um
  followed by a point with an extension at an SRAM pin. With those wires
  split into two paths at the turn (``flow/route_wires.tcl``), the reroute
  of run S8's first antenna-round database read every wire but started
  from 328,826 violations (trial E8). The router's checker found 1,597
  shorts, 116 spacing and 1,016 minimum-area violations in a 100 by
  100 um window of that database, and none in the same window of the full
  route before it. Extracting that full route and writing it again (trial
  E10) gave exactly the same 2,729 violations, so extraction is the
  cause. The antenna rounds now write their database before extraction.
  Run S7 had stopped in its second antenna round on the same error, and
  run S8 in its first reroute.
* Each reroute starts from the unpatched database of its round, so that
  the router sees only wires that it wrote itself, and the patches are
  made again after it. A reroute of S6's patched database (trial E2b)
  started from 271,634 violations, which the extraction alone explains,
  so whether the router also misreads the patch rectangles was not
  found.
* The patch stage did not see its own patches, which are rectangles of
  the wire that the path iterator skips, so a second pass would have
  patched every piece twice. It now decodes them as well (trial E3: a
  second pass on S6's patched database found 0 pieces to patch besides
  the 13).

2. Clock trunk jogs
===================

No trunk net breaks an antenna rule. The six nets that fail after the
full route of trial E1 (a new route of S6's global route) are signal
nets and one leaf net of the ring clock. Trial E4 ran the first antenna
round on E1's database in a session of its own and left every trunk on
Metal4 and Metal5. Trial E6 ran the second round and brought back S6's
jogs exactly:

::

   clock trunk nets                            306
   wire segments below the clock layers          2
     clknet_6_59_0_clk_core_regs Metal3 1737120 640920 1738560 640920
     clknet_6_59_0_clk_core_regs Metal3 1684800 621600 1686240 621600

The second round placed a diode for net15431 at (1640.2, 635.0) um,
beside the leaf buffer clkbuf_leaf_167 at the end of that trunk, and no
instance moved in the legalization. The router then repaired the space
round the new diode, took the trunk's wires up in that region and routed
them again with Metal3 jogs at two leaf buffer pins. The cause is
therefore the router's repair round a new diode, not an antenna need of
the trunk. Each antenna round now runs in a session of its own
(``flow/antenna.tcl``), with the trunks held as fixed wires through its
route as in the full pass, and the stage stops on any trunk wire below
Metal4. The rounds also add diodes with a ratio margin of 30%, as the
global-route repair does, so that a round leaves fewer nets for the next.

3. Rails and wells at the outline
=================================

The rows of runs S1 to S6 filled the die, so the Metal1 rails of the top
and bottom rows reached 0.22 um past the north and south edges, the
abstract's obstructions with them, and the wells of the cells at the row
ends 0.24 um past the west and east edges (the top cell box of S6's GDS
was (-0.24, -0.22; 1857.36, 1160.85) um). The core now starts one row
inside the north and south edges and one site inside the west and east
edges. The floorplan check gained a test that every row, supply shape and
placed instance lies inside the die, which fails on S6's final database:

::

   FAIL  18 rows, supply shapes or instances reach outside the die, first: VSS shape at 1051.58 -0.14 um

.. table:: Outline and core before and after

   ================================ ==================== ====================
   Figure                           Run S6               Run S8
   ================================ ==================== ====================
   die                              1,857.12 x 1,160.46  1,857.12 x 1,160.46
   core                             1,857.12 x 1,160.46  1,856.16 x 1,152.90
   rows                             307                  305
   utilization at the floorplan     51.8%                52.2%
   rows outside the halos (um2)     1,434,740            1,419,594
   cell density there, floorplan    0.441                0.445
   ================================ ==================== ====================

4. SRAM lead and density
========================

Both windows were planning figures. The specification now derives the
least SRAM lead from the slacks that run S6 measured at every SRAM pin at
both corners (section 8 of the specification): 0.36 ns at the slow
corner, which keeps 0.1 ns of hold slack at every SRAM input, with no
bound from above below the insertion delay. The density outside the halos
is held to 0.55, the floorplan's 0.445 grown by the 20% that the tree and
repairs added in S6, with 5 points of margin (section 7). The clock tree
check and the floorplan check hold these figures.

5. Insertion delay
==================

The slow model gave the core clock tree as 1.777 ns and the clock tree
check 2.119 ns for the same tree of S6. Both read the same corner
parasitics and count the same 4,000 sinks, and the latest sink is the same
register. The difference is in the constraints that the check read as
they are:

.. table:: Insertion delay of run S6, from the check's setting to the model's (ns)

   ================================================ ======== ========
   Setting                                          Slow     Fast
   ================================================ ======== ========
   functional constraints (5% late derate, buf_4)   2.119    1.001
   without the late derate                          2.018    0.953
   without the driving cell on clk_core             1.777    0.880
   model's max_clock_tree_path (rise)               1.777    0.880
   ================================================ ======== ========

The figure is now defined once, from an ideal edge at ``clk_core``
without OCV derates, and the check measures it so. The SoC's own driver
and derates act on the model at the top, so counting them inside the
block as well would count them twice. ``make handoff-readback`` holds
every model's latency to the database's figure within 2 ps, and fails on
a slow model whose latency is set to 2.119 ns.

6. Instances
============

``make instance-count`` gives the count by kind from the placed database.
The specification (section 1) now states the planned size from it: 43,199
instances at the floorplan and 51,420 placed in S6, of which 5,239 are
tie cells (3,948 on the reset pins of flops without a reset) and about
27,100 lie in the fan-in of the five complex multipliers' registers.

7. Tests
========

The table-access branch that the bench never reached (a stopped-stream
Cinv write whose word is still at the SRAM pins when the stream
restarts) is now reached by a final phase of the table_traffic run, which
sweeps the restart one sample period at a time. Branch coverage is 100%
(409 of 409) and line coverage 100% (847 of 847). The same-word assertion
of ``lkc_sram_2p`` starts at the first edge after the core reset, so it no
longer fires from an all-ones start, and every run passes from all-ones
and random starts. It takes the core reset as a new port, which leaves
the synthesized netlist unchanged (87,458 cells and 4,423 flops).

The survivors of the mutants check stay survivors, each with its reason
in the design review (cases M1 to M3). The kit's SRAM model cannot be made
to return an unknown word for a same-word access in the mutants check,
which reads the RTL without simulation-only code. Run misplaced_start now
brings both ports of a delay SRAM onto one word, and with mutant M1 the
same-word assertion stops that run. The new reset port moved the
mutants' draw, which now takes a third survivor (M3, the test-mode
select of the core reset synchroniser inverted).
