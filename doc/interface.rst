.. ===========================================================================
.. interface.rst  ports, registers and ring protocol of lkc
.. ===========================================================================

===================================
Gangtok-LKC Interface Specification
===================================

1. Overview
===========

The block ``lkc`` takes 12-bit I/Q samples on the west edge in the sample
domain, emits cleaned 16-bit bins on the east edge in the core domain, and
is controlled through one node of the SoC's register ring on the south
edge. Arithmetic, pipeline and formats are in the Block Specification.

2. Ports
========

All ports are listed below. Every input is sampled on the rising edge of
its domain's clock and every output changes after that edge.

.. table:: Ports

   ================ ===== ===== ====== ========= ===========================================================
   Port             Dir   Width Edge   Domain    Function
   ================ ===== ===== ====== ========= ===========================================================
   clk_smp          in    1     west   sample    sample clock, 125 MHz
   rst_smp_n        in    1     west   sample    sample-domain reset, active low
   smp_i, smp_q     in    12    west   sample    I and Q sample, two's complement
   smp_valid        in    1     west   sample    sample present
   smp_start        in    1     west   sample    first sample of a code period, with smp_valid
   clk_core         in    1     north  core      core clock, 137 MHz
   rst_core_n       in    1     north  core      core reset, active low
   bin_i, bin_q     out   16    east   core      cleaned bin, bit-reversed order
   bin_valid        out   1     east   core      cleaned bin present
   bin_first        out   1     east   core      first bin of a period, with bin_valid
   bin_tick         out   1     east   core      the FFT emits a bin, exactly L = 7 cycles before its bin_valid
   clk_ring         in    1     south  ring      ring clock, 25 MHz
   rst_ring_n       in    1     south  ring      ring reset, active low
   ring_node_id     in    4     south  static    node number of this copy, tied off by the SoC
   ring_in_data     in    8     south  ring      ring byte in
   ring_in_valid    in    1     south  ring      ring byte present
   ring_out_data    out   8     south  ring      ring byte out
   ring_out_valid   out   1     south  ring      ring byte present
   scan_en          in    1     south  none      scan shift enable
   test_mode        in    1     south  none      test mode, bypasses the reset synchronisers
   scan_in          in    8     south  chain     chain inputs
   scan_out         out   8     south  chain     chain outputs, tied low in the RTL and undefined in ``func``
   ================ ===== ===== ====== ========= ===========================================================

The four copies of the block in the SoC differ only in ``ring_node_id``.

3. Sample and bin streams
=========================

3.1 Samples
-----------

A sample is taken in each ``clk_smp`` cycle with ``smp_valid`` high. The
sample with ``smp_start`` high is sample 0 of a code period. A period is
256 samples, and the FFT needs a continuous stream. The FIFO holds 8
samples. A sample that finds the FIFO full is dropped, the sticky overflow
bit (STATUS bit 4) is set, and the write side then drops samples up to the
next ``smp_start``. The sticky bit is cleared only by a reset of the sample
or core domain. A start sample that finds the FIFO full is dropped as well,
and dropping goes on to the next start. Samples are dropped without
setting the overflow bit from the fall of ``rst_core_n`` until the write
side has seen the read side leave that reset, and after a sample reset.
The write side takes ``rst_smp_n`` at rising ``clk_smp`` edges: the
samples presented from the third edge after it falls up to the fourth
after it rises are dropped, one edge later each where a synchroniser
stage takes a cycle more, also after a pulse that no edge sees, and so is
every sample after them up to the next ``smp_start``. The sample
pins are registered first, so a sample reaches the FIFO one ``clk_smp``
cycle after it is presented and makes its step in the FFT at the fourth
rising ``clk_core`` edge after that, the fifth where the synchroniser
takes a cycle more. ``smp_start`` without ``smp_valid`` is ignored.

3.2 Bins
--------

A bin leaves with ``bin_valid`` high for one ``clk_core`` cycle. Bins leave
in bit-reversed order: the n-th bin of a period is bin k = bitrev(n).
``bin_first`` marks n = 0. ``bin_tick`` is high for one cycle exactly 7
cycles before each ``bin_valid``, and never otherwise. Bins of a period
leave while the samples of the following period enter. Between bins the
outputs ``bin_i`` and ``bin_q`` hold their last value. A core reset sets
them to zero at once, and they stay zero up to the first bin after it.

4. Ring
=======

4.1 Packets
-----------

A packet is a run of consecutive bytes with ``ring_in_valid`` high,
followed by at least one cycle with it low. Its first byte is the header,
whose bits 7 to 4 are the node number and bits 3 to 0 the operation.
The second byte is the address. Each operation has a fixed length, given
below, and its last byte is a status byte that the sender sets to 0x00.
A table access is accepted or refused, and a register write takes effect,
at the rising ``clk_ring`` edge that puts the status byte on
``ring_out_data``, from the state just before that edge.

