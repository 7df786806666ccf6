.. ===========================================================================
.. release_notes.rst  release notes of lkc
.. ===========================================================================

============================
Gangtok-LKC Release Notes
============================

Release 1.8 of ``lkc`` is a new layout of the RTL in which a table
access is acknowledged only for a service that was made across a core
reset (review case Q7), with the reset mends of releases 1.5 to 1.7 in
the RTL. The outline, the pins, the grid and the macro places are those
of release 1.7. Release 1.8 is commit 4e8687e. A release is named by its
commit. Every figure below is from run S38, one ``make -k signoff
ROUTE_THREADS=8 SIGNOFF_FLAGS=--record RUN_NAME=S38`` from a clean
checkout of commit 4e8687e in an empty build folder, unless another run
is named. Its verdict, with the figures recorded rather than
compared, is:

::

   SIGNOFF PASS lkc: 30 passed; not applicable: frozen, levels, faults, record

and ``--release`` on the same results, which compares the recorded
figures too, gives:

::

   SIGNOFF PASS lkc: 31 passed; not applicable: frozen, levels, faults

The mend, its tests, the trials C3 and C4 and the release run are
recorded in "Runs C3, C4 and S38: Release 1.8" in runs/, and the worst
paths in "Worst paths, run S38".

1. Release history
==================

The releases so far are listed below, with the run that built and signed
off each.

.. table:: Releases

   ======= ======== ============ ==========================================================
   Release Commit   Runs         Change
   ======= ======== ============ ==========================================================
   1.0     5f2fd8e  S11, S12,    first release: flow of commit f6b6646 built by S11, views
                    S13          of commit 88d27e9 signed off by S12, whole make signoff
                                 from a clean checkout of 5f2fd8e repeated by S13
   1.0.1   b0679ac  S15          scan chain view, IR drop at a stated feed with the
                                 block's share as a goal, worst paths on record, tests
                                 for mutants M1 to M3; netlist and layout of 1.0
   1.1     945433f  S23          area recovered with the function of 1.0.1 (Booth
                                 multipliers, shared tie cells, gated twiddle registers),
                                 outline derived again at 52%, route repair stage; area
                                 2.155 to 2.030 mm2 per copy and 8.620 to 8.121 mm2 for
                                 four copies; 54,610 to 42,594 standard cells after
                                 routing against 33,000 planned, held above the plan as
                                 section 1.1 of the specification gives
   1.2     df72e8b  S26          core clock tree built from the floorplan by the flow's
                                 own builder (fanout 8 at every level, gates by their
                                 flops, SRAM leads in the tree, no delay buffers or dummy
                                 loads); tree cells 1,406 to 664, latest core register
                                 2.015 to 1.522 ns at slow, workload power 35.98 to
                                 24.35 mW; RTL, outline, pins and placement of 1.1
   1.3     b3a2302  S27, S28     setup margin back: wire RC fitted to extraction, data
                                 slew and capacitance limits, setup margins by stage,
                                 timing ECO on the routed database; setup at slow
                                 +0.016 to +0.487 ns, latest core register 1.522 to
                                 1.414 ns at slow; RTL, netlist, outline and pins of 1.1
   1.4     f8298a4  S32, S33     88 groups of spare cells in the base layers, metal-only
                                 ECO stage shown by trial E15, timing models with the
                                 block's OCV in their checks, abstract with the block's
                                 antenna metal, route repair of narrow gaps and of nets
                                 read as open; latest core register 1.414 to 1.512 ns at
                                 slow; RTL, netlist, outline and pins of 1.1
   1.5     16f57ba  S35          reset pulse fix (review case V1) as a metal-only change
                                 on spare group 13 of release 1.4: register ``armed`` on
                                 the spare flop, ``landing``'s next state through the
                                 spare mux; base layers, outline and pins of 1.4
   1.6     eb61964  C1, S36      resets of one domain read by another only at clock edges,
                                 the access handshake and results through a core reset,
                                 the reset pulse fix in the RTL; new layout in the
                                 outline and pins of 1.1; latest core register 1.512 to
                                 1.471 ns at slow
   1.7     7c3994c  C2, S37      a sample reset clears neither FIFO pointer nor the read
                                 side, the core reset reaches the C and Cinv write pins
                                 only at clock edges; new layout in the outline and pins
                                 of 1.1; setup at slow +0.388 to +0.446 ns
   1.8     4e8687e  C3, C4, S38  a table access acknowledged only for a service that was
                                 made across a core reset; the patch stage's reroute
                                 blocks pieces left without a patch; new layout in the
                                 outline and pins of 1.1; setup at slow +0.446 to
                                 +0.320 ns
   ======= ======== ============ ==========================================================

Commits after a release's commit change only documents and records.
Release 1.8 holds 42,572 standard cells of logic after routing and 1,406
spare and tie cells of spares, about 29% more than the plan at the
lowest ``DATA_WIDTH`` of 12. Section 1.1 of the
Gangtok-LKC Block Specification gives what holds the count there: the
flops, the multiplier cones at width 12, the buffers that the fanout
limit of 8 on every output needs, the clock tree and hold repair.

2. Changes in release 1.8
=========================

Release 1.8 changes the RTL, the bench, one crossing entry and the patch
stage, and the flow builds the block again in the outline, pins, grid
and macro places of release 1.7 (section 2.2 of the specification, and
section 6 of the interface specification):

* ``served`` and the first stage of a stopped-stream read take a service
  only while ``serve_open`` is high, the AND of ``core_rst_level_n`` and
  the catch stage of ``u_reset_core_level``, which ``lkc_reset_level``
  now puts out as ``released``. No service is acknowledged from the
  first ``clk_core`` edge after ``rst_core_n`` falls up to edge 4 after
  it rises. In release 1.7, after a core reset pulse that no edge saw, a
  table write pending at edge 2 on a stopped stream was acknowledged at
  edge 4 and never written, and with ``test_mode`` high an access served
  at edges 1 to 3 was acknowledged within a few edges (design review,
  case Q7).
* The stated edges stay: a write held across a core reset is
  acknowledged at edge 262 and an estimate read at edge 265, in both
  modes, now for every access not acknowledged by the last edge before
  ``rst_core_n`` falls.
