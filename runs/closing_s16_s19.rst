.. ===========================================================================
.. closing_s16_s19.rst  record of runs S16 to S19 and F2
.. ===========================================================================

===========================================
Runs S16 to S19: Release 1.1 Candidate
===========================================

1. Purpose
==========

These runs close the recovered netlist of "Runs A0 to A4: Area recovery"
on the outline derived from it at 52%, 1,802.40 by 1,126.44 um. S16,
S17 and S17B ran ``make -k signoff ROUTE_THREADS=8`` from the working
tree, S17 and S17B side by side. S19 ran the same with
``SIGNOFF_FLAGS=--record`` from a clean checkout of commit f8fe5a9 in an
empty build folder. F2 ran only the power and IR checks on S17B's
databases.

2. Run S16
==========

The first try stopped in the placement stage on the tie check after
legalization, which had carried a tie cell 100.7 um from one of its
loads:

::

   Error: place.tcl, 170 u_fft.u_stage2.g_flop.bf2i_line\[87\]$_DFF_P_/RESET_B lies 100.7 um from tie cell tie_hi_395, beyond 100.0 um

The groups are now formed 20 um inside the limit, and loads that
legalization leaves out of reach get tie cells of their own, for up to
three rounds (three loads in the next try). The whole run then reached
the sign-off run, which failed on four faults of the change:

* Each shared tie cell and its net had one name (``tie_hi_14``), which the
  netlist readers refuse: ``ERROR: Failed to detect width for identifier
  \tie_lo_46`` stopped the rtl, structure, crossings, equiv, power, ir and
  gatesim checks, and 788 nets had no parasitics. The nets are now named
  ``const_lo_N`` and ``const_hi_N``.
* ``port_buffers: 1 ports meet logic with no buffer or pad between:
  scan_out[0]``. The stitch joined each scan_out port to the last flop's
  net, and release 1.0.1 passed only because wire repair happened to
  buffer all eight ports. The stitch now puts a buffer there.
* DRC: ``M2.a`` and ``M2.b``, four markers at y = 140.62 um, the pin edge
  of the two south macros (x = 153.28, 1,162.89, 1,215.93 and
  1,595.44 um). Neighbouring SRAM pins on one tie net, 0.25 um apart,
  were joined by the router with a Metal2 bridge whose edge stood 0.02 to
  0.03 um off the pin edges.
* The views differed from those committed, as expected for a new
  outline.

3. Runs S17 and S17B
====================

Both ran with the fixes above and the tie cells fixed after their check,
since hold repair at the clock tree had moved tie cells by up to 44 um in
a review run. S17 kept sharing SRAM pins, with the pins of each macro
edge dealt alternately to two sets of groups, so that no two pins of one
net stood side by side. S17B gave every SRAM pin a tie cell of its own,
as in release 1.0.1.

.. table:: Runs S17 and S17B

   ============================== ============= =============
   Figure                         S17           S17B
   ============================== ============= =============
   tie cells at placement         930           1,902
   setup WNS, slow (ns)           -0.109        +0.269
   setup TNS, slow (ns)           -0.223        0.000
   hold WNS (ns)                  +0.061        +0.060
   router checker markers         3             3
   DRC markers                    3             3
   ============================== ============= =============

S17 missed setup by 0.109 ns at three endpoints, from
``u_canceller.u_table_access.code_word[28]`` into the leakage multiplier's
saved word, and was not carried further. S17B passed every check but
three: the views (not yet committed), the recorded figures (those of
release 1.0.1) and two layout faults that the routing and DRC checks
both found:

::

   fail rules/Metal_Spacing/Metal2: 2 in .../routing/violations.txt: u_canceller.u_table_access.pending_word[1] at 1072.757 311.835 um, ...
   fail rules/NS_Metal/Metal2: 1 in .../routing/violations.txt: const_hi_643 at 265.870 165.650 um
   fail rule/M2.a: 2 of '5.17. M2.a: Min. Metal2 width: 0.2 μm.' at (265.87, 165.65) in lkc, (265.87, 165.65) in lkc
   fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1072.89, 311.84) in lkc

Both come from the detailed router and are already in its database
before the minimum-area patches (``8_route.odb``). On
``pending_word[1]`` the router left a Metal2 zigzag of 0.045 and 0.035 um
steps at a Via1 landing, ``( 1072755 311985 ) ( * 312060 ) ( 1072800 * )
( * 311985 ) ( 1072835 * )``, whose outline has a notch. On
``const_hi_643`` it ended a Metal2 segment with a zero extension
(``( 265920 165600 0 )``) at a jog inside the south-west macro's halo.
The router's own report of the same database had no marker, and a
check of a window round each place on the router's database found none,
so the flow cannot see them yet. The same spacing fault on
``pending_word[1]`` came out in S17 too.

