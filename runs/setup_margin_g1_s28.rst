.. ===========================================================================
.. setup_margin_g1_s28.rst  record of runs G1, X1, S27 and S28
.. ===========================================================================

==========================================
Runs G1, X1, S27 and S28: Setup Margin
==========================================

1. What was run
===============

* Run S26's databases (the release run of 1.2, commit df72e8b) were read
  as they stand: the placed, clock tree, global route, detailed route and
  final databases and the final SPEF. S26 kept no extraction of its
  detailed route, so ``8_0_droute.odb`` was extracted in a session of its
  own with the flow's ``extract_corner_parasitics``.
* ``scripts/stage_timing.tcl`` times every setup endpoint of one database
  at slow in mode func as the flow's stage timed it, and
  ``scripts/stage_slack_table.py`` compares the stages with the extracted
  final database over its 100 worst setup endpoints (``make
  stage-slack``, now part of ``make signoff``). For S26 the stages were
  timed with the kit's wire RC and with the clock wires on Metal4 and
  Metal5, as release 1.2 did (``WIRE_RC_FILE`` set to the platform's
  ``setRC.tcl`` and ``STAGE_CLOCK_LAYERS="Metal4 Metal5"``). The flow's
  extraction of S26's final database gives each of the 100 worst
  endpoints the slack of the sign-off run to the picosecond.
* ``scripts/wire_rc_data.tcl`` writes, for every net of a routed
  database, the wire R and C of the placement estimate, of the global
  route estimate and of extraction, with the global route length by
  layer, and ``scripts/wire_rc_fit.py`` fits the layer RC to it (``make
  wire-rc``). It ran on S26's final database.
* Run G1 (trial T1 in the message of commit 7f9d81a) ran the flow of
  that commit with the fitted layer capacitance unscaled (fit times
  1.00), from S26's synthesized netlist up to its first ECO round, from
  a copy of the working tree whose ECO stage still allowed pin swaps (it
  changed nothing there).
* Run X1 is the ECO trial: S26's detailed route database timed with
  ``clk_core`` at 6.999 ns, 0.3 ns short of 7.299 ns, every other
  constraint as signed off, in rounds of ``flow/eco.tcl`` of commit
  7f9d81a at 4 threads (``ECO_SDC`` names the trial constraints), as the
  make rule runs them. It is a trial only, and its databases feed
  nothing.
* Run S27 is the candidate of release 1.3 (commit 7f9d81a, ``make
  handoff``), whose views were committed. Run S28 is the release run:
  one ``make -k signoff ROUTE_THREADS=8 SIGNOFF_FLAGS=--record
  RUN_NAME=S28`` from a clean checkout of the release commit in an empty
  build folder and an empty HOME.

2. Where S26's estimates departed from extraction
=================================================

Setup at slow, 100 worst extracted endpoints of S26, each stage as the
flow of release 1.2 estimated it. Error is the stage's slack less the
extracted slack, and the last three columns split the mean error into
the capture latency, the launch latency and the data delay (ns):

::

   Stage           WNS     TNS      <0.25  Mean err  Worst under  Worst over  Within 0.15  Capture  Launch  Data
   placement       +0.365  0.000    0      +0.153    -0.250       +0.408      43           -1.294   -1.452  -0.084
   clock tree      +0.162  0.000    7      +0.056    -0.336       +0.391      25           -0.074   -0.127  -0.008
   global route    -0.489  -21.708  212    -0.519    -1.057       +0.284      14           -0.014   -0.059  +0.561
   detailed route  +0.004  0.000    8      -0.013    -0.029       +0.005      100          +0.000   +0.000  +0.013
   extracted       +0.016  0.000    8      +0.000    +0.000       +0.000      100          +0.000   +0.000  +0.000

Eight endpoints of S26 were within 0.25 ns of zero, all
``u_canceller.u_leakage.re_saved[*]``.

