.. ===========================================================================
.. release_s32_s33.rst  record of the release runs of 1.4
.. ===========================================================================

==================================================
Runs S32, S33, K20 and E15: Release 1.4
==================================================

1. Purpose
==========

Candidate S30 of release 1.4 (record "Runs S29 to S31, P2 to P5, W1 and
E14: Spare Cells") failed its sign-off run on two Metal2 router shapes
and on two tie nets that the extraction read as open, and missed the
clock latency and clock power targets of the release. This record gives
the route repair that closed the first two, the third latency attempt
(K20), the release runs S32 and S33, the views, and the ECO trial E15 on
the release's database.

2. Route repair
===============

The route repair stage (specification, section 8) gained two finders,
developed on S30's databases:

- ``narrow_gap_nets``: on Metal2 to Metal5, a space narrower than the
  layer's spacing between two facing edges of one net's own shapes,
  wires and via enclosures together. On S30's final database it found
  ``const_lo_325`` and ``net6626`` and no other net, each with a pocket
  of 0.175 um beside a via, in 16 s. A finder of runs off their track
  beside a via of the net (the shape as first described) found 184 nets
  there, and was not kept.
- ``open_extraction_nets``: the nets whose drivers the timer lists as
  partly annotated once the input database's extraction is read. On S30
  it found ``const_lo_268`` and ``const_lo_9``. Each has a point where
  two straight Metal2 lines of the net cross, each running on past the
  other, at the via to a spare gate's input. Nine nets of S30 have such
  a crossing; the extraction reads seven of them whole.

A first round on S30's routed database rerouted all four nets: the two
pockets closed, and ``const_lo_9`` and ``const_lo_268`` came back with
the same crossings. With the longest arm of each crossing blocked on its
layer for the route (the block removed afterwards), a second round
closed both, with no fault left and setup at +0.507 ns as before. The
fault finder's self-test (``make route-faults-selftest``) now also
draws a narrow gap and a net drawn to one of its two loads, and finds
both.

In S32 and S33 the first repair round found 36 faults (32 turn-backs,
the two gaps and the two open nets) and left three turn-backs
(``net6438``, ``net8604``, ``_39045_``), which the second round closed.

3. Clock latency, third attempt (K20)
=====================================

K20 ran the clock tree and the detailed route again on S30's stitched
database (the working copy of commit 2de5d6a with one change to
``flow/cts.tcl``), with the 88 spare flops joined to the core tree as
items of level 1, among the leaf buffers, instead of as sinks of level
0. The aim was to keep them out of the leaf groups, where in S30 the
leaf of the latest register (``clkbuf_core_1_152``) held seven
registers and two spare flops over 197 by 211 um and drove 0.169 pF.
The figures are those of ``make clock-tree-report`` on the detailed
route's extraction, where S30 read the same values as on its final
database.

.. table:: Latency attempts of release 1.4 (ns)

   ===== ================================================ =========== =========== =========== ============
   Run   Spares in the tree                               Latest,     Latest,     Register    Level 5 wire
                                                          slow        fast        mean, slow  M2/M3 (um)
   ===== ================================================ =========== =========== =========== ============
   S28   none (release 1.3)                               1.414       0.686       1.227       0 / 0
   S29   83 flops as sinks, placed after global place     1.515       0.718       --          --
   S30   88 flops as sinks, fixed before global place     1.512       0.755       1.244       0 / 0
   K20   88 flops at level 1                              1.518       0.747       1.243       4,095 / 6,823
   ===== ================================================ =========== =========== =========== ============

K20 gained nothing. The spare flops left the leaves, but 34 buffers of
level 5 now drive a spare flop pin, so their nets are no longer trunks
and run on Metal2 and Metal3; the level-5 inputs arrive at 0.794 to
1.042 ns (S28: 0.773 to 0.983 ns). The latest register moved to
``u_canceller.fft_delay[0][17]``. In both S30 and K20 the whole tree is
later from level 4 on than in S28 (level 4 inputs up to 0.738 and
0.726 ns against 0.705 ns, with more Metal4 and Metal5 at levels 4 and
5), which follows the placement with the spares fixed before global
placement rather than one leaf. The tree builder is held by this
release, so the change was not kept, and the latency and clock power
targets stay open with three attempts.

The 88 spare flops take 0.506 mW of internal power at the typical
workload, since their clock pins toggle, and the spare cells' leakage is
0.18 uW (0.06 uW of the flops), from the sign-off power run's instance
table of S32.

4. Runs S32 and S33
===================

S32 ran ``make -k signoff ROUTE_THREADS=8 SIGNOFF_FLAGS=--record
RUN_NAME=S32`` from a clean checkout of commit 2de5d6a in an empty build
folder, in 84 minutes. Its placement is S30's (the stitched databases
are equal in size to the byte), and the route repair closed every
fault. Its sign-off run passed every design check and failed only on
what the commit still held:

