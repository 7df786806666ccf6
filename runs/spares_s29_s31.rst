.. ===========================================================================
.. spares_s29_s31.rst  record of the release 1.4 candidates
.. ===========================================================================

=====================================================
Runs S29 to S31, P2 to P5, W1 and E14: Spare Cells
=====================================================

1. Purpose
==========

Release 1.4 adds spare cells to the base layers (specification, section
7.1), a metal-only ECO stage on them, timing models that carry the
block's OCV and an abstract with the block's antenna metal. This record
gives the candidates that placed the spares, what their sign-off runs
found, the ECO trial and the checks of the new views. No release run
finished, and release 1.3 stays the release.

2. Placement of the spares
==========================

Six runs placed the spares. S29 and S30 ran to GDS and through the
whole sign-off run, P2 to P5 stopped at or were read at placement. Each
started from the synthesized netlist and floorplan of release 1.3.

.. table:: Placement attempts

   ===== ======== ============================================ ================================================
   Run   Commit   Spares                                       Result
   ===== ======== ============================================ ================================================
   S29   0718094  83 groups, placed after global placement,    12 of 42,782 cells without a complete group
                  legalized with the rest                      within 150 um (worst ``tie_hi_925``, 158.2 um);
                                                               groups spread over up to 93 um
   P2    632a3a0  88 groups, held through global placement     1 of 40,523 placed cells beyond reach
                  only                                         (``place6271``, 152.6 um); a group at the east
                                                               edge spread over 45 um
   P3    22d0e82  fixed from insertion                         detailed placement stopped: 107 spare cells on
                                                               the grid's upright Metal2 and Metal3 pieces
                                                               (DPL-0010, blocked layers)
   P4    b551d85  cells stepped past those pieces              buffer and mux of ``spare_g85`` outside the core
                                                               (GRT-0039)
   P5    4bcd000  lines that overrun their row start further   ``spare_g85_flop`` overlapped ``spare_g80_inv_b``
                  left                                         (DPL-0005)
   S30   cce452a  lines step past earlier groups too           every cell within 139.0 um of a complete group
   ===== ======== ============================================ ================================================

The spread in S29 and P2 came from the legalizer, which moves cells off
the grid's upright Metal2 and Metal3 pieces and out of the way of the
port and repair buffers. Fixing the spares at insertion moved that work
into the insertion step.

3. Candidates S29 and S30
=========================

Both ran ``make handoff`` with ``ROUTE_THREADS=8`` and then ``signoff
run signoff/lkc.toml`` without ``--record``. The table compares them
with release 1.3 (run S28) and with the targets of release 1.4.

.. table:: Candidates against release 1.3

   ===================================================== =========== =========== =========== ===========
   Figure                                                Target      S28         S29         S30
   ===================================================== =========== =========== =========== ===========
   setup WNS at slow (ns)                                >= +0.40    +0.487      +0.438      +0.524
   hold WNS at fast / typical / slow (ns)                >= 0        +0.092 /    +0.083 /    +0.076 /
                                                                     +0.210 /    +0.195 /    +0.173 /
                                                                     +0.215      +0.199      +0.198
   latest register or SRAM clock pin, slow (ns)          <= 1.50     1.414       1.515       1.512
   latest register or SRAM clock pin, fast (ns)          <= 0.727    0.686       0.718       0.755
   clock tree cells of the three clocks                  <= 700      664         675         676
   clock tree area (um2)                                 <= 14,000   13,229      13,581      13,857
   hold buffers                                          --          586         600         615
   clock network power, typical workload (mW)            <= 6.6      6.17        6.50        6.65
   total power, typical workload (mW)                    <= 25.6     24.32       25.13       25.31
   standard cells, logic                                 <= 42,725   42,425      42,453      42,434
   spare cells and tie cells of spares only              --          --          996 + 329   1,056 + 350
   standard-cell area, logic (um2)                       <= 646,726  641,726     642,312     642,379
   spare area (um2)                                      1 to 3%     --          16,393      17,389
   static IR drop, VSS (mV)                              --          6.94        6.75        6.81
   complete group within 150 um of every cell            all         --          12 missed   139.0 um
   sign-off run                                          PASS        PASS        FAIL        FAIL
   ===================================================== =========== =========== =========== ===========