* Run reset_core checks 60 table accesses across such a pulse, and it
  fails on release 1.7's RTL.
* Synthesis merges the two stages of ``u_reset_core`` with the level's
  catch stage, and the crossing entry of ``rst_core_n`` names only the
  latter.
* From its second round, the patch stage's reroute blocks each piece
  left without a patch on its layer (specification, section 8). Trial
  C3 left one Metal2 piece under the minimum area after four rounds, and
  DRC failed there.
* Section 4.3 of the specification says which FIFO side drops samples
  after each reset.

The following table compares the two releases.

.. table:: Release 1.7 (run S37) and release 1.8 (run S38)

   ======================================= ======================== ========================
   Figure                                  1.7                      1.8
   ======================================= ======================== ========================
   setup WNS at slow, functional mode      +0.446 ns                +0.320 ns
   hold WNS at fast, typical, slow         +0.100, +0.199,          +0.074, +0.187,
                                           +0.237 ns                +0.238 ns
   latest core register, slow / fast       1.389 / 0.643 ns         1.437 / 0.688 ns
   register skew, slow / fast              0.341 / 0.171 ns         0.440 / 0.238 ns
   registers (sign-off count)              4,444                    4,444
   standard cells after routing, logic     42,533                   42,572
   standard-cell area after routing        660,817 um2              660,979 um2
   hold buffers                            606, 9,903 um2           575, 9,390 um2
   clock tree cells                        678, 13,824 um2          678, 13,385 um2
   wire length, vias                       1,793,443 um, 283,472    1,792,000 um, 283,441
   workload power at typical, clock        25.45 mW, 6.72 mW        25.30 mW, 6.57 mW
   static IR drop, worse rail              6.87 mV (0.57%)          6.67 mV (0.56%)
   timing exceptions, excepted endpoints   12, 1,436                12, 1,430
   DRC markers, router markers             0, 0                     0, 0
   ======================================= ======================== ========================

The clock network power is back under the 6.6 mW that release 1.4 aimed
at, with no change aimed at it. The latest register stays within release
1.4's aims of 1.50 and 0.727 ns.

What the SoC must change to take release 1.8 is given in section 9 of
the Gangtok-LKC Integration Notes: the views, the core clock balance and
the reset behaviour of section 7 there.

3. Changes in release 1.7
=========================

Release 1.7 changes the RTL, the bench and the reset crossing
simulation, and the flow builds the block again in the outline, pins,
grid and macro places of release 1.6 (section 2.2 of the specification,
and sections 3.1 and 6 of the interface specification):

* A sample reset no longer clears the FIFO pointers, their
  synchronisers, the active flag or the read side. The write side takes
  it through ``u_reset_smp_level`` at ``clk_smp`` edges, which clears the
  input register and the overflow bit and drops the samples up to the
  next ``smp_start``. The read side never sees the write pointer jump,
  so it steps only entries written since its own reset, and a sample
  reset never sets STATUS bit 4 (design review, cases Q5 and Q6). Only a
  core reset clears the pointers and the read side.
* ``u_reset_core_level`` gives the core reset to its own domain as a
  level. The SRAM pin registers of C, Cinv and E, the pending access and
  the idle counter are cleared at ``clk_core`` edges while it is low, and
  the step, its index and their copies in the table access have no
  reset, so the write enable, enable and address of C and Cinv take the
  core reset only at clock edges (case Q4, open in release 1.6).
* The held write of the specification's section 2.2 is acknowledged at
  edge 262 in both modes (260 and 258 before), and the held estimate
  read at edge 265 (263 and 261).
* The samples presented from the third ``clk_smp`` edge after
  ``rst_smp_n`` falls up to the fourth after it rises are dropped, and so
  is every sample after them up to the next ``smp_start``; before, the
  write side was cleared at once.
* Runs reset_smp and reset_core check the three cases, and ``make
  late-sample-level-sim`` runs reset_smp with the sample reset's level one
  edge late. ``make reset-crossing-sim`` checks that the FIFO write
  side's ``write_enable`` and the inputs of the C and Cinv pin registers
  change only at clock edges. Each fails on release 1.6's RTL (``make
  late-sample-level-selftest``, ``make reset-crossing-selftest``).
* The crossing entries name the catch stages of the two new levels.

The following table compares the two releases.

.. table:: Release 1.6 (run S36) and release 1.7 (run S37)

   ======================================= ======================== ========================
   Figure                                  1.6                      1.7
   ======================================= ======================== ========================
   setup WNS at slow, functional mode      +0.388 ns                +0.446 ns
   hold WNS at fast, typical, slow         +0.052, +0.141,          +0.100, +0.199,
                                           +0.164 ns                +0.237 ns
   latest core register, slow / fast       1.471 / 0.719 ns         1.389 / 0.643 ns
   register skew, slow / fast              0.436 / 0.241 ns         0.341 / 0.171 ns
   registers (sign-off count)              4,439                    4,444
   standard cells after routing, logic     42,248                   42,533
   standard-cell area after routing        657,364 um2              660,817 um2
   hold buffers                            449, 7,332 um2           606, 9,903 um2
   clock tree cells                        677, 13,441 um2          678, 13,824 um2
   wire length, vias                       1,801,202 um, 282,157    1,793,443 um, 283,472
   workload power at typical, clock        25.30 mW, 6.60 mW        25.45 mW, 6.72 mW
   static IR drop, worse rail              6.34 mV (0.53%)          6.87 mV (0.57%)
   timing exceptions, excepted endpoints   12, 1,486                12, 1,436
   DRC markers, router markers             0, 0                     0, 0
   ======================================= ======================== ========================

Release 1.4's aim of 6.6 mW of clock network power, which release 1.6
met, is missed by 0.12 mW; no change was aimed at it, and the cause was
not analysed (pending row ``clock-power-target``). The latest register
stays within release 1.4's aims of 1.50 and 0.727 ns.

What the SoC must change to take release 1.7 is given in section 10 of
the Gangtok-LKC Integration Notes: the views, the core clock balance and
the reset behaviour of section 7 there.

