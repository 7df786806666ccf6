.. ===========================================================================
.. design_review.rst  review cases of the block plan and their cover
.. ===========================================================================

=========================
Gangtok-LKC Design Review
=========================

1. Cases
========

The plan was reviewed against the requirements by readers who had no part
in it, each working concrete cases through it. A second review of the
interface added the cases S1 to S6. The cases M1 to M3 are mutants that
the sign-off mutants check kept as survivors. Run misplaced_start now
catches M1 through a monitor in the two-port macro's model, and run
reset_core catches M2 and M3. The case V1 came up while the checks for M2
and M3 were written. The area recovery of release 1.1 (Booth recoding,
shared tie cells, gated twiddle registers and the smaller outline) was
reviewed the same way, which gave the cases A1 to A6, and its first runs
gave the cases A7 to A10. The clock tree trials of release 1.2 gave the
cases A11 to A13, the setup margin work of release 1.3 the cases A14 to
A17, and the spares, models and release runs of release 1.4 the cases A18
to A26. The table keeps every case that held, its severity, the fix now in
the specification, and the test or run that covers it. Bench runs are
those of tb/lkc_tb.sv, named by their plusarg. The reset pulse fix of
release 1.5 was reviewed the same way, which gave the cases P1 to P5, and
its first release run the case P6. The reset crossings mended in release
1.6 gave the cases Q1 to Q4, those mended in release 1.7 the cases
Q5 and Q6, and the one mended in release 1.8 the case Q7. A cover marked
"not run yet" names a
check that exists in the plan but has not been run on the design at the
commit that the README names.

