.. ===========================================================================
.. design_review.rst  review cases of the block plan and their cover
.. ===========================================================================

===========================
Gangtok-LKC Design Review
===========================

1. Cases
========

The plan was reviewed against the requirements by readers who had no part
in it, each working concrete cases through it. The table keeps every case
that held, its severity, the fix now in the specification, and the test
or run that covers it. A cover marked "planned" has been written into the
test plan but has not yet been run on the design.

.. table:: Review cases

   ===== ======== ============================================== ================================================= ==========================================
   Case  Severity Failing case                                   Fix                                               Cover
   ===== ======== ============================================== ================================================= ==========================================
   R1    high     An idle-slot ring read of word k on port A     Ring accesses are served in the pipeline's own    bench run table_traffic; assertion in
                  meets the port B write-back of E'(k) in the    slot for bin k, so port A never reads the word    lkc_sram_2p (planned)
                  same cycle, and the macro has no conflict      that port B writes.
                  handling.
   R2    high     A table write in a free cycle lands after the  Writes are made at the read-ahead of word k as a  bench runs table_traffic and throughput
                  read-ahead of word k+1, and at one bin per     write-through, estimate reads capture at cycle   (planned)
                  cycle no free cycle exists.                    4, and the served period count is returned.
   R3    medium   Control bits sampled once change bins of the   The sampled bits travel down the pipeline with    bench run control (planned)
                  previous period still in the pipeline.         each bin.
   R4    high     Bins and estimates are made from SRAM words    Bins are marked only from the first complete      bench run reset_core, gate-level runs from
                  that were never written.                       frame after smp_start, and the estimate-valid     random and all-ones starts (planned)
                                                                 flag makes the previous estimate zero.
   R5    medium   The stage table subtracted Y from X.           The pipeline forms Y(k) minus X(k).               bit-exact comparison in every bench run
                                                                                                                   (planned)
   R6    high     A reset of one FIFO side leaves the pointers   Either reset clears both pointers and the start   bench runs reset_smp and reset_core
                  out of step.                                   bits, and writing resumes only with both sides    (planned)
                                                                 out of reset.
   R7    high     A ring reset during a table load writes reset  The holding registers have no reset, and the     bench run reset_ring (planned)
                  values into a table.                           core copies the word when it accepts it.
   R8    medium   A shift above 8 stalls the smoother, and a     The shift runs from 0 to 8, 9 and above are      bench run control (planned)
                  shift that rounds down drifts low.             refused, and the shifted difference is rounded.
   R9    high     Rail stacks land on reserved Metal5 tracks.    Rail stacks step on Metal2 to a window of three   exit-criterion report on the routed
                                                                 free tracks.                                      database (planned)
   R10   medium   SRAM input hold at the slow corner is 0.8 to   The SRAM clock pins lead the registers by 0.4 to  hold slack in the sign-off timing run
                  1.0 ns, against 0.36 ns of clock-to-output.    0.5 ns, with delay cells where the lead falls     (planned)
                                                                 short.
   R11   medium   One clock gate cannot drive eight padded       Each gate drives its own buffered subtree and at  clock slew check of the sign-off run
                  flops within 150 ps of slew.                   most six flops directly.                          (planned)
   R12   medium   The free-core density ignored the halos.       The outline is sized from cell area without       floorplan check script (planned)
                                                                 padding, the density from the area outside the
                                                                 halos.
   S1    high     Four copies with one built-in node number      A static ``ring_node_id`` input on the south      bench run table_traffic with a packet for
                  all take a packet meant for one channel.       edge is compared with the header.                 another node (planned)
   S2    high     A stopped-stream estimate read overwrites the  The stopped-stream read loads its own result     bench run table_traffic, stopped phase
                  words waiting at the SRAM pins for the next    register, and a stopped-stream table write to    (planned)
                  bin.                                           the waiting word also loads the waiting register.
   S3    medium   Back-to-back table loads overrun the holding   While an access is in flight every further       bench run table_traffic, BUSY retry
                  registers.                                     access is refused with BUSY and the holding      (planned)
                                                                 registers stay unchanged.
   S4    high     After a ring reset the completion of an old    A ring reset cancels an unserved access, and the bench run reset_ring (planned)
                  access is taken for that of a new one.         node answers BUSY until the core reports the
                                                                 link idle.
   S5    high     An asynchronous core reset changes SRAM        Registers that drive SRAM inputs are cleared      gate-level and sign-off hold checks
                  inputs inside their hold window and can       synchronously, and the tables survive a core      (planned)
                  corrupt a table.                               reset.
   S6    medium   A node leaving reset in mid-packet takes data  Packets are runs of valid bytes ended by an idle  bench run reset_ring, reset in mid-packet
                  bytes as a header.                             cycle, a short packet is discarded, and after    (planned)
                                                                 reset the node waits for an idle cycle.
   ===== ======== ============================================== ================================================= ==========================================