4. Changes in release 1.6
=========================

Release 1.6 changes the RTL and the bench, and the flow builds the block
again in the outline, pins, grid and macro places of release 1.5
(sections 2.2, 6.1, 6.2 and 6.4 of the specification, and section 6 of
the interface specification):

* ``lkc_reset_level`` gives a reset to another domain as a level: a
  catch stage that the pin clears at once and releases through two
  stages, and two plain stages after it. The ring node reads the core
  reset this way, and the core reads the ring and sample resets this
  way, so each changes there only at that domain's clock edges, in both
  modes, and a pulse of any length is seen.
* The FIFO read side is cleared by the core reset and, at ``clk_core``
  edges, by the sample reset's level, so ``out_valid``, the step of the
  whole FFT, never changes between edges. Its active flag is cleared at
  once by either reset and set only after that clear. The stored start
  bits have no reset.
* The request synchroniser, the acknowledge and the access results have
  no core reset. The acknowledge rises one edge after the service, from
  the register ``served``, which the core reset clears. The held write
  of the specification's section 2.2 is acknowledged at edges 260 and
  258 (259 and 257 before).
* The register ``armed`` of release 1.5's fix is in ``lkc_sram_delay``,
  and run reset_core runs its nine pulse points always.
* Run reset_core sweeps 11 ns core reset pulses over the service of a
  READ_EST and a LOAD_C at the rated 25 MHz ring clock, in both modes,
  and run reset_ring pulses ``rst_ring_n`` between two core edges with
  ``test_mode`` high after an even number of writes. Both fail on
  release 1.5's RTL. ``make reset-crossing-sim`` checks that the signals
  read in another domain change only at its clock edges, and fails on
  release 1.5's RTL in all six checks.
* The crossing entries name every stage that each reset pin reaches,
  and the results' entry gives their new hold.
* ``make signoff`` builds and signs off this release alone. The reset
  pulse change of release 1.5 (``flow/eco_reset.mk``,
  ``signoff/lkc_eco_reset.toml`` and its files in ``eco/``) runs at
  commit 16f57ba.

The following table compares the two releases.

.. table:: Release 1.5 (run S35) and release 1.6 (run S36)

   ======================================= ======================== ========================
   Figure                                  1.5                      1.6
   ======================================= ======================== ========================
   setup WNS at slow, functional mode      +0.524 ns                +0.388 ns
   hold WNS at fast, typical, slow         +0.076, +0.173,          +0.052, +0.141,
                                           +0.198 ns                +0.164 ns
   latest core register, slow / fast       1.512 / 0.755 ns         1.471 / 0.719 ns
   register skew, slow / fast              0.448 / 0.268 ns         0.436 / 0.241 ns
   registers (sign-off count)              4,430                    4,439
   standard cells after routing, logic     42,434                   42,248
   standard-cell area after routing        659,768 um2              657,364 um2
   hold buffers                            615, 10,050 um2          449, 7,332 um2
   clock tree cells                        676, 13,857 um2          677, 13,441 um2
   wire length, vias                       1,786,573 um, 282,692    1,801,202 um, 282,157
   workload power at typical, clock        25.31 mW, 6.65 mW        25.30 mW, 6.60 mW
   static IR drop, worse rail              6.81 mV (0.57%)          6.34 mV (0.53%)
   timing exceptions, excepted endpoints   12, 1,998                12, 1,486
   DRC markers, router markers             0, 0                     0, 0
   ======================================= ======================== ========================

Release 1.4 aimed at a latest register of at most 1.50 ns at slow and
0.727 ns at fast and at 6.6 mW of clock network power, which releases
1.4 and 1.5 missed. Release 1.6 meets them with the tree builder and
settings of release 1.4, from the placement of the new netlist; no
change was aimed at them. Fewer endpoints are excepted (1,486 against
1,998) under the same twelve exceptions; the endpoints were not compared
one by one.

What the SoC must change to take release 1.6 is given in section 11 of
the Gangtok-LKC Integration Notes: the views, the core clock balance and
the reset behaviour of section 7 there.

5. Changes in release 1.5
=========================

Release 1.5 changes release 1.4's final database in Metal1 to Metal5
and their vias only. ``rtl/``, ``tb/`` and the reference vectors are
those of release 1.4, and the fix and its test are patches in ``eco/``
that the build applies to copies (sections 2.2 and 7.2 of the
specification at commit 16f57ba):

* ``eco/reset_pulse_rtl.patch`` adds the register ``armed`` to
  ``lkc_sram_delay``. A core reset clears it and every edge after the
  reset sets it, and ``landing`` takes the read enable only while it is
  set, so the read that the SRAM pin registers still hold after a reset
  that no edge sees lands in no slot. Synthesis shares the register
  between the two delays.
* ``eco/reset_pulse_tb.patch`` adds nine pulse points, in both modes, to
  run reset_core (``+pulse``). The run fails on release 1.4's RTL, its
  synthesized netlist and S33's final netlist, and passes on the patched
  RTL and on both netlists of the change.
* ``eco/reset_pulse.eco`` puts ``armed`` on ``spare_g13_flop`` (data
  input tied high, reset on a ``core_rst_n`` net, on chain 2) and
  ``landing``'s next state on ``spare_g13_mux``. ``flow/spare_eco.tcl``
  gains the edit that makes a new net.
* The minimum-area round of a change keeps the patches of the start
  database and patches only pieces without one. ``lkc_spares.txt``
  marks every spare free or used. The four-state check runs on the
  routed netlist as well as on the RTL.
* ``signoff/lkc_eco_reset.toml`` signs the change off, with the patched
  RTL synthesized as the reference of the equivalence check and a
  ``[frozen]`` table against release 1.4's final database from the same
  run. It compares the committed views, which are release 1.5's, and
  ``signoff/lkc.toml`` no longer does.

The following table compares the change with its start, both from run
S35.