::

   FAIL  rebuilt      8 of 12 items passed, 1 s
           fail views/lkc_fast.lib: 7 entries differ from build/lkc/handoff/lkc_fast.lib: lkc/rst_core_n/timing/related_pin (clk_smp against clk_ring), ...
   FAIL  parasitics   3 of 4 items passed, 64 s
           fail pending/*: nothing fails under the pending row lkc:parasitics:*: remove the row
   FAIL  routing      6 of 7 items passed, 201 s
           fail pending/rules/Metal_Spacing/Metal2: nothing fails under the pending row lkc:routing:rules/Metal_Spacing/Metal2: remove the row
   FAIL  drc          3 of 4 items passed, 1150 s
           fail pending/rule/M2.b: nothing fails under the pending row lkc:drc:rule/M2.b: remove the row
   SIGNOFF FAIL lkc (not signed off): 26 passed; failed: routing, drc, parasitics, rebuilt; not applicable: frozen, levels, faults, record

The four models that ``rebuilt`` named held the same values as S30's in
another order: the model writer lists the checks of ``rst_core_n``
against the three clocks in an order that changes from session to
session. ``flow/model_ocv.tcl`` now writes the timing groups of each
pin sorted by related pin, timing type and text (commit 7ae2362), the
six models were written again from S32's database (sorted, their lines
equal S30's), and the views and the pending list without the three rows
were committed (f8298a4).

S33 ran the same command with ``RUN_NAME=S33`` from a clean checkout of
commit f8298a4 in an empty build folder, in 90 minutes. Its final DEF equals S32's byte for byte,
so every layout figure below holds for both. The sign-off run gave:

::

   PASS  rebuilt      12 of 12 items passed, 0 s
   PASS  parasitics   3 of 3 items passed, 63 s
   PASS  routing      6 of 6 items passed, 184 s
   PASS  lvs          11 of 11 items passed, 329 s
   PASS  drc          3 of 3 items passed, 1258 s
   SIGNOFF PASS lkc: 30 passed; not applicable: frozen, levels, faults, record

and ``signoff run signoff/lkc.toml --release`` on its results, which
compares the figures that S33 recorded in runs/signoff.csv:

::

   PASS  drc          3 of 3 items passed, 456 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lkc: 31 passed; not applicable: frozen, levels, faults

The kit's extra rules ran in the whole sign-off run of S33 (862 rules)
with no marker. Every project check of ``make signoff`` passed: floorplan
(utilization 0.529 without the spares, density outside the halos
0.509), reserved tracks, clock tree, chains, scan shift on the final
netlist, four-state reset, spares (88 complete groups, 2,288 spare inputs
on tie cells, every cell within 139.0 um of a group), exit report, view
read-back, model comparison (every port within the band) and their
self-tests, and the multiplier proof with its self-test. The layout
picture of S33 is ``runs/lkc_routed.png`` (``make picture``).

.. table:: Release 1.3 (S28) and release 1.4 (S33) against the targets of release 1.4

   ===================================================== =========== =========== =========== ======
   Figure                                                Target      S28         S33         Met
   ===================================================== =========== =========== =========== ======
   setup WNS at slow (ns)                                >= +0.40    +0.487      +0.524      yes
   setup TNS at slow; endpoints within 0.25 ns           0; counted  0; 0        0; 0        yes
   hold WNS at fast / typical / slow, both modes (ns)    >= 0        +0.092 /    +0.076 /    yes
                                                                     +0.210 /    +0.173 /
                                                                     +0.215      +0.198
   hold buffers                                          counted     586         615         --
   latest register or SRAM clock pin, slow (ns)          <= 1.50     1.414       1.512       no
   latest register or SRAM clock pin, fast (ns)          <= 0.727    0.686       0.755       no
   clock tree cells of the three clocks                  <= 700      664         676         yes
   clock tree area (um2)                                 <= 14,000   13,229      13,857      yes
   clock network power, typical workload (mW)            <= 6.6      6.17        6.65        no
   total power, typical workload (mW)                    <= 25.6     24.32       25.31       yes
   spare flops' internal power / spares' leakage         given       --          0.506 mW /  --
                                                                                 0.18 uW
   standard cells after routing, logic                   <= 42,725   42,425      42,434      yes
   spare cells and tie cells of spares only              --          --          1,056 + 350 --
   standard-cell area, logic (um2)                       <= 646,726  641,726     642,379     yes
   spare area (um2), share of standard-cell area         1 to 3%     --          17,389,     yes
                                                                                 2.6%
   density outside the halos                             <= 0.55     0.495       0.509       yes
   static IR drop, VDD / VSS (mV)                        as 1.3      6.36 / 6.94 6.47 / 6.81 yes
   clock trunks below Metal4, reserved track shapes      0, 0        0, 0        0, 0        yes
   cells padded (six or more signal pins)                all         4,540       4,628       yes
   DRC markers, LVS                                      0, clean    0, clean    0, clean    yes
   ===================================================== =========== =========== =========== ======

5. Worst paths
==============

.. include:: s33_worst_paths.rst

The worst setup path is from ``u_canceller.u_leakage.p_re[9]`` to
``u_canceller.bin_i[5]``, 6.143 ns of data delay, with 0.524 ns to spare.
The slack of the 100 worst endpoints at every stage is in "Setup slack
by stage, run S33".

6. ECO trial E15
================

E15 ran the metal-only ECO stage on S33's final database in its own
build folder, with the change list written again from that database
(``make eco-trial-picks``, the same list as from S32's):

::

   make eco-trial-picks ECO_START=<S33>/build/lkc/final.odb ECO_BUILD=<E15>
   make eco-trial ECO_START=<S33>/build/lkc/final.odb ECO_BUILD=<E15> ROUTE_THREADS=8
   make eco-trial-signoff ECO_START=<S33>/build/lkc/final.odb ECO_BUILD=<E15> SIGNOFF_FLAGS=--record

The list moves six gates and one register onto spares in three parts of
the block: ``_43593_`` (nand2) and ``_47761_`` (inverter) in the FFT
beside the west delay SRAMs, ``_70094_`` and ``_70089_`` (nand2) on the
paths from ``code_word`` to ``re_saved``, ``_77969_`` (nand2) and
``_77246_`` (inverter) in the ring node, and the ring node register
``u_ring_node.operation[2]`` onto ``spare_g44_flop``. The spare flop
takes the register's ring leaf clock, reset, scan and data nets, the
register takes the spare's core leaf clock and tie nets, and the two
exchange names, so each leaf keeps its fanout. 45 edits were applied.

.. table:: ECO trial E15 on S33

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

The three nets that changed outside the change list are ``_05742_``,
which the router moved beside a changed net, and ``const_lo_61`` and
``net7395``, which the route repair round routed again: the extraction
of the ECO's antenna stage read ``const_lo_61`` as open (a crossing, as
in section 2; the ECO writes every wire again as separate paths before
it routes), and ``net7395`` held a turn-back jog of 0.055 um. The trial
on S32's database (the same change list) gave the same figures and a
sign-off run with every check but ``record`` passing, since it ran
without ``--record``.

7. Not checked
==============

The cause of the later tree from level 4 on (section 3) was not traced
to single placement moves. The minimum-area stage of the ECO patches
every piece again on a patched database, as in E14. ``make
lef-antenna-harness`` was run again on S32: the installed
``check_antennas`` still reads no partial area of a macro pin (139.87 on
``scan_in[0]`` with and without the areas, 260.12 with the block's metal
drawn), and it stays listed open.

A last read of the changes since commit 0caf1e4 with the library's
``duplicates`` tool found one repeated piece: the ten lines of
``narrow_gaps`` in ``flow/route_faults.tcl`` that gather the rectangles'
edge coordinates repeat those of ``union_area`` in
``flow/min_area.tcl``. They stay as they are, since a commit after the
release's changes only documents and records; a shared procedure in
``flow/wire_query.tcl`` is left for the next change of the flow.