.. list-table:: Review cases
   :header-rows: 1
   :widths: 5 7 28 30 30

   * - Case
     - Severity
     - Failing case
     - Fix
     - Cover
   * - R1
     - high
     - An idle-slot ring read of word k on port A meets the port B
       write-back of E'(k) in the same cycle, and the macro has no
       conflict handling.
     - Ring accesses are served in the pipeline's own slot for bin k, so
       port A never reads the word that port B writes. The E read-ahead is
       skipped where its address equals the word being written.
     - Runs workload and table_traffic read estimates back while the
       smoother runs, and run misplaced_start sends the index back so that
       the read-ahead meets the write-back; the same-word assertion in
       lkc_sram_2p stops any run in which the ports meet.
   * - R2
     - high
     - A table write in a free cycle lands after the read-ahead of word
       k+1, and at one bin per cycle no free cycle exists.
     - Writes are made at the read-ahead of word k as a write-through,
       estimate reads capture at cycle 4, and the served period is
       returned.
     - Runs table_traffic and throughput, bit-exact with loads and reads
       aligned by SERVED_PERIOD; a slot one word off fails table_traffic.
   * - R3
     - medium
     - Control bits sampled once change bins of the previous period still
       in the pipeline.
     - The sampled bits travel down the pipeline with each bin.
     - Run control; a fault that applies the new bits to bins in flight
       fails control, reset_ring, enable_freeze and extremes.
   * - R4
     - high
     - Bins and estimates are made from SRAM words that were never
       written.
     - Bins are marked only from the first complete frame after
       ``smp_start``, and the estimate-valid flag makes the previous
       estimate zero.
     - Runs enable_freeze (enable and freeze together from power-up) and
       reset_core. Gate-level runs of all twelve from random and all-ones
       starts pass on the synthesized and the final netlist (run S1).
   * - R5
     - medium
     - The stage table subtracted Y from X.
     - The pipeline forms Y(k) minus X(k).
     - Bit-exact comparison of every bin in every run; X - Y fails all
       twelve.
   * - R6
     - high
     - A reset of one FIFO side leaves the pointers out of step.
     - Either reset clears both pointers and the start bits, and writing
       resumes only with both sides out of reset.
     - Runs reset_smp and reset_core, each with a start sample and a ring
       access in the first cycle after the reset; a read side that the
       sample reset does not clear fails reset_smp.
   * - R7
     - high
     - A ring reset during a table load writes reset values into a table.
     - The holding registers have no reset, and the core copies the word
       when it accepts it.
     - Run reset_ring: a ring reset after the last byte of a Cinv(37) load,
       before its slot, then a read-back of words 37 and 0.
   * - R8
     - medium
     - A shift above 8 stalls the smoother, and a shift that rounds down
       drifts low.
     - The shift runs from 0 to 8, 9 and above are refused, and the
       shifted difference is rounded to nearest.
     - Runs extremes (constant leakage at shift 0 and 8, refused 9) and
       control (refused 9 and 15); a floor shift fails all twelve.
   * - R9
     - high
     - Rail stacks land on reserved Metal5 tracks.
     - Rail stacks step on Metal2 to the middle of a window of three free
       tracks.
     - scripts/check_reserved_tracks.tcl on the placed database in CI and
       on the routed databases of runs S1, S6 and S11, which have no shape
       on a reserved track; the exit report of run S11 finds none of 554
       reserved tracks touched.
   * - R10
     - medium
     - SRAM input hold at the slow corner is 0.8 to 1.0 ns, against
       0.36 ns of clock-to-output.
     - The SRAM clock pins lead the registers, each from a buffer of its
       own. The plan's window of 0.4 to 0.5 ns was replaced by the least
       lead that keeps 0.1 ns of hold slack at every SRAM input, 0.36 ns,
       derived from run S6's slacks (specification, section Power grid
       and clock tree).
     - Hold slack in the sign-off timing run S11: +0.055 ns at the fast
       corner and +0.147 ns at slow, with the SRAM clock pins leading by
       0.385 to 0.448 ns at slow (scripts/check_clock_tree.tcl, which
       holds the lead to at least 0.36 ns).
   * - R11
     - medium
     - One clock gate cannot drive eight padded flops within 150 ps of
       slew.
     - Each gate drives its own buffered subtree and at most six flops
       directly.
     - Clock slew check of the sign-off run: every gate drives one
       buffer and no flop. Run S1 had one register clock pin at 152.5 ps
       against 150 ps; runs S2 to S11 pass (64.7 ps worst in S11).
   * - R12
     - medium
     - The free-core density ignored the halos.
     - The outline is sized from cell area without padding, the density
       from the area outside the halos.
     - scripts/check_floorplan.tcl, which reports utilization and the
       density outside the halos, in CI and on the final database: 52.2%
       utilization and 0.541 density after the tree and repair in run S11,
       against the 0.55 that the specification derives from the frozen
       netlist (section Floorplan); the plan's 0.50 was a planning figure.
   * - S1
     - high
     - Four copies with one built-in node number all take a packet meant
       for one channel.
     - A static ``ring_node_id`` input on the south edge is compared with
       the header.
     - Run ring_protocol: foreign ids differing in each bit pass
       unchanged.
   * - S2
     - high
     - A stopped-stream estimate read overwrites the words waiting at the
       SRAM pins for the next bin.
     - The waiting words are registers loaded only by the read-ahead; a
       stopped-stream read loads its own result register, and a
       stopped-stream write to a waiting word reloads that register.
     - Run table_traffic, stopped phase (positions 245 to 249, and six
       writes as the stream restarts). A restart swept one sample period
       at a time, with the core clock phase held, brings the first
       bin_tick one or two cycles after the service of a write to
       position 246, while the word is still at the SRAM pins.
   * - S3
     - medium
     - Back-to-back table loads overrun the holding registers.
     - While an access is in flight every further table access is refused
       with BUSY and the holding registers stay unchanged.
     - Run table_traffic: BUSY for a second access, nothing applied.
   * - S4
     - high
     - After a ring reset the completion of an old access is taken for
       that of a new one.
     - A ring reset cancels an unserved access, and the node answers BUSY
       while the core's acknowledge is still seen high.
     - Run reset_ring.
   * - S5
     - high
     - An asynchronous core reset changes SRAM inputs inside their hold
       window and can corrupt a table.
     - Registers that drive SRAM inputs are cleared synchronously, and the
       tables survive a core reset.
     - Run reset_core (tables kept); gate-level runs on the final netlist
       and hold in the sign-off run S1 pass.
   * - S6
     - medium
     - A node leaving reset in mid-packet takes data bytes as a header.
     - Packets are runs of valid bytes ended by an idle cycle, a short
       packet is discarded, and after reset the node waits for an idle
       cycle.
     - Runs reset_ring (a packet in the first ring cycle after the reset
       is not forwarded) and ring_protocol (short and cut-short packets).
   * - M1
     - low
     - Mutant: the term bin_3 && writes_3 of ahead_collides in
       lkc_table_access inverted. After an index jump the E read-ahead
       then reads the word that port B writes, and the reads for
       unmarked steps that write nothing are skipped.
     - None needed. Both changes reach only the waiting registers of
       unmarked steps (positions 250 to 252 after a start seven samples
       into a frame), which no output, write-back or estimate read uses.
       The kit's model returns the old word for the same-word read, and
       an undefined word there would change no port either. Only the
       macro's rule is broken.
     - Run misplaced_start, whose start seven samples into a frame brings
       the ports onto words 95 and 223. The mutants check reads the RTL
       without assertions, so the wrapper's assertion cannot stop it there.
       The sign-off configuration therefore gives the two-port macro a
       model of the bench's own (tb/lkc_sram_2p_model.sv), the kit's
       behavioural core with a monitor on its pins that stops a run on a
       read of the word that port B writes at the same edge, armed at the
       first edge with both ports idle. With the mutant the monitor stops
       misplaced_start ("port A reads word 95 that port B writes at the
       same edge"), and the mutants check counts it caught.
   * - M2
     - low
     - Mutant: the FFT step flag out_step loses its reset and only
       follows the step input at clock edges.
     - None needed in the RTL. In a core reset that a clock edge sees the
       FIFO read side is in reset too, so the step input is low and the
       flag clears at that edge, which leaves no difference at the ports.
       A pulse shorter than a core cycle with test_mode high lets a flag
       set before the pulse reach the first edge after it, and the idle
       counter then starts one edge late. The specification (section 2.2)
       now states that a table write held across the reset is
       acknowledged at the 257th clk_core edge after rst_core_n rises in
       that case (258th from release 1.6, whose acknowledge rises one edge
       after the service), and the interface (section 4.3) when the ring node
       shows it.
     - Run reset_core, pulse phase: a Cinv write is accepted, the sample
       stream is cut, and rst_core_n pulses low for 0.5 ns right after an
       edge with bin_tick high. With the ring clock locked to five cycles
       per core cycle, STATUS is read once per core cycle around the
       acknowledge; the mutant acknowledges at edge 258 and fails the run
       ("acknowledged at core edge 258 after rst_core_n rose, expected
       257"; one edge later for each from release 1.6).
   * - M3
     - low
     - Mutant: the test_mode select of the core reset synchroniser
       (u_reset_core) inverted, so the functional mode takes the reset
       pin directly and the test mode takes the synchronised reset.
     - None needed in the RTL. The core domain then leaves reset two core
       edges earlier in the functional mode and two edges later in test
       mode. The specification (section 2.2) now states the edges (the
       core advances first at edge 3 in the functional mode and at edge 1
       with test_mode high) and the acknowledge of a table write held
       across the reset (edges 259 and 257, and 260 and 258 from release
       1.6), which the ring node shows at
       a fixed ring edge after it. A zero-delay simulation still cannot
       show the metastable release that the synchroniser prevents.
     - Run reset_core, three phases with a Cinv write held across a core
       reset and STATUS read once per core cycle: the functional mode
       (the mutant acknowledges at edge 257, expected 259), test_mode high
       with a reset across edges, and the pulse (edge 259, expected 257);
       each edge is one later from release 1.6.
   * - V1
     - medium
     - With test_mode high, a core reset pulse that no clk_core edge sees,
       right after an output step, leaves the FFT delay pin registers
       uncleared. Their read lands at edge 2 and moves the fill pointer of
       the read-ahead slots one slot ahead of the drain pointer, which the
       pulse has reset, and every FFT output is wrong until a core reset
       that a clock edge sees.
     - Closed in release 1.5. The register ``armed`` of
       ``lkc_sram_delay``, cleared by every core reset and set at every
       edge after it, keeps ``landing`` clear at edge 1, so the read of
       the last step lands in no slot (specification, sections 2.2 and
       7.2 of that release). It was made on spare group 13 by a metal-only
       change, and from release 1.6 it is in ``rtl/``. Release 1.4 keeps
       the limit, which its documents state.
     - Run reset_core (with +pulse in release 1.5, always from release
       1.6): core reset pulses at nine points of the
       period in both modes, with the stream running on and every marked
       bin compared with the reference. It fails on release 1.4's RTL, its
       synthesized netlist and run S33's final netlist, and passes on the
       patched RTL, its synthesized netlist and the final netlist of the
       change (release run S35, record "Runs E16 to E19, S34 and S35:
       Release 1.5").
   * - A1
     - high
     - The outline is derived again at the second RTL freeze, 1,802.40 by
       1,126.44 um, while the views, the integration notes and the
       largest TopMetal2 pitch still gave 1,857.12 by 1,160.46 um. With a
       pitch of 1,150 um and straps at block y = -12 and 1,138 um, no
       strap of a rail crosses the smaller block.
     - The views are written again from the release run of 1.1 (S23) and
       compared by the sign-off run. The integration notes give the new
       outline, pins, straps and the largest pitch of 1,126 um.
       The locked ceiling on the die area stays.
     - The rebuilt check of the sign-off run; integration notes,
       section 17.
   * - A2
     - medium
     - Hold repair at the clock tree moved tie cells by up to 44 um after
       the tie check of the placement stage, leaving SRAM pins up to
       118 um from their tie cell.
     - Tie cells are fixed (FIRM) once the placement stage has checked
       them, so no later legalization moves them.
     - The tie check of the placement stage (5_place_ties.rpt) and the
       FIRM status of every tie cell in the final database.
   * - A3
     - low
     - The feed of the IR check was chosen on the 1.0.1 grid, where VSS
       alone dropped more with its strap at the south edge.
     - Run F2 computed both edges and the middle on the new grid: the
       north edge gives the largest drop of both rails, and the sign-off
       configuration feeds both there.
     - Run F2 and the IR check of the sign-off run.
   * - A4
     - low
     - The retimed entry for the twiddle multipliers' saved words named a
       constant carry-save bit that the Booth rows no longer have, and
       moved those registers from proof to random cycles.
     - The entry is removed; the rtl check proves them.
     - The rtl check without the entry (passes on run S17B's netlist).
   * - A5
     - low
     - A regroup after legalization left a tie cell with no load, and the
       tie check passed it.
     - Tie cells left without a load are removed, and the tie check
       fails on a tie net with no load.
     - The tie check of the placement stage.
   * - A6
     - low
     - The multiplier's enable is tied high at all five instances, so the
       hold branches of its registers are unreachable from the top-level
       bench.
     - The port is kept, since the unit's own bench and proof drive it,
       and the registers synthesize without a multiplexer.
     - The unit bench (make multiplier-bench) and the equivalence proof
       of the unit (make multiplier-proof), both with enable free, at the
       three width pairs of the design.
   * - A7
     - medium
     - Run S16: neighbouring SRAM pins on one shared tie net were joined
       by the router with a Metal2 bridge whose notch broke M2.a and M2.b
       (four markers at the south macros' pin edge).
     - SRAM pins keep one tie cell each; only register and logic pins
       share tie cells.
     - DRC of the sign-off run (no marker at the SRAM pin edges in runs
       S17B and S19).
   * - A8
     - medium
     - Run S16: a tie cell and its net had one name, which broke the
       readers of the netlist and the SPEF (Yosys, Verilator, 788 nets
       without parasitics).
     - Tie nets are named const_lo_N and const_hi_N.
     - The gatesim, rtl and parasitics checks of the sign-off run.
   * - A9
     - medium
     - Run S16: scan_out[0] met the last flop's net without a buffer (the
       port_buffers item); release 1.0.1 passed only because wire repair
       happened to buffer all eight ports.
     - The scan stitch puts a buffer, on a net named after the port,
       between each chain's last flop and its scan_out port.
     - The electrical check of the sign-off run and the scan read-back.
   * - A10
     - medium
     - Runs S17B and S19: the detailed router left a Metal2 jog that
       turned back within 0.045 um on pending_word[1] (M2.b) and a zero
       extension at a turn on const_hi_643 (M2.a), both passed by its
       own checker and found by the routing and DRC checks.
     - A route repair stage after the antenna rounds routes every net
       with either kind of wire again, for up to three rounds.
     - Routing and DRC checks of the sign-off run (no marker in runs S22
       and S23) and make route-faults-selftest, which fails when the
       finder misses a drawn fault.
   * - A11
     - medium
     - Run S23: the stock tree builder held every ungated register
       behind a chain of delay buffers at the root and 267 dummy loads,
       so the core clock reached its latest register at 2.015 ns at slow,
       0.404 ns later than in release 1.0.1, with 1,406 tree cells.
     - The flow's own builder (specification, section 8): fanout 8 at
       every level, no delay buffer or dummy load, strength by slew.
     - The clock tree check (insertion delay, SRAM leads, trunk layers)
       and make clock-tree-report in make signoff, and the clocks,
       electrical and slack checks of the sign-off run.
   * - A12
     - medium
     - Run K13: a clock gate (sg13g2_slgcp_1) driving the top of its own
       tree took 0.27 to 0.71 ns, with output slews up to 0.81 ns at
       slow, and the register skew reached 0.93 ns.
     - Each gate drives one buffer beside it, which drives its tree, and
       the gate joins the port's tree two levels above its tree's depth.
     - The clock slew figure and the clocks check of the sign-off run,
       and the per-level delays of make clock-tree-report.
   * - A13
     - low
     - First trial of run K17: a lead buffer fitted again over the taps
       took another macro's lead buffer as its tap (lead 0.308 ns), since
       the timing after the last strength tried was read as that of the
       best one.
     - Lead buffers are no taps, timing is estimated again after the
       strength is chosen, a tap keeps the fanout limit with the lead
       buffer on it, and the present tap stands unless a candidate does
       better.
     - The SRAM lead check of make check-clock-tree (at least 0.36 ns at
       slow on every macro) in make signoff.
   * - A14
     - high
     - Run S26: every estimate of the flow gave the worst path more than
       0.28 ns (placement +0.401, clock tree +0.342, global route +0.281
       ns) and the extraction +0.016 ns, so repair, which had no margin
       and ran only up to the clock tree, left a ``sg13g2_nor2_1``
       driving 96.6 fF at 1.23 ns of slew on it. The global route read
       the 100 worst paths 0.52 ns slow on average with the kit's layer
       RC, whose Metal2 resistance is 8.7 times the value fitted to this
       block's extraction.
     - Wire RC fitted to extraction, clock wires at placement fitted to
       the extracted clock nets, a slew limit of 0.64 ns and 60% of the
       Liberty capacitance on every net, setup margins at every stage and
       a timing ECO on the extraction of the routed database
       (specification, section 8).
     - make stage-slack in make signoff (slack of the 100 worst endpoints
       at every stage against extraction), and the slack checks of the
       sign-off run.
   * - A15
     - high
     - Trial X1, first version of the ECO stage: setup repair swapped
       input pins on five cells a round, whose masters stayed, so their
       nets kept the old wires on the old pins, and the third round
       stopped.
     - The ECO repairs by sizing and buffering only (no pin swap, gate
       clone or buffer removal), and every net of a resized or added cell
       is routed again.
     - The routing, antenna, LVS and equivalence checks of the sign-off
       run on every release run, which reads the ECO's result.
   * - A16
     - low
     - The wire length by layer of make clock-tree-report left out every
       segment that leaves a via: on run S26's final database 45,122 um of
       the core tree's wire against 109,597 um.
     - The wire is read by one decoder (flow/wire_query.tcl) that counts
       the segment after each via, for the report and the trunk checks
       alike.
     - The trunk layer check of make check-clock-tree, seen to fail on a
       Metal3 piece of a trunk (tests/cases/exit_bad_trunks.tcl), reads
       the same decoder.
   * - A17
     - high
     - Candidate S27: a Metal2 jog of 0.005 um on
       ``clkbuf_core_g9_1_2_net`` beside the clock pin of
       ``u_fft.u_stage2.out_im[2]`` came back from every reroute of the
       route repair stage, alone or with up to 92 neighbouring nets, and
       failed the sign-off routing check (three Metal2 spacing markers)
       and DRC (M2.b).
     - The route repair stage moves the off-track points of a turn-back
       jog of one grid step onto the track after its reroute, when every
       point on that line lies next to the jog (specification, section
       8).
     - The routing and DRC checks of the release run S28, and the route
       repair stage's report of the faults it found and left.
   * - A18
     - high
     - Candidate S29: the spare groups, inserted after global placement
       and legalized with the rest, were spread over up to 93 um, and 12
       cells had no complete group within 150 um (worst 158.2 um).
     - The groups are inserted before global placement and fixed there,
       each cell in its row's orientation and stepped past the grid's
       upright Metal2 and Metal3 pieces and the cells of earlier groups
       (specification, section 7.1).
     - make check-spares on the final database (S30: every cell within
       139.0 um), seen to fail on a group with one cell taken out (make
       check-spares-selftest).
   * - A19
     - high
     - Candidate S30: a 0.04 um Metal2 bump on ``const_lo_325`` and a
       0.005 um step on ``net6626``, which the router's check passes,
       fail the sign-off routing check (5 markers) and M2.b.
     - Run W1 moved every short off-track run back onto its track in
       the finish stage, which closed the two shapes and made four new
       markers, and was not kept. The route repair stage now finds a
       space narrower than the layer's spacing between one net's own
       shapes and routes the net again (specification, section 8); on
       S30's final database it found these two nets and no other.
     - The routing and DRC checks of the release runs S32 and S33 (0
       markers); the fault finder's self-test draws a narrow gap (make
       route-faults-selftest).
   * - A20
     - high
     - Candidate S30: on the tie nets ``const_lo_268`` and ``const_lo_9``
       of spare groups a path crosses another of the net without a
       junction, and the extraction reads each net as two parts.
     - The route repair stage reads the extraction of its input, routes
       the nets whose drivers the timer lists as partly annotated again,
       and blocks the longest arm of each of their crossings for that
       route, since a plain reroute gave the same crossing.
     - The parasitics check of the release runs S32 and S33 (every
       loaded net extracted whole); the fault finder's self-test draws a
       net to one of its two loads (make route-faults-selftest).
   * - A21
     - medium
     - The first model comparison timed the flat block with the block's
       own constraints, whose mean register arrival at fast picked other
       registers than the hand-off constraints resolved at slow, and 12
       ports read 10.2 to 13.2 ps optimistic at fast.
     - Both sides read the hand-off constraints, and the flat side adds
       the block's derates from its own constraints.
     - make model-compare (S28 and S30 within the band), seen to fail on
       the nominal models (make model-compare-selftest).
   * - A22
     - medium
     - The installed OpenROAD's check_antennas reads no partial metal or
       cut area of a macro pin, so an SoC checked with it passes a top
       wire that fails once the block is flattened.
     - The integration notes give the margin or diode that such an SoC
       needs at each input (section 1).
     - make lef-antenna-harness, which fails while the tool ignores the
       areas; listed in signoff/pending.
   * - A23
     - medium
     - ECO trial E14: the router's checker misread the extracted final
       database (2,186 markers in one 100 um window), and the
       minimum-area stage, started from a patched database, patched every
       piece again (39,633 patches). These were taken for duplicate
       rectangles. A count of the GDS in release 1.5's work found none on
       Metal1 to Metal5 in E14 and E15, since extraction drops a wire's
       rectangles before the stage adds its own.
     - The ECO stage writes every wire again as separate paths before it
       routes. From release 1.5 the minimum-area round of a change keeps
       the start's patches and patches only pieces without one.
     - The sign-off run of the trial (frozen 13 of 13, routing and DRC
       passed).
   * - A24
     - low
     - The floorplan check counted the spares into the starting
       utilization (0.536 on S30's final database against 0.51 to 0.53).
     - The spares are left out of that figure, as the repair cells are,
       and counted in the density.
     - make final-floorplan and the placement check of make check (0.529
       on S30).
   * - A25
     - medium
     - Run S32: the sign-off check of rebuilt views found four timing
       models different from the committed ones of S30, with the same
       placement: the model writer listed the checks of ``rst_core_n``
       against its three clocks in another order.
     - The model correction writes the timing groups of each pin sorted
       by related pin, timing type and text.
     - The rebuilt check of the release run S33, whose models were
       written in a session of their own from a clean checkout.
   * - A26
     - medium
     - The spare flops as sinks of the core tree made the latest
       register later than in release 1.3 (1.512 against 1.414 ns at
       slow, 0.755 against 0.686 ns at fast), beyond the 1.50 and
       0.727 ns that release 1.4 aimed at.
     - Missed by releases 1.4 and 1.5 after three attempts (S29, S30,
       K20 with the spare flops at level 1 of the tree). Release 1.6
       meets both with the same builder, from the placement of its new
       netlist: 1.471 and 0.719 ns, and 6.60 mW of clock network power
       against 6.6 mW. Release 1.7 meets the latency (1.389 and
       0.643 ns) and misses the clock power by 0.12 mW (6.72 mW), which
       stays open (pending row ``clock-power-target``). No change was
       aimed at them.
     - make clock-tree-report and the sign-off power runs of S36 and
       S37.
   * - P1
     - high
     - The reset pulse change as first drawn left the spare flop's data
       input on its tie-low net, so ``armed`` never sets, ``landing``
       stays clear, no slot is ever filled and every FFT output is wrong
       after any reset.
     - The change list ties the data input high, on the nearest tie-high
       net with room under the tie rule (``const_hi_8``).
     - The equivalence check of the change against the synthesized
       patched RTL, and the bench runs on the change's final netlist.
   * - P2
     - medium
     - ``armed`` placed in the chain link just before ``landing`` makes
       chain 0 hold 666 flops against 664 in chains 2 to 5, outside the
       balance within one flop that the scan plan states.
     - The flop enters chain 2 before ``bf2i_line[697]``, the nearest link
       of a chain with 664 flops, about 340 um away. The specification
       (section 7.1) now asks for a chain shorter than the longest.
     - make final-chains and the scan shift simulation on the change's
       database, with the chain description written from its scan view.
   * - P3
     - medium
     - With no bench run that restarts the stream right after a pulse, no
       run tells the release 1.4 RTL from the patched one, and a mutant
       equal to the frozen design would survive.
     - The bench patch adds the reset pulse points to run reset_core
       (+pulse), since the sign-off bench holds twelve runs at most. From
       release 1.6 the run holds them always.
     - That run fails on release 1.4 and passes on the patched RTL and
       both netlists of the change; mutants and coverage on the patched
       RTL.
   * - P4
     - low
     - A spare flop's reset joined to the ``rst_core_n`` pin instead of
       the synchronised ``core_rst_n`` would let ``armed`` rise at edge 1
       in the functional mode instead of edge 3, which the equivalence
       check fails, with an unsynchronised release.
     - The reset joins a net of the ``core_rst_n`` tree, that of
       ``fill_slot``, which drives 7 pins. The net of ``landing`` itself
       drives 8, and a ninth pin broke the fanout limit in trial E16.
     - The equivalence check (resets) and the fanout check of the change's
       sign-off run.
   * - P5
     - high
     - A core reset that begins between the first ``clk_ring`` edge that
       samples the acknowledge of any served table access and the third
       ``clk_ring`` edge after the acknowledge rose (about 2 to 12 core
       cycles at 25 MHz) cleared the acknowledge and the result registers,
       so the ring node completed the access from cleared results: an
       estimate read returned zero with STATUS bit 5 clear, and any access
       returned SERVED_PERIOD 0. Where the node had not yet seen the
       acknowledge, the core took the access again while the ring
       completed it. Reproduced in simulation at the rated clocks, for a
       READ_EST of word 85 and a LOAD_C.
     - The request synchroniser, the acknowledge and the result registers
       have no core reset. The results are loaded at the service and the
       acknowledge rises one edge later from ``served``, which the core
       reset clears, and both hold until the request is seen low
       (specification, section 2.2).
     - Run reset_core, at the rated ring clock: a READ_EST and a LOAD_C
       with ``rst_core_n`` pulsed at every point from before the service
       to past the third ring edge after it; fails on release 1.5.
   * - P6
     - medium
     - Release run S34: the build of the change defined its own rule for
       the change's ``final.gds``, which in the sub-make that runs the
       spare change stage replaced the stage's rule, so the sub-make
       called itself until the run was stopped, after release 1.4 had
       passed its sign-off and checks.
     - The change is reached through a marker target of its own
       (``change.done``), and the stage's rules stay the only ones for
       its files.
     - Trial E19 (the corrected build on S34's release 1.4 database) and
       the release run S35.
   * - Q1
     - high
     - With ``test_mode`` high, a ``rst_ring_n`` pulse that no
       ``clk_core`` edge sees, after an even number of CONTROL and SHIFT
       writes answered OK, left the core's control bits in force: the
       core read the ring reset only as the pin's level at its edges, and
       the reset returned the qualifier toggle to the value that the core
       had last seen. CONTROL and SHIFT read 0x00 and 0x04 while every
       later period was cancelled with enable 1 and a = 3.
     - The core reads the ring reset through ``lkc_reset_level``, whose
       catch stage the pin clears at once, so any pulse holds the level
       low at one edge at least, in both modes. The pending bits take the
       reset values at edges while it is low.
     - Run reset_ring: pulses of 0.3 to 2.3 ns between two core edges
       with ``test_mode`` high after two writes; fails on release 1.5.
       make reset-crossing-sim: the level changes only at core edges and
       is seen low after every pulse.
   * - Q2
     - high
     - A sample reset alone cleared the FIFO read side's ``out_valid``,
       the step of every FFT register, at once through the read side's
       reset synchroniser, so registers at different ends of that net and
       of the clock tree could take different steps at one edge. Where
       the position of an SRAM delay took a step that its pin register did
       not, the fill and drain slots stayed apart and every later bin of
       the channel was wrong until a core reset, with nothing in STATUS.
       A simulation without delays cannot show it, and no check covered
       it.
     - A sample reset reaches neither the read side nor the pointers
       (case Q6). Only the core reset clears them, together with the FFT,
       and the stored start bits keep no reset.
     - The crossing entry of ``rst_smp_n`` names every stage that the pin
       reaches, which the crossings check of each sign-off run judges.
       make reset-crossing-sim: ``out_valid`` and ``out_start`` change
       only at core edges for a sample reset at 40 points of a core cycle
       in both modes; fails on release 1.5.
   * - Q3
     - high
     - The ring node used the core reset, asserted at once through its
       reset synchroniser, as data in its decision of a table access, so
       the status byte, the request, the holding registers and the result
       flags could take different decisions at one ring edge: a write
       reported accepted and never made, a mixed word written at a mixed
       address, or a read completed with the previous results.
     - The node reads the core reset through ``lkc_reset_level``, so its
       decision changes only at ring edges. CORE_RESET is now answered
       from the third ring edge after ``rst_core_n`` falls up to the
       fourth after it rises (Interface Specification, section 6).
     - The crossing entry of ``rst_core_n`` names every stage that the pin
       reaches, which the crossings check judges. make
       reset-crossing-sim: the node's view changes only at ring edges and
       is seen low after every pulse; fails on release 1.5.
   * - Q4
     - medium
     - Found by reading: a core reset that asserts inside the setup or
       hold window of the edge that serves a table write could leave the
       address pin register of C or Cinv with a mix of its bits before
       and after the reset (the step and the index that select it were
       cleared at once) while the write enable was set, so one word of
       the table at another address was overwritten.
     - The pending access, the idle counter and the SRAM pin registers of
       C, Cinv and E take the core reset through the level
       ``core_rst_level_n`` at clock edges, and the step, its index and
       their local copies have no reset, so every input of the write
       enable, enable and address pin registers of C and Cinv changes only
       at clock edges (specification, section 2.2).
     - The crossing entry of ``rst_core_n`` names the catch stage of
       ``u_reset_core_level``, which the crossings check judges. make
       reset-crossing-sim, check "core reset to table write pins": 252
       core reset pulses per mode, each at a LOAD_C or LOAD_CINV waiting
       for its service edge; the pin inputs change only at core edges;
       fails on release 1.6. Run reset_core: LOAD_C and LOAD_CINV with
       ``rst_core_n`` falling from 1.25 core cycles before to 2.5 after
       the service edge (86 cases, 1 ps either side of the service and
       acknowledge edges, pulses of 0.6 and 18 ns, stream running and
       stopped, both modes); each write completes once and every word of
       C and Cinv is right. It passes on release 1.6 as well, since a
       simulation without delays cannot place the reset inside the
       window.
   * - Q5
     - high
     - With ``test_mode`` high, an ``rst_smp_n`` pulse between two core
       edges cleared the write side and the read side's active flag at
       once, and the flag was set again at the next core edge, before the
       sample reset's level had cleared the read side. The write side,
       its pointer at 0, then saw the read pointer's old value, found the
       FIFO full and set the overflow bit (STATUS bit 4) and the drop
       state. The same follows in the functional mode where the level
       takes the one edge more that silicon allows.
     - A sample reset clears neither pointer, neither pointer
       synchroniser nor the active flag. The write side takes it through
       ``u_reset_smp_level`` at ``clk_smp`` edges, which clears its input
       register and overflow bit and sets the drop state.
     - Run reset_smp: 48 ``rst_smp_n`` pulses per mode between two core
       edges (0.2 to 1.2 ns after the edge, 0.3 to 2.3 ns wide), at which
       the read pointer meets all 16 values; STATUS bit 4 reads 0 after
       every pulse. On release 1.6 bit 4 is set after 1 of 48 pulses with
       ``test_mode`` high, and after 3 of 48 in each mode with the level
       one edge late.
   * - Q6
     - high
     - A sample reset set the write pointer to zero at once, and the read
       side saw the jump through its synchroniser before its clear. Where
       the sample reset's level reached the read side one edge after the
       write pointer, which silicon allows, the read side stepped the
       entry after the last written one into the FFT, a sample written
       eight samples earlier. A period one to three samples short of its
       end was completed by such steps and marked, and its wrong bins
       left with ``bin_valid`` and ``bin_first`` set.
     - As Q5: the write pointer runs on through a sample reset, so the
       read side steps only entries written since its own reset, and a
       period that loses a sample has fewer than 256 before the next
       start and is not marked.
     - Run reset_smp: ``rst_smp_n`` falling at frame positions 251 to 255
       and 0, at four phases, 0.2 to 40 ns wide (24 points per mode); no
       bin of a cut period leaves, and the next complete period is marked
       and bit-exact. make late-sample-level-sim runs it with the sample
       reset's level one edge late, and make late-sample-level-selftest
       finds a cut period marked on release 1.6 in that run. make
       reset-crossing-sim, check "sample reset to FIFO write side":
       ``write_enable`` changes only at ``clk_smp`` edges for 252 pulses
       per mode; fails on release 1.6.
   * - Q7
     - high
     - The core reset cleared ``served`` and ``stopped_read_pin`` at once
       but the pending access, the idle counter and the pin registers of
       C, Cinv and E only through ``core_rst_level_n``. After an
       ``rst_core_n`` pulse that no core edge saw, a LOAD_CINV pending at
       edge 2 on a stopped stream was served at edge 3 on the idle count
       of before the reset, while the level cleared the Cinv pin
       registers at that edge. It was answered OK and never written. With
       ``test_mode`` high, a write or estimate read served at edges 1 to
       3 after such a pulse was acknowledged within a few edges instead
       of at edges 262 and 265.
     - ``served`` and ``stopped_read_pin`` take a service only while
       ``serve_open`` is high, the AND of ``core_rst_level_n`` and the
       catch stage of ``u_reset_core_level``. No service counts from the
       first edge after ``rst_core_n`` falls up to edge 4, and where one
       counts the level is high, so its pin registers take it
       (specification, section 2.2).
     - Run reset_core: 60 table accesses across a 0.6 ns ``rst_core_n``
       pulse between two core edges on a stopped stream, the request
       reaching the pending stage from six edges before the pulse to five
       after it (12 estimate reads and 18 writes of C and Cinv per mode,
       both modes). Each is acknowledged at its own edge before the pulse or
       at edge 262 (write) or 265 (read) with SERVED_PERIOD 255, and each
       written word shows in the bins after the stream restarts. On
       release 1.7 the run fails: writes acknowledged at edge 4 and reads
       at edge 7, and the words of LOAD_C 165 and LOAD_CINV 185 lost.
