.. ===========================================================================
.. area_a0_a4.rst  record of the area recovery runs A0 to A4
.. ===========================================================================

=============================
Runs A0 to A4: Area recovery
=============================

1. Purpose
==========

Release 1.0.1 (commit b0679ac, run S15) holds 51,459 instances after
placement and 54,610 standard cells after routing, against a planned
33,000, on an outline of 2.155 mm2. These runs measure where the area
goes, state the saving expected from each change before it was tried,
and measure each change at synthesis and at placement on the 1.0.1
outline. Only changes that paid for themselves went into the release
run, and all of them went in together.

2. Budget of run S15
====================

The counts come from ``make instance-count`` on the floorplan and placed
databases of run S15. The floorplan stage removes the buffers of ABC
before the area is taken, and counts each flop at the area of its scan
twin for the utilization, so its standard-cell area is 632,407 um2 while
the table below gives the flops at their plain area.

.. table:: Instances and cell area of run S15 by kind

   ================================== ========= ========== ========= ==========
   Kind                               Floorplan Floorplan  Placed    Placed
                                                area (um2)           area (um2)
   ================================== ========= ========== ========= ==========
   flops                              4,423     216,678    4,423     280,878
   clock gates                        21        648        21        648
   tie cells                          2         15         5,239     38,023
   buffers and inverters of synthesis 4,475     26,739     4,475     26,739
   port buffers                       0         0          85        617
   repair buffers                     0         0          2,937     23,493
   other logic                        34,272    324,128    34,272    324,132
   SRAM macros                        6         484,044    6         484,044
   total                              43,199    1,052,250  51,459    1,178,596
   ================================== ========= ========== ========= ==========

The five complex multipliers are flat after synthesis, so each is counted
as the combinational fan-in of its registers, back to any register, macro
or port. Their cones hold 25,479 cells and 231,153 um2 at the floorplan,
74% of the logic that is neither a flop nor a buffer.

.. table:: Multiplier cones of run S15 at the floorplan

   ============================== ================ ======= ===========
   Instance                       Widths (A x B)   Cells   Area (um2)
   ============================== ================ ======= ===========
   u_fft.u_twiddle1.u_multiplier  12 x 12          4,204   37,711
   u_fft.u_twiddle2.u_multiplier  12 x 12          4,222   37,836
   u_fft.u_twiddle3.u_multiplier  12 x 12          3,971   35,842
   u_canceller.u_inverse          12 x 16          5,654   51,545
   u_canceller.u_leakage          16 x 16          7,428   68,220
   ============================== ================ ======= ===========

3. Expected savings
===================

The following savings were stated before each change was tried.

Tie cells. Every kit flop has a reset pin, so each of the 3,948 flops
without a reset gets a constant on RESET_B, and the SRAMs have 1,274
constant pins. ``repair_tie_fanout`` gives each constant pin a tie cell of
its own (7.26 um2). Shared at the kit's default fanout limit of 8, at
least 655 tie cells are needed, and some more where the distance limit
splits a group. Expected: about 4,400 fewer instances and about
32,000 um2 less at placement. Nothing changes at the floorplan, where the
outline is taken.

Complex multipliers. Each product x*y is 2 x B + 2 rows of AND terms
into a 3:2 carry-save tree. Radix-4 Booth recoding of B gives B/2 rows of
A + 1 bits with a select and a negation per bit. Expected: about 30% of
the cones, about 7,500 cells and 70,000 um2 at the floorplan, and the end
of the inverted operand nets (``~b_im``) that fan out to every row.

Repair buffers. Of the 2,937 buffers that timing-driven global placement
leaves, 2,198 sit in the trees of 703 nets with more than 8 loads, whose
least count at a fanout of 8 is 1,828. 739 sit on nets with at most 8
loads: 107 on nets over 300 um long (SRAM address and data nets that reach
both estimate macros, north and south) and 598 on short nets, put in for
setup timing. The largest tree (96 buffers) is on ``fifo_valid``, the
step of the FFT, which reaches 602 pins. About 300 of them are the hold
multiplexers of the three twiddle multipliers' registers, which run on
the ungated clock with ``enable = step``, while every other FFT register
is on a gated clock. 226 of the fanout nets are driven by inverters, mostly
the complemented operand of the real part's second product. Expected: the
twiddle registers on the stage's gated clock remove about 300 multiplexers
(about 5,000 um2) and about 45 buffers, and Booth removes most of the
inverted operand trees, about 600 buffers in all.

