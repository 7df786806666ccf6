.. ===========================================================================
.. closing_s7_s11.rst  closure of the open classes, runs S7 to S11
.. ===========================================================================

=====================================================
Runs S7 to S11: Closure of the Open Classes
=====================================================

Run S6 (commit d6421ea) left four classes open: 13 minimum-area pieces
that the patch stage could not mend, one clock trunk with Metal3 jogs
after an antenna round, the Metal1 rails of the edge rows outside the
outline, and the planning windows of the SRAM lead and the density. The
insertion delay was also given twice, as 2.119 ns by the clock tree check
and as 1.777 ns by the slow timing model. Each class was first taken apart
on copies of run S6's databases (trials E1 to E6, below), then fixed in the
flow. Run S7 was the first whole pass with the fixes. Runs S8 to S10
closed the minimum-area class (section 8), and run S11 is the closing
run, a whole ``make signoff`` from a clean checkout and an empty build
folder (section 9).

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
leave no room. Those nets, and the signal nets whose wires block their
patches, are now routed again in a session of their own
(``flow/min_area_reroute.tcl``) and patched again, for up to four rounds.
Four things were learnt on the way.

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

* The patch stage's spacing test grew each patch by the spacing on all
  sides and failed any shape of another net inside that box. That is
  stricter than the rule at a corner, where the rule measures the
  distance corner to corner: two pads of nets _037531_ and _037537_,
  0.23 um apart diagonally against 0.21 um, could never be patched, and
  the same four pieces stayed through three rounds of run S8. The test
  now measures the corner distance, and patches across the layer
  direction are tried after those along it (section 8).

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
   Figure                           Run S6               Run S11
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

8. Runs S8 to S10: the last minimum-area pieces and TopMetal1 ends
==================================================================

Run S8 (commit 5130edb) routed and passed its first antenna round with
no antenna net left (setup WNS +0.080 ns, hold +0.050 ns at fast). Its
patch stage left 24 pieces in the first round, and its reroutes brought
them to 4, the same four in the second and third rounds:
``_020699_``, ``_037531_``, ``_037537_`` and ``_081190_``. The pair
``_037531_`` and ``_037537_`` are two pads 0.23 um apart corner to corner,
which the spacing box of the patch stage counted as a violation on any
patch of either (section 1). The machine then stopped, and run S8 ended
there.

Run S9 (commit b37bbbd) built everything again and tried patches across
the layer direction as well, with the spacing tested only on the parts of
a patch beyond its piece. The test then passed over shapes of the piece's
own net that lie beside those parts but do not touch them, and failed
the patch on them. Its first patch round left 503 pieces, and four rounds
left 282:

::

   Metal2 pieces under min area        42452
   Metal2 pieces patched               42084
   Metal3 pieces under min area         5507
   Metal3 pieces patched                5372
   pieces left without a patch           503

Its sign-off run gave SIGNOFF FAIL with 292 DRC markers (157 M2.d, 125
M3.d, 2 M2.b, 8 TM1.a). The routing check found the same minimum-area
pieces and one Metal2 spacing violation between ``_080248_`` and
``_080250_`` at (949.74, 375.27) um, where a patch tested only on its
parts came too near a neighbour; the same piece of ``_080248_`` is the
one that the corrected stage leaves for a reroute in S10 and S11. The
other checks of the layout (opens, shorts, LVS, antenna, IR) passed.
Trial E12 ran the patch stage of commit 5d5d243 on S9's route database:
the whole patch is tested again, with the spacing measured corner to
corner, and the first round left one piece.

Run S10 (commit 5d5d243) reused S9's databases up to the route, whose
inputs had not changed, and ran the minimum-area stage and everything
after it:

::

   8_1_patch_1   pieces left without a patch      1
                 _080248_ Metal2 at 949.340 375.335 um
   8_1_reroute_1 nets routed again: 2   [INFO DRT-0199] Number of violations = 0.
                 [INFO ANT-0002] Found 0 net violations.
   8_1_patch_2   pieces left without a patch      0

Its sign-off run gave routing clean (0 violations, 0 shorts, 0 opens)
and eight DRC markers of one new kind, which S9 had shown as well:

