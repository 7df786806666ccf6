.. ===========================================================================
.. integration.rst  integration notes for the SoC
.. ===========================================================================

=================================
Gangtok-LKC Integration Notes
=================================

1. Views
========

Release 1.8 is the release that the SoC takes. It is a new layout, in
the outline, pins and grid of release 1.7, of the RTL in which a table
access is acknowledged only for a service that was made across a core
reset (section 7 below, and section 2.2 of the Gangtok-LKC Block
Specification). Every figure in these notes comes from run S38, which
built release 1.8 and signed it off with one ``make -k signoff`` from a
clean checkout of commit 4e8687e in an empty build folder, unless
another run is named. The views of release 1.8 are those in ``views/``
at commit 4e8687e.

Section 9 gives what the SoC must change from release 1.7, section 10
what it changed from release 1.6, section 11 from release 1.5, section
12 from release 1.4 and section 13 from release 1.3. Section 14 gives
the spares and the metal-only change flow. Section 15 gives what release
1.3 changed from release 1.2, section 16 what release 1.2 changed from
release 1.1, and section 17 what release 1.1 changed from release 1.0.1.
The views of release 1.7 are those of commit 7c3994c, those of release
1.6 of eb61964, those of release 1.5 of
16f57ba, those of release 1.4 of f8298a4, those of release 1.3 of
b3a2302, those of release 1.2 of df72e8b, those of release 1.1 of
945433f, and those of release 1.0.1 of b0679ac.

The block is delivered as one hard macro, ``lkc``, placed four times in
the SoC. ``make handoff`` writes the views below from the routed database
into ``build/lkc/handoff/``. The text views are also kept in
``views/``, and the sign-off run (``signoff/lkc.toml``) compares the
committed ones with the views that it has just built.

.. table:: Hand-off views

   ===================== =========================================================================
   File                  Contents
   ===================== =========================================================================
   lkc.gds               layout, cells and SRAMs merged, filler included
   lkc.lef               abstract: outline, pins on their layers with antenna figures
                         (gate, diffusion, and the block's metal and cut area by layer),
                         obstructions inside the outline, reserved Metal5 tracks open,
                         TopMetal1 supply pins
   lkc_slow.lib          functional timing model at slow 1.08 V 125 C, max RC
   lkc_typ.lib           functional timing model at typical 1.2 V 25 C, nominal RC
   lkc_fast.lib          functional timing model at fast 1.32 V -40 C, min RC
   lkc_shift_slow.lib    scan shift timing model at slow, max RC
   lkc_shift_typ.lib     scan shift timing model at typical, nominal RC
   lkc_shift_fast.lib    scan shift timing model at fast, min RC
   lkc_func.sdc          constraints of the functional mode, port budgets resolved
   lkc_shift.sdc         constraints of the scan shift mode, port budgets resolved
   lkc_pins.txt          pin order: name, direction, edge, layer and centre of every signal pin
   lkc_scan.def          scan chains: ports, flop order with scan pins, shift clock and edge
   lkc_spares.txt        spare cells: name, master, place, orientation, free or used, and the net
                         on each input
   lkc.v                 final netlist
   lkc.spef              nominal parasitics; lkc_slow.spef and lkc_fast.spef scale capacitance
   ===================== =========================================================================

Each timing model is written in a session of its own with only its
corner's libraries loaded, because with several corners loaded the fast
model took the slow corner's clock-to-output delays. The functional models
are written with the functional constraints and the shift models with the
shift constraints. They differ mainly at the reset inputs, which reach the
flops directly through the synchroniser bypass in shift mode. Both kinds
name their cell ``lkc``, so the SoC times each mode in a session of its
own. With both kinds loaded in one OpenSTA session as scenes of two modes,
the shift scenes took the functional arcs. VDD and VSS are power and
ground pins of the models at the corner's voltage.

The models carry the clock tree in their arcs (``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock), with the insertion delay of
section 3. They are written without driving cells on the inputs, so the
SoC's own drivers time into the model's pin capacitance.

The models of release 1.3 were nominal at their corner: the SoC applied
its own OCV derates to their arcs as to any cell arc and took the setup
and hold checks as written, so the block's share of OCV on the boundary
paths (about 0.11 ns at slow and 0.05 ns at fast) was not in their
checks.

The models of release 1.4 carry the block's own OCV of 5%, as the block
is signed off with it. ``write_timing_model`` sets every derate aside while it times
the block, so each model is written nominal and then corrected in the
same session (``flow/model_ocv.tcl``). The setup and hold checks of every
input are replaced by the margins timed with the block's derates (late
1.05 on the data path and early 0.95 on the capture clock for setup, the
reverse for hold), taken at the transition of the budget's driver. A
Liberty arc holds one delay, so the clock-to-output arcs stay nominal, at
the budget's load, and the SoC applies the block's derates to them. The
reset inputs are budgeted without the clock latency, and their checks
leave it out too. The clock tree latencies stay nominal, as section 3
defines the insertion delay.

With those models the SoC follows one rule for each ``lkc`` instance. Its own OCV derates
must not act on the instance, and in their place it sets the block's:

.. code-block:: tcl

   set_timing_derate -cell_delay  -early 0.95 [get_cells u_lkc*]
   set_timing_derate -cell_delay  -late  1.05 [get_cells u_lkc*]
   set_timing_derate -cell_check  -early 1.0  [get_cells u_lkc*]
   set_timing_derate -cell_check  -late  1.0  [get_cells u_lkc*]

The SoC's derates then act on its own cells and nets up to the block's
pins, the block's derates on the model's clock-to-output arcs, and none
on the model's setup and hold checks, which already hold the block's
share. ``make model-compare`` times every signal port's worst boundary
path at slow (setup) and at fast (hold), in both modes, once through the
model in a top level that follows this rule with the hand-off
constraints, and once through the flat block with its extraction and
OCV. The model may be at most 10 ps optimistic and at most 50 ps
pessimistic at every port. The comparison fails on the nominal models
of release 1.3's kind (``make model-compare-selftest``). In S38 every
port was within the band. The model writer lists the checks of an input
against several clocks in an order of its own, which changed from one
session to the next, so the corrected models list each pin's timing
groups sorted by related pin and timing type.