The spare area is 2.6% of the standard-cell area of S30 (659,768 um2),
of which 14,849 um2 are the 1,056 spare cells and 2,540 um2 the 350 tie
cells that drive spare pins only. The spares' leakage is not separated
from the total (0.009 mW in both runs).

S29's sign-off run failed only ``rebuilt`` (the views of 1.3 were still
committed) and ``record`` (cell area and power above S28's recorded
figures, which a run with ``--record`` replaces). S30's failed four
checks:

    FAIL  routing      5 of 6 items passed, 347 s
            fail rules/Metal_Spacing/Metal2: 5 in .../routing/violations.txt: const_lo_325 at 1437.120 939.308 um, ...
    FAIL  drc          3 of 4 items passed, 1385 s
            fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (1242.34, 630.23) in lkc, (1437.04, 939.31) in lkc
    FAIL  parasitics   0 of 3 items passed, 117 s
            fail slow_1p08V_125C: 2 of 42979 loaded nets have no or partial parasitics (unrouted or open?): const_lo_268, const_lo_9
    SIGNOFF FAIL lkc (not signed off): 27 passed; failed: routing, drc, parasitics, record

The routing and DRC faults are two shapes of the detailed router that
its own check passes and the route repair stage's finder does not know.
On ``const_lo_325`` a Metal2 wire steps 0.04 um off its track for 0.42 um
and comes back, and on ``net6626`` a Metal2 wire runs 0.005 um beside its
track for 0.42 um before it turns. The parasitics fault is a wire graph
that the extraction reads as open. On ``const_lo_268`` the tie cell's
Metal2 path ends at (1647.36, 833.70) um, and another path of the net
crosses that point on Metal2 without a junction, so the extracted net
holds two parts with no resistor between them (``*20054:6`` alone on the
tie output). LVS, which reads the shapes, passed. ``const_lo_9`` is of
the same kind by its report. All three nets belong to spare groups or
lie beside them.

4. Clock latency
================

Both candidates miss the latency targets of release 1.4 at slow, and S30
also at fast. The tree has the same six levels and masters as in S28.
The 88 spare flops are sinks of the core tree, and the leaf level has 511
buffers against 500. The latest register is ``code_word[22]`` of the
table access against ``code_word[23]`` in S28. Its branch arrives
0.06 ns later from level 4 on (level 4 inputs 0.626 to 0.738 ns against
0.617 to 0.705 ns, 443 um more Metal4 at level 4), and its leaf buffer
(``clkbuf_core_1_152``, ``sg13g2_buf_16``) drives 0.169 pF with 0.050 ns
of wire to the register, where S28's drove 0.040 pF. The cause of the
longer branch, in the placement of the table access next to the fixed
spare groups, was not analysed further. Two attempts stand (S29 and
S30), with the tree builder held as release 1.3 has it.

5. Runs W1 and S31
=====================

W1 ran the finish stage again on S30's minimum-area database from a
working copy of commit 33e559c, with a step that moved every run of
off-track points within 0.05 um of the wire's track, followed by another
point of the same path, back onto the track (92 runs in the whole
block), and then the routing, parasitics and DRC checks of the sign-off
run. The two shapes of S30 were gone, and four new markers stood on
nets whose runs the step had moved:

    FAIL  routing      5 of 6 items passed, 200 s
            fail rules/Metal_Spacing/Metal2: 4 in .../routing/violations.txt: net10091 at 1000.803 250.553 um, net9623 at 138.722 312.668 um, u_fft.twiddle2_re[5] at 641.277 814.148 um and 1 more

Most of the runs that the router leaves off the track are clean as
routed, and moving them breaks the spacing to the shapes beside them,
so the step was not kept. A fix must find the two kinds of shape that
fail, as the route repair stage's finder does for its known kinds, and
route those nets again or close them one at a time. The DRC check of W1
was stopped with its result not known.

S31 was the release run of commit d90d5d3, which holds S30's views. It
was stopped during placement once S30's sign-off run showed the faults
above, which S31 would have repeated.

The routed layout of S30 is in runs/ (``lkc_s30_routed.png``).

6. Views
========

