.. ===========================================================================
.. release_s38.rst  record of runs C3 and S38
.. ===========================================================================

=================================
Runs C3 and S38: Release 1.8
=================================

1. The fault
============

Release 1.7 cleared the registers of one table access at two different
times on a core reset. ``served`` and ``stopped_read_pin`` were cleared at
once, and the pending access, the idle counter and the SRAM pin
registers of C, Cinv and E only through ``core_rst_level_n``, which is
seen low at the third and fourth ``clk_core`` edge after a pulse. After
an ``rst_core_n`` pulse of 0.6 ns that no edge sees, a LOAD_CINV whose
request reached ``pending`` at edge 2 on a stopped stream was served at
edge 3 on the idle count of before the reset, while the level cleared
the Cinv pin registers at the same edge. The ring node completed the
load with OK and SERVED_PERIOD 255, and the word kept its old value for
every later period. With ``test_mode`` high a write or an estimate read
served at edges 1 to 3 after such a pulse was acknowledged within a few
edges, long before edges 262 and 265 that the specification gives for
an access held across a core reset (design review, case Q7).

2. The mend
===========

``served`` and the first stage of a stopped-stream read take a service
only while ``serve_open`` is high, the AND of ``core_rst_level_n`` and the
catch stage of ``u_reset_core_level``, which ``lkc_reset_level`` now puts
out as ``released``. The catch stage falls with the pin and rises at
edge 2, and the level is low at edges 3 and 4, so no service counts from
the first edge after ``rst_core_n`` falls up to edge 4 after it rises, in
both modes and after a pulse that no edge sees. At every edge where a
service counts the level is high, so its pin registers take the write or
read. A service at the other edges can still write the pending word at
its own address, and it is made again after the reset. The catch stage
falls between edges, but only into ``served`` and ``stopped_read_pin``,
which the same pin clears at once in both modes. The stated edges stay:
a held write is acknowledged at edge 262 and a held estimate read at
edge 265. Section 4.3 of the specification now says which FIFO side
drops samples after each reset.

3. Tests
========

Run reset_core of the bench, written by a reader who did not write the
RTL, gained 60 table accesses across a 0.6 ns ``rst_core_n`` pulse
between two core edges on a stopped stream, placed so that the request
reaches the pending stage from six edges before the pulse to five after
it: 12 estimate reads and 18 writes of C and Cinv per mode, in both
modes. Each access must be acknowledged at its own edge if that comes
before the pulse, or else at edge 262 (write) or 265 (read) with
SERVED_PERIOD 255 and, for a read, zero with STATUS bit 5 clear. Each
write carries a new word, and the bins of the periods after the stream
restarts must use it. The run takes 1.897 ms of simulated time, against
1.637 ms before.