Each signal pin of the abstract carries the antenna figures of its net
inside the block. Release 1.3 gives ``ANTENNAGATEAREA``
and ``ANTENNADIFFAREA`` only. In release 1.4 ``ANTENNAGATEAREA`` (under ``ANTENNAMODEL OXIDE1``)
sums the gate area of every cell input on the net, ``ANTENNADIFFAREA``
the diffusion area of every cell output and diode on it, and
``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` give the
block's own metal and cuts on the net by layer, measured on the routed
database (``flow/lef_antenna.tcl``). The kit rules the metal layers by
cumulative area ratio and the cut layers by area ratio, with no
side-area rule, so the metal figure is the drawn top area of the net's
wires, via enclosures, patches and cell pin shapes without the pin shape
itself, and the cut figure is the area of every cut. Every piece of the
net on a layer is counted, also one that joins the rest only through a
higher layer, so the figures are upper bounds. The SoC's antenna check
must add them to its own wire at the pin. The ``check_antennas`` of the
OpenROAD installed with the flow reads only the gate and diffusion areas
of a macro pin (``make lef-antenna-harness`` shows the ratio unchanged
with and without the partial areas), so with that tool a top wire into
an ``lkc`` input needs a margin of the pin's partial area over its gate
area, or an antenna diode beside the pin.

``make handoff-readback`` reads every view back on the database that it
came from: the LEF and each model in OpenROAD, against the database's
pins, outline, reserved tracks and clock latency, the GDS in KLayout
against the LEF's outline and pins, and the scan DEF against the chains
traced in the final netlist (section 8).

2. Outline and pins
===================

The outline is 1,802.40 by 1,126.44 um. The rows start one row (3.78 um)
inside the north and south edges and one site (0.48 um) inside the west
and east edges, so every rail, cell and well lies inside the outline and
the block can abut any edge. Pins on the west and east edges are on
Metal3 at a pitch of 2.1 um, and pins on the north and south edges on
Metal4, at a pitch of 2.4 um along the south edge. The sample clock pin
is on Metal5 at y = 563.22 um, midway between two of the Metal5 supply
straps of section 5.

Along each edge the pins stand in the order below, from south to north on
the west and east edges and from west to east on the north and south
edges. Bus bits run from bit 0 upwards. The centre of every pin is listed
in ``lkc_pins.txt``, which S28 writes equal to that of release 1.1 byte
for byte.

.. table:: Pin order

   ======== ===================================================== ====================== ================
   Edge     Pins in order                                         Span (um)              Layer
   ======== ===================================================== ====================== ================
   west     smp_i, smp_q, smp_valid, smp_start, clk_smp,          y 509.88 to 564.48     Metal3, clk_smp
            rst_smp_n                                                                    on Metal5
   east     bin_i, bin_q, bin_valid, bin_first, bin_tick          y 553.98 to 625.38     Metal3
   north    rst_core_n, clk_core                                  x 894.72 to 901.44     Metal4
   south    clk_ring, rst_ring_n, ring_node_id, ring_in_data,     x 945.12 to 1,043.52   Metal4
            ring_in_valid, ring_out_data, ring_out_valid,
            scan_en, test_mode, scan_in, scan_out
   ======== ===================================================== ====================== ================

3. Clocks and timing
====================

The core clock enters at the middle of the north edge and reaches the
registers after the insertion delay below, which the SoC balances with the
front end and the correlator. The pin drives one root buffer
(sg13g2_buf_16) of the flow's own tree, and every core register sits
behind six tree cells (section 8 of the Gangtok-LKC Block
Specification). The sample and ring clocks are asynchronous
to the core clock and to each other. The functional and shift constraints
set the port budgets of the specification, counted from the mean register
arrival of the port's clock.

The insertion delay is defined once, as the latest arrival of the rising
core clock edge at any register or SRAM clock pin, measured from an ideal
edge at ``clk_core`` with extracted parasitics at the corner and without
OCV derates. It is the figure of the clock tree check
(``make check-clock-tree``) and the ``max_clock_tree_path`` of the timing
models, and the two agree within 2 ps by ``make handoff-readback``. The
SoC's own driver and the transition that it gives at ``clk_core`` come on
top of it, as its own timing of the model's input.

.. table:: Core clock insertion delay (run S38, extracted)

   ============================== =========== ===========
   Figure                         Slow        Fast
   ============================== =========== ===========
   latest register or SRAM pin    1.437 ns    0.688 ns
   earliest register or SRAM pin  0.623 ns    0.283 ns
   earliest register pin          0.997 ns    0.450 ns
   ============================== =========== ===========

The earliest pins are the clock pins of the FFT delay SRAM
``u_delay_bf2i``, because the SRAM clock pins lead the register mean by
0.525 to 0.593 ns at slow. The same figures stand as
``max_clock_tree_path`` and ``min_clock_tree_path`` of ``clk_core`` in
``lkc_slow.lib`` and ``lkc_fast.lib``, and ``make handoff-readback`` of
run S38 found the models and the database equal to the picosecond. The ``clk_core`` pin
carries 0.0178 pF in ``lkc_slow.lib`` and 0.0198 pF in ``lkc_fast.lib``.

The model cannot carry how the latency grows with the transition at the
pin. On run S6 the latest arrival at slow grew from 1.777 ns with an ideal
edge to 1.830 ns at 0.1 ns of transition and 1.905 ns at 0.3 ns, and at
fast from 0.880 ns to 0.914 ns and 0.952 ns, with 0.131 pF at slow on the
pin net from the north pin to the two root buffers. The clock tree check
of earlier runs read the functional constraints as they are, with the 5%
late derate and the port's ``sg13g2_buf_4`` driving cell, and gave
2.119 ns for the same tree of run S6. These growth figures are run S6's,
on the outline of release 1.0 and with the tool's tree builder, whose pin
net carried 0.131 pF against the 0.0178 pF of release 1.2. They were not
measured again on later runs, S28 included.

4. Power
========

The supply pins are the block's TopMetal1 straps, 5 um wide and running
the full height of the block, from y = 0 to 1,126.44 um. There are 19
VDD straps from x = 13.10 um and 18 VSS straps from x = 62.30 um (left
edges), each net at a pitch of 98.4 um, so the nets alternate every
49.2 um. TopMetal2 holds nothing of the block.
The SoC feeds the block by vias from its own TopMetal2 straps onto these
straps.

The specification limits the static IR drop to 3% of 1.2 V (36 mV) on
each rail, from the SoC's supply to the cell rails, and shares it between
the two levels: 1.5% (18 mV) for the block, counted from the feed points
on its TopMetal1 straps, and 1.5% for the SoC's grid down to those feed
points. The sign-off run computes the block's drop with feed points only
at the crossings of one TopMetal2 strap of each rail with that rail's
TopMetal1 straps, 19 crossings for VDD and 18 for VSS, at the north edge
of the block (y = 1,121.44 um). That is the worst phase of a TopMetal2
grid at a pitch of 1,126 um, the block's height. The figures rest on that
assumed feed and are estimates, given below with the power of the
sign-off run's workload at the typical corner (25.30 mW, or 21.1 mA on
each rail at 1.2 V).

.. table:: Static IR drop of the block (run S38, one TopMetal2 strap per rail at the north edge)

   ====== ============ ========== ============== ===================================================
   Rail   Worst drop   Of 1.2 V   Block's share  Worst place
   ====== ============ ========== ============== ===================================================
   VDD    6.47 mV      0.54%      1.5% (18 mV)   register ``inverse_waiting[2][20]`` of the table
                                                 access (x = 1,667 um, y = 604 um)
   VSS    6.67 mV      0.56%      1.5% (18 mV)   register ``waiting_im[1][23]`` of the table
                                                 access (x = 1,777 um, y = 208 um)
   ====== ============ ========== ============== ===================================================

A TopMetal2 grid at a pitch of 1,126 um or less crosses every placement of
the block with at least one strap of each rail, and the block stays
within its share there: 1,126 um is the largest pitch that the block
allows. A pitch above the block's height can leave a copy of the block
with no strap of a rail across it. Other single-strap positions were not
computed on S38. On run S17B's database, whose outline and TopMetal1
straps are those of releases 1.1 and 1.2 and whose clock tree is the
tool's, run F2 put one strap of each rail at the north edge, the middle
(y = 563.22 um) and the south edge (y = 5.00 um). The north edge gave the largest drop of both rails (VDD
9.53 mV, VSS 10.13 mV), the south edge 9.20 mV and 10.05 mV, and the
middle 6.42 mV and 6.86 mV. More feed points can only lower a static
drop, so a finer SoC grid gives less. With every TopMetal1 strap fed
along its whole length, the feed assumed for release 1.0, the drop was
6.59 mV (0.55%) on VDD and 5.86 mV (0.49%) on VSS (run S11, on the
outline of release 1.0). That feed was not computed again on S38.

The SoC's vias onto the straps must each carry the current of their
crossing. At this workload that is 21.1 mA over 19 VDD or 18 VSS
crossings, about 1.1 mA on average, and the largest current in any
branch of the ir check's VDD and VSS grids is 1.30 mA on either rail.

5. Reserved Metal5 tracks
=========================

Metal5 carries the block's horizontal supply straps, 1.64 um wide, VDD and
VSS alternating every 16.8 um, 66 in all, the lowest (VDD) from
y = 16.40 um and the highest (VSS) up to y = 1,110.04 um, each from
x = 0.48 to 1,801.92 um. Every fourth Metal5 track is reserved for the
SoC's own routes across the block. On the 0.42 um track grid the reserved
tracks lie at y = 1.68 n - 0.42 um from the lower edge of the outline
(n = 1 to 670), leaving out the positions under a strap or within its
spacing. There are nine below the lowest strap, eight in each gap between
straps and nine above the highest strap, 538 in all.

The block has no wire, via, strap, pin or fill on a reserved track, and
its router is blocked on every one across the full width. The exit report
(``make exit-report``) of run S28 finds none of the block's 18,358 Metal5
shapes on or beside a reserved track. The clock trunks also run on Metal4
and Metal5, and the same report finds none of the 120 trunk nets with a
wire below Metal4.

The abstract leaves every reserved track open. Its Metal5 obstruction is
cut along each reserved track over 0.62 um (a minimum wire and its
spacing on both sides), and it carries a design-rule width of 0.20 um, so
that a router applies the minimum spacing to it and not the spacing of a
wide plate. ``make handoff-readback`` checks that all reserved tracks are
open in the abstract.

6. Ring node number
===================

The four copies differ only in ``ring_node_id``, a 4-bit input on the south
edge. The SoC ties it in each copy to the node number that its ring map
gives that copy. The node takes a packet whose header bits 7 to 4 equal
``ring_node_id`` and forwards every other packet unchanged, so the four
values must differ from each other and from every other node on the ring.
Every value from 0 to 15 can be used, since none is reserved or broadcast.

The input is timed as a ring-domain input with the 20 ns budget of the
ring pins, so a tie-off needs no timing of its own. It must not change
while packets pass.

7. Resets
=========

Each clock domain has its own active-low reset pin (``rst_smp_n``,
``rst_core_n``, ``rst_ring_n``), which the SoC can assert at any time and
without a running clock. The core and ring resets clear their domain's
registers at once, except the registers at the SRAM pins and those that
the table writes take, which are cleared on the core clock edges while
the core reset lasts. Their release passes through a two-stage
synchroniser in the domain, so the domain leaves reset on the second
rising edge of its own clock after the pin rises. The sample reset acts
only at ``clk_smp`` edges, on the FIFO's write side. The reset pins have
no timing budget in the functional mode. With ``test_mode`` high the
synchronisers are bypassed and the core and ring pins act on their
registers directly. Where a reset is read as a level, in another domain
or by the sample FIFO and the table writes in its own, it acts at that
clock's edges, two to three edges after the pin falls and four to five
after it rises, in both modes, also after a pulse that no edge sees
(Block Specification, section 2.2).

After power-up the SoC brings the block up as follows.

1. Hold the three reset pins low until the three clocks run.
2. Release them in any order. The FIFO takes samples only when both the
   sample and the core domain are out of reset, and discards samples up
   to the next ``smp_start``.
3. Once the core and ring domains are out of reset, load C and Cinv
   through the ring and write CONTROL and SHIFT. A table load while the
   core is in reset is refused with CORE_RESET, and after a ring reset the
   node answers BUSY until the core has confirmed that the link is idle.
4. Start the sample stream. Bins leave from the first complete period
   after an ``smp_start``, and the estimates start from zero, because the
   core reset clears the estimate-valid flag.

Each domain can also be reset alone. The outcome is specified in section 6
of the Interface Specification, and what it means for the SoC is given
below.

.. table:: Reset of one domain, as seen by the SoC

   ============ ========================================================================================
   Reset        Seen at the ports, and what the SoC does
   ============ ========================================================================================
   rst_smp_n    The period cut short gives no bins, and the bins of the period before it, which leave only
                while samples enter, can be cut short too. Bins resume from the first complete period
                after the next ``smp_start``. STATUS bit 4 is cleared and is not set by the reset.
                Tables, estimates and control bits stay.
   rst_core_n   ``bin_valid``, ``bin_first`` and ``bin_tick`` stay low and table accesses are refused
                with CORE_RESET. C, Cinv and the estimates are kept, but the estimate-valid flag is
                cleared, so the estimate restarts from zero. Bins resume as after a sample reset. A
                table access that the core has acknowledged by the last core edge before the reset
                completes with its own results. Any other is served again after the reset, and with no
                sample stream its acknowledge comes 262 core edges after the reset ends (265 for an
                estimate read). Every table write answered OK is in the table. This holds for a reset of
                any length, a pulse that no ``clk_core`` edge sees included, in both modes.
   rst_ring_n   ``ring_out_valid`` stays low, so the node forwards no packet while the reset lasts and the
                ring is broken at this copy. At the next period boundary the core takes the reset
                values (enable 0, freeze 0, a = 4), so the bins leave uncancelled until the SoC writes
                CONTROL and SHIFT again, in both modes and for a pulse of any length. A table access that
                the core has not yet served is cancelled.
   ============ ========================================================================================

8. Scan
=======

Every flop is a scan flop on one of eight chains, which are stitched by
location after placement. No chain crosses a clock domain, so none needs
a lockup latch. Every flop is an ``sg13g2_sdfrbpq_1``, which shifts in
on ``SCD`` and out on ``Q`` at the rising edge of ``CLK``.

In shift mode ``scan_en`` and ``test_mode`` are high and all three clocks
run at 20 MHz (50 ns period). ``scan_en`` is the test enable of every clock
gate, so every gated clock runs while the chains shift, and the reset pins
must be held high. Each chain end is timed with 2 ns outside the block
against its own chain's clock, in both modes' constraints. The shift
simulation of run S38 passes through every chain of the final netlist. In the functional mode each ``scan_out`` follows the last flop of
its chain, which has no reset in seven of the eight chains, so the SoC
must not read ``scan_out`` outside shift, and a gate-level simulation of
the SoC sees it unknown after reset.

The chains are delivered in ``lkc_scan.def``, a DEF 5.8 file that holds
the design header and a ``SCANCHAINS`` section and nothing else. Each chain gives its ``scan_in`` and
``scan_out`` ports as ``START PIN`` and ``STOP PIN``, and its flops in
shift order from ``scan_in`` as ``ORDERED`` entries with their pins
(``( IN SCD ) ( OUT Q )``). The ``PARTITION`` of a chain is named after
the clock and edge on which it shifts (``clk_core_rising``), so the six
core chains share one partition. Instance names are those of ``lkc.v``,
written as DEF writes them, with the brackets inside a name escaped
(``u_canceller.bin_i\[0\]$_DFFE_PN0P_``). No spare flop is on a
chain. The chains of the view are listed below.

.. table:: Scan chains (lkc_scan.def, run S38)

   ======== ============ ============= ======= =========== =======
   Chain    Input        Output        Flops   Shift clock Edge
   ======== ============ ============= ======= =========== =======
   chain_0  scan_in[0]   scan_out[0]   666     clk_core    rising
   chain_1  scan_in[1]   scan_out[1]   666     clk_core    rising
   chain_2  scan_in[2]   scan_out[2]   666     clk_core    rising
   chain_3  scan_in[3]   scan_out[3]   666     clk_core    rising
   chain_4  scan_in[4]   scan_out[4]   666     clk_core    rising
   chain_5  scan_in[5]   scan_out[5]   665     clk_core    rising
   chain_6  scan_in[6]   scan_out[6]   251     clk_smp     rising
   chain_7  scan_in[7]   scan_out[7]   198     clk_ring    rising
   ======== ============ ============= ======= =========== =======

``make handoff`` traces each chain in the routed database, from its
``scan_in`` port through buffers and inverters to the ``SCD`` pin of each
flop in turn and on to a ``scan_out`` port, and fails if a chain breaks,
forks, inverts or mixes clocks, or if a scan flop is on no chain. The
order follows the placement of the run, so the view of the release
database is the one for the test patterns. ``make handoff-readback``
traces every chain again in ``lkc.v`` as text, with the kit's Liberty
files for the cell functions, and fails on any difference in the ports,
the order, the pins or the partition, naming the chain, the position
(counted from 0 at ``scan_in``) and the flop. ``make scan-view-selftest``
swaps two neighbouring flops of ``chain_3`` in a copy of the view and
requires the read-back to fail and name both. It also cuts one scan link
in a copy of the database and requires the view to stop there.

9. Changes from release 1.7
===========================

Release 1.8 changes the function only in what a core reset does to a
table access that the core has not yet acknowledged (section 7, and
section 6 of the Gangtok-LKC Interface Specification). The netlist,
placement, trees and routing are new, in the outline, pins, grid and
macro places of release 1.7. The table below compares the two releases
in what the SoC sees.

.. table:: Changes for the SoC, release 1.7 to release 1.8

   ==================================== ============================ ============================
   Item                                 Release 1.7 (run S37)        Release 1.8 (run S38)
   ==================================== ============================ ============================
   table write reaching the core        could be answered OK and     acknowledged at edge 262
   around a short core reset, with      not written, or              after the reset, and
   the stream stopped                   acknowledged within a few    written
                                        edges
   estimate read in the same case       acknowledged within a few    acknowledged at edge 265
                                        edges                        after the reset
   clk_core latency, slow               0.615 to 1.389 ns            0.623 to 1.437 ns
   clk_core latency, fast               0.289 to 0.643 ns            0.283 to 0.688 ns
   setup WNS at slow, func              +0.446 ns                    +0.320 ns
   hold WNS at fast                     +0.100 ns                    +0.074 ns
   power of the workload, typical       25.45 mW                     25.30 mW
   core chains (flops)                  666, 666, 666, 666, 666,     666, 666, 666, 666, 666,
                                        665                          665
   spares used                          none                         none
   ==================================== ============================ ============================

Every view is written again from the new database: the timing models,
the constraints' reference pins, the abstract's antenna figures, the
scan view and the spare list change, while the outline, the pin order,
the pin shapes and the TopMetal1 straps stay those of release 1.7. The
SoC takes the release 1.8 views, keeps its floorplan and grid, and
balances the core clock again with the new latencies.

10. Changes from release 1.6
============================

Release 1.7 changes the function only in what a sample reset and a core
reset do to the FIFO and the table writes (section 7, and sections 3.1
and 6 of the Gangtok-LKC Interface Specification). The netlist,
placement, trees and routing are new, in the outline, pins, grid and
macro places of release 1.6. The table below compares the two releases
in what the SoC sees.

.. table:: Changes for the SoC, release 1.6 to release 1.7

   ==================================== ============================ ============================
   Item                                 Release 1.6 (run S36)        Release 1.7 (run S37)
   ==================================== ============================ ============================
   samples dropped after ``rst_smp_n``  from the fall of the pin     from the third ``clk_smp``
   falls                                                             edge after the fall
   STATUS bit 4 after a short sample    could be set (1 of 48        never set by the reset
   reset                                ``test_mode`` pulses)
   table write held across a core       edge 260 (functional),       edge 262, both modes
   reset, acknowledged at               258 (``test_mode`` high)
   clk_core latency, slow               0.654 to 1.471 ns            0.615 to 1.389 ns
   clk_core latency, fast               0.324 to 0.719 ns            0.289 to 0.643 ns
   setup WNS at slow, func              +0.388 ns                    +0.446 ns
   hold WNS at fast                     +0.052 ns                    +0.100 ns
   power of the workload, typical       25.30 mW                     25.45 mW
   core chains (flops)                  666, 666, 666, 666, 665,     666, 666, 666, 666, 666,
                                        665                          665
   spares used                          none                         none
   ==================================== ============================ ============================

Every view is written again from the new database: the timing models,
the constraints' reference pins, the abstract's antenna figures, the
scan view and the spare list change, while the outline, the pin order,
the pin shapes and the TopMetal1 straps stay those of release 1.6. The
SoC takes the release 1.7 views, keeps its floorplan and grid, and
balances the core clock again with the new latencies.

11. Changes from release 1.5
============================

Release 1.6 changes the function only where a reset of one domain meets
another (section 7, and section 6 of the Gangtok-LKC Interface
Specification). The netlist, placement, trees and routing are new, in
the outline, pins, grid and macro places of release 1.5. The table below
compares the two releases in what the SoC sees.

.. table:: Changes for the SoC, release 1.5 to release 1.6

   ==================================== ============================ ============================
   Item                                 Release 1.5 (run S35)        Release 1.6 (run S36)
   ==================================== ============================ ============================
   table write held across a core       edge 259 (functional),       edge 260 (functional),
   reset, acknowledged at               257 (``test_mode`` high)     258 (``test_mode`` high)
   CORE_RESET answered                  from ``rst_core_n`` falling  from the third ``clk_ring``
                                        to the second ``clk_ring``   edge after the fall to the
                                        edge after the rise (the     fourth after the rise, both
                                        pin itself in test mode)     modes
   table access served before a core    could complete with results  completes once, with the
   reset                                cleared (SERVED_PERIOD 0)    results of its service
   ring reset pulse between two core    could leave the control      control bits take the reset
   edges, ``test_mode`` high            bits in force                values, any pulse
   clk_core latency, slow               0.640 to 1.512 ns            0.654 to 1.471 ns
   clk_core latency, fast               0.297 to 0.755 ns            0.324 to 0.719 ns
   setup WNS at slow, func              +0.524 ns                    +0.388 ns
   hold WNS at fast                     +0.076 ns                    +0.052 ns
   power of the workload, typical       25.31 mW                     25.30 mW
   core chains (flops)                  665, 665, 665, 664, 664,     666, 666, 666, 666, 665,
                                        664                          665
   spares used                          2 of 1,056 (group 13)        none
   ==================================== ============================ ============================

Every view is written again from the new database: the timing models,
the constraints' reference pins, the abstract's antenna figures, the
scan view and the spare list change, while the outline, the pin order,
the pin shapes and the TopMetal1 straps stay those of release 1.5. The
SoC takes the release 1.6 views, keeps its floorplan and grid, and
balances the core clock again with the new latencies.

12. Changes from release 1.4
============================

Release 1.5 changes release 1.4 in Metal1 to Metal5 and their vias
only. The spare flop ``spare_g13_flop`` becomes the register ``armed``
of the FFT delays and the spare ``spare_g13_mux`` gates the delays'
read landing with it, so that a core reset of any length, in either
mode, leaves the FFT in step (section 7.2 of the Gangtok-LKC Block
Specification at commit 16f57ba). Nothing else changes in function. The table below
compares the two releases in what the SoC sees.

.. table:: Changes for the SoC, release 1.4 to release 1.5

   ================================ ============================ ============================
   Item                             Release 1.4 (run S33)        Release 1.5 (run S35)
   ================================ ============================ ============================
   core reset with test_mode high   must span a rising           any length, a pulse that no
                                    ``clk_core`` edge            edge sees included
   clk_core latency, slow           0.640 to 1.512 ns            0.640 to 1.512 ns
   clk_core latency, fast           0.297 to 0.755 ns            0.297 to 0.755 ns
   setup WNS at slow, func          +0.524 ns                    +0.524 ns
   hold WNS at fast                 +0.076 ns                    +0.076 ns
   power of the workload, typical   25.31 mW                     25.31 mW
   chain 2 length                   664 flops                    665 flops
   spares used                      none                         2 of 1,056 (group 13)
   ================================ ============================ ============================

The timing models of release 1.5 move by at most 1.0 ps against those
of release 1.4, at ``scan_out[2]``, whose chain holds the new flop, and
by at most 0.5 ps at any other pin, from the nets that the change
routed again and their neighbours. The abstract,
the pin order, the constraints, the outline and the TopMetal1 straps
are those of release 1.4 byte for byte. ``lkc_scan.def`` gains the flop
on chain 2, and ``lkc_spares.txt`` marks each spare free or used and
gives the used ones' new input nets. The SoC takes the release 1.5
views and keeps its floorplan, its grid and its balance of the core
clock.

13. Changes from release 1.3
============================

Release 1.4 keeps the function, the synthesized netlist, the outline,
the pins, the power grid, the clock tree builder and the wire estimates
of release 1.3, and adds 88 groups of spare cells to the base layers
(section 7.1 of the Gangtok-LKC Block Specification, and section 14
below). The spares are placed before the logic, so placement, the trees
and the repair cells differ from release 1.3. The table below compares
the release runs of the two releases in what the SoC must change. Run
S33 has the placement of the release 1.4 candidate S30, and its models
and abstract hold S30's figures. Each latency runs from ``min_clock_tree_path`` to ``max_clock_tree_path`` of
the rising edge in ``lkc_slow.lib`` and ``lkc_fast.lib``.

.. table:: Changes for the SoC, release 1.3 to release 1.4

   ================================ ============================ ============================
   Item                             Release 1.3 (run S28)        Release 1.4 (run S33)
   ================================ ============================ ============================
   clk_core latency, slow           0.640 to 1.414 ns            0.640 to 1.512 ns
   clk_core latency, fast           0.296 to 0.686 ns            0.297 to 0.755 ns
   clk_smp latency, slow            0.384 to 0.475 ns            0.423 to 0.475 ns
   clk_smp latency, fast            0.171 to 0.214 ns            0.189 to 0.210 ns
   clk_ring latency, slow           0.441 to 0.518 ns            0.428 to 0.522 ns
   clk_ring latency, fast           0.197 to 0.244 ns            0.192 to 0.242 ns
   clk_core pin, slow / fast        0.0178 / 0.0198 pF           0.0178 / 0.0198 pF
   clk_smp pin, slow / fast         0.0181 / 0.0201 pF           0.0181 / 0.0201 pF
   clk_ring pin, slow / fast        0.0200 / 0.0216 pF           0.0203 / 0.0218 pF
   power of the workload, typical   24.32 mW                     25.31 mW
   static IR drop, VDD / VSS        0.53% / 0.58%                0.54% / 0.57%
   ================================ ============================ ============================

The SoC's balance of the core clock must take up a latest register
0.098 ns later at slow and 0.069 ns later at fast. The input pin
capacitances of the data, reset and test ports change with the new
placement of the port buffers, on 70 of the 109 pins of each model at
slow. Most move by less than 1 fF. The largest changes at slow are
``scan_in[5]`` (0.0653 to 0.0322 pF), ``scan_en`` (0.0460 to
0.0145 pF), ``rst_core_n`` (0.0477 to 0.0198 pF), ``test_mode``
(0.1511 to 0.1603 pF) and ``scan_in[1]`` (0.0302 to 0.0226 pF), and the
fast model moves alike.

The timing models now carry the block's OCV in their setup and hold
checks, and the SoC must follow the rule of section 1 on every ``lkc``
instance: the block's cell derates of 0.95 and 1.05 and 1.0 on the
checks, in place of its own. With the models of release 1.3, which were
nominal, the SoC applied its own derates to the model's arcs and left
the checks as written. Every setup and hold value of the models changes.
The abstract gives every signal pin its partial metal and cut areas by
layer, which are new, and the gate and diffusion areas change on the
ten pins below. ``lkc_scan.def`` lists the same eight chains in a new
order of flops, and ``lkc_spares.txt`` is new.

.. table:: Gate and diffusion areas changed in lkc.lef (um2)

   =============== =============== =========== ===========
   Pin             Figure          Release 1.3 Release 1.4
   =============== =============== =========== ===========
   ring_in_data[0] ANTENNAGATEAREA 0.1092      0.1807
   rst_core_n      ANTENNAGATEAREA 0.3146      0.7254
   rst_core_n      ANTENNADIFFAREA 2.0154      --
   scan_en         ANTENNAGATEAREA 0.6292      0.3146
   scan_in[1]      ANTENNADIFFAREA --          2.0154
   scan_in[2]      ANTENNAGATEAREA 0.7254      0.1092
   scan_in[3]      ANTENNADIFFAREA --          2.0154
   scan_in[5]      ANTENNAGATEAREA 0.7254      0.3146
   scan_in[6]      ANTENNAGATEAREA 0.7254      0.3146
   test_mode       ANTENNADIFFAREA 14.1078     --
   =============== =============== =========== ===========

Nothing else changes for the SoC. The outline, the pin order, layers,
pitches and positions, the TopMetal1 straps, the largest TopMetal2 pitch
of 1,126 um, the reserved Metal5 tracks and the port budgets are those
of release 1.3, and ``lkc_pins.txt`` is the file of release 1.3 byte
for byte. The insertion delay stays within the specification's limit of
2.7 ns at both corners.

14. Spare cells and metal-only changes
======================================

Release 1.4 places 88 groups of twelve spare cells in the block's base
layers, so that a logic fix of up to four registers and about forty
gates in one unit can be made in Metal1 to Metal5 and their vias alone
(section 7.1 of the Gangtok-LKC Block Specification). Every standard
cell has a complete group within 150 um (139.0 um at most in S38). The
spare inputs are tied low,
their outputs are open, the spare flops are sinks of the core clock
tree with their reset held, and no free spare is on a scan chain.
Release 1.5 used two of them on release 1.4's database (below), and
releases 1.6 to 1.8 use none.
``lkc_spares.txt`` lists every spare with its master, place, orientation
and the net on each input.

A change is made by a scripted stage on the release's final database
from a change list (connect, disconnect, tie to an existing tie net, new
net and exchange of names), described in "Metal-only changes on spare cells"
in ``eco/``. The stage routes only the changed nets, holding every
other wire, the clock trunks and the grid, and then runs the block's
antenna, route repair and minimum-area rounds, the finish and the GDS.
A changed block goes through the whole sign-off run with a ``[frozen]``
table that keeps its base layers, pins, pin order and outline against
the release.

The stage was shown on the release's own final database (run S33) in
trial E15, which is not a release. It moved six gates and one register
onto spares: two gates in the FFT beside the west delay SRAMs
(``_43593_``, ``_47761_``), two on the paths from ``code_word`` to
``re_saved`` (``_70094_``, ``_70089_``) and two in the ring node
(``_77969_``, ``_77246_``), and the ring node register
``u_ring_node.operation[2]``, whose spare flop takes its clock, reset,
scan and data pins and its name. The change list is
``eco/trial_spares.eco``, written from S33's database by
``scripts/pick_spare_changes.tcl``. The trial's figures are given below
(record "Runs S32, S33, K20 and E15: Release 1.4", section 6); trial E14
showed the stage before on candidate S29.

.. table:: ECO trial E15 on release 1.4 (run S33)

   ============================================ ===================================
   Figure                                       Value
   ============================================ ===================================
   verdict (own configuration, --record)        SIGNOFF PASS: 30 passed
   frozen check                                 13 of 13 items passed
   cells added, removed, resized                0, 0, 0
   cells moved (frozen)                         2: the register and its spare, which
                                                exchange names (under except); no
                                                cell changed place
   nets rerouted (frozen)                       33
   nets of the change list                      30, all rerouted
   wires changed outside the change list        3 (_05742_ moved by the router;
                                                const_lo_61, net7395 by route repair)
   setup WNS at slow, before and after (ns)     +0.52381, +0.52382
   hold WNS at fast, before and after (ns)      +0.07584, +0.07584
   workload power at typical, before/after      25.310, 25.312 mW (clock 6.651,
                                                6.653 mW)
   run time of the stage                        712 s (11.9 min): route 237 s,
                                                antenna 58 s, repair 273 s,
                                                min-area 52 s, finish 87 s, GDS 5 s
   ============================================ ===================================

Release 1.5 is the first change of function made this way. Its change
list, ``eco/reset_pulse.eco``, was written by hand from the difference
between the synthesized netlists of release 1.4 and of the patched RTL,
which differ in one register (``armed``) and in the next state of
``landing``. It makes two new nets, ties the flop's data input high,
joins its reset, scan enable and scan pins to existing nets, and drives
``landing`` through the mux. The stage applied it to release 1.4's
final database in the release run S35, after building that database
again, and signed it off with ``signoff/lkc_eco_reset.toml``, whose
reference netlist is the patched RTL synthesized with the release's
settings. The figures are given below (record "Runs E16 to E19, S34
and S35: Release 1.5").

.. table:: The change of release 1.5 on release 1.4 (run S35)

   ============================================ ===================================
   Figure                                       Value
   ============================================ ===================================
   verdict (own configuration, --record)        SIGNOFF PASS: 31 passed
   frozen check                                 11 of 11 items passed, no exception
   cells added, removed, resized, moved         0, 0, 0, 0
   nets rerouted (frozen)                       13
   nets of the change list                      9, of them 2 new
   wires changed outside the change list        4 (const_lo_1257, const_lo_1302 moved
                                                by the router; const_lo_61, net7395
                                                by route repair)
   setup WNS at slow, before and after (ns)     +0.52381, +0.52381
   hold WNS at fast, before and after (ns)      +0.07584, +0.07584
   workload power at typical, before/after      25.310, 25.311 mW (clock 6.651,
                                                6.651 mW)
   latest core register, slow / fast            1.512 / 0.755 ns, as release 1.4
   run time of the stage                        615 s (10.3 min): route 208 s,
                                                antenna 57 s, repair 238 s,
                                                min-area 43 s, finish 67 s, GDS 2 s
   ============================================ ===================================

The change lists of trial E15 and of release 1.5 name cells of release
1.4's netlist, so they apply to its database alone and run at commit
16f57ba. The SoC takes a changed block as a new release, with its own views. The
pins, the pin order, the outline and the base layers stay those of the
release that it changes.

15. Changes from release 1.2
============================

Release 1.3 keeps the function, the synthesized netlist, the outline,
the pins, the power grid and the clock tree builder of release 1.2. The
flow now estimates wires with RC fitted to this block's extraction,
holds every net to a slew of 0.64 ns at slow, repairs setup with a
margin at every stage and ends with a timing ECO on the routed database
(section 8 of the Gangtok-LKC Block Specification). Placement, the
trees and the repair cells therefore differ from release 1.2. The table
below compares the release runs of the two releases in what the SoC
must change. Each latency runs from ``min_clock_tree_path`` to
``max_clock_tree_path`` of the rising edge in ``lkc_slow.lib`` and
``lkc_fast.lib``.

.. table:: Changes for the SoC, release 1.2 to release 1.3

   ================================ ============================ ============================
   Item                             Release 1.2 (run S26)        Release 1.3 (run S28)
   ================================ ============================ ============================
   clk_core latency, slow           0.629 to 1.522 ns            0.640 to 1.414 ns
   clk_core latency, fast           0.289 to 0.727 ns            0.296 to 0.686 ns
   clk_smp latency, slow            0.400 to 0.453 ns            0.384 to 0.475 ns
   clk_smp latency, fast            0.186 to 0.209 ns            0.171 to 0.214 ns
   clk_ring latency, slow           0.433 to 0.522 ns            0.441 to 0.518 ns
   clk_ring latency, fast           0.195 to 0.247 ns            0.197 to 0.244 ns
   clk_core pin, slow / fast        0.0178 / 0.0198 pF           0.0178 / 0.0198 pF
   clk_smp pin, slow / fast         0.0174 / 0.0196 pF           0.0181 / 0.0201 pF
   clk_ring pin, slow / fast        0.0184 / 0.0203 pF           0.0200 / 0.0216 pF
   power of the workload, typical   24.35 mW                     24.32 mW
   static IR drop, VDD / VSS        0.53% / 0.54%                0.53% / 0.58%
   ================================ ============================ ============================

The SoC's balance of the core clock must take up a latest register
0.108 ns earlier at slow and 0.041 ns earlier at fast. The input pin
capacitances of the data, reset and test ports change with the new
placement of the port buffers, on 69 of the 116 pins of each model. Most
move by less than 1 fF. The largest changes at slow are ``rst_core_n``
(0.0153 to 0.0477 pF), ``scan_in[5]`` (0.0252 to 0.0653 pF),
``scan_in[3]`` (0.0221 to 0.0469 pF), ``test_mode`` (0.1971 to
0.1511 pF) and ``smp_valid`` (0.0018 to 0.0042 pF), and the fast model
moves alike. The timing models, the resolved constraints, the scan view
and the abstract must be taken again from ``views/`` at commit
b3a2302 (tag v1.3). The abstract differs from that of release 1.2
only in the antenna figures of the ten pins below, which the SoC's
router must read again. ``lkc_scan.def`` lists the same eight chains in
a new order of flops, since the placement moved.

.. table:: Antenna figures changed in lkc.lef (um2)

   =============== =============== =========== ===========
   Pin             Figure          Release 1.2 Release 1.3
   =============== =============== =========== ===========
   ring_in_data[2] ANTENNAGATEAREA 0.1092      0.1807
   ring_in_valid   ANTENNAGATEAREA 0.1092      0.1807
   rst_core_n      ANTENNAGATEAREA 0.7254      0.3146
   rst_core_n      ANTENNADIFFAREA --          2.0154
   scan_en         ANTENNAGATEAREA 0.3614      0.6292
   scan_in[0]      ANTENNAGATEAREA 0.7254      0.1092
   scan_in[1]      ANTENNADIFFAREA 2.0154      --
   scan_in[3]      ANTENNAGATEAREA 0.7254      0.3146
   scan_in[4]      ANTENNAGATEAREA 0.7254      0.3146
   smp_valid       ANTENNAGATEAREA 0.1092      0.1807
   test_mode       ANTENNADIFFAREA 22.1694     14.1078
   =============== =============== =========== ===========

Nothing else changes for the SoC. The outline, the pin order, layers,
pitches and positions, the TopMetal1 straps, the largest TopMetal2 pitch
of 1,126 um, the reserved Metal5 tracks and the port budgets are those
of release 1.2, and ``lkc_pins.txt`` is the file of release 1.2 byte
for byte. The insertion delay stays within the specification's limit of
2.7 ns at both corners.

16. Changes from release 1.1
============================

An SoC that still takes release 1.1 applies the changes below and then
those of sections 14 and 12.

Release 1.2 keeps the function, the synthesized netlist, the outline,
the pins and the placement of release 1.1. Its clock trees are built by
the flow's own builder in place of the tool's, with fanout 8 at every
level, no delay buffers and no dummy loads (section 8 of the Gangtok-LKC
Block Specification). The three trees hold 664 cells against 1,406, so
each clock reaches its registers with a new latency. The table below
compares the release runs of the two releases in what the SoC must
change. Each latency runs from ``min_clock_tree_path`` to
``max_clock_tree_path`` of the rising edge in ``lkc_slow.lib`` and
``lkc_fast.lib``.

.. table:: Changes for the SoC, release 1.1 to release 1.2

   ================================ ============================ ============================
   Item                             Release 1.1 (run S23)        Release 1.2 (run S26)
   ================================ ============================ ============================
   clk_core latency, slow           1.327 to 2.015 ns            0.629 to 1.522 ns
   clk_core latency, fast           0.613 to 0.966 ns            0.289 to 0.727 ns
   clk_smp latency, slow            0.375 to 0.506 ns            0.400 to 0.453 ns
   clk_smp latency, fast            0.179 to 0.238 ns            0.186 to 0.209 ns
   clk_ring latency, slow           0.665 to 0.702 ns            0.433 to 0.522 ns
   clk_ring latency, fast           0.311 to 0.325 ns            0.195 to 0.247 ns
   clk_core pin, slow / fast        0.1225 / 0.1080 pF           0.0178 / 0.0198 pF
   clk_smp pin, slow / fast         0.0555 / 0.0495 pF           0.0174 / 0.0196 pF
   clk_ring pin, slow / fast        0.0545 / 0.0487 pF           0.0184 / 0.0203 pF
   power of the workload, typical   35.98 mW                     24.35 mW
   static IR drop, VDD / VSS        0.79% / 0.84%                0.53% / 0.54%
   ================================ ============================ ============================

The SoC's balance of the core clock must take up a latest register
0.493 ns earlier at slow and 0.239 ns earlier at fast, and the sample and
ring clocks change as listed. The typical and shift models carry the same
change at their corners. The timing models, the resolved constraints and
the abstract must be taken again from ``views/`` at commit df72e8b (tag
v1.2). The models carry the new latencies and clock pin capacitances,
and their clock-to-output, setup and hold arcs move with the tree. The
resolved constraints keep every port budget and name as its reference
the register at the new mean arrival of the port's clock. The abstract
differs from that of release 1.1 only in the antenna figures of the five
pins below, which the SoC's router must read again.

.. table:: Antenna figures changed in lkc.lef (um2)

   ============ ================= ============= =============
   Pin          Figure            Release 1.1   Release 1.2
   ============ ================= ============= =============
   clk_core     ANTENNAGATEAREA   2.9016        1.4508
   scan_in[1]   ANTENNADIFFAREA   4.0308        2.0154
   scan_in[6]   ANTENNAGATEAREA   0.3146        0.7254
   smp_valid    ANTENNAGATEAREA   0.1807        0.1092
   test_mode    ANTENNADIFFAREA   28.2156       22.1694
   ============ ================= ============= =============

Nothing else changes for the SoC. The outline, the pin order, layers,
pitches and positions, the TopMetal1 straps, the largest TopMetal2 pitch
of 1,126 um, the reserved Metal5 tracks and the port budgets are those of
release 1.1, and ``lkc_pins.txt`` and ``lkc_scan.def`` are the files of
release 1.1 byte for byte. The insertion delay stays within the
specification's limit of 2.7 ns at both corners.

17. Changes from release 1.0.1
==============================

An SoC that still takes release 1.0.1 applies the changes below and then
those of sections 13 and 12.

Release 1.1 keeps the function of release 1.0.1 and recovers area with
radix-4 Booth recoding in the complex multipliers, shared tie cells and
gated twiddle registers (section 1.1 of the Gangtok-LKC Block
Specification). Its layout is therefore smaller. The table below
compares the release runs of the two releases in what the SoC must
change.

.. table:: Changes for the SoC, release 1.0.1 to release 1.1

   ========================== ================================== ==================================
   Item                       Release 1.0.1 (run S15)            Release 1.1 (run S23)
   ========================== ================================== ==================================
   outline                    1,857.12 x 1,160.46 um, 2.155 mm2  1,802.40 x 1,126.44 um, 2.030 mm2
   four copies                8.620 mm2                          8.121 mm2
   rows (core)                305 rows of 3,867 sites            296 rows of 3,753 sites
   west pins, y span          528.78 to 583.38 um                509.88 to 564.48 um
   east pins, y span          564.48 to 635.88 um                553.98 to 625.38 um
   north pins, x span         923.52 to 928.80 um                894.72 to 901.44 um
   south pins, x span         945.12 to 1,043.52 um              945.12 to 1,043.52 um
   clk_smp pin (Metal5)       y = 580.44 um, between smp_valid   y = 563.22 um, between smp_start
                              and smp_start                      and rst_smp_n
   TopMetal1 straps           19 VDD from x = 15.86 um, 19 VSS   19 VDD from x = 13.10 um, 18 VSS
                              from x = 65.06 um (left edges)     from x = 62.30 um (left edges)
   largest TopMetal2 pitch    1,160 um                           1,126 um
   insertion delay, slow      1.611 ns                           2.015 ns
   insertion delay, fast      0.768 ns                           0.966 ns
   static IR drop, VDD / VSS  0.84% / 0.72%                      0.79% / 0.84%
   ========================== ================================== ==================================

The order of the Metal3 and Metal4 pins along each edge, the pin layers
and the pitches are unchanged. Only the Metal5 pin ``clk_smp`` has moved
within the west group, from between ``smp_valid`` and ``smp_start`` to
between ``smp_start`` and ``rst_smp_n``. The abstract, the six timing
models, the resolved constraints, the pin list and the scan view must all
be taken again from ``views/`` at commit 945433f (tag v1.1), since the
outline, the pin positions and the arcs have changed. The scan chains
keep their ports and clocks, and each core chain is one flop longer
(665 or 664 flops), while the order of every chain follows the new
placement. The insertion delay of the core clock grew by 0.404 ns at slow
and 0.198 ns at fast, which the SoC's balance of the core clock must take
up. It stays within the specification's limit of 2.7 ns at both corners.
The SoC's TopMetal2 grid must have a pitch of at most 1,126 um, so that
every copy is crossed by a strap of each rail, and the block's drop there
is the figure of section 4, computed at the north edge.