.. table:: Release 1.4 and release 1.5 (run S35)

   ======================================= ======================== ========================
   Figure                                  1.4                      1.5
   ======================================= ======================== ========================
   setup WNS at slow, functional mode      +0.52381 ns              +0.52381 ns
   hold WNS at fast, typical, slow         +0.0758, +0.1730,        +0.0758, +0.1730,
                                           +0.1982 ns               +0.1984 ns
   latest core register, slow / fast       1.512 / 0.755 ns         1.512 / 0.755 ns
   mean core clock arrival at slow         1.29576 ns               1.29577 ns
   registers (sign-off count)              4,429                    4,430
   placed cells, spares included           43,840                   43,840
   spares used                             0                        2 (group 13)
   core chains (flops)                     665, 665, 664,           665, 665, 665,
                                           664, 664, 664            664, 664, 664
   wire length, vias                       1,785,678 um, 282,684    1,786,573 um, 282,692
   workload power at typical, clock        25.310 mW, 6.651 mW      25.311 mW, 6.651 mW
   static IR drop, worse rail              6.81 mV (0.57%)          6.81 mV (0.57%)
   DRC markers, router markers             0, 0                     0, 0
   ======================================= ======================== ========================

What the SoC must change to take release 1.5 is given in section 12 of
the Gangtok-LKC Integration Notes: the views, and nothing in its
floorplan, grid or clock balance.

6. Changes in release 1.4
=========================

Release 1.4 (commit f8298a4, run S33) was signed off with ``SIGNOFF
PASS`` with the figures recorded (30 checks passed) and with
``--release`` (31 passed), as recorded in "Runs S32, S33, K20 and E15:
Release 1.4". Its changes were as follows.

The RTL (frozen at commit 715db38), the testbench, the reference vectors,
the synthesized netlist, the outline, the pins, the power grid, the
reserved Metal5 tracks, the clock rules and tree builder, the wire
estimates, the slew and capacitance limits, the setup margins by stage
and the timing ECO stage are those of release 1.3, and every bench run
passes against the same vectors. The changes, with their reasons in
sections 7.1 and 8 of the specification:

* Spare cells. 88 groups of twelve cells (a scan flop with reset, a
  mux, a ``buf_4``, an xor, an a21oi, an o21ai, and two each of nand2,
  nor2 and inverter) on a checkerboard lattice of 110 um, inserted
  before global placement and fixed, every input on a shared tie cell,
  the outputs open, the logic cells held through repair, no spare on a
  chain. The flops are sinks of the core tree with their reset held.
  Every standard cell has a complete group within 139.0 um
  (``make check-spares``). ``lkc_spares.txt`` lists them.
* Metal-only ECO stage (``make eco-trial``, ``eco/``): a readable change
  list applied to the release's final database, the changed nets routed
  with every other wire held, then the antenna, route repair and
  minimum-area rounds, the finish and the GDS, and a sign-off run with a
  ``[frozen]`` table. Trial E15 ran it on S33's database (section 14 of
  the Gangtok-LKC Integration Notes).
* Timing models with the block's OCV of 5% in their setup and hold
  checks (``flow/model_ocv.tcl``), each pin's timing groups in a fixed
  order, and the SoC's rule for its derates (integration notes, section
  1). ``make model-compare`` times every signal port through the model
  and through the flat block at slow and fast in both modes; every port
  of S33 was within +10/-50 ps.
* Abstract with ``ANTENNAPARTIALMETALAREA`` and
  ``ANTENNAPARTIALCUTAREA`` by layer on every signal pin
  (``flow/lef_antenna.tcl``).
* Route repair of two more router faults: a space narrower than the
  layer's spacing between one net's own shapes (two Metal2 pockets of
  0.175 um in candidate S30), and nets that the extraction reads as
  open, routed again with the longest arm of each crossing blocked (two
  tie nets of spare groups in S30).

The following table compares the two release runs. The tree figures come
from ``make clock-tree-report`` on the extracted database, and the power
is that of the workload at typical.

.. table:: Release 1.3 and release 1.4

   ======================================= ======================== ========================
   Figure                                  1.3 (run S28)            1.4 (run S33)
   ======================================= ======================== ========================
   setup WNS at slow                       +0.487 ns                +0.524 ns
   setup endpoints within 0.25 ns          0                        0
   hold WNS at fast, typical, slow         +0.092, +0.210,          +0.076, +0.173,
                                           +0.215 ns                +0.198 ns
   latest register or SRAM pin, slow       1.414 ns                 1.512 ns
   latest register or SRAM pin, fast       0.686 ns                 0.755 ns
   register skew, slow / fast              0.362 / 0.209 ns         0.448 / 0.268 ns
   tree cells of the three clocks, area    664, 13,229 um2          676, 13,857 um2
   hold buffers, area                      586, 9,576 um2           615, 10,050 um2
   standard cells after routing, logic     42,425                   42,434
   spare cells and their tie cells         --                       1,056 + 350
   standard-cell area, logic               641,726 um2              642,379 um2
   spare area                              --                       17,389 um2 (2.6%)
   clock network power                     6.17 mW                  6.65 mW
   total power                             24.32 mW                 25.31 mW
   spare flops (internal) / spare leakage  --                       0.506 mW / 0.18 uW
   density outside the halos               0.495                    0.509
   clock slew at typical                   95.2 ps                  136.5 ps
   static IR drop, VDD / VSS               0.53% / 0.58%            0.54% / 0.57%
   ======================================= ======================== ========================

Release 1.4 aimed at a latest register of at most 1.50 ns at slow and
0.727 ns at fast and at 6.6 mW of clock network power, and misses all
three after three attempts (S29, S30 and K20). Release 1.6 meets all
three (section 3).

What the SoC must change to take release 1.4 (the clock latencies, pin
capacitances, the model rule, the antenna figures, the scan view and the
spare list) is given in section 13 of the Gangtok-LKC Integration Notes.

7. Views delivered
==================

``make handoff`` writes every view of release 1.8 from the routed
database into ``build/lkc/handoff/``. The text views are committed in
``views/``, written by trial C4 from commit 0ebefe5, whose flow inputs
are those of commit 4e8687e, and the ``rebuilt`` check of run S38 found
them equal to the views that it built. Every view but the pin order is
new against release 1.7, since the netlist and layout are.

