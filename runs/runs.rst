.. ===========================================================================
.. runs.rst  table of implementation runs
.. ===========================================================================

===========
Runs of lkc
===========

1. Table
========

Every run that decided something is listed below with the stage it
reached. Slack is at the slow corner for setup and the worst of all
corners for hold, with 5% OCV derates and 3% setup uncertainty. Up to
placement it is the flow's own timing with estimated parasitics and ideal
clocks. For runs that reached the sign-off run it is the sign-off run's,
with extracted parasitics at max RC (slow) and min RC (fast); for D1 it is
the route stage's own report, with the same corner parasitics. Area is
the standard-cell area plus the six macros. Overflow and DRC count are
given for runs that reached routing. D1 and D2 ran from the working tree
that became the named commit, with the differences given in their record.
For S7 and S8 the slack is the route stage's own report after the first
antenna round; S7 ended in a router crash and S8 in a stop of the
machine, and S8's DRC count is the minimum-area pieces left after its
third patch round. S10 reused S9's databases up to the route, whose
inputs had not changed, and S11 built everything from an empty build
folder. S12 is the sign-off run and the project's checks again on S11's
databases, after the timing models that S11 built were committed; it
rebuilt nothing and gave SIGNOFF PASS. S13 is one whole make signoff from
a clean checkout of the tag v1.0 (commit 5f2fd8e) in an empty build
folder, and gave SIGNOFF PASS. F1 ran only the power and IR checks on S13's
databases, with three trial feeds. S14 and S15 are whole make signoff
runs with --record from clean checkouts in empty build folders, and S15
is the release run of release 1.0.1. A1 to A4 measured the area recovery
on the 1.0.1 outline from working trees that became the named commits,
with the differences given in their record; A1 started from S15's
database after global placement, and A3 stopped at the floorplan, where
its area counts flops as scan flops. S16, S17 and S17B ran from working
trees that became commit f8fe5a9, with the differences given in their
record; S16's slack is the finishing stage's own report, since its
sign-off run stopped on the netlist. S19 is one whole make signoff with
--record from a clean checkout of f8fe5a9, the release 1.1 candidate. S24 built the tag v1.0.1 again to its final
database and ran the sign-off power check alone on it. K1 to K19 ran the
clock tree stage, and K2, K15, K17 and K18 the global route after it, on
S23's placement from working copies of the clock tree stage: K1 to K12
with the tool's tree builder as at 945433f, K13 to K19 with the builder
that became commit 1a50144; their slack is the global route's own
report, and the other trials are in their record. S25 ran from a clean
checkout of a commit that became 1a50144, from which it differs only in
a comment of the clock tree stage, with S23's databases up to the
placement, and its minimum-area stage and sign-off ran again with the
change of commit d7c98b9. S26 is the release run of 1.2. G1 ran the
flow of commit 7f9d81a with the layer capacitance unscaled, from S26's
synthesized netlist up to its first ECO round, and its slack is that
round's extracted report. X1 is the ECO trial on S26's routed database
with clk_core at 6.999 ns, and its slack is that of its second round's
extraction against that period; its DRC count is the markers of its
reroutes. S27 is the release 1.3 candidate, whose sign-off run failed
on one Metal2 jog (one DRC marker, three router markers), and S28 is the
release run of 1.3. S29 and S30 are candidates of release 1.4 with
spare cells, built by make handoff from working copies of the named
commits in build folders that held release 1.3's synthesized netlist,
and signed off without --record. P2 to P5 placed the spares from the
same netlist and stopped at or were read at placement. E14 is the ECO
trial on S29's final database, with the sign-off figures of its own
configuration. W1 ran the finish stage again on S30's minimum-area
database from a working copy of 33e559c with a step that moves short
off-track wire runs onto their track, and only the routing, parasitics
and DRC checks after it; its DRC count is the router markers of the
routing check, the DRC check having been stopped. S31
was the release run of d90d5d3, stopped during placement. K20 ran the
clock tree and detailed route stages on S30's stitched database from a
working copy of 2de5d6a with the spare flops joined at level 1 of the
core tree, and its slack is the detailed route's own extracted report.
S32 is the release 1.4 candidate from a clean checkout of 2de5d6a,
whose sign-off run failed only on its stale views and pending rows, and
S33 is the release run of 1.4 with the same layout. E15 is the ECO
trial on S33's final database, with the sign-off figures of its own
configuration.
E16 to E18 made the reset pulse change of release 1.5 on S33's final
database, from working copies of the named commits with the change
lists that they name, and were signed off with the change's own
configuration without --record. S34 was the first release run of 1.5:
it built and signed off release 1.4 and stopped when the build of the
change called itself. E19 made the change on S34's release 1.4 database
with the build corrected, to test the build, and signed it off without
--record. S35 is the release run of 1.5: it built release 1.4 again from
a clean checkout and made the change on it, and its row gives the
change's figures.
C1 built release 1.6's RTL from a clean checkout of the named commit,
with the bench and views of release 1.5, and failed its sign-off only in
the bench, the views and one recorded figure. S36 is the release run of
1.6: it built the same final DEF as C1 from a clean checkout in an empty
build folder. C2 built release 1.7's RTL from a clean checkout of the
named commit, with the bench, crossing entries and views of release 1.6,
and failed its sign-off only in the bench, the crossings, the views and
one recorded figure. S37 is the release run of 1.7: it built the same
final DEF as C2 from a clean checkout in an empty build folder. C3 built
release 1.8's RTL from a clean checkout of the named commit, with the
bench, crossing entries and views of release 1.7, and failed its
sign-off in the crossings, one Metal2 piece under the minimum area
(routing and DRC), the views and one recorded figure. C4 ran the patch
stage and every stage after it again on a copy of C3's build folder,
with the flow and crossing entry of the named commit, and failed only in
the views and one recorded figure. S38 is the release run of 1.8: it
built the same final DEF as C4 from a clean checkout in an empty build
folder.

