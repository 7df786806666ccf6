.. ===========================================================================
.. release_s14_s15.rst  record of runs F1, S14 and S15
.. ===========================================================================

===================================
Runs F1, S14 and S15: Release 1.0.1
===================================

1. Purpose
==========

Release 1.0 left the IR drop on a feed along every TopMetal1 strap, the
scan order outside the views, no path on record and three surviving
mutants. Release 1.0.1 adds a scan chain view, the drop at a stated SoC
feed, the worst paths and tests for the mutants, and keeps the RTL, the
outline, the floorplan and the flow up to the routed database. Run F1
chose the feed, run S14 tried the new sign-off configuration and
hand-off steps in a whole run, and run S15 is the release run.

2. Run F1, feed positions
=========================

F1 ran ``signoff run --only power,ir`` on S13's databases three times,
each with a configuration that added ``power.sources`` at the crossings
of one TopMetal2 strap per rail with that rail's 19 TopMetal1 straps, at
y = 1,155.46 um (north edge), 580.23 um (middle) and 5.00 um (south
edge). Each rail is fed only by its own strap, so the rails are
independent. The configurations were working copies and are not kept. The
following table gives the worst drop of each rail.

.. table:: Static drop with one TopMetal2 strap per rail, run F1

   =========== =============== =============== ===========================================
   Strap at    VDD             VSS             Worst place
   =========== =============== =============== ===========================================
   north edge  10.10 mV 0.84%  8.67 mV 0.72%   VDD at the C table SRAM, east edge
   south edge  9.60 mV 0.80%   9.57 mV 0.80%   VSS at the estimate SRAM, north-east corner
   middle      6.77 mV 0.56%   6.13 mV 0.51%   VDD at the C table SRAM, east edge
   =========== =============== =============== ===========================================

The drop is mostly that of the grid below TopMetal1: with every strap
fed along its length it was 6.59 mV (run S11). The north edge gave the
largest drop of either rail (VDD, 10.10 mV), so the sign-off
configuration feeds both rails there, as the worst
phase of a TopMetal2 grid at the block's height, and a goal holds
``ir_drop_pct`` to the block's share of 1.5%. For VSS alone the south edge gave more (9.57 mV) than the north
edge (8.67 mV), still below the VDD figure and the share, so the signed-off
VSS figure is not that rail's worst of the three. The specification's limit
of 3% could not be tightened in the configuration, since signoff refuses
a second value for a limit that the locked file sets
(``limits.ir_drop_pct is already set, to another value, by an included
file``), so the share is a goal instead.

3. Run S14, trial of the release configuration
==============================================

S14 was one ``make -k signoff ROUTE_THREADS=8 SIGNOFF_FLAGS=--record`` from
a clean checkout of commit 5c499a1 in an empty build folder, with the
feed, the scan view and the worst-path step, before the tests for the
mutants. It gave ``SIGNOFF PASS lkc: 30 passed; not applicable: frozen,
levels, faults, record`` (record is not applicable when the run records),
and every project check, the read-back with the scan view and the scan
view's self-test passed. Its figures equal S15's below.

4. Run S15, release run
=======================

S15 was the same command from a clean checkout of commit b0679ac in an
empty build folder, started while S14 routed, and took 65 minutes. The
sign-off run ended:

::

   PASS  ir           2 of 2 items passed, 280 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lkc: 30 passed; not applicable: frozen, levels, faults, record

The recorded figures equal those already in runs/signoff.csv, since the
file holds no IR figure. Every project check passed: floorplan (utilization
0.522), reserved tracks, clock tree (insertion delay 1.611 ns slow and
0.768 ns fast), scan chains, scan shift on the final netlist, four-state
reset, the exit report and the read-back of every view. The netlist and
layout equal release 1.0's, as the following table shows.

.. table:: Release 1.0 (run S11) and release 1.0.1 (run S15)

   ================================= ================= =================
   Figure                            S11               S15
   ================================= ================= =================
   Cells after routing               54,610            54,610
   Setup slack, func slow            +0.094557 ns      +0.094557 ns
   Hold slack, func fast             +0.054881 ns      +0.054881 ns
   Min-area pieces patched, round 1  49,573 of 49,574  49,573 of 49,574
   DRC markers, router violations    0, 0              0, 0
   IR drop, VDD                      6.59 mV (0.55%),  10.10 mV (0.84%),
                                     strap feed        north-edge feed
   IR drop, VSS                      5.86 mV (0.49%)   8.67 mV (0.72%)
   Mutants caught, all and control   29 of 30, 18 of   30 of 30, 20 of
                                     20                20
   ================================= ================= =================