.. table:: Views of release 1.8

   ===================== ========================================================= ============
   View                  Contents                                                  Committed
   ===================== ========================================================= ============
   lkc.gds               layout with the SRAM layouts and the filler merged, as    no (built)
                         the run's DRC and LVS checked it
   lkc.lef               abstract: outline, pins on their layers with antenna      views/
                         figures, obstructions inside the outline, 538 reserved
                         Metal5 tracks open, 37 TopMetal1 supply pins (19 VDD,
                         18 VSS)
   lkc_slow.lib,         timing models of the functional mode at slow, typical     views/
   lkc_typ.lib,          and fast, with the clock tree latency on each clock
   lkc_fast.lib
   lkc_shift_slow.lib,   timing models of the scan shift mode at the same corners  views/
   lkc_shift_typ.lib,
   lkc_shift_fast.lib
   lkc_func.sdc,         constraints of both modes with the port budgets resolved  views/
   lkc_shift.sdc
   lkc_scan.def          scan chains: ports, flops in shift order with their scan  views/
                         pins, shift clock and edge of each chain
   lkc_spares.txt        spare cells: name, master, place, orientation, free or    views/
                         used (all free), and the net on each input
   lkc.v                 final netlist                                             no (built)
   lkc.spef,             parasitics at nominal, max and min RC                     no (built)
   lkc_slow.spef,
   lkc_fast.spef
   lkc_pins.txt          pin order with edge, layer and centre of each pin         views/
   ===================== ========================================================= ============

The views of release 1.7 are those in ``views/`` at commit 7c3994c.
``make handoff-readback`` read every view back on S38's database: the
abstract and each of the six models in OpenROAD, against the database's
outline, pins, reserved tracks and clock latency, the GDS in KLayout
against the abstract's outline and pins, and the scan view against the
chains traced in the final netlist (4,444 flops on eight chains). Every
part passed.

8. Exit criteria
================

The exit criteria of the specification hold on the final database of
run S38, as listed below.

.. table:: Exit criteria on run S38 (release 1.8)

   ================================================ =================================================
   Criterion                                        Result
   ================================================ =================================================
   No clock-trunk wire below Metal4                 0 of 121 trunk nets (exit report)
   No shape on a reserved Metal5 track              0 of 19,276 Metal5 shapes on or beside 538 tracks,
                                                    every track blocked for the router (exit report)
   Padding on every cell with six or more signal    all 4,655 cells, spare flops and muxes included,
   pins                                             have one free site on each side (exit report)
   Core clock insertion delay, slow and fast, at    1.437 ns slow, 0.688 ns fast (clock tree check),
   most 2.7 ns                                      the same in the timing models
   Bit-exact agreement with the reference model     every bench run passes on the RTL and on the
   and bin latency within 7 cycles                  synthesized and final netlists; latency 7 cycles
   ================================================ =================================================

9. Known limits
===============

signoff/pending holds no row that the sign-off command reads. It lists
these open items of the project, and these limits stay:

* The installed OpenROAD's ``check_antennas`` reads no partial metal or
  cut area of a macro pin (``make lef-antenna-harness`` fails on S38's
  abstract: the ratio at ``rst_core_n`` is 147.97 with and without them,
  252.03 by the figures and 252.03 with the block's metal drawn). An SoC
  checked with that tool needs the margin or diode that section 1 of
  the integration notes gives.
* A core reset that falls after the service of an access and before its
  acknowledge leaves the access unacknowledged, and so does a service
  from the first ``clk_core`` edge after ``rst_core_n`` falls up to edge
  4 after it rises. Such an access is served again after the reset, and
  an estimate read then returns zero with STATUS bit 5 clear, since the
  reset clears the estimate-valid flag.
* The FIFO write side takes a sample reset at ``clk_smp`` edges, so the
  samples presented at the first two edges after ``rst_smp_n`` falls are
  still written. The period that they belong to then loses the samples
  after them and is not marked.
* The reset crossing simulation and the bench run without delays, so
  they show where the signals that take a reset change, not what two
  registers take at one edge; no simulation places a reset inside the
  setup or hold window of a table write.
* The route repair stage finds four kinds of fault: a jog that turns back
  within the layer's spacing, a zero extension at a turn, a gap between
  one net's own shapes under the layer's spacing, and a net that the
  extraction reads as open. Another kind would reach the sign-off
  routing, DRC or parasitics check unrepaired.
* The global route estimate of release 1.3's targets: S38 reads +0.360 ns
  at global route against +0.320 ns extracted, and 77 of the 100 worst
  extracted endpoints are within 0.15 ns of their global route slack.
* The register skew of the core clock is 0.440 ns at slow (0.362 ns in
  release 1.3). The builder places no delay buffers and leaves the skew
  to the timing repair.
* The block holds 42,572 standard cells of logic after routing, filler
  and spares not counted, against the 33,000 instances planned, at the
  lowest ``DATA_WIDTH`` of 12. Section 1.1 of the specification gives
  what holds the count there.
* The IR drop figures are estimates that rest on the assumed feed of one
  TopMetal2 strap per rail at the north edge (run F2, on the release 1.1
  grid). S38 gives 6.47 mV (0.54%) on VDD and 6.67 mV (0.56%) on VSS. The
  SoC's own drop down to the feed points is the SoC's to compute within
  its 1.5%.
* In the functional mode ``scan_out`` follows the last flop of each
  chain, seven of which have no reset, so the four-state check on a
  netlist counts its unknowns and does not judge them.
* The sign-off bench holds twelve runs at most, so the reset pulse
  points and the reset sweeps extend runs reset_core, reset_smp and
  reset_ring rather than form runs of their own, and the run with the
  sample reset's level one edge late is a script of its own (``make
  late-sample-level-sim``), since the sign-off bench may not reach
  inside the design.
* The multiplier proof covers ``lkc_complex_multiplier`` alone.
* The timing models carry no growth of the clock latency with the
  transition at ``clk_core`` (measured on run S6 only: +0.053 ns at slow
  for 0.1 ns of transition), and a Liberty arc holds one delay, so the
  clock-to-output arcs stay nominal and the SoC applies the block's
  derates to them.
* The router leaves pieces on Metal2 to Metal4 under the minimum area,
  which the patch stage mends, and why it passes over them was not
  found.
