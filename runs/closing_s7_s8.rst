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