.. table:: Operations

   ==== ============== ======== ======================================================================
   Op   Name           Length   Bytes after the header
   ==== ============== ======== ======================================================================
   0x1  REG_WRITE      4        register address, data, status
   0x2  REG_READ       4        register address, data (filled by the node), status
   0x3  LOAD_C         7        word k, four data bytes (word bits 7:0 first), status
   0x4  LOAD_CINV      7        word k, four data bytes (word bits 7:0 first), status
   0x5  READ_EST       3        word k, status
   ==== ============== ======== ======================================================================

Every byte that enters on ``ring_in_data`` leaves on ``ring_out_data``
exactly two ``clk_ring`` cycles later, with ``ring_out_valid``. A packet
whose node number is not ``ring_node_id`` passes unchanged. In an own
packet with a known operation the node replaces the data byte of
REG_READ and the status byte. An own packet with an unknown operation
passes unchanged and does nothing.

A packet that ends before its length is reached is discarded and has no
effect. The data byte of a REG_READ is filled only when the packet goes on
to its status byte, so a packet that is cut short passes unchanged. Bytes beyond the length are forwarded unchanged and ignored until
the next idle cycle. After a ring reset the node forwards nothing and
ignores its input until it has seen an idle cycle, so it starts at a packet
boundary.

4.2 Status codes
----------------

The node writes one of these codes into the status byte of an own packet.

.. table:: Status codes

   ====== ============ ==========================================================================
   Code   Name         Meaning
   ====== ============ ==========================================================================
   0x00   NONE         as sent, no node took the packet
   0x01   OK           done (register access) or accepted (table load or estimate read)
   0x02   BUSY         an earlier table access is not complete, or the link to the core is
                       not idle after a ring reset; nothing was changed, retry later
   0x03   CORE_RESET   the core is in reset; the table access was refused
   0x04   BAD_VALUE    a SHIFT value above 8, a write to a read-only or unknown register,
                       or a read of an unknown register (data byte 0x00)
   ====== ============ ==========================================================================

A table load or estimate read has one access in flight at most. The
loader reads the status byte of each of its packets and repeats a packet
that was answered BUSY or CORE_RESET. When the core is in reset and an
access is also in flight, a table access is answered CORE_RESET. Register
accesses are never answered BUSY or CORE_RESET. A write to CONTROL ignores
data bits 7 to 2. A write to SHIFT compares the whole data byte, so any
value from 0x09 to 0xFF is answered BAD_VALUE and SHIFT keeps its value.

4.3 Registers
-------------

The registers are 8 bits wide. Reset values apply at a ring reset.

.. table:: Registers

   ======= ================ ===== ======= ======================================================================
   Address Name             Type  Reset   Fields
   ======= ================ ===== ======= ======================================================================
   0x00    CONTROL          rw    0x00    bit 0 enable, bit 1 freeze, bits 7:2 read as zero
   0x01    SHIFT            rw    0x04    bits 3:0 the shift a (0 to 8); a write above 8 is refused
   0x02    STATUS           ro    --      bit 0 estimate valid (core flag), bit 1 result ready,
                                          bit 2 access pending, bit 3 core in reset, bit 4 FIFO overflow,
                                          bit 5 estimate-valid flag captured with the last result
   0x03    SERVED_PERIOD    ro    0x00    period count at which the last table access was served
   0x04    EST_RE_0         ro    0x00    estimate real part, bits 7:0
   0x05    EST_RE_1         ro    0x00    estimate real part, bits 15:8
   0x06    EST_RE_2         ro    0x00    estimate real part, bits 23:16
   0x07    EST_IM_0         ro    0x00    estimate imaginary part, bits 7:0
   0x08    EST_IM_1         ro    0x00    estimate imaginary part, bits 15:8
   0x09    EST_IM_2         ro    0x00    estimate imaginary part, bits 23:16
   0x0A    EST_ADDR         ro    0x00    word k of the last estimate read
   ======= ================ ===== ======= ======================================================================

Bits 0 and 4 of STATUS are seen in the ring domain through
synchronisers, two to three ring cycles late, bit 3 follows ``rst_core_n``
as section 6 gives, and bits 7 and 6 read as zero. A write to CONTROL or SHIFT reaches the core at the third rising
``clk_core`` edge after the ``clk_ring`` edge that puts its status byte
out, the fourth where the synchroniser takes a cycle more, and takes effect
from the first period whose first ``bin_tick`` comes after that edge.