* The release check leaves the kit's extra DRC rules out for a block of
  over 10,000 cells. They ran in the whole sign-off run of S38 with no
  marker.

10. Release 1.3
===============

Release 1.3 (commit b3a2302, tag v1.3, run S28) was signed off with
``SIGNOFF PASS`` with the figures recorded (30 checks passed) and with
``--release`` (31 passed). Its changes were as follows.


The RTL (frozen at commit 715db38), the testbench, the reference vectors,
the synthesized netlist, the outline, the pins, the power grid and the
clock tree builder are those of release 1.2, and every bench run passes
against the same vectors. The flow changes in how it estimates wires,
which limits it holds on data nets and where it repairs setup, so the
placement, the trees and the repair cells differ from release 1.2.

Release 1.2 was signed off with +0.016 ns of setup slack at slow. Every
estimate of its flow gave the worst path more than 0.28 ns, and repair
ran without margin and only up to the clock tree, so it left a
``sg13g2_nor2_1`` driving 96.6 fF at 1.23 ns of slew on that path. The
record "Runs G1, X1, S27 and S28: Setup Margin" gives the slack of S26's
100 worst endpoints at every stage and where each estimate departed from
extraction. The changes, with their reasons in section 8 of the
specification:

* Wire RC fitted to extraction. The global route's layer RC is fitted to
  the extracted nets of run S26 (``flow/wire_rc.tcl``, ``make
  wire-rc``), in place of the kit's values, whose Metal2 resistance is
  8.7 times the fitted value and whose vias have 2 ohm against the
  LEF's 20 ohm. The clock wires at placement are fitted to the extracted
  clock nets, where release 1.2 took the RC of the trunk layers for the
  leaf nets too.
* Data slew and capacitance. The flow holds every net to 0.64 ns of
  slew at slow and every output pin to 60% of its Liberty capacitance
  limit, against the Liberty limits of 2.51 ns and 0.3 pF.
* Setup margins. Setup is repaired to 0.15 ns at placement, 0.30 ns at
  the clock tree and 0.25 ns at global route, where release 1.2 repaired
  to zero and not at global route.
* Timing ECO. ``flow/eco.tcl`` runs on the routed database in rounds,
  each on the extraction that the session before wrote: setup to
  0.30 ns and hold to 0.05 ns by sizing and buffering, the changed cells
  placed with every other cell locked and their nets routed again with
  the trunks fixed, and extraction again. Trial X1 showed it on S26's
  routed database at a period of 6.999 ns: from -0.297 ns and 62
  endpoints under 0.25 ns to +0.306 ns and none in two rounds.
* Route repair closes a turn-back jog of one manufacturing grid step by
  moving its off-track points onto the track. In candidate S27 such a
  jog of 0.005 um on ``clkbuf_core_g9_1_2_net`` came back from every
  reroute and broke the Metal2 spacing rule.
* ``make stage-slack`` (in ``make signoff``) times the 100 worst
  endpoints at every stage against extraction, and times the clock
  branches of the 50 worst paths. The clock tree report and the clock
  checks share one wire decoder, and the report's wire by layer now
  counts the segment after each via, which it left out before.

The following table compares the two release runs. The tree figures
come from ``make clock-tree-report`` on the extracted database, and the
power is that of the workload at typical.

.. table:: Setup margin and the figures it moves, release 1.2 and release 1.3

   ======================================= ======================== ========================
   Figure                                  1.2 (run S26)            1.3 (run S28)
   ======================================= ======================== ========================
   setup WNS at slow                       +0.016 ns                +0.487 ns
   setup endpoints within 0.25 ns          8                        0
   global route against extracted WNS,     -0.489 against +0.016    +0.367 against +0.487 ns
   worst 100 within 0.15 ns                ns, 14 of 100            ns, 87 of 100
   hold WNS at fast, typical, slow         +0.060, +0.158,          +0.092, +0.210,
                                           +0.160 ns                +0.215 ns
   latest register or SRAM pin, slow       1.522 ns                 1.414 ns
   latest register or SRAM pin, fast       0.727 ns                 0.686 ns
   earliest register pin, slow / fast      1.049 / 0.465 ns         1.052 / 0.477 ns
   register skew, slow / fast              0.473 / 0.261 ns         0.362 / 0.209 ns
   SRAM leads at slow                      0.515 to 0.603 ns        0.556 to 0.587 ns
   tree cells of the three clocks, area    664, 13,222 um2          664, 13,229 um2
   hold buffers, area                      543, 8,867 um2           586, 9,576 um2
   standard cells after routing            41,639                   42,425
   standard-cell area after routing        633,639 um2              641,726 um2
   clock network power                     6.27 mW                  6.17 mW
   registers, combinational, macros        14.47, 2.80, 0.80 mW     14.42, 2.92, 0.80 mW
   total power                             24.35 mW                 24.32 mW
   clock slew at typical                   108.4 ps                 95.2 ps
   static IR drop, VDD / VSS               0.53% / 0.54%            0.53% / 0.58%
   ======================================= ======================== ========================

The route repair stage found 31 wires in its first round, routed them
again and closed the grid jog on ``clkbuf_core_g9_1_2_net``, and left
one, a jog of 0.055 um on ``_18615_``, which its second round left as it
was and which the sign-off routing and DRC checks pass. The minimum-area
stage patched 39,205 of 39,206 pieces on Metal2 to Metal4, and the
reroute of four nets round the one without room (``_03849_``) left
none. The timing ECO found nothing under its margins in S28 (+0.471 ns
after the detailed route) and changed no cell.

What the SoC must change to take release 1.3 (the clock latencies, pin
capacitances, the timing models, the resolved constraints, the scan view
and the abstract) is given in section 15 of the Gangtok-LKC Integration
Notes.

11. Release 1.2
===============

Release 1.2 (commit df72e8b, tag v1.2, run S26) kept the RTL, the
synthesized netlist, the outline, the pins, the placement and the power
grid of release 1.1 and built the clock trees again with the flow's own
builder. S26 gave SIGNOFF PASS with the figures recorded (30 checks
passed) and with ``--release`` (31 passed). The trials are recorded in
"Runs S24 and K1 to K19: Core Clock Tree". Its changes were as follows.