::

   rule/TM1.a fail 8 of '5.22. TM1.a: Min. TopMetal1 width: 1.64 um.' at
              (756.48, 3.50) in lkc, (854.88, 3.50) in lkc, (953.28, 3.50) in lkc and 5 more

Four lie at the bottom of VSS straps and four at the top of VDD straps.
Since the core starts one row inside the die, pdngen ended each
TopMetal1 strap half a rail past the core (y = 3.56 and 1,156.90 um),
and the TopVia1 pad of the outer rows' rail stacks, 1.5 um square,
reached 0.11 um below the strap end (3.45 um) and 0.53 um above the top
one, leaving slivers of TopMetal1 narrower than the rule. The straps now
run the full height of the die (commit 09cdedc), as they did in S6,
where the core filled the die. Every project check passed on S10's final
database, and the routing check asked for the pending row to be removed.

Trial E13 extended the straps on a copy of S10's final database and
wrote the abstract from it, which gave the committed abstract of the
release run before that run: only the supply pin rectangles changed.
The abstract's pins also gained antenna figures (commit f6b6646), so
that the SoC's router can repair its own wires into the block.

9. Runs S11 and S12: the closing and release run
=================================================

Run S11 is one ``make -k signoff ROUTE_THREADS=8`` from a clean checkout
of commit f6b6646 beside the lock, in an empty build folder. It built
synthesis, every stage to GDS and the hand-off views, ran the whole
``signoff run signoff/lkc.toml`` in both modes at the slow, typical and
fast corners, and then the project's own checks, the exit report and the
read-back of every view. It took 59 minutes: 32 to GDS, 2 for the views, 21 for the sign-off run and 4 for the checks.

Its sign-off run found every check passing but ``rebuilt``: the timing
models that it built differed from the committed ones (written in run
S10) in the pin capacitance of three pins on the south edge, by up to 3%:

::

   fail views/lkc_slow.lib: 2 entries differ from build/lkc/handoff/lkc_slow.lib:
        lkc/scan_en/capacitance (0.0058 against 0.0059), lkc/bus/scan_out[4]/capacitance (0.0427 against 0.0439)
   SIGNOFF FAIL lkc (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, faults

The only flow change between runs S10 and S11 is the full height of the
TopMetal1 straps, which now reach over the south pin region; the wires
of the two runs were not compared. The abstract that trial E13 had
predicted was equal to S11's. The six models of S11 were committed
(commit 88d27e9), and run S12 is ``make -k signoff`` again in S11's
checkout and build folder after a pull of that commit. Since no input of
any stage had changed, it rebuilt nothing and ran the whole sign-off run,
the project's checks, the exit report and the read-back again on S11's
databases. The release figures are S11's databases judged by S12:

::

   SIGNOFF PASS lkc: 31 passed; not applicable: frozen, levels, faults

The pending list was empty. The route stage and the minimum-area stage
of S11 gave:

::

   8_route_round_1   setup WNS, slow 0.080 ns   hold WNS, fast 0.050 ns   antenna nets 0
   8_1_patch_1       pieces left without a patch 1 (_080248_ Metal2 at 949.340 375.335 um)
   8_1_reroute_1     nets routed again: 2, Number of violations = 0, Found 0 net violations
   8_1_patch_2       pieces left without a patch 0

The project's checks on S11's final database, as run by S12:

::

   ok    utilization 0.522 (cells without padding and macros over the core)
   ok    every row, supply shape and instance inside the die
   ok    density outside the halos 0.541, 0.552 with padding
   FLOORPLAN CHECK PASSED
   PASS reserved Metal5 tracks
   ok    SRAM lead at slow 0.384 ns, u_canceller.u_table_access.u_estimate_im.u_macro/B_CLK
   ok    core insertion delay at slow 1.611 ns over 4000 sinks
   ok    core insertion delay at fast 0.768 ns over 4000 sinks
   ok    clk_core trunk on Metal4 and Metal5 over 281 nets
   ok    clk_smp trunk on Metal4 and Metal5 over 13 nets
   ok    clk_ring trunk on Metal4 and Metal5 over 32 nets
   clock tree check passed
   scan chains pass
   SCAN SHIFT PASS
   FOUR-STATE PASS

The exit report (``make exit-report``):

::

   Check    Result Figures
   trunks   PASS   0 of 326 clock trunk nets have wires below Metal4 (0 segments)
   tracks   PASS   0 of 22656 Metal5 shapes on or beside 554 reserved tracks, 0 tracks without router blockage
   padding  PASS   4497 cells with six or more signal pins have one free site on each side
   EXIT REPORT PASSED

``make exit-report-selftest`` on S11's final database wrote three bad
copies, each with one object changed (a Metal3 segment on ``clk_core``,
a Metal5 wire of ``bin_valid`` on the reserved track at y = 579.6 um, and
the flop ``u_fft.u_twiddle1.coefficient_re[7]`` moved against its
neighbour), and the report failed on each, naming the object:

::

   trunks   FAIL   1 of 326 clock trunk nets have wires below Metal4 (1 segments)
   tracks   FAIL   1 of 22657 Metal5 shapes on or beside 554 reserved tracks, 0 tracks without router blockage
   padding  FAIL   1 of 4497 padded cells have a neighbour closer than one site
   exit report fails on every bad input

The read-back of the views (``make handoff-readback``) passed for the
abstract, each of the six models and the GDS:

::

   ok    abstract size 1857.120 by 1160.460 equals the die
   ok    55 inputs carry a gate area and 52 outputs a diffusion area
   ok    VDD (POWER) has 19 TopMetal1 straps, 19 of them the full height
   ok    all 554 reserved Metal5 tracks are open in the abstract
   read-back lef passed
   ok    clk_core rise latency in the model 1.065 to 1.611 ns, database 1.065 to 1.611 ns   (lkc_slow.lib)
   ok    clk_core rise latency in the model 0.498 to 0.768 ns, database 0.498 to 0.768 ns   (lkc_fast.lib)
   read-back model passed   (six times)
   ok    outline on 189/4 equals the LEF size 1857.12 by 1160.46
   ok    145 pin shapes of 109 LEF pins found with their labels
   read-back gds passed
   ok    each corner takes its own model, clock to bin_valid 2.121 ns slow and 0.948 ns fast

The release run, ``signoff run signoff/lkc.toml --release`` on the same
results with its own output folder, gave:

::

   PASS  drc          3 of 3 items passed, 320 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS lkc: 31 passed; not applicable: frozen, levels, faults

The kit's extra rules that the release run left out ran in S12, whose
DRC ran all 862 rules with no marker.

.. table:: Run S6 against runs S11 and S12

   ============================================ ==================== ====================
   Figure                                       Run S6               Runs S11 and S12
   ============================================ ==================== ====================
   verdict                                      SIGNOFF FAIL         SIGNOFF PASS
   pending rows                                 4                    0
   DRC markers                                  13 (M2.d, M3.d)      0
   router violations                            0                    0
   trunk nets with wires below Metal4           1 of 306             0 of 326
   setup WNS, slow (ns)                         +0.138               +0.095
   hold WNS, fast (ns)                          +0.059               +0.055
   core insertion delay, slow and fast (ns)     2.119, 1.001         1.611, 0.768
   least SRAM lead at slow (ns)                 0.384                0.384
   density outside the halos                    0.531                0.541
   static IR drop, worst (VDD)                  0.76%                0.55%
   standard cells, filler not counted           54,296               54,610
   clock slew at typical (ps)                   70.0                 64.7
   ============================================ ==================== ====================

The insertion delay of S6 in this table is the figure of that run's
check, with the late derate and the port's driving cell; S11's is the
figure defined in section 5, from an ideal edge.

10. Run S13: the release in one command
=======================================

Run S13 is one ``make -k signoff ROUTE_THREADS=8`` from a clean checkout
of the tag ``v1.0`` (commit 5f2fd8e) in an empty build folder beside the
lock. It took 56 minutes and gave:

::

   SIGNOFF PASS lkc: 31 passed; not applicable: frozen, levels, faults
   FLOORPLAN CHECK PASSED
   PASS reserved Metal5 tracks
   clock tree check passed
   scan chains pass
   SCAN SHIFT PASS
   FOUR-STATE PASS
   EXIT REPORT PASSED
   read-back lef passed
   read-back gds passed

Its ``record`` and ``rebuilt`` checks passed, so its figures lie within
2% of the recorded ones and its views equal the committed views.