4. Runs
=======

A0 is run S15. A1 ran the placement stage with shared tie cells from
S15's database after global placement, and the whole placement stage from
S15's power grid database. A2 synthesized the Booth multiplier alone, A3
the twiddle registers on the gated clock alone (synthesis and floorplan
only), and A4 all three changes. A2 and A4 ran the stages from synthesis
to placement with a working copy of the floorplan script that reports the
utilization in the 1.0.1 outline instead of stopping outside 51% to 53%,
since the smaller netlists fill 49% of it. A2 placed with one tie cell per
pin. Global routing ran on each placed database with the route stage's
layer adjustments and no further repair. The runs used the working tree
that became commits 715db38 (the RTL) and f8fe5a9 (the flow), with two
differences: A1 and A4 shared the SRAM pins' tie cells too (SRAM pins
keep one tie cell each from run S17B on, "Runs S16 to S19: Release 1.1
Candidate"), and no tie cell was regrouped after legalization.

.. table:: Runs A0 to A4 on the 1.0.1 outline

   ===================================== =========== =========== =========== =========== ===========
   Figure                                A0 (S15)    A1 ties     A2 Booth    A3 gating   A4 all
   ===================================== =========== =========== =========== =========== ===========
   synthesis cells (with ABC buffers)    87,458      87,458      45,433      85,722      44,411
   synthesis area with macros (um2)      1,576,664   1,576,664   1,078,055   1,567,135   1,072,057
   floorplan instances                   43,199      43,199      35,731      42,331      34,821
   floorplan cell area (um2)             632,407     632,407     572,483     627,120     566,479
   utilization in the 1.0.1 outline      0.522       0.522       0.494       0.519       0.491
   placed instances                      51,459      46,988      43,725      --          38,183
   placed cell area (um2)                694,552     662,104     631,934     --          592,318
   tie cells                             5,239       768         5,245       --          766
   repair buffers                        2,937       2,937       2,660       --          2,504
   setup WNS, slow (ns)                  -0.015      -0.015      +0.070      --          +0.355
   setup TNS, slow (ns)                  -0.015      -0.015      0.000       --          0.000
   global-route overflow                 0           0           0           --          0
   global-route wirelength (m)           2.364       2.313       2.112       --          2.017
   ===================================== =========== =========== =========== =========== ===========

Placement figures are the placement stage's own, with scan flops, clock
gates, ideal clocks, 5% OCV and the setup uncertainty, at the slow corner
with estimated parasitics. The floorplan cell area counts flops as scan
flops and leaves out the SRAMs.

5. Findings
===========

Every change paid for itself. The tie cells saved 4,471 instances and
32,448 um2 at placement, about as expected, and nothing at the floorplan.
Booth saved 7,468 instances and 59,924 um2 at the floorplan, less than
the 70,000 um2 expected, and setup at placement went from -0.015 ns to
+0.070 ns. The
twiddle registers on the gated clock saved 868 instances and 5,287 um2.
Together the floorplan cell area fell by 65,928 um2 (10.4%), the placed
cell area by 102,234 um2 (14.7%), and the placed instances by 13,276.
The placement stage leaves 2,504 repair buffers, 433 fewer than in S15.
Of them, 2,145 are in trees of nets with more than 8 loads, whose least
count is 1,841 at the kit's fanout limit, 106 are on nets over 300 um
and 253 on shorter nets, against 598 in S15, since setup now has 0.355 ns
to spare at placement.

The remaining fanout trees belong to the multiplier operands (each
multiplicand bit reaches two Booth rows per product digit, 2 x B pins),
the Booth selects (A + 1 pins each), the 48-bit selects of the canceller
and the ring node, and the core and ring resets. Their count is set by
the fanout limit of 8 that the kit's Liberty gives every output, so a
planned tree for them would not use fewer buffers. It was not built.

6. Not done
===========

The tie counts of A1 and A4 include the sharing of SRAM pins, which was
dropped afterwards (1,274 SRAM pins, 184 to 194 tie cells when shared),
so the flow at commit f8fe5a9 places 1,902 tie cells and not about 770.
A1's count is from S15's database after global placement, so it shows
the tie cells alone and not their effect on global placement, which runs
before them. The unit figures of the Booth multiplier in section 2 of
the specification are from a standalone synthesis of the unit, and the
in-design figures from the cones above. No other source of area was
tried.
