.. ===========================================================================
.. release_s23.rst  record of run S23
.. ===========================================================================

=======================
Run S23: Release 1.1
=======================

1. Run
======

S23 ran ``make -k signoff ROUTE_THREADS=8 SIGNOFF_FLAGS=--record
RUN_NAME=S23`` from a clean checkout of commit 945433f in an empty build
folder, with an empty HOME, in about 75 minutes. It is the first whole
run with the route repair stage and with the multiplier proof in ``make
signoff``. The sign-off run gave:

::

   PASS  routing      6 of 6 items passed, 220 s
   PASS  ir           2 of 2 items passed, 262 s
   PASS  lvs          11 of 11 items passed, 352 s
   PASS  drc          3 of 3 items passed, 1197 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS lkc: 30 passed; not applicable: frozen, levels, faults, record

and ``signoff run signoff/lkc.toml --release`` on its results, which
compares the figures that S23 recorded in runs/signoff.csv:

::

   PASS  drc          3 of 3 items passed, 333 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lkc: 31 passed; not applicable: frozen, levels, faults

The kit's extra rules ran in the whole sign-off run of S23 with no
marker. Every project check of ``make signoff`` passed: floorplan,
reserved tracks, clock tree, chains, scan shift on the final netlist,
four-state reset, exit report, view read-back, the self-tests of the
scan view, the tie check and the route repair's fault finder, and the
multiplier proof (555 of 555 steps at the three width pairs, 557 s on 4
jobs) with its self-test.

2. Layout
=========

The route repair stage repeated S22: the first round found 23 wires in 22
nets and left the jog on ``_13903_``, which the second round left as it
was. The routed block is S19's layout with those nets routed again, and
its slack, cell count and IR drop equal S19's. The following table
compares the release runs of 1.0.1 and 1.1.

.. table:: Release runs S15 and S23

   ================================== =============== ===============
   Figure                             S15 (1.0.1)     S23 (1.1)
   ================================== =============== ===============
   outline (um)                       1,857.12 x      1,802.40 x
                                      1,160.46        1,126.44
   standard cells after routing       54,610          42,594
   standard-cell area (um2)           767,992         678,341
   setup WNS, slow (ns)               +0.095          +0.269
   hold WNS, fast (ns)                +0.055          +0.060
   insertion delay slow / fast (ns)   1.611 / 0.768   2.015 / 0.966
   clock slew at typical (ps)         64.7            94.0
   wire length (m)                    2.064           1.782
   power, typical workload (mW)       38.59           35.98
   IR drop VDD / VSS                  0.84% / 0.72%   0.79% / 0.84%
   router and DRC markers             0 / 0           0 / 0
   ================================== =============== ===============

The IR items read:

::

   drop/VSS  0.84433 % (at most 3), 10.1 mV at clkbuf_6_35_0_clk_core_regs (1606.8, 518.249)
   drop/VDD  0.79408 % (at most 3), 9.53 mV at clkbuf_5_17_0_clk_core_regs (1613.52, 522.147)

3. Worst paths
==============

.. include:: s23_worst_paths.rst

The worst setup path is S19's, the leakage multiplier's input from the C
table register (``code_word[7]`` to ``u_leakage.re_saved[20]``, 6.232 ns
of data delay), with 0.269 ns to spare.

4. Not checked
==============

The clock tree grew by 0.404 ns at slow from S15, and its cause was not
analysed. The router's minimum-area misses (40,141 stacked-via pads on
Metal2 to Metal4) were all patched by the patch stage, and why the router
passes over them was not found.