The timing models were checked against the flat block by ``make
model-compare`` on S28's database and on S30's. On S28's, every one of
the 104 signal ports of each mode lies within the band (setup at slow
worst -6.9 ps at ``scan_in[5]``, hold at fast worst +3.8 ps at
``scan_in[5]``), and ``make model-compare-selftest`` fails the nominal
models on 99 to 102 ports of each run. The first version of the
comparison read the flat block's budgets from ``constraints/func.sdc``,
whose mean register arrival at fast picked other registers than the
hand-off constraints resolved at slow, and 12 ports came out 10.2 to
13.2 ps optimistic at fast. Both sides now read the hand-off
constraints. On S30's database every port lies within the band, with
the largest differences -0.0031 ns (func setup at slow,
``ring_out_data[2]``), -0.0060 ns (shift setup at slow, ``rst_core_n``)
and -0.0025 ns (hold at fast in both modes, ``ring_node_id[3]``), and
the self-test fails the nominal models. The read-back of every view of
S30 passed (``make handoff-readback``).

.. table:: Model against flat block, candidate S30

   ===== ====== ===== ===== ======================= ================ =======
   Mode  Corner Check Ports Largest difference (ns) Port             Outside
   ===== ====== ===== ===== ======================= ================ =======
   func  slow   setup 104   -0.0031                 ring_out_data[2] 0
   func  fast   hold  104   -0.0025                 ring_node_id[3]  0
   shift slow   setup 104   -0.0060                 rst_core_n       0
   shift fast   hold  104   -0.0025                 ring_node_id[3]  0
   ===== ====== ===== ===== ======================= ================ =======

The abstract's partial metal and cut areas were written for all 107
signal pins. ``make lef-antenna-harness`` shows that the installed
OpenROAD's ``check_antennas`` does not read them: with a 93.22 um Metal4
wire into ``scan_in[7]`` (gate area 0.1092 um2, Metal4 partial area
6.3530 um2), the ratio was 170.92 with and without the partial areas,
against 229.09 expected with them and 229.08 with the block's metal
drawn as top wire. The harness fails, and the miss stands in
signoff/pending.

7. ECO trial E14
================

E14 ran the metal-only ECO stage on S29's final database (not a
release) with ``eco/trial_spares.eco``: six gates and one flop moved
onto spares of the same masters, in the FFT beside the west SRAMs
(``_61361_`` nor2 to ``spare_g18_nor_a``, ``_43596_`` nand2 to
``spare_g08_nand_a``), on the ``code_word`` to ``re_saved`` paths
(``_69549_`` nand2 to ``spare_g53_nand_a``, ``_69554_`` a21oi to
``spare_g53_aoi``) and in the ring node (``_79229_`` nand2 to
``spare_g41_nand_b``, ``_79173_`` inverter to ``spare_g43_inv_a``,
register ``u_ring_node.estimate_re[3]`` to ``spare_g47_flop``). The group
numbers are those of S29, and the list must be picked again on a release
database.

.. table:: ECO trial E14 on S29

   ============================================ ================= =================
   Figure                                       S29               E14
   ============================================ ================= =================
   cells added, removed, resized, moved         --                0, 0, 0, 0
   nets rerouted (frozen check)                 --                32
   nets whose wires changed outside the list    --                0
   setup slack, sign-off (ns)                   +0.43808          +0.43811
   hold slack, sign-off (ns)                    +0.08334          +0.08334
   power of the workload (mW)                   25.128            25.128
   run time of the stage (min)                  --                15.6
   ============================================ ================= =================

The stage took 363 s for the edits and their route (286 s of detailed
route), 78 s for antennas, 374 s for route repair, 44 s for minimum
area, 72 s to finish and 5 s for the GDS. The sign-off run of the
trial's configuration gave ``frozen`` 13 of 13 items, and every other
check passed except ``record``, which fails for want of a recorded row
of the trial's configuration. Two weaknesses were found. The router's
checker misread the extracted database (2,186 markers in one 100 um
window), so the stage writes every wire again as separate paths before
it routes. The minimum-area stage, started from a patched database, did
not recognise the existing patches and added 39,633 again, which leaves
duplicate rectangles in the database with the same geometry. (Correction
from release 1.5: the GDS of E14 holds no rectangle twice on Metal1 to
Metal5 by ``scripts/duplicate_shapes.py``, because extraction drops a
wire's rectangles before the stage adds its own, so the 39,633 were new
patches in place of dropped ones.)
