==================================
Metal-only changes on spare cells
==================================

A metal-only change reconnects spare cells of a release's final database
and routes the changed nets again, so that only Metal1 to Metal5 and
their vias differ from the release. No cell is added, removed or moved,
fill included. ``flow/spare_eco.tcl`` applies a change list to the
database, and ``flow/spare_eco.mk`` runs it and the release's antenna,
route repair, minimum-area, finish and GDS steps into a build folder of
its own. Its minimum-area round keeps the patches of the start database,
which extraction would drop, and patches only pieces that have none, so
no rectangle is drawn twice (``scripts/duplicate_shapes.py`` counts them
in a GDS).

1. Change list
==============

A change list is a text file with one edit a line. A ``#`` starts a
comment. Pins are named ``INST/PIN`` as in the database.

.. table:: Edits of a change list

   ============ ============================ =====================================================
   Edit         Arguments                    Effect
   ============ ============================ =====================================================
   disconnect   ``INST/PIN``                 the pin leaves its net and stays open
   connect      ``INST/PIN NET``             the pin leaves its net, if any, and joins ``NET``
   tie          ``INST/PIN lo|hi``           the input joins the nearest tie net of that polarity
   net          ``NET``                      a new signal net, which later edits may connect
   exchange     ``INST INST``                two cells of one master exchange names
   ============ ============================ =====================================================

A tie edit takes an existing tie cell, since a new one would change the
base layers. The tie cell must drive fewer than 8 pins and lie within
100 um (Manhattan) of the pin, which is the tie rule of the
specification (section 7), and a tie net that reaches a port or an SRAM
pin is never shared. The edits are applied in the order of the file, so
a tie edit sees the loads that the edits above it left. Exchanges come
after every other edit, because the instances are found as the file is
read.

The stage stops with an error before it routes when a named instance,
pin or net does not exist, when a non-spare instance is dont_touch, when
a changed net is left with more than one driver or with loads and no
driver, when an input of an edited instance is left open, or when a tie
net breaks the tie rule. It clears dont_touch on every spare that it
edits. It stops after the route when a changed net is left without
wires or when an antenna rule is broken, because a diode would be a new
cell.

2. Reset pulse fix of release 1.5
=================================

Release 1.5 made the reset pulse fix of the FFT delays (register
``armed`` in ``lkc_sram_delay``) on spare group 13 of release 1.4.
From release 1.6 on the register is in ``rtl/`` and the bench runs the
reset pulse points always, so the layout needs no such change. The
files of the change stay here and run at commit 16f57ba, whose
``make signoff`` builds release 1.4, makes the change and signs it off:
``reset_pulse_rtl.patch`` and ``reset_pulse_tb.patch`` (applied to
copies in the change's build folder), ``reset_pulse.eco`` (the change
list), ``flow/eco_reset.mk`` (the make targets ``eco-reset-src``,
``eco-reset-synth``, ``eco-reset``, ``eco-reset-handoff``,
``eco-reset-checks`` and ``eco-reset-signoff``) and
``signoff/lkc_eco_reset.toml``. The Makefile of release 1.6 does not
include ``flow/eco_reset.mk``, and neither CI nor ``make signoff`` runs
them.

3. Trial
========

``trial_spares.eco`` moves six gates and one register onto spares of
the same masters. Each spare takes the input and output nets of its
cell, the cell's inputs are tied low and its output is left open. The
register's spare takes its clock, reset, scan enable, scan input and
output nets, so the chain keeps its order, and the register takes the
spare's former clock net, so that neither is an unclocked pin and no
leaf net changes its fanout. The register and its spare then exchange
names, because the equivalence check pairs registers by name. With the
names left, it paired the synthesized register with the old cell, whose
inputs are tied, and failed on its next state, clock and reset.

The list is written by ``make eco-trial-picks`` from the start
database (``scripts/pick_spare_changes.tcl``). It takes two gates of
each of three parts that have a free spare of their master within
60 um: FFT gates within 250 um of the west delay SRAMs that share a
data net with an FFT register, gates of the 20 worst paths from
``code_word`` to ``re_saved`` in the canceller, and gates that share a
data net with a ring node register. The register is a ring node register
whose fan-in and fan-out reach, within two gates, only ring node
registers that are no synchroniser stages, so that no listed crossing
changes. Candidates are taken nearest spare first and by name, so the
same database gives the same list.

4. Targets of the trial
=======================

The following targets run the change. ``ECO_START`` is the release's
final database (default ``build/lkc/final.odb``), with its extraction
and synthesized netlist beside it, ``ECO_CHANGES`` the change list and
``ECO_BUILD`` the build folder (default ``build/lkc_eco_trial``).

.. table:: Targets of a spare change

   ====================== ==========================================================================
   Target                 Result
   ====================== ==========================================================================
   ``eco-trial``          ``final.odb``, ``final.gds`` and ``reports/eco_trial.rpt`` of the change
   ``eco-trial-picks``    ``eco/trial_spares.eco`` written again from the start database
   ``eco-trial-signoff``  sign-off of the change (``signoff/lkc_eco_trial.toml``)
   ``eco-trial-selftest`` the stage run on the bad change lists in ``tests/cases``, which it must refuse
   ====================== ==========================================================================

The report gives the edits, the nets routed again, the timing at the
start and after the route, the run time of each step and every net
whose wire shapes differ between the start and the final database
although the change list does not touch it.