The tie cells of each run that placed the design are given below, with
the constant pins that they drive. Every run up to S15 had one tie cell
per constant pin.

.. table:: Tie cells by run

   ===== =========== ============= ====================================
   Run   Tie cells   Constant pins Sharing
   ===== =========== ============= ====================================
   S15   5,239       5,239         one per pin
   A1    768         5,239         up to 8 pins within 100 um, SRAMs too
   A2    5,245       5,245         one per pin
   A4    766         5,245         up to 8 pins within 100 um, SRAMs too
   S16   822         5,245         as A4, groups 20 um inside the limit
   S17   930         5,245         SRAM pins alternating between groups
   S17B  1,902       5,245         SRAM pins one each
   S19   1,902       5,245         SRAM pins one each
   S28   1,904       5,237         SRAM pins one each
   ===== =========== ============= ====================================

Placed tie cells include the 8 of the scan outputs, which the scan stitch
replaces by buffers.

.. table:: Runs

   ===== ======== ================= ======== ======== ========= ========== ========= ===========
   Run   Commit   Stage reached     WNS (ns) TNS (ns) Hold (ns) Overflow   DRC count Area (um2)
   ===== ======== ================= ======== ======== ========= ========== ========= ===========
   T1    3d2559c  floorplan, W 12   --       --       --        --         --        1,120,296
   T1    3d2559c  floorplan, W 14   --       --       --        --         --        1,212,202
   T1    3d2559c  floorplan, W 16   --       --       --        --         --        1,308,144
   P1    f23ea7d  placement, stitch +0.351   0.000    -0.246    --         --        1,184,669
   S1    92cf68f  GDS, sign-off     -0.109   -0.735   +0.041    0          48,329    1,243,729
   S2    2e84cc1  GDS, sign-off     -0.178   -0.453   +0.036    0          48,432    1,244,029
   D1    0e071e3  route             -0.552   -1.470   +0.004    0          --        --
   D2    0e071e3  GDS, sign-off     +0.102   0.000    -0.017    0          18        1,246,471
   S3    0e071e3  GDS, sign-off     +0.094   0.000    +0.056    0          20        1,246,496
   S4    b29b556  route (stopped)   --       --       --        0          --        --
   S5    dbd06eb  route (crashed)   --       --       --        0          --        --
   S6    d6421ea  GDS, sign-off     +0.138   0.000    +0.059    0          13        1,246,517
   S7    c87e4b2  route (crashed)   +0.210   0.000    --        0          --        --
   S8    5130edb  min-area, stopped +0.080   0.000    +0.050    0          4         --
   S9    b37bbbd  GDS, sign-off     +0.095   0.000    +0.055    0          292       1,252,035
   S10   5d5d243  GDS, sign-off     +0.095   0.000    +0.055    0          8         1,252,035
   S11   f6b6646  GDS, sign-off     +0.095   0.000    +0.055    0          0         1,252,035
   S12   88d27e9  sign-off of S11   +0.095   0.000    +0.055    0          0         1,252,035
   S13   5f2fd8e  GDS, sign-off     +0.095   0.000    +0.055    0          0         1,252,035
   F1    46d71bf  IR of S13 only    --       --       --        --         --        --
   S14   5c499a1  GDS, sign-off     +0.095   0.000    +0.055    0          0         1,252,035
   S15   b0679ac  GDS, sign-off     +0.095   0.000    +0.055    0          0         1,252,035
   A1    f8fe5a9  placement, ties   -0.015   -0.015   --        0          --        1,146,148
   A2    715db38  placement, Booth  +0.070   0.000    --        0          --        1,115,977
   A3    715db38  floorplan, gating --       --       --        --         --        1,111,164
   A4    f8fe5a9  placement, all    +0.355   0.000    --        0          --        1,076,362
   S16   f8fe5a9  GDS, sign-off     +0.016   0.000    +0.083    0          4         1,154,346
   S17   f8fe5a9  GDS, sign-off     -0.109   -0.223   +0.061    0          3         1,155,237
   S17B  f8fe5a9  GDS, sign-off     +0.269   0.000    +0.060    0          3         1,162,384
   F2    f8fe5a9  IR of S17B only   --       --       --        --         --        --
   S19   f8fe5a9  GDS, sign-off     +0.269   0.000    +0.060    0          3         1,162,384
   S21   2be5f13  GDS, sign-off     +0.269   0.000    +0.060    0          3         1,162,384
   S22   945433f  repair, sign-off  +0.269   0.000    +0.060    0          0         1,162,384
   S23   945433f  GDS, sign-off     +0.269   0.000    +0.060    0          0         1,162,384
   S24   b0679ac  final, power      --       --       --        --         --        1,252,035
   K2    945433f  global route      -0.528   -28.355  +0.100    0          --        --
   K15   1a50144  global route      -0.491   -22.200  +0.087    0          --        --
   K17   1a50144  global route      -0.590   -24.421  +0.084    0          --        --
   K18   1a50144  global route      -0.489   -21.708  +0.086    0          --        --
   S25   1a50144  GDS, sign-off     +0.016   0.000    +0.060    0          0         1,117,683
   S26   df72e8b  GDS, sign-off     +0.016   0.000    +0.060    0          0         1,117,683
   G1    7f9d81a  first ECO round   +0.390   0.000    +0.089    0          --        1,126,069
   X1    7f9d81a  ECO, 6.999 ns     +0.306   0.000    +0.061    --         0         --
   S27   7f9d81a  GDS, sign-off     +0.487   0.000    +0.092    0          1         1,125,770
   S28   b3a2302  GDS, sign-off     +0.487   0.000    +0.092    0          0         1,125,770
   S29   0718094  GDS, sign-off     +0.438   0.000    +0.083    0          0         1,142,749
   P2    632a3a0  placement         +0.564   0.000    --        --         --        --
   P3    22d0e82  placement, failed --       --       --        --         --        --
   P4    b551d85  placement, failed --       --       --        --         --        --
   P5    4bcd000  placement, failed --       --       --        --         --        --
   S30   cce452a  GDS, sign-off     +0.524   0.000    +0.076    0          2         1,143,812
   E14   33e559c  ECO on S29        +0.438   0.000    +0.083    0          0         1,142,749
   W1    33e559c  finish of S30     --       --       --        --         4         1,143,812
   S31   d90d5d3  placement, stop   --       --       --        --         --        --
   K20   2de5d6a  route, tree trial +0.418   0.000    +0.094    0          --        --
   S32   2de5d6a  GDS, sign-off     +0.524   0.000    +0.076    0          0         1,143,812
   S33   f8298a4  GDS, sign-off     +0.524   0.000    +0.076    0          0         1,143,812
   E15   f8298a4  ECO on S33        +0.524   0.000    +0.076    0          0         1,143,812
   E16   a606f05  ECO on S33        +0.524   0.000    +0.076    0          0         1,143,812
   E17   f758e8e  ECO on S33        +0.524   0.000    +0.076    0          0         1,143,812
   E18   571adb8  ECO on S33        +0.524   0.000    +0.076    0          0         1,143,812
   S34   571adb8  1.4 only, stopped +0.524   0.000    +0.076    0          0         1,143,812
   E19   16f57ba  ECO on S34        +0.524   0.000    +0.076    0          0         1,143,812
   S35   16f57ba  GDS+ECO, sign-off +0.524   0.000    +0.076    0          0         1,143,812
   C1    0d83d5a  GDS, sign-off     +0.388   0.000    +0.052    0          0         1,141,408
   S36   eb61964  GDS, sign-off     +0.388   0.000    +0.052    0          0         1,141,408
   C2    6ad87ed  GDS, sign-off     +0.446   0.000    +0.100    0          0         1,144,861
   S37   7c3994c  GDS, sign-off     +0.446   0.000    +0.100    0          0         1,144,861
   C3    9bb5dbf  GDS, sign-off     +0.320   0.000    +0.074    0          1         1,145,022
   C4    0ebefe5  GDS, sign-off     +0.320   0.000    +0.074    0          0         1,145,022
   S38   4e8687e  GDS, sign-off     +0.320   0.000    +0.074    0          0         1,145,022
   ===== ======== ================= ======== ======== ========= ========== ========= ===========