The placement stage times with ideal clocks, so its error is mostly the
skew that the tree adds (launch 0.158 ns later than capture on average
over these paths). The clock tree stage read the data delay well on
average (-0.008 ns), but estimated every clock wire at the mean RC of
Metal4 and Metal5 (0.66 ohm/um). The leaf nets route on Metal2 and
Metal3 and reach every register through a via stack. Fitted to S26's
688 extracted clock nets, a clock wire has 0.92 ohm and 0.125 fF per um
of placement length plus about 35 ohm of vias at each pin, so the
launch and capture latencies came out 0.127 and 0.074 ns later than the
estimate (the 0.116 ns of the record "Runs S24 and K1 to K19: Core Clock
Tree" at the latest register).

The global route estimate read the data 0.561 ns slow on average. Its
layer RC is the kit's, fitted to other designs, and differs from this
block's extraction on every count. Fitted over S26's nets per um of
global route (resistance over nets longer than 200 um), the layers give
(ohm/um and fF/um, nominal):

::

   Layer    kit R   fitted R   kit C   fitted C
   Metal2   2.535   0.293      0.169   0.095
   Metal3   1.543   0.390      0.183   0.156
   Metal4   0.631   0.557      0.166   0.122
   Metal5   0.684   0.818      0.086   0.144
   Via1-4   2 ohm   20 ohm (technology LEF)

With the kit's values the global route gave S26's nets 1.42 times their
extracted capacitance in all (350 pF against 246 pF), and by global
route length 2.24 times for nets under 20 um, 1.62 for 20 to 100 um,
1.27 for 100 to 300 um and 1.08 above. The route of a short net in the
global router runs between gcell centres with its pin access, and is
longer than the detailed route makes it. The 1.12 capacitance scale of
the slow corner is applied alike to every estimate and to the extracted
SPEF (specification section 8), so it adds no error.

Detours went the other way on the worst path. It ran from
``u_canceller.u_table_access.code_word[27]`` to
``u_canceller.u_leakage.re_saved[21]`` through the cells named in the
1.2 record, and its loads were (fF):

::

   Net driver                     placement  clock tree  global route  extracted
   code_word[27] Q (sdfrbpq_1)    80.0       80.2        52.9 [28]     99.1
   _63420_ Y (nor2_1)             92.6       93.5        77.9          96.6
   _69263_ Y (nand2_1)            38.1       38.1        22.1          51.7
   slack of the path              +0.401     +0.342      +0.281        +0.016

([28]: at global route the worst path to this endpoint started at
``code_word[28]``.) Repair left these cells because every estimate gave
the path more than 0.28 ns, and the flow of 1.2 repaired setup only at
placement and at the clock tree, without margin, so repair had nothing
to do. Nor did electrical repair act: the ``sg13g2_nor2_1`` driving
96.6 fF at a slow slew of 1.23 ns was inside the Liberty limits of
2.51 ns and 0.3 pF. A weak cell at such a load turns a small error of
the wire estimate into a large one of delay: between the global route
estimate and extraction that cell's delay moved by 0.14 ns.

3. Estimates and repair with a margin
=====================================

Expected gains, stated before each change from the S26 tables:

* Clock wires at placement fitted to the extracted clock nets: the clock
  tree stage's latency error from -0.127/-0.074 ns (launch/capture) to
  about -0.05/-0.01 ns. Measured on S26's clock tree database with the
  fit: -0.054/-0.008 ns.
* Layer RC fitted per um of global route: the global route's mean error
  on S26's 100 worst paths from -0.519 to about 0 ns. Measured on S26's
  global route database: +0.009 ns, within 0.15 ns on 29 of 100, and its
  WNS +0.182 ns against +0.016 ns extracted.
* A slew limit of 0.64 ns and 60% of the Liberty capacitance on every
  net: the weak drivers on long nets of S26's worst paths (1.23 ns) are
  resized or buffered, so that the error of the estimate moves their
  delay less. About 870 nets of S26's final database were over 0.64 ns.
* Setup margins of 0.15, 0.30 and 0.25 ns at placement, clock tree and
  global route, and the ECO on the routed database: setup at sign-off
  back to at least +0.25 ns.

Run G1 (fit times 1.00), against G1's own extracted detailed route:

::

   Stage           WNS     TNS    <0.25  Mean err  Worst under  Worst over  Within 0.15  Capture  Launch  Data
   placement       +0.493  0.000  0      +0.106    -0.175       +0.298      58           -1.220   -1.395  -0.010
   clock tree      +0.385  0.000  0      -0.065    -0.305       +0.251      56           +0.041   +0.062  +0.048
   global route    +0.186  0.000  10     -0.160    -0.357       +0.268      48           +0.108   +0.153  +0.123
   detailed route  +0.390  0.000  0      +0.000    +0.000       +0.000      100          +0.000   +0.000  +0.000

With the slew limit, G1's worst paths are made of short nets, which the
fitted global route still gives 1.1 to 1.4 times their extracted
capacitance (the fit weighs every net alike, and long nets are read
within 2%). The global route then read G1 0.204 ns slow at the WNS. With
the fitted layer capacitance times 0.90 the same database read (global
route against detailed route, extracted):

::

   Database        scale  GR WNS   Extracted WNS  Mean err  Worst under  Worst over  Within 0.15
   G1 global route  1.00  +0.186   +0.390         -0.160    -0.357       +0.268      48
   G1 global route  0.90  +0.372   +0.390         +0.017    -0.164       +0.492      80
   G1 global route  0.80  +0.553   +0.390         +0.194    +0.012       +0.715      42
   S26 global route 1.00  +0.182   +0.016         +0.009    -0.336       +0.489      29
   S26 global route 0.90  +0.364   +0.016         +0.209    -0.148       +0.754      51

The scale of 0.90 is committed (``WIRE_CAP_SCALE`` of ``make wire-rc``),
since the flow now makes G1's kind of path. On S26's netlist, which had
the weak drivers on long nets, the same scale reads 0.21 ns fast, so
the scale holds only with the slew and capacitance limits.

G1 reached +0.390 ns extracted after the detailed route, 0 endpoints
under 0.25 ns, so its first ECO round changed nothing. At that point it
had 42,425 standard cells (642,025 um2), 664 clock tree cells
(13,229 um2) and 586 hold buffers.

4. The timing ECO stage and its trial X1
========================================

``flow/eco.tcl`` reads the routed database and the extraction that the
session before it wrote (the router misreads a database extracted in
its own session, specification section 8), repairs setup to 0.30 ns and
hold to 0.05 ns at both corners with sizing and buffering only, places
the changed cells with every other cell locked, routes their nets again
with the trunks fixed (``route_with_trunks_fixed``), writes the database
and extracts it. Pin swaps and gate clones are left out: they move loads
between nets of cells whose master stays, and the first version of the
stage, which allowed them, swapped pins on five cells in each of X1's
first rounds while their old wires stayed, and stopped in the third.
That version's figures are not used here.

Trial X1, S26's routed database at 6.999 ns, round by round (setup at
slow, hold at slow and fast, extracted unless marked):

