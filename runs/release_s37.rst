.. ===========================================================================
.. release_s37.rst  record of runs C2 and S37
.. ===========================================================================

=================================
Runs C2 and S37: Release 1.7
=================================

1. The faults
=============

Release 1.6 left three places where a reset, asserted at any point of a
clock period, was taken as data by registers that it does not clear.

* With ``test_mode`` high, an ``rst_smp_n`` pulse between two core edges
  cleared the FIFO write side and the read side's active flag at once.
  The flag was set again at the next core edge, before the sample
  reset's level had cleared the read side, so the write side, its
  pointer at 0, saw the read pointer's old value, found the FIFO full and
  set the overflow bit (design review, case Q5). The functional mode
  fails the same way where the level takes the one edge more that
  silicon allows.
* A sample reset set the write pointer to zero at once, and the read
  side saw the jump through its synchroniser before it was cleared.
  Where the level reached the read side one edge after the write
  pointer, the read side stepped stale entries into the FFT, and a period
  one to three samples short was completed by them and marked (case Q6).
* A core reset inside the setup or hold window of the edge that serves a
  table write could leave the address pin register of C or Cinv with a
  mix of its bits, since the step and index that select it were cleared
  at once, while the write enable was set (case Q4, open in release 1.6).

2. The mend
===========

A sample reset no longer touches the pointers. Only the core reset
clears the pointers, both pointer synchronisers, the active flag and the
read side, together with the FFT. The write side takes the sample reset
through a level of its own (``u_reset_smp_level``) at ``clk_smp`` edges,
which clears the input register and the overflow bit and sets the drop
state, so the samples up to the next ``smp_start`` are dropped. The read
side therefore never sees the write pointer jump, steps only entries
written since its own reset, and the overflow bit is never set by a
sample reset. ``u_reset_fifo_read`` and ``u_reset_smp_in_core`` are gone.

For the table writes, a level of the core reset in its own domain
(``u_reset_core_level``) clears the SRAM pin registers of C, Cinv and E,
the pending access and the idle counter at ``clk_core`` edges. The FFT's
``out_step`` and ``out_index`` and the table access's ``step_1`` and
``index_1`` have no reset. Every input of the write enable, enable and
address pin registers of C and Cinv thus changes only at clock edges,
and a write of C or Cinv always stores the pending word at the pending
address. The held write of the specification's section 2.2 is
acknowledged at edge 262 in both modes (260 and 258 before), since the
pending access and the idle counter now leave reset with the level.

Synthesis merges the read side's active flag, now cleared by the core
reset and set at every edge after it, with the register ``armed`` of the
first FFT delay, which does the same; the crossing entry of the core
reset names it so.

3. Tests
========

The bench, written by a reader who did not write the RTL, gained the
points below in its existing runs (the design's run list holds twelve
runs, the most that the sign-off command takes). Each was run on
release 1.6's RTL (commit eb61964) and on the mended RTL.