On release 1.7's RTL (commit 7c3994c) the run fails with 70 errors
(30 printed, the bench's cap):

::

   ERROR 1726911.5 ns LOAD_C of word 165, 0.6 ns core reset, request pending at core edge 2 of the pulse, test_mode 0: acknowledged at core edge 4 of the pulse, expected 262
   ERROR 1655094.1 ns READ_EST of word 8, 0.6 ns core reset, request pending at core edge 2 of the pulse, test_mode 0: acknowledged at core edge 7 of the pulse, expected 265
   ERROR 1746171.4 ns period 0 (frame 588, enable 1 freeze 0 shift 2) bin 185 at position 157: got 1,1 expected 1145,-315

Writes with the request pending at edges 0 and 2 are acknowledged at
edge 4 in the functional mode, and those of edge 2 are lost (bins 165
and 185 wrong in every later period). With ``test_mode`` high reads
pending from edge -4 to 2 are acknowledged at edges 5 to 7 and writes
from -1 to 2 at edges 2 to 4. On the mended RTL the run passes:

::

   60 table accesses across a short core reset: 24 estimate reads, 36 writes of C and Cinv
   reset_core: 447 periods and 100779 bins checked, 3 BUSY answers, 0 errors
   BENCH PASS

Runs reset_smp, reset_ring, table_traffic and workload, and ``make
reset-crossing-sim`` (five checks in both modes), pass on the mended RTL.

4. Trials C3 and C4
===================

C3 was one ``make -k signoff ROUTE_THREADS=8 RUN_NAME=C3`` from a clean
checkout of commit 9bb5dbf, the mended RTL with the bench, crossing
entries and views of release 1.7. Its sign-off failed in five checks:

::

   SIGNOFF FAIL lkc (not signed off): 26 passed; failed: crossings, routing, drc, rebuilt, record; not applicable: frozen, levels, faults

* crossings: ``reset/rst_core_n: u_reset_core.released: matches no
  crossing that an earlier entry has not taken``. Synthesis merges the
  two stages of ``u_reset_core`` with the catch stage of
  ``u_reset_core_level``, which do the same, under the level's instance
  names. Release 1.7's netlist still carried the net name
  ``u_reset_core.released``, but now that the catch stage has a load of
  its own the net takes the level's name. The entry now names only the
  level's stages.
* routing and drc: ``rule/M2.d: 1 of 'Min. Metal2 area (µm²) = 0.144' at
  (1314.19, 210.00)``. The patch stage left one piece of ``_34397_``, a
  0.057 um2 Metal2 wire between an offset Via1 and Via2 at the output of
  a ``sg13g2_nor2_1``, with no room for a patch. Its four rounds rerouted
  the net, its blockers and its neighbours (five nets) and got the same
  piece each time.
* rebuilt and record: the views were release 1.7's, and
  ``excepted_endpoints`` read 1,430 against the 1,436 recorded.

The route repair stage also left two Metal2 jogs that its finder
reports as turning back (``const_lo_50``, 0.120 um, and ``net7302``,
0.055 um) after three rounds. DRC found no marker at either, so they
were left.

The patch stage's reroute now blocks each piece left without a patch on
its layer from its second round. Run by hand on C3's database, that
round (five nets, no router violation, no antenna net) left no piece.
C4 ran ``make -k signoff ROUTE_THREADS=8 RUN_NAME=C4`` from commit
0ebefe5 on a copy of C3's build folder, so that only the patch stage and
the stages after it ran again:

::

   SIGNOFF FAIL lkc (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults

The crossings check passed 10 of 10 items and DRC found no marker. Only
the views and the one recorded figure failed, and C4's views were
committed. Every project check passed.

5. Release run S38
==================

S38 was one ``make -k signoff ROUTE_THREADS=8 SIGNOFF_FLAGS=--record
RUN_NAME=S38`` from a clean checkout of commit 4e8687e in an empty build
folder, in 123 minutes beside other runs on the machine, and its final
DEF is equal to C4's:

::

   SIGNOFF PASS lkc: 30 passed; not applicable: frozen, levels, faults, record

Every project check passed: floorplan, reserved tracks, clock tree, scan
chains (666, 666, 666, 666, 666 and 665 flops in the core chains, 251
and 198 in the sample and ring chains), scan shift on the final netlist,
the four-state check on the RTL and the routed netlist, spares, the exit
report, the read-back of every view, the comparison of the timing models
with the flat block, the multiplier proof and the self-tests.
``--release`` on its results gave:

::

   SIGNOFF PASS lkc: 31 passed; not applicable: frozen, levels, faults

.. table:: Release 1.7 (run S37) and release 1.8 (run S38)

   ======================================= ======================== ========================
   Figure                                  1.7                      1.8
   ======================================= ======================== ========================
   setup WNS at slow, functional mode      +0.446 ns                +0.320 ns
   global route WNS at slow                +0.234 ns                +0.360 ns
   hold WNS at fast, typical, slow         +0.100, +0.199,          +0.074, +0.187,
                                           +0.237 ns                +0.238 ns
   latest core register, slow / fast       1.389 / 0.643 ns         1.437 / 0.688 ns
   registers                               4,444                    4,444
   standard cells after routing, logic     42,533                   42,572
   hold buffers                            606                      575
   workload power at typical, clock        25.45 mW, 6.72 mW        25.30 mW, 6.57 mW
   static IR drop, VDD / VSS               6.09 / 6.87 mV           6.47 / 6.67 mV
   excepted endpoints                      1,436                    1,430
   DRC markers, router markers             0, 0                     0, 0
   ======================================= ======================== ========================

Setup at slow is 0.126 ns lower than in release 1.7, and every endpoint
keeps more than 0.25 ns. The worst setup path now runs from the leakage
multiplier's register ``p_re[10]`` to the output register ``bin_i[6]``
(cycle 6, the subtraction and saturation), where release 1.7's ran in
the FFT's second stage ("Worst paths, run S38"). The clock network power is 6.57 mW,
under the 6.6 mW that release 1.4 aimed at, so the pending row
``clock-power-target`` is removed; no change was aimed at it. ``make
lef-antenna-harness`` still fails on the new abstract: the installed
``check_antennas`` reads 147.97 at ``rst_core_n`` with and without the
partial areas, against 252.03 by the figures and 252.03 with the
block's metal drawn.

6. What was not run or stays open
=================================

* The bench runs without delays, so the new points of run reset_core
  see every synchroniser take its nominal edges. Where one takes an edge
  more, as silicon allows, the acknowledge edges 262 and 265 move by
  one; no run varies the synchroniser timing.
* The new points run on a stopped stream only. Core resets around the
  service edge of a running stream are the points of release 1.7.
* No new check was added to the reset crossing simulation; ``served``
  takes the catch stage's fall between edges, which the specification
  allows since the same pin clears it at once.
* The route repair stage leaves two Metal2 jogs that its finder lists,
  and DRC passes them.
* ``duplicates`` finds the twelve lines of the bench that read an
  estimate's result registers twice in run reset_core, once in the
  points of release 1.6 and once in the new points; they were left as
  two copies.