::

   Round  Before: WNS / TNS / <0.25   Repaired (estimate)   Changes                         Rerouted, extracted   Hold slow / fast
   1      -0.297 / -1.379 / 62        +0.308 / 0 / 0        13 resized, 7 added, 53 nets    +0.180 / 0 / 6        +0.161 / +0.061
   2      +0.180 / 0 / 6              +0.307 / 0 / 0        6 resized, 7 added, 27 nets     +0.306 / 0 / 0        +0.161 / +0.061

Round 1 upsized the two cells of S26's worst path (``_63420_`` to
``sg13g2_nor2_2``, ``_69263_`` to ``sg13g2_nand2_2``), five
``code_word`` launch flops to ``sg13g2_sdfrbpq_2`` and six buffers, and
added five buffers and two hold buffers (``hold9691``, ``hold9692``).
Hold at fast rose from +0.022 ns to +0.061 ns. After round 2 nothing
was under 0.25 ns, so the stage stopped there. Each round took about 4.5
minutes at 4 threads, and neither round's detailed route left a
violation (empty ``8_eco_round_*_drc.rpt``). X1 stopped at the ECO:
antenna, route repair, minimum-area and sign-off checks were not run on
its databases.

The nets that a round changes are timed from their global route until
they are routed, and read up to 0.13 ns better than their extraction, so
the stage runs in rounds until nothing is under 0.25 ns.