The RTL (frozen at commit 715db38), the testbench, the reference vectors,
the synthesized netlist, the outline, the pins and the placement are
those of release 1.1, and every bench run passes against the same
vectors. Only the clock trees change, with the hold repair that follows
them, and the minimum-area reroute takes in more nets.

The core tree of release 1.1 came from the tool's tree builder with its
stock settings: sg13g2_buf_16 throughout, a buffer every 100 um, a
binary split at each branch, 267 dummy loads and a chain of 35 delay
buffers that held the ungated registers back to the deepest gated
branch. Its registers sat behind 13 to 16 cells. No setting of the stock
builder removed the delay buffers or the binary split (runs K1 to K12),
and why the tree grew from release 1.0.1 to 1.1 is analysed in section 3
of the record "Runs S24 and K1 to K19: Core Clock Tree". The flow's own
builder, described with its reasons in section 8 of the specification,
builds each tree from the placement:

* Fanout 8 at every level. The sinks are split in halves along the
  longer side of their bounding box until each group holds 8 or fewer,
  and each buffer is placed at the middle of its group. No buffer is
  placed for distance alone. In S26 every core register sits behind six
  tree cells.
* Strength by slew. Leaves start as sg13g2_buf_4, the next level as
  sg13g2_buf_8 and the levels above as sg13g2_buf_16, and a buffer whose
  output slew at slow exceeds 0.09 ns is made one step stronger.
* Clock gates by their flops. Each gate is moved to the middle of the
  loads of its own tree and drives one buffer beside it, and it joins
  the port's tree two levels above its tree's depth.
* No delay buffers and no dummy loads. Balance comes from equal cell
  counts and alike level delays, and the skew that remains is left to
  the timing repair.
* SRAM leads in the tree. Each macro's lead buffer joins the core tree
  at level 4, with its strength chosen for the lead nearest 0.50 ns. A
  lead outside 0.40 to 0.60 ns at the tree stage or after timing repair
  has its tap chosen again. The least lead of 0.36 ns at slow is
  unchanged.

The sample and ring clocks get trees of the same builder from their own
ports. The following table compares the two release runs. The tree
figures come from ``make clock-tree-report`` on the extracted database,
and the power is that of the workload at typical.

.. table:: Clock tree and the figures it moves, release 1.1 and release 1.2

   ======================================= ======================== ========================
   Figure                                  1.1 (run S23)            1.2 (run S26)
   ======================================= ======================== ========================
   latest register or SRAM pin, slow       2.015 ns                 1.522 ns
   latest register or SRAM pin, fast       0.966 ns                 0.727 ns
   earliest register pin, slow / fast      1.634 / 0.754 ns         1.049 / 0.465 ns
   register mean, slow                     1.794 ns                 1.231 ns
   register skew, slow / fast              0.382 / 0.211 ns         0.473 / 0.261 ns
   SRAM leads at slow                      0.385 to 0.467 ns        0.515 to 0.603 ns
   tree cells ahead of a register          13 to 16                 6
   tree cells of the three clocks, area    1,406, 54,474 um2        664, 13,222 um2
   hold buffers, area                      752, 12,280 um2          543, 8,867 um2
   standard cells after routing            42,594                   41,639
   standard-cell area after routing        678,341 um2              633,639 um2
   clock network power                     17.75 mW                 6.27 mW
   registers, combinational, macros        14.57, 2.86, 0.80 mW     14.47, 2.80, 0.80 mW
   total power                             35.98 mW                 24.35 mW
   setup WNS at slow                       +0.269 ns                +0.016 ns
   hold WNS at fast, typical, slow         +0.060, +0.140,          +0.060, +0.158,
                                           +0.220 ns                +0.160 ns
   clock slew at typical                   94.0 ps                  108.4 ps
   static IR drop, VDD / VSS               0.79% / 0.84%            0.53% / 0.54%
   ======================================= ======================== ========================