.. table:: New bench points on release 1.6's RTL

   ============================================ ============================================
   Point                                        Release 1.6's RTL
   ============================================ ============================================
   run reset_smp: 48 ``rst_smp_n`` pulses per   STATUS bit 4 set after 1 of 48 pulses with
   mode between two core edges, 0.2 to 1.2 ns   ``test_mode`` high ("STATUS 33 after a
   after the edge, 0.3 to 2.3 ns wide           sample reset pulse of 0.368 ns, 1.153 ns
                                                after a rising clk_core edge, test_mode 1:
                                                overflow set")
   run reset_smp: ``rst_smp_n`` falling at      the complete period after a short reset at
   frame positions 251 to 255 and 0, four       positions 251 and 252 is never marked, 3
   phases, 0.2 to 40 ns (24 points per mode)    points per mode ("frame 18 was never marked
                                                as a period")
   the same run with the sample reset's level   30 ERROR lines, among them "frame 78 was
   one edge late (make late-sample-level-sim)   marked, but a sample reset dropped some of
                                                its samples" and bit 4 set after 3 of 48
                                                pulses in each mode
   run reset_core: held write and estimate      acknowledged at 260 / 258 and 263 / 261
   read acknowledged at edges 262 and 265
   run reset_core: LOAD_C and LOAD_CINV with    all 86 cases pass
   ``rst_core_n`` falling from -1.25 to +2.5
   core cycles around the service edge
   ============================================ ============================================

A simulation without delays cannot place a reset inside a setup or hold
window, so the table write points pass on release 1.6 as well; they
check that each write completes once and that every word of C and Cinv
is right. The first mutants run on the new bench kept one survivor
(``test_mode`` inverted in ``u_reset_core``, which moves the whole core
release), and twelve points that place a frame start at, or one edge
before, the first sample written after a core reset now catch it. On the
mended RTL the bench passes 17 of 17 items, line and branch coverage is
100% (881 lines, 412 branches), and the mutants check catches 30 of 30
and 20 of 20.

``make reset-crossing-sim`` gained two checks, each in both modes with
252 pulses: ``write_enable`` of the FIFO write side changes only at
``clk_smp`` edges under sample reset pulses, and the inputs of the C and
Cinv pin registers change only at ``clk_core`` edges under core reset
pulses, each pulse meeting a live stream and a LOAD_C or LOAD_CINV sent
through the ring port that waits for its service edge. On the mended RTL:

::

   RESET-CROSSING PASS sample reset to FIFO write side, test_mode: 252 pulses, 252 taken, 1007 changes, 0 between clk_smp edges, 0 restarts missed
   RESET-CROSSING PASS core reset to table write pins, functional: 252 pulses, 252 taken, 188903 changes, 0 between clk_core edges, 252 at a table write, 0 loads not served

and on release 1.6's RTL (``make reset-crossing-selftest``, which also
requires every check to fail on release 1.5's RTL):

::

   RESET-CROSSING FAIL sample reset to FIFO write side, functional: 252 pulses, 252 taken, 1008 changes, 252 between clk_smp edges, 0 restarts missed
   RESET-CROSSING FAIL core reset to table write pins, functional: 252 pulses, 252 taken, 184873 changes, 1316 between clk_core edges, 252 at a table write, 0 loads not served

with the six checks of release 1.6 passing there. Verilator 5.046
was seen to evaluate one compound condition of the bench as true with
both terms false; the bench splits it into nested conditions, with a
comment.

4. Trial C2
===========

C2 was one ``make -k signoff ROUTE_THREADS=8 RUN_NAME=C2`` from a clean
checkout of commit 6ad87ed, the mended RTL with the bench, crossing
entries and views of release 1.6. Its sign-off failed only where
expected:

::

   SIGNOFF FAIL lkc (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, crossings, rebuilt, record; not applicable: frozen, levels, faults

The bench of that commit expected the held write's acknowledge at edge
260 (now 262), the committed views were release 1.6's, and the recorded
``excepted_endpoints`` was 1,486 against 1,436. The crossings check
found the new level ``u_reset_smp_level`` unlisted and the entries of
``u_reset_fifo_read`` matching nothing, and it named the merged active
flag ``u_fft.u_stage1.g_sram.u_delay_bf2ii.armed``; with the new entries
it passed 10 of 10 items on C2's final netlist. Every project check
passed. C2's views were committed. Setup was +0.446 ns at slow and hold
+0.100 ns at fast.

5. Release run S37
==================

S37 was one ``make -k signoff ROUTE_THREADS=8 SIGNOFF_FLAGS=--record
RUN_NAME=S37`` from a clean checkout of commit 7c3994c in an empty
build folder, in 79 minutes, and its final DEF is equal to C2's:

::

   SIGNOFF PASS lkc: 30 passed; not applicable: frozen, levels, faults, record

Every project check passed: floorplan, reserved tracks, clock tree, scan
chains (666, 666, 666, 666, 666 and 665 flops in the core chains, 251
and 198 in the sample and ring chains), scan shift on the final netlist,
the four-state check on the RTL and the routed netlist, spares, the exit
report, the read-back of every view, the comparison of the timing models
with the flat block, the multiplier proof and the self-tests, among them
the reset crossing simulation's on releases 1.5 and 1.6 and the
late-level run's on release 1.6. ``--release`` on its results gave:

::

   SIGNOFF PASS lkc: 31 passed; not applicable: frozen, levels, faults

.. table:: Release 1.6 (run S36) and release 1.7 (run S37)

   ======================================= ======================== ========================
   Figure                                  1.6                      1.7
   ======================================= ======================== ========================
   setup WNS at slow, functional mode      +0.388 ns                +0.446 ns
   global route WNS at slow                +0.359 ns                +0.234 ns
   hold WNS at fast, typical, slow         +0.052, +0.141,          +0.100, +0.199,
                                           +0.164 ns                +0.237 ns
   latest core register, slow / fast       1.471 / 0.719 ns         1.389 / 0.643 ns
   registers                               4,439                    4,444
   standard cells after routing, logic     42,248                   42,533
   hold buffers                            449                      606
   workload power at typical, clock        25.30 mW, 6.60 mW        25.45 mW, 6.72 mW
   static IR drop, VDD / VSS               6.07 / 6.34 mV           6.09 / 6.87 mV
   excepted endpoints                      1,486                    1,436
   DRC markers, router markers             0, 0                     0, 0
   ======================================= ======================== ========================

The worst setup paths are in "Worst paths, run S37" and the slack by
stage in "Setup slack by stage, run S37". The clock network power, 6.60
mW in S36, is 6.72 mW, above the 6.6 mW that release 1.4 aimed at; no
change was aimed at it and the cause was not analysed, so the pending
row ``clock-power-target`` is back. ``make lef-antenna-harness`` still
fails on the new abstract: the installed ``check_antennas`` reads 165.86
at ``scan_in[1]`` with and without the partial areas, against 234.15 by
the figures and 234.14 with the block's metal drawn.

6. What was not run or stays open
==================================

* The bench and the reset crossing simulation run without delays. No
  timing simulation places a reset inside a setup or hold window; the
  crossing simulation shows that the inputs of the table write pins and
  the FIFO write enable change only at clock edges, which is what keeps
  a reset out of those windows.
* The late-level run covers run reset_smp only, and its option delays
  the sample reset's level, not the pointer synchronisers.
* A core reset after a service and before its acknowledge, or while the
  core still serves before the level clears the pending access, leads to
  a second service after the reset, as the specification states.
* The reset crossing simulation and the late-level script repeat about
  35 lines of set-up (arguments, tools, models and RTL list), which the
  duplicates tool lists; they were left as two scripts.