5. Release run S28
==================

Run S27, the candidate (commit 7f9d81a), built everything through the
views, which were committed (commit 460cd07), and its sign-off run then
failed on one wire only:

::

   FAIL  routing      5 of 6 items passed, 242 s
           fail rules/Metal_Spacing/Metal2: 3 in .../routing/violations.txt: clkbuf_core_g9_1_2_net at 354.237 784.375 um, ...
   FAIL  drc          3 of 4 items passed, 1193 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (354.34, 784.40) in lkc

The route repair stage had found that jog (0.005 um, ``turn_back``) in
its first round and left it in both rounds. The router ran 0.325 um of
Metal2 at x = 354.235 um between two vias at x = 354.240 um beside the
clock pin of ``u_fft.u_stage2.out_im[2]``. Routing the net again with
the 3, 33 or 92 signal nets within 1, 5 or 10 um of the jog, on S27's
repaired database, gave the same wire each time. The stage now moves
the off-track points of a one-step jog onto the track after its
reroute (commit b3a2302, specification section 8); on S27's database
the finder then left only the 0.055 um jog on ``_18615_``, which the
sign-off checks of S27 passed.

Run S28 is the release run from a clean checkout of commit b3a2302 in an
empty build folder and an empty HOME. It built S27's databases again
byte for byte up to the route repair, where the first round found 31
faults, routed them again and closed the grid jog, leaving one
(``_18615_``). The second round found the same jog on ``_18615_`` and
left it, so the rounds stopped there, and the sign-off routing and DRC
checks found no marker.

Sign-off verdict with ``--record``:

::

   SIGNOFF PASS lkc: 30 passed; not applicable: frozen, levels, faults, record

and ``signoff run signoff/lkc.toml --release`` on its results:

::

   PASS  drc          3 of 3 items passed, 383 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS lkc: 31 passed; not applicable: frozen, levels, faults

Every project check of ``make signoff`` passed (floorplan, reserved
tracks, clock tree check, chains, scan shift, four-state reset, exit
report, hand-off read-back, the self-tests and the multiplier proof).
The timing ECO's single round changed no cell (+0.471 ns after the
detailed route), so S28 did not exercise its repair. The views that S28
built equal those of S27 committed in ``views/`` byte for byte.

Setup at slow by stage on S28 (``make stage-slack``, 100 worst extracted
endpoints):

::

   ==============  =====  =====  ===========  ==========  ===========  ==========  ===========  =======  ======  ======
   Stage           WNS    TNS    Within 0.25  Mean error  Worst under  Worst over  Within 0.15  Capture  Launch  Data  
   ==============  =====  =====  ===========  ==========  ===========  ==========  ===========  =======  ======  ======
   placement       0.493  0.000  0            +0.129      -0.176       +0.286      40           -1.217   -1.416  -0.009
   clock tree      0.385  0.000  0            -0.048      -0.280       +0.239      63           +0.042   +0.044  +0.048
   global route    0.367  0.000  0            +0.032      -0.141       +0.431      87           +0.059   +0.066  -0.034
   detailed route  0.471  0.000  0            -0.015      -0.026       -0.008      100          +0.000   +0.000  +0.015
   extracted       0.486  0.000  0            +0.000      +0.000       +0.000      100          +0.000   +0.000  +0.000
   ==============  =====  =====  ===========  ==========  ===========  ==========  ===========  =======  ======  ======