Tree cells are buffers and SRAM lead buffers, clock gates apart. The
clock network power fell to about a third and is now a quarter of the
total. Setup slack at slow fell to +0.016 ns ("Worst paths, run
S26").

The minimum-area reroute (``flow/min_area_reroute.tcl``) now also routes
again the signal nets with a wire on the piece's layer within 1 um of
it. In S26 the first patch round left one piece (``net6254``, a Metal3
pad), and the reroute of six nets left none. The route repair stage
found 25 wires in 25 nets (23 on Metal2, 2 on Metal3) and left none, and
the sign-off routing and DRC checks found no marker.

What the SoC must change to take release 1.2 (the clock latencies, the
timing models, the resolved constraints and the abstract) is given in
section 16 of the Gangtok-LKC Integration Notes.

12. Release 1.1
===============

Release 1.1 (commit 945433f, tag v1.1, run S23) kept the function, the
testbench and the reference vectors of release 1.0.1 and recovered area.
Run S23 gave 42,594 standard cells after routing against 54,610, on an
outline of 1,802.40 x 1,126.44 um (2.030 mm2 against 2.155 mm2). Setup
slack at slow was +0.269 ns against +0.095 ns in S15, and hold slack at
fast +0.060 ns against +0.055 ns. S23 gave SIGNOFF PASS with the figures
recorded (30 checks passed) and with ``--release`` (31 passed). The run
is recorded in "Run S23: Release 1.1". Release 1.1 added the following:

* Shared tie cells. Each constant pin of a flop or of logic shares a tie
  cell with up to 7 others within 100 um, where it had one of its own,
  and SRAM pins keep one tie cell each. Run A1, which shared the SRAM
  pins too, saved 4,471 instances and 32,448 um2 at placement. S23
  places 1,902 tie cells against 5,239 in release 1.0.1, and its
  farthest load is 96.8 um from its tie cell.
* Booth multipliers. The five complex multipliers form their partial
  products by radix-4 Booth recoding, with the same widths, registers
  and result. Run A2 saved 7,468 instances and 59,924 um2 at the
  floorplan, and setup slack at placement went from -0.015 ns to
  +0.070 ns.
* Gated twiddle registers. The registers of the three twiddle
  multipliers run on the gated clock of their stage instead of a hold
  multiplexer on the FFT step. Run A3 saved 868 instances and 5,287 um2
  at the floorplan.
* Multiplier proof. ``make multiplier-proof`` proves the Booth unit equal
  to a behavioural complex product at the three width pairs of the
  design, by 555 obligations that ABC's ``&cec`` closes along a chain of
  steps and a ``sat`` check of the register stages (record "Multiplier
  equivalence proof"). It runs in ``make signoff``.
* Outline. The outline was derived again from the frozen netlist,
  566,479 um2 of standard cells and 484,044 um2 of macros at 52%
  (utilization 0.521 in S23). The pin order along each edge, the pin
  layers and the pitches stayed, and a buffer now stands at every
  ``scan_out`` port.
* Route repair. Runs S19 and S21 left two Metal2 faults of the detailed
  router, a wire that turns back on itself within the spacing and a turn
  with a zero extension, which the router's checker passes and the
  sign-off routing and DRC checks find. A stage after the antenna rounds
  routes such nets again with the clock trunks fixed, for up to three
  rounds (record "Runs S21 and S22: Route Repair"). In S23 the first
  round found 23 wires in 22 nets, both faults among them, and left one
  jog of 0.175 um at a pin of ``_13903_``, which the second round drew
  again the same way and which breaks no rule. The sign-off routing and
  DRC checks found no marker.

The three area items were measured one by one on the 1.0.1 outline in
the record "Runs A0 to A4: Area recovery". Together (run A4) they cut
the cell area at the floorplan by 65,928 um2 (10.4%) and the placed cell
area by 102,234 um2 (14.7%), and the RTL was frozen again at commit
715db38. In S23 every obligation of the multiplier proof was proven
equivalent, and the self-test failed the proof on a wrong Booth digit,
as it must:

::

   12x12  register checks 2 of 2, 161 of 161 obligations equivalent (longest 6.1 s), tool time 455 s, wall time 117 s
   12x16  register checks 2 of 2, 185 of 185 obligations equivalent (longest 7.5 s), tool time 714 s, wall time 183 s
   16x16  register checks 2 of 2, 209 of 209 obligations equivalent (longest 16.4 s), tool time 1008 s, wall time 257 s
   MULTIPLIER PROOF PASS
   MULTIPLIER PROOF SELFTEST PASS (the proof fails on the wrong recoding)

The following table compares the area of releases 1.0.1 and 1.1.

.. table:: Area of release 1.0.1 and release 1.1

   ================================= ====================== ======================
   Figure                            1.0.1 (run S15)        1.1 (run S23)
   ================================= ====================== ======================
   outline                           1,857.12 x 1,160.46 um 1,802.40 x 1,126.44 um
   area per copy                     2.155 mm2              2.030 mm2
   area of four copies               8.620 mm2              8.121 mm2
   cell area at the floorplan        632,407 um2            566,479 um2
   instances at the floorplan        43,199                 34,821
   instances after placement         51,459                 39,279
   standard cells after routing      54,610                 42,594
   standard-cell area after routing  767,992 um2            678,341 um2
   tie cells after routing           5,231                  1,894
   planned instances                 about 33,000           about 33,000
   ================================= ====================== ======================

What the SoC had to change to take release 1.1 (outline, pin positions,
TopMetal1 straps, grid pitch, insertion delay and IR drop) is given in
section 17 of the Gangtok-LKC Integration Notes. The views were those
listed in section 7, and ``make handoff-readback`` passed on every one
of them on S23, with 4,429 flops on eight chains. The exit criteria held
on S23: no trunk wire below Metal4 on 384 trunk nets, no shape on or
beside a reserved track among 19,602 Metal5 shapes, all 4,540 cells with
six or more signal pins padded, and a core insertion delay of 2.015 ns
at slow and 0.966 ns at fast.

Release 1.1 carried the limits of the flow that section 9 gives. Where
S23's figures differ, they were as follows. The static IR drop was 9.53 mV (0.79%) on VDD and 10.13 mV (0.84%) on
VSS. The router left 40,141 pieces on Metal2 to Metal4 under the minimum
area (34,527, 4,450 and 1,164), and the patch stage mended every one in
its first round. The core insertion delay had grown from 1.611 ns in
release 1.0.1 to 2.015 ns at slow, with the latest sink a table-access
register at the east edge
(``u_canceller.u_table_access.waiting_im[3][19]``). Why the tree grew
was not analysed for release 1.1, and section 3 of the record "Runs S24
and K1 to K19: Core Clock Tree" now gives the cause.

13. Release 1.0.1
=================

Release 1.0.1 (commit b0679ac, run S15) kept the RTL, the outline, the
floorplan and the flow up to the routed database of release 1.0. Run S15
gave the same netlist and layout as run S11: 54,610 cells after routing,
setup +0.095 ns and hold +0.055 ns. It gave SIGNOFF PASS with the
figures recorded (30 checks passed) and with ``--release`` (31 passed).
It added the following:

* Scan view. ``make handoff`` writes ``lkc_scan.def`` from the chains
  traced in the release database, and ``make handoff-readback`` traces
  them again in the final netlist. S15 traced 4,423 flops on eight
  chains, and ``make scan-view-selftest`` showed the read-back failing on
  a copy of the view with two flops swapped.
* IR drop. The 3% limit is shared between the SoC's grid and the block,
  1.5% each per rail, and the sign-off run feeds each rail only at one
  TopMetal2 strap at the north edge, the worst phase of a grid at the
  block's height, with the block's share as a goal. S15 gave 0.84% on
  VDD and 0.72% on VSS.
* Worst paths. ``make signoff`` extracts the worst setup and hold path of
  each mode and corner from the sign-off reports into the run's record.
* Tests. A monitor in the two-port macro's model stops a run on a
  same-word access (mutant M1), and run reset_core checks the edge at
  which the core domain leaves reset (M2 and M3). The mutants check
  caught 30 of 30 drawn mutants and 20 of 20 in control logic.
* Specification. The core reset release is stated edge by edge, and a
  core reset before functional use must hold ``rst_core_n`` low across a
  ``clk_core`` edge.
