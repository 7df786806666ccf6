.. ===========================================================================
.. closing_d1_d2.rst  runs D1 and D2 and the post-route repair attempt
.. ===========================================================================

=========================================================
Runs D1 and D2: Corner Parasitics, Detours and Min Area
=========================================================

1. Starting point
=================

Run S2 missed setup at sign-off by 0.178 ns while the flow's own last
report read +0.053 ns, left 48,432 DRC markers (almost all Metal2 to
Metal4 minimum area), 12 slew pins and 35 unbuffered bin ports, and the
rtl check could not match 294 registers of the FFT delay lines. Runs D1
and D2 are development runs of the flow that was then committed as
0e071e3, on the RTL of commit 9dcc7fb. D1 repaired only slew and
capacitance after global routing, with 10% margin, and had no
minimum-area stage. D2 has all of that commit except the hold repair at
global route, the diode legalization and the lead target of 0.43 ns (it
used 0.45 ns).

2. Timing at the sign-off's parasitics
======================================

Sign-off extracts with the kit's nominal rules and times the slow corner
with the capacitance scaled by 1.12 and the fast corner by 0.88 (its
note: "IHP_rcx_patterns.rules is nominal only: max and min RC are its
capacitance times 1.12 and 0.88"). The flow now does the same in its
wire estimates and its extracted SPEF. With that, D1's route stage read
a setup miss that S2's flow report had hidden:

::

   setup WNS, slow              -0.552 ns
   setup TNS, slow              -1.470 ns

   2    0.169    2.282    1.817    8.200 v _083800_/Y (sg13g2_nand3_1)
   1    0.135    0.389    0.817    9.017 v _083835_/Y (sg13g2_nor2b_2)

A net of the leakage multiplier's final adder joined cells south of the C
table SRAM (y = 302 um) to cells north of it (y = 521 um). Metal2 and
Metal4 end at the SRAMs, and Metal5 is horizontal, so the router took the
net round the west end of the macro, about 1 mm of wire and 169 fF. Its
slew (2.28 ns) stayed under the Liberty limit of 2.51 ns, so the repair at
placement and tree did not touch it. The repair after global routing now
buffers every wire over 500 um and repairs slew and capacitance with 20%
margin on the routed estimates. In D2 the route stage then read +0.081 ns.

3. Post-route repair attempt
============================

A repair stage on D1's routed database was tried first: extracted
parasitics of the route stage for all nets, global-route estimates for
nets that the repair changes, then rerouting of the changed nets. On
those estimates the repair left no setup violation. Detailed
routing in that new session then reported 33 errors of the kind

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1740.96, 1018.92)
                    end=(1741.2, 1020.73), layer Metal2 on net net15094

all on wires into SRAM and block pins, and the process ended during the
first routing pass without a further message. The stage was dropped and
the repair moved before detailed routing, as above.

4. Hold at the SRAM inputs
==========================

D2's route stage and its sign-off run agree on one hold miss at the slow
corner, on a data input of the 64-sample delay SRAM:

::

   hold/func/slow_1p08V_125C: -0.016538 ns, u_fft.u_stage1.g_sram.
   u_delay_bf2ii.write_word[0]$_DFF_P_/Q to ...u_sram.u_macro/B_DIN[0]

The same path read +0.031 ns at global route, so detailed routing moved
it by 0.05 ns. Hold is now also repaired after global routing, with
0.08 ns of margin.

5. Minimum-area pieces
======================

The 48,429 minimum-area markers of S2 are stacked-via pads left alone on
their layer, for example a Via1_YY under a Via2_YX at a cell pin, whose
Metal2 union is 0.21 by 0.29 um (0.061 um2) against 0.144 um2. The router
read the area rule but added no patch and reported no violation. The new
stage flow/min_area.tcl, run on S2's routed database, found exactly the
pieces of the sign-off DRC:

.. table:: Minimum-area pieces on S2's route

   ======== ========================== ================== =========
   Layer    Sign-off DRC markers (S2)  Found by the stage Patched
   ======== ========================== ================== =========
   Metal2   42,139                     42,139             42,128
   Metal3    4,738                      4,738              4,737
   Metal4    1,552                      1,552              1,552
   ======== ========================== ================== =========

The 12 pieces left have no room for a patch of the minimum area in either
direction. A first version ignored shapes of the piece's own net and put
one patch 0.2 um from another wire of that net; the stage now keeps
spacing to every shape that the patch does not touch.

6. Other findings
=================

* The rtl check matched every FFT delay-line register once the lines were
  packed vectors (commit 9dcc7fb). D2 left six product bits of the twiddle
  multipliers unmatched: synthesis proves bit 24 of the first saved
  carry-save word constant 1 and removes its register, and the rtl check
  finds no partner for it. These registers are now listed as retimed in
  the sign-off configuration.
* Electrical passes in D2: the bin ports have buffers, and no pin is over
  its slew or capacitance limit.
* One antenna diode in D2 abutted a padded flop (ANTENNA_37 beside
  u_fft.u_twiddle1.u_multiplier.im_saved[44]), so diodes are now
  legalized again with the padding set.
* The extracted lead of the 128-sample delay SRAM came out at 0.504 ns in
  D2 against 0.464 ns at the tree stage. The lead target is now 0.43 ns.
* The routing rules still find 6 Metal2 spacing errors on two nets and
  one NS_Metal error on a wire into an SRAM data pin in D2, all drawn by
  the detailed router, which does not check those rules.