The IR items read:

::

   drop/VSS  0.72225 % (at most 3), 8.67 mV at place8496 (1751.96, 525.207)
   drop/VDD  0.8415 % (at most 3), 10.1 mV at u_canceller.u_table_access.u_table_c.u_macro_9161 (1853.11, 521.541)
   goals ir_drop_pct 0.8415 (at most 1.5)

5. Worst paths
==============

.. include:: s15_worst_paths.rst

The worst functional setup path runs from the register of Ehat
(``ehat_4``, cycle 4) into the carry-save rows of the leakage multiplier
(``im_saved``, cycle 5). Of its 6.40 ns of data delay, 1.7 ns is spent
before the first adder cell. The register stands at (1256, 249) um beside
the south estimate SRAM, the multiplier's cells at about (1035, 555) um in
the middle band, and the bit reaches its eight partial products through
three weak buffers (``sg13g2_buf_1``, ``sg13g2_inv_2``, ``sg13g2_buf_1``)
with slews of 0.37 to 0.73 ns, on wires up to Metal5 that cover about
300 um north and 330 um west. The remaining 4.6 ns is the logic depth of
22 cells of the partial-product reduction. The limit is therefore the
wire from the register to the multiplier and its weak fanout buffers,
not a Metal5 crossing. Were the margin needed, the first step would be
to size the fanout of ``ehat_4`` up, with a buffer at the multiplier, by
a scripted repair on the routed database, and then to pull the Ehat
register towards the multiplier in placement.

The worst hold paths in both modes are SRAM inputs (address pins of the
C table and the imaginary estimate), where the macro's hold time at the
slow corner is met by the clock lead of the macro. The worst setup path
in the shift mode is the bounded delay from ``rst_ring_n`` into the
core's holding word, a crossing held to one core period.

6. Scan view
============

``make handoff`` traced 4,423 flops on eight chains in the release
database and wrote ``lkc_scan.def``, and ``make handoff-readback`` traced
them again in the final netlist and found the same order. The self-test
(``make scan-view-selftest``) gave:

::

   FAIL  chain_3 position 100: view u_fft.u_stage2.g_flop.bf2i_line\[25\]$_DFF_P_ ( IN SCD ) ( OUT Q ), netlist u_fft.u_stage2.g_flop.bf2i_line\[30\]$_DFF_P_ ( IN SCD ) ( OUT Q )
   FAIL  chain_3 position 101: view u_fft.u_stage2.g_flop.bf2i_line\[30\]$_DFF_P_ ( IN SCD ) ( OUT Q ), netlist u_fft.u_stage2.g_flop.bf2i_line\[25\]$_DFF_P_ ( IN SCD ) ( OUT Q )
   Error: handoff.tcl, 504 chain_2 position 10: u_canceller.bin_i\[5\]$_DFFE_PN0P_ reaches 0 scan inputs or scan_out ports, not one
   scan view and read-back fail on every bad input and name the flops

The first two lines are the read-back on a copy of the view with two
flops swapped, the third the view writer on a copy of the database with
one scan link cut.

7. Mutants
==========

The mutants check of S15 caught mutants 105 (M1), 107 (M2) and 11 (M3),
which release 1.0 left as survivors. Their runs failed with:

::

   BENCH FAIL lkc_tb.dut.u_canceller.u_table_access.u_estimate_im.u_macro: port A reads word 95 that port B writes at the same edge (time 243393000)
   ERROR 289636.4 ns core reset with test_mode high and a pulse shorter than a core cycle: the write held across it was acknowledged at core edge 258 after rst_core_n rose, expected 257
   ERROR 272970.5 ns core reset in the functional mode: the write held across it was acknowledged at core edge 257 after rst_core_n rose, expected 259

The first is the monitor in the two-port macro's model, the others are
run reset_core. While the check for M2 was written, a test-mode reset
pulse that no core edge sees, right after an output step, left every
later bin wrong until a reset across an edge (design review, case V1).
The RTL is frozen, so the specification now requires a reset before
functional use to span a ``clk_core`` edge, and the run resets the core
across edges after the pulse.

8. Release check
================

``signoff run signoff/lkc.toml --release --out build/signoff/release``
on S15's results, in S15's checkout, gave:

::

   PASS  drc          3 of 3 items passed, 431 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lkc: 31 passed; not applicable: frozen, levels, faults

9. Not run
==========

The kit's extra DRC rules are left out of the release check for a block
of over 10,000 cells; they ran in S15's whole sign-off run with no
marker. The at TopMetal2 pitches below the block's height was not computed, since
more feed points can only lower a static drop.