2. Records
==========

Each run's record is named by its title.

* Run T1, trial synthesis by width: "Run T1: Trial Synthesis by Width".
* Run P1, first placement at width 12: "Run P1: First Placement, W 12".
* Run S1, first pass to GDS and the whole sign-off run: "Run S1: First
  Pass to GDS and Sign-off".
* Run S2, padding set again before each legalisation: section 4 of "Run
  S1: First Pass to GDS and Sign-off".
* Runs D1 and D2, corner parasitics, detours round the SRAMs and the
  minimum-area stage: "Runs D1 and D2: Corner Parasitics, Detours and Min
  Area".
* Runs S3 to S6, the whole make signoff from a clean checkout and the
  clock trunks on Metal4 and Metal5: "Runs S3 to S6: make signoff from a
  Clean Checkout".
* Runs S7 to S11, the closure of the open classes, the closing and release
  run S11 and trials E1 to E13 on copies of earlier runs' databases: "Runs
  S7 to S11: Closure of the Open Classes".
* Runs F1, S14 and S15, the IR drop at a stated feed and the release run
  of 1.0.1 with its worst paths: "Runs F1, S14 and S15: Release 1.0.1".
* Runs A0 to A4, the area budget of release 1.0.1 and each recovery
  measured at synthesis and placement: "Runs A0 to A4: Area recovery".
