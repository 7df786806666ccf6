.. ===========================================================================
.. release_s36.rst  record of runs C1 and S36
.. ===========================================================================

=================================
Runs C1 and S36: Release 1.6
=================================

1. The faults
=============

Four resets of one domain were taken as data, at any point of a clock
period, by registers that the reset does not clear.

* A core reset after a table access had been served cleared the
  acknowledge and the four result registers while the ring node's
  acknowledge synchroniser could already hold the acknowledge, so the
  node completed the access from cleared results: an estimate read gave
  (0,0) with STATUS bit 5 clear, and any access gave SERVED_PERIOD 0.
  The core could also serve the access again while the ring completed
  it. The window runs from the first ring edge that samples the
  acknowledge to the third ring edge after it rose, about 2 to 12 core
  cycles at 25 MHz. Run reset_core had held the ring clock at five
  cycles per core cycle, which hid it (design review, case P5).
* With ``test_mode`` high, a ring reset pulse that no ``clk_core`` edge
  sees, after an even number of CONTROL and SHIFT writes, left the
  core's control bits in force (case Q1).
* A sample reset cleared the FIFO read side's ``out_valid``, the step of
  every FFT register, at once, so registers at the two ends of its net
  could take different steps at one edge (case Q2).
* The ring node used the core reset, asserted at once, as data in its
  decision of a table access (case Q3).

2. The mend
===========

``lkc_reset_level`` gives a reset to another domain as a level: a catch
stage that the pin clears at once, released through two stages, and two
plain stages after it, so the level changes only at clock edges and a
pulse of any length holds it low at one edge at least. The ring node
reads the core reset, and the core reads the ring and sample resets,
through it. The FIFO read side is cleared by the core reset and, at core
edges, by the sample reset's level; its active flag, which the write side
waits for, is cleared at once by either reset and set only after that
clear, and the stored start bits keep no reset. The request
synchroniser, the acknowledge and the results have no core reset; the
acknowledge rises one edge after the service, from the register
``served``, which the core reset clears, so a reset at the service edge
leaves the access unacknowledged, to be served again. Release 1.5's
``armed`` moved into ``rtl/``. The crossing entries name every stage that
each reset pin reaches.

A reading of the mended RTL found one fault of the same kind that stays
open (case Q4): a core reset that asserts inside the window of the edge
that serves a table write can leave the address pin register of C or
Cinv with a mix of its old and new bits while the write enable is set.

3. Tests
========

The bench, written by a reader who did not write the RTL, gained the
reset points below. Each was run on release 1.5's RTL (commit 16f57ba
with ``eco/reset_pulse_rtl.patch`` applied) and on the mended RTL.

.. table:: New bench points on release 1.5's RTL

   ============================================ ============================================
   Point                                        Release 1.5's RTL
   ============================================ ============================================
   held write acknowledged at edge 260 / 258    acknowledged at 259 / 257
   READ_EST of word 85, 11 ns core reset from   11 of 18 functional points fail (3.5 to
   -2.5 to +14.5 core cycles after the service  11.5 and 14.5), and 0.5, 4.5 and 9.5 with
   (ring clock at 25 MHz)                       ``test_mode`` high; at 9.5: "completed with
                                                0,0 flag 0 SERVED_PERIOD 0, expected
                                                -127534,24388 flag 1 SERVED_PERIOD 1"
   LOAD_C of word 45, reset 1.5 to 19.5 core    SERVED_PERIOD 0, expected 1, at 1.5 to 11.5,
   cycles after the service                     13.5, 14.5 and both ``test_mode`` points
   ring reset pulse between two core edges,     every even-count ``test_mode`` placement
   ``test_mode`` high, two writes before        fails: all 256 bins of the next period wrong,
                                                and the estimate of word 96 written
   ============================================ ============================================

Where the old RTL passes a read point, the ring clock missed the short
acknowledge and the core served the access again. On the mended RTL
every point passes, the bench passes 17 of 17 items, line and branch
coverage is 100%, and the mutants check catches 30 of 30 and 20 of 20.
A core reset half a core cycle after the service, before the
acknowledge edge, leads to a second service after the reset, which
returns zero with flag 0, since the reset clears the estimate-valid
flag; the bench accepts that outcome as the specification states it.

``make reset-crossing-sim`` runs the top level under Verilator with
each reset pulsed at 42 points of the reading clock's period and six
widths, in both modes, 252 pulses per check:

::

   RESET-CROSSING PASS sample reset to FIFO read side, functional: 252 pulses, 252 taken, 2558 changes, 0 between clk_core edges, 0 restarts missed
   RESET-CROSSING PASS core reset to ring node, test_mode: 252 pulses, 252 taken, 504 changes, 0 between clk_ring edges
   RESET-CROSSING PASS ring reset to core, test_mode: 252 pulses, 252 taken, 504 changes, 0 between clk_core edges