The scan read-back of S17B also failed, on ``assign scan_out[0] =
scan_out_0;`` in the final netlist, because the buffer's net had a name
other than the port's. The net is now named after its port, and the
placement stage of commit f8fe5a9 was checked to give S17B's placed
database byte for byte.

4. Run F2, feed positions on the new grid
=========================================

F2 ran ``signoff run --only power,ir`` on S17B's databases three times,
with one TopMetal2 strap per rail at y = 1,121.44 um (north edge),
563.22 um (middle) and 5.00 um (south edge), crossing the 19 VDD and 18
VSS TopMetal1 straps. The configurations were working copies.

.. table:: Static drop with one TopMetal2 strap per rail, run F2

   =========== =============== =============== ===================================
   Strap at    VDD             VSS             Worst place
   =========== =============== =============== ===================================
   north edge  9.53 mV 0.79%   10.13 mV 0.84%  clock buffers at the east edge
   middle      6.42 mV 0.54%   6.86 mV 0.57%   clock buffers at the east edge
   south edge  9.20 mV 0.77%   10.05 mV 0.84%  VSS at a table-access register
   =========== =============== =============== ===================================

The north edge gives the largest drop of both rails, so the sign-off
configuration feeds both there.

5. Run S19
==========

S19 ran ``make -k signoff ROUTE_THREADS=8 SIGNOFF_FLAGS=--record
RUN_NAME=S19`` from a clean checkout of commit f8fe5a9 in an empty build
folder, in about 60 minutes. Its layout is S17B's: the same slack to the
picosecond and the same two router faults. The sign-off run gave:

::

   SIGNOFF FAIL lkc (not signed off): 27 passed; failed: routing, drc, rebuilt; not applicable: frozen, levels, faults, record

The views of commit f8fe5a9 were still those of release 1.0.1, so
``rebuilt`` failed as it must; the views that S19 built are committed
after it, with the figures it recorded in runs/signoff.csv, its worst
paths (runs/s19_worst_paths.rst, generated) and its layout pictures.
Every project check passed on S19's databases: floorplan (utilization
0.521, density outside the halos 0.524), reserved tracks, clock tree
(insertion delay 2.015 ns at slow and 0.966 ns at fast, SRAM leads 0.380
to 0.471 ns), scan chains (665, 665, 664, 664, 664, 664, 247 and 196
flops), scan shift on the final netlist, four-state reset, the exit
report (0 of 384 trunk nets below Metal4, 0 of 19,605 Metal5 shapes on
538 reserved tracks, 4,540 padded cells), the read-back of every view,
and the self-tests of the scan view and of the tie check.

.. table:: Release 1.0.1 and the 1.1 candidate

   ================================== =============== ===============
   Figure                             S15 (1.0.1)     S19 (candidate)
   ================================== =============== ===============
   die area (um2)                     2,155,113       2,030,295
   standard cells after routing       54,610          42,594
   standard-cell area (um2)           767,992         678,341
   tie cells                          5,231           1,894
   clock tree cells                   1,219           1,406
   hold buffers                       698             752
   setup WNS, slow (ns)               +0.095          +0.269
   hold WNS, fast (ns)                +0.055          +0.060
   insertion delay slow / fast (ns)   1.611 / 0.768   2.015 / 0.966
   clock slew at typical (ps)         64.7            94.0
   wire length (m)                    2.064           1.782
   power, typical workload (mW)       38.59           35.98
   IR drop VDD / VSS                  0.84% / 0.72%   0.79% / 0.84%
   router and DRC markers             0 / 0           3 / 3
   ================================== =============== ===============

The insertion delay grew by 0.40 ns at slow, with the latest sink a
table-access register at the east edge
(``u_canceller.u_table_access.waiting_im[3][19]``). It stays 0.69 ns
inside the limit of 2.7 ns; why the tree grew was not analysed. The worst setup path is again the
leakage multiplier's input from the C table register
(``code_word[7]`` to ``u_leakage.re_saved[20]``, 6.232 ns of data delay).

6. Open
=======

The two router faults of section 3 stand in signoff/pending, with the
recorded figures, until a repair stage on the routed database finds such
faults and routes the nets again. The release run of 1.1 follows that
stage.