* Runs S16 to S19 and F2, the release 1.1 candidate on the new outline
  and the IR feed on its grid: "Runs S16 to S19: Release 1.1 Candidate".
* Runs S21 and S22, the candidate built again and the route repair stage
  on its route: "Runs S21 and S22: Route Repair".
* The multiplier's equivalence proof, its self-test and the unit bench:
  "Multiplier equivalence proof".
* Run S23, the release run of 1.1 with its worst paths: "Run S23: Release
  1.1".
* Runs S24 and K1 to K19, the clock trees of releases 1.0.1 and 1.1
  level by level, the trials of the new tree, the candidate S25 and the
  release run S26 of 1.2: "Runs S24 and K1 to K19: Core Clock Tree".
* The worst paths of S26: "Worst paths, run S26".
* Runs G1, X1, S27 and S28, the slack by stage, the fitted wire RC, the
  timing ECO and its trial, and the release run of 1.3: "Runs G1, X1,
  S27 and S28: Setup Margin".
* The worst paths of S28: "Worst paths, run S28", and its slack by
  stage and clock branches of the 50 worst paths: "Setup slack by stage,
  run S28" and "Clock branches of the worst paths, run S28".
* Runs S29 to S31, P2 to P5, W1 and E14, the spare cells, the
  candidates of release 1.4, the ECO trial and the checks of the new
  views: "Runs S29 to S31, P2 to P5, W1 and E14: Spare Cells".
* Runs S32, S33, K20 and E15, the route repair of the narrow gaps and of
  the nets read as open, the third latency attempt, the release runs of
  1.4 and the ECO trial on the release's database: "Runs S32, S33, K20
  and E15: Release 1.4", with the worst paths of S33 ("Worst paths, run
  S33") and its slack by stage ("Setup slack by stage, run S33").
* Runs E16 to E19, S34 and S35, the reset pulse fix of release 1.5 as a
  metal-only change on spares, its review, bench and trials, and the
  release run: "Runs E16 to E19, S34 and S35: Release 1.5", with the worst
  paths of the change ("Worst paths, run S35").
* Runs C1 and S36, the reset crossings mended in release 1.6, their
  tests, the trial and the release run: "Runs C1 and S36: Release 1.6",
  with the worst paths of S36 ("Worst paths, run S36") and its slack by
  stage ("Setup slack by stage, run S36").
* Runs C2 and S37, the resets mended in release 1.7, their tests, the
  trial and the release run: "Runs C2 and S37: Release 1.7", with the
  worst paths of S37 ("Worst paths, run S37") and its slack by stage
  ("Setup slack by stage, run S37").
* Runs C3, C4 and S38, the table access mend of release 1.8, its test,
  the piece blocking of the patch stage, the trials and the release run:
  "Runs C3, C4 and S38: Release 1.8", with the worst paths of S38
  ("Worst paths, run S38") and its slack by stage ("Setup slack by
  stage, run S38").