and on release 1.5's RTL:

::

   RESET-CROSSING FAIL sample reset to FIFO read side, functional: 252 pulses, 252 taken, 2486 changes, 237 between clk_core edges, 0 restarts missed
   RESET-CROSSING FAIL core reset to ring node, test_mode: 252 pulses, 182 taken, 504 changes, 493 between clk_ring edges
   RESET-CROSSING FAIL ring reset to core, test_mode: 252 pulses, 182 taken, 504 changes, 494 between clk_core edges

with all six checks failing (``make reset-crossing-selftest``). Verilator
5.046 drops an assignment made in a task right after ``#0`` from the
logic that it feeds; the testbench avoids ``#0`` and counts the pulses
that reach the FIFO's reset gate, failing when one is lost.

4. Trial C1
===========

C1 was one ``make -k signoff ROUTE_THREADS=8 RUN_NAME=C1`` from a clean
checkout of commit 0d83d5a, the mended RTL with the bench of release 1.5
and the views of release 1.5, in 123 minutes, beside the bench and
simulation work of the same session on the machine. Its sign-off failed only
where expected:

::

   SIGNOFF FAIL lkc (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, rebuilt, record; not applicable: frozen, levels, faults

The bench of that commit expected the held write's acknowledge at edge
259 (now 260), the committed views were release 1.5's, and the recorded
``excepted_endpoints`` was 1,998 against 1,486. The crossings check
passed 10 of 10 items on the final netlist with the new entries. Every
project check passed. The new bench then passed on C1's netlists
(``signoff run --only bench,coverage,mutants,gatesim``: 17, 136, 2 and
24 items), and C1's views were committed.

5. Release run S36
==================

S36 was one ``make -k signoff ROUTE_THREADS=8 SIGNOFF_FLAGS=--record
RUN_NAME=S36`` from a clean checkout of commit eb61964 in an empty
build folder, in 90 minutes:

::

   SIGNOFF PASS lkc: 30 passed; not applicable: frozen, levels, faults, record

Every project check passed: floorplan, reserved tracks, clock tree, scan
chains (666, 666, 666, 666, 665 and 665 flops in the core chains, 247
and 198 in the sample and ring chains), scan shift on the final netlist,
the four-state check on the RTL and the routed netlist, spares, the exit
report, the read-back of every view, the comparison of the timing models
with the flat block, the multiplier proof and the self-tests.
``--release`` on its results gave:

::

   SIGNOFF PASS lkc: 31 passed; not applicable: frozen, levels, faults

.. table:: Release 1.5 (run S35) and release 1.6 (run S36)

   ======================================= ======================== ========================
   Figure                                  1.5                      1.6
   ======================================= ======================== ========================
   setup WNS at slow, functional mode      +0.524 ns                +0.388 ns
   global route WNS at slow                +0.242 ns (1.4's route)  +0.359 ns
   hold WNS at fast, typical, slow         +0.076, +0.173,          +0.052, +0.141,
                                           +0.198 ns                +0.164 ns
   latest core register, slow / fast       1.512 / 0.755 ns         1.471 / 0.719 ns
   registers                               4,430                    4,439
   standard cells after routing, logic     42,434                   42,248
   hold buffers                            615                      449
   workload power at typical, clock        25.31 mW, 6.65 mW        25.30 mW, 6.60 mW
   static IR drop, VDD / VSS               6.47 / 6.81 mV           6.07 / 6.34 mV
   excepted endpoints                      1,998                    1,486
   DRC markers, router markers             0, 0                     0, 0
   ======================================= ======================== ========================

The worst setup paths moved from ``u_canceller.bin_i[*]`` to the FFT's
third stage (``u_fft.u_stage3.g_flop.bf2ii_line[*]``); they are in
"Worst paths, run S36". The targets of release 1.4 for the latest
register (1.50 and 0.727 ns) and the clock power (6.6 mW) are met
without a change aimed at them, so their pending rows were removed.

6. What was not run or stays open
==================================

* Case Q4 (a core reset at the service edge of a table write) was found
  by reading, not reproduced, and is not mended.
* The reset crossing simulation and the bench run without delays. No
  timing simulation places a reset inside a capture window; the crossing
  entries and the simulation show where the signals change, not what
  two registers take at one edge.
* ``make lef-antenna-harness`` still fails on the new abstract: the
  installed ``check_antennas`` reads 132.40 at ``scan_in[1]`` with and
  without the partial areas, against 267.61 by the figures.