A table access completes when the node sees the core's acknowledge.
Result ready is cleared when any table access is accepted and set when an
estimate read completes. SERVED_PERIOD is written when any table access
completes. EST_RE_0 to EST_IM_2, EST_ADDR and STATUS bit 5 are written when
an estimate read completes. Access pending (STATUS bit 2) is the request
to the core, set at the acceptance of a table access and cleared at its
completion, so it is never set together with result ready. A table access
is answered BUSY while the request is set and also while the core's
acknowledge of the previous access is still seen high, which after a ring
reset can happen with bit 2 clear.

The data byte of a REG_READ gives the register as it stands just before
the rising ``clk_ring`` edge at which the node takes the packet's status
byte from ``ring_in_data``. The node sees the core's acknowledge through a
two-stage synchroniser and clears access pending (STATUS bit 2) at the
third rising ``clk_ring`` edge after the ``clk_core`` edge at which the
acknowledge rises, SERVED_PERIOD being written at the same edge. This
count holds where no ring edge meets that core edge, as in a simulation
without delays; in silicon the synchroniser may take one ring cycle more.
The Block Specification (section 2.2) gives the ``clk_core`` edge at which
an access held across a core reset is acknowledged.

5. Shared resources and collisions
==================================

Where requests can meet on one resource the outcome is fixed as follows.

.. table:: Collisions

   ============================================= ==============================================================
   Case                                          Outcome
   ============================================= ==============================================================
   table access while another is in flight       refused with BUSY, holding registers unchanged
   table write of word k while bins stream       made at the read-ahead of word k; bin k of that period and
                                                 every later bin use the new word
   estimate read of word k while bins stream     returns the estimate left by bin k of the period served
   estimate read while the estimate flag is      returns zero; STATUS bit 5 is clear
   clear
   table write to the word waiting for the next  the waiting word is replaced too, so the next bin uses the
   bin while the stream is stopped               new word
   estimate read while the stream is stopped     port A reads the word into the result register only; the
                                                 words waiting for the next bin are kept
   write-back of port B and read of port A       never on one word in one cycle
   CONTROL or SHIFT written twice in one period  the value at the period boundary wins
   two writes of one table word in one period    applied in order of acceptance, each at its slot
   ============================================= ==============================================================

6. Resets of one domain
=======================

Each domain can be reset alone. The outcome is as follows.

.. table:: Reset of one domain

   ============== ===========================================================================================
   Reset          Outcome
   ============== ===========================================================================================
   rst_smp_n      The FIFO write side drops samples up to the next smp_start (section 3.1) and clears
                  STATUS bit 4. The FIFO pointers, the read side and the core are not reset: samples
                  written before the reset still reach the FFT, a period that loses a sample is not
                  marked, and bins resume from the first complete period after the next smp_start. The
                  bins of the last complete period before the reset leave while later samples enter, so
                  they leave a period late where the reset drops the whole next period, and are cut
                  short where it drops part of it. Core and ring state stay.
   rst_core_n     The FIFO is cleared on both sides and accepts no sample. The FFT, canceller pipeline,
                  period count and estimate-valid flag are cleared. The tables C, Cinv and E keep their
                  contents. bin_valid, bin_first and bin_tick are low, and bin_i and bin_q are zero up to the
                  first bin. The ring node refuses a table access with CORE_RESET when its status byte is put
                  out from the third rising clk_ring edge after rst_core_n falls up to the fourth after it
                  rises, and a REG_READ of STATUS reads bit 3 as 1 when its status byte is taken over those
                  edges, each one edge later where a synchroniser stage takes a cycle more, in both modes,
                  also after a pulse that no edge sees. An access acknowledged by the core at or before the
                  last rising clk_core edge before rst_core_n falls completes once, with the results of its
                  service. Every other access accepted before the reset is served after it ends, also one
                  that the core served but had not yet acknowledged. No service made from the first rising
                  clk_core edge after rst_core_n falls up to the fourth after it rises is acknowledged. With
                  no sample stream, a table write accepted before the reset is acknowledged at the 262nd
                  rising clk_core edge after rst_core_n rises, an estimate read at the 265th with zero and
                  STATUS bit 5 clear, in both modes and also after a pulse that no clk_core edge sees;
                  SERVED_PERIOD then reads 255 (Block Specification, section 2.2). A write answered OK is in
                  the table. A pulse that no clk_core edge sees has the outcome of a longer reset in either
                  mode, and the stream can go on after it with no further reset.
   rst_ring_n     ring_out_valid is low and the registers take their reset values. A table access in
                  flight is cancelled if the core has not yet served it. After the reset the node answers
                  BUSY until the core confirms that the link is idle. The core keeps its control bits until
                  the next period boundary and then takes the reset values (enable 0, freeze 0, a = 4):
                  from the third rising clk_core edge after rst_ring_n falls, the fourth where the
                  synchroniser takes a cycle more, the next period whose first bin_tick comes after that
                  edge runs with the reset values, in both modes, also after a pulse that no clk_core
                  edge sees.
   ============== ===========================================================================================