The global route's WNS is 0.119 ns from the extracted WNS, over the 0.1 ns
aimed at, and 87 of the 100 worst endpoints are within 0.15 ns of
their global route slack, against all 100 aimed at. The endpoints off by
more are listed in "Setup slack by stage, run S28";
the largest errors (global route up to 0.431 ns better than extraction)
are the paths from ``code_word[*]`` into ``re_saved[*]``, whose launch
nets the detailed route runs longer than their global route. This
target stays open after the three attempts of sections 2 and 3.

The 50 worst setup paths, clock branches at slow (``make stage-slack``,
"Clock branches of the worst paths, run S28"; the first ten, in ns, OCV
on the unshared branches, tree cost as defined there):

::

   Endpoint                                        Slack Launch Capture  CRPR Divergence          OCV   Tree
   u_canceller.u_leakage.re_saved[20]              0.486  1.502   1.357 0.095 clkbuf_core_3_2   0.048 +0.050
   u_canceller.bin_i[8]                            0.494  1.536   1.361 0.095 clkbuf_core_3_2   0.049 +0.080
   u_canceller.bin_i[5]                            0.498  1.536   1.377 0.124 clkbuf_core_2_18  0.022 +0.035
   u_canceller.bin_i[11]                           0.508  1.536   1.361 0.095 clkbuf_core_3_2   0.049 +0.080
   u_canceller.bin_i[9]                            0.509  1.536   1.328 0.095 clkbuf_core_3_2   0.048 +0.113
   u_canceller.bin_i[12]                           0.512  1.536   1.361 0.095 clkbuf_core_3_2   0.049 +0.080
   u_canceller.bin_i[13]                           0.514  1.536   1.360 0.095 clkbuf_core_3_2   0.049 +0.080
   u_canceller.bin_i[7]                            0.528  1.536   1.361 0.095 clkbuf_core_3_2   0.049 +0.080
   u_canceller.bin_i[6]                            0.530  1.536   1.377 0.124 clkbuf_core_2_18  0.022 +0.035
   u_canceller.u_leakage.re_saved[21]              0.532  1.502   1.352 0.122 clkbuf_core_2_15  0.020 +0.028

Over the 50 paths: tree cost +0.028 to +0.353 ns, 50 positive; OCV on unshared branches 0.020 to 0.116 ns.

Twenty-one of the 50 paths part at the root buffer and carry the
largest tree cost (0.277 to 0.353 ns). They run inside FFT stages 3 and
4, from the stages' own delay registers, the products of the third
twiddle multiplier and the stage-3 counter into the delay lines of
stage 4 (``u_fft.u_stage4.bf2ii_delay``, 13 paths) and stage 3
(``u_fft.u_stage3.g_flop.bf2ii_line``, 7), and one output register.
With the derates their launch registers are clocked 0.27 to 0.32 ns
later than the capture registers, and about 1.3 ns of launch branch and 1.0 ns of
capture branch lie below the root, which carry 0.11 ns of OCV. Nine
paths part at ``clkbuf_core_3_2`` (0.050 to 0.113 ns) and the rest
lower in the tree (0.028 to 0.252 ns). The tree builder balances by
equal cell counts and leaves the register skew (0.362 ns at slow) to
the repair, so the launch and capture registers of these paths keep
the spread that their places in the tree give them; why the two ends of
the stage-4 paths sit on leaves 0.3 ns apart was not analysed. None of
the 50 paths fails: the data paths give back the tree's cost with
0.486 ns or more to spare, so no change to the tree was made for them.

Targets of the job, S28 against S26:

::

   Figure                                          S26                 S28                 Target
   setup WNS at slow, func                         +0.016 ns           +0.487 ns           at least +0.25 ns, met
   setup TNS at slow                               0                   0                   0, met
   endpoints within 0.25 ns of zero                8                   0                   given
   hold WNS, func, fast / typical / slow           +0.060/+0.158/+0.160 +0.092/+0.210/+0.215   closed, met
   hold WNS, shift, fast / typical / slow          +0.060/+0.158/+0.160 +0.092/+0.210/+0.215   closed, met
   hold buffers                                    543                 586                 counted
   latest register or SRAM pin, slow / fast        1.522 / 0.727 ns    1.414 / 0.686 ns    at most 1.522 / 0.727, met
   clock tree cells, area                          664, 13,222 um2     664, 13,229 um2     at most 700, 14,000 um2, met
   clock network power, typical workload           6.27 mW             6.17 mW             at most 6.6 mW, met
   total power, typical workload                   24.35 mW            24.32 mW            at most 25.6 mW, met
   standard cells after routing                    41,639              42,425              at most 42,900, met
   standard-cell area after routing                633,639 um2         641,726 um2         at most 652,600 um2, met
   global route WNS less extracted WNS             -0.505 ns           -0.119 ns           within 0.1 ns, missed
   worst 100 within 0.15 ns of global route        14                  87                  all 100, missed

The 1.5 ns aim of release 1.2 for the latest register is met
(1.414 ns at slow). The clock tree stage now sizes the tree's buffers
on the fitted clock wire RC in place of the trunk layers' RC, and the
placement differs from S26; which of the two brought the gain was not
analysed level by level.


6. Not checked, and open
========================

* The agreement of the global route estimate with extraction is missed
  after three attempts (sections 2, 3 and 5): S28's global route WNS is
  0.119 ns from the extracted WNS (0.1 ns aimed at), and 87 of the 100
  worst endpoints are within 0.15 ns of their global route slack (all
  aimed at). The paths off by more are long nets that the detailed
  route makes longer than the global route (``code_word`` into
  ``re_saved``, up to 0.431 ns), and paths from
  ``u_fft.stage2_position`` into the stage-2 delay lines (up to
  0.22 ns), whose cause was not analysed. A fourth approach, an
  estimate that adds the detours of the detailed route, was not tried.
* The capacitance scale of 0.90 was chosen on G1's 100 worst paths and
  reads S26's netlist 0.21 ns fast. It is a calibration to the kind of
  path that the slew and capacitance limits leave, not a physical value,
  and a netlist with weak drivers on long nets would need it again.
* The timing ECO changed no cell in S28, since the route already gave
  +0.471 ns. Its only run with changes is the trial X1 on S26's
  database at 6.999 ns, whose databases went through no antenna, route
  repair, minimum-area or sign-off stage. X1's first version, with pin
  swaps, left wires on the old pins and stopped in its third round; its
  figures are not used.
* The ECO times the nets it changes from their global route, which read
  X1 up to 0.13 ns better than their extraction, so the stage needs
  rounds; the margin of 0.30 ns was not tuned further.
* The route repair closes a turn-back jog of one grid step only. In S28
  it left a jog of 0.055 um on ``_18615_``, which the sign-off checks
  pass, and a longer jog that breaks a rule would still reach sign-off.
* The cause of the gain of the latest register (1.522 to 1.414 ns) was
  not analysed level by level.
* The setup margin of each stage was set once from S26 and G1 and not
  varied. S28's global route had no endpoint within 0.25 ns of zero, and
  the cells that the margins cost were not counted apart from those of
  the slew limit.
* The wire decoder is written once for the clock route, the clock tree
  check's insertion helper and the report (``flow/wire_query.tcl`` and
  ``scripts/clock_arrival.tcl``), but three copies of a decoder walk
  remain: the step capture of ``set_wire_type`` in
  ``flow/clock_route.tcl`` repeats ``wire_steps`` of
  ``flow/route_wires.tcl``, the trunk layer test of
  ``scripts/check_clock_tree.tcl`` repeats ``wire_segments``, and
  ``flow/min_area.tcl`` walks the wires on its own. They give the same
  results and were left as they are in this release.
