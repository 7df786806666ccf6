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

``reset_pulse_rtl.patch`` adds the register ``armed`` to
``lkc_sram_delay``, so that nothing lands in a read-ahead slot from the
first edge after a core reset, and ``reset_pulse_tb.patch`` adds the
reset pulse points to the bench's run reset_core, selected by
``+pulse``, since the sign-off bench holds twelve runs at most. Both
apply to copies in the change's build folder, and ``rtl/`` and ``tb/``
stay those of release 1.4 (Gangtok-LKC Block Specification, sections
2.2 and 7.2). ``reset_pulse.eco`` makes the change on spare group 13:
the flop holds ``armed`` and the mux gives ``landing`` its next state.

.. table:: Targets of the reset pulse fix

   ======================== ==========================================================================
   Target                   Result
   ======================== ==========================================================================
   ``eco-reset-src``        patched copies of rtl/ and tb/ and their design description
   ``eco-reset-synth``      the patched RTL synthesized with the release's settings
   ``eco-reset``            the change on the release's final database (``build/lkc_eco_reset``)
   ``eco-reset-handoff``    the views of release 1.5 from the changed database
   ``eco-reset-checks``     the project's checks on the changed database and netlist
   ``eco-reset-signoff``    sign-off of the change (``signoff/lkc_eco_reset.toml``)
   ======================== ==========================================================================

``make signoff`` builds release 1.4 and signs it off, then makes the
change, writes its views, runs its checks and signs it off.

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
