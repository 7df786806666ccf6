.. ===========================================================================
.. specification.rst  Gangtok-LKC block specification
.. ===========================================================================

==================================
Gangtok-LKC Block Specification
==================================

1. Design
=========

Gangtok-LKC is the transmit-leakage canceller of one receive channel of a
PMCW radar SoC. Each 256-chip code period it transforms the received I/Q
samples with a 256-point FFT, estimates the leakage response of every bin,
and subtracts the estimated leakage from every bin before the range
correlator. The SoC places four copies of one hardened block, one per
receive channel. The block is one flat level named ``lkc`` with the top
module ``lkc``, implemented on IHP SG13G2 with the kit's standard cells and
six SRAM macros.

The data path runs in the core domain at 137 MHz and accepts one bin per
core cycle. A period of 256 samples takes 2.048 us at 125 Msps and 256
core cycles (1.869 us) in the core, so the core keeps up with a continuous
sample stream with about 9% to spare.

The main parameter is ``DATA_WIDTH`` (W), the FFT and multiplier word
width. It may be set from 12 to 16 and is 12 in this design, the width
whose instance count came nearest the planned 33,000 at the trial
synthesis. Every format
below is given for any W in that range.

1.1 Size
--------

The plan estimated about 33,000 instances. Release 1.0.1 held 43,199 at
the floorplan, 51,459 after placement and 54,610 standard cells after
routing. Release 1.1 keeps the function and recovers area in three
places, measured in the record "Runs A0 to A4: Area recovery":

* Tie cells are shared by up to 8 nearby constant pins (section 7)
  instead of one per pin.
* The complex multipliers form their partial products by radix-4 Booth
  recoding (section 9.1), which halves the rows of the carry-save tree.
* The registers of the three twiddle multipliers run on the gated clock
  of their stage, as every other FFT register does, instead of holding
  through a multiplexer on the FFT step, whose net reached 602 pins.

The following table gives the instances and their cell area by kind, from
``make instance-count`` on the placed and final databases of run S15
(release 1.0.1) and run S19 (the release 1.1 candidate). The release run
of 1.1 (S23) builds the same netlist and placement and has the same count
by kind after routing (42,594 standard cells). Filler and tap cells are
not counted, and the SRAMs are counted in the totals.

.. table:: Instances and cell area by kind, runs S15 and S19

   ============================= ======== ========== ======== ========== ======== ========== ======== ==========
   Kind                          S15      S15 area   S15      S15 area   S19      S19 area   S19      S19 area
                                 placed   (um2)      routed   (um2)      placed   (um2)      routed   (um2)
   ============================= ======== ========== ======== ========== ======== ========== ======== ==========
   flops                         4,423    280,878    4,423    280,878    4,429    281,259    4,429    281,259
   clock gates                   21       648        21       648        21       648        21       648
   tie cells                     5,239    38,023     5,231    37,964     1,902    13,804     1,894    13,746
   synthesis buffers, inverters  4,475    26,739     4,475    26,739     3,251    18,618     3,251    18,618
   port buffers                  85       617        85       617        85       617        93       675
   repair buffers, placement     2,937    23,493     2,937    23,493     2,462    18,857     2,462    18,857
   repair buffers, other         1        24         1,229    13,437     11       169        1,132    11,612
   clock tree                    0        0          1,219    48,573     0        0          1,406    54,474
   hold repair                   0        0          698      11,398     0        0          752      12,280
   antenna diodes                0        0          20       109        0        0          42       229
   other logic                   34,272   324,132    34,272   324,135    27,112   265,944    27,112   265,944
   SRAM macros                   6        484,044    6        484,044    6        484,044    6        484,044
   total                         51,459   1,178,596  54,616   1,252,036  39,279   1,083,958  42,600   1,162,384
   ============================= ======== ========== ======== ========== ======== ========== ======== ==========

Release 1.4 adds the spare cells of section 7.1, which are counted
apart from the logic. The following table gives them after routing in
the release run S38 of release 1.8, from ``make instance-count`` on its
final database. The logic's count and area stay within 1% of release
1.3's (run S28: 42,425 standard cells, 641,726 um2).

.. table:: Spare cells after routing, run S38

   ================================== ======== ==========
   Kind                               Count    Area (um2)
   ================================== ======== ==========
   spare cells, 88 groups of twelve   1,056    14,849
   tie cells that drive spares only   350      2,540
   spares in all                      1,406    17,389
   logic, standard cells              42,572   643,589
   ================================== ======== ==========

Most of the logic is in the five complex multipliers. Each is counted as
the combinational fan-in of its registers, back to any register, macro or
port, on the floorplan database, where no repair buffer has been added.
The depth is the largest number of cells on a path through that logic.
The twiddle multipliers' figures of run S15 include the hold multiplexers
of their registers.

.. table:: Complex multipliers at the floorplan, runs S15 and S19

   ============================== ======= ======= ========== ===== ======= ========== =====
   Instance                       Widths  S15     S15 area   S15   S19     S19 area   S19
                                  A x B   cells   (um2)      depth cells   (um2)      depth
   ============================== ======= ======= ========== ===== ======= ========== =====
   u_fft.u_twiddle1.u_multiplier  12 x 12 4,204   37,711     28    2,809   27,196     27
   u_fft.u_twiddle2.u_multiplier  12 x 12 4,222   37,836     31    2,793   27,089     28
   u_fft.u_twiddle3.u_multiplier  12 x 12 3,971   35,842     33    2,689   26,013     26
   u_canceller.u_inverse          12 x 16 5,654   51,545     32    3,918   37,832     31
   u_canceller.u_leakage          16 x 16 7,428   68,220     37    5,052   48,822     35
   total                                  25,479  231,153          17,261  166,952
   ============================== ======= ======= ========== ===== ======= ========== =====

The instance count stays above the planned 33,000 for four reasons. The
block has 4,429 flops, 17% more than the 3,800 planned, and each is one
instance of 63.5 um2 after scan. The five multipliers still hold about
17,300 cells at width 12, the lowest width allowed. The kit's Liberty
limits every output to a fanout of 8, so the nets of the multiplier
operands (each bit reaches 2 x B pins), the Booth selects (A + 1 pins
each), the 48-bit selects of the canceller and the ring node and the
resets need 2,143 buffers at placement, against a least count of
1,841 for those nets. The clock tree (1,406 cells) and hold repair
(752 cells) come after placement. Release 1.2 keeps this netlist and
placement and builds the clock trees again (section 8), with 664 tree
cells and 543 hold buffers, which gives 41,639 standard cells after
routing (run S26). Release 1.3 holds every net to a slew of 0.64 ns at
slow and repairs setup with margins (section 8), which places 40,156
instances against 39,279, and gives 42,425 standard cells after routing
with 664 tree cells and 586 hold buffers (run S28). Release 1.6 adds ten
flops (``armed``, ``served`` and stages of the reset levels). Release 1.7,
with the reset levels of section 2.2, has 4,444 flops and gives 42,533
standard cells of logic after routing, with 678 tree cells and 606 hold
buffers (run S37), and release 1.8 gives 42,572, with 678 tree cells
and 575 hold buffers (run S38).

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The three clocks are asynchronous to each other. The uncertainty figures
are 3% of each period for setup and 50 ps for hold.

.. table:: Clocks

   ========== ======== ========= ========= ============ ==============================================
   Clock      Edge     Frequency Period    Setup unc.   Domain contents
   ========== ======== ========= ========= ============ ==============================================
   clk_core   north    137 MHz   7.299 ns  0.219 ns     FIFO read side, FFT, canceller, table access
   clk_smp    west     125 MHz   8.000 ns  0.240 ns     FIFO write side
   clk_ring   south    25 MHz    40.000 ns 1.200 ns     ring node and its registers
   ========== ======== ========= ========= ============ ==============================================

2.2 Resets
----------

Each domain has an active-low reset port beside its clock (``rst_core_n``,
``rst_smp_n``, ``rst_ring_n``). The core and ring resets are asserted
asynchronously and released through a two-stage reset synchroniser
(``lkc_reset_sync``) in the domain that they clear. When ``test_mode`` is
high the synchroniser is bypassed, so that the reset is controlled from its
pin in test. A core reset also clears the FIFO write side in the sample
domain, through a synchroniser of its own.

A reset that registers read as data without being cleared by it reaches
them through ``lkc_reset_level`` instead, in another domain or in its own.
Its catch stage is cleared by the pin at once and released through two
stages, and two plain stages follow it, so the level changes only at
rising edges of the reading clock, in both modes. A pulse that no edge
sees still holds the level low at one edge at least. The sample reset
reaches the block only in this way.

The following resets are made in the top level.

.. table:: Synchronised resets and reset levels

   ==================== ========= ===================================== ===========================================
   Signal               Domain    Low while                             Used by
   ==================== ========= ===================================== ===========================================
   core_rst_n           core      ``rst_core_n`` low                    FFT, canceller, table access, FIFO read
                                                                        side (asynchronous reset)
   ring_rst_n           ring      ``rst_ring_n`` low                    ring node (asynchronous reset)
   fifo_wr_rst_n        sample    ``rst_core_n`` low                    FIFO write side (asynchronous reset)
   core_rst_in_ring_n   ring      ``rst_core_n`` low, as a level        ring node decisions and STATUS bit 3
   ring_rst_in_core_n   core      ``rst_ring_n`` low, as a level        pending control bits and the acknowledge
   smp_rst_level_n      sample    ``rst_smp_n`` low, as a level         FIFO input register, overflow bit and drop
                                                                        state (clear at clock edges)
   core_rst_level_n     core      ``rst_core_n`` low, as a level        pending access, idle counter and the SRAM
                                                                        pin registers of C, Cinv and E (clear at
                                                                        clock edges); with its catch stage, the
                                                                        services that the table access counts
   ==================== ========= ===================================== ===========================================

A level falls at the second rising edge of its clock after the pin falls
and rises at the fourth after the pin rises, where no edge meets a pin
change, as in a simulation without delays. In silicon either can take one
edge more.

A register that a reset does not clear can take a value between its old
and its new one where its inputs come from registers that the reset
clears at once and the reset asserts at its edge. This is allowed only
where either value is correct:

- data words, waiting words and FIFO entries, which are loaded again
  before they are used;
- the SRAM pin registers of the FFT delays and the write pins of E, whose
  words are written again before a marked bin or a valid estimate reads
  them;
- the FFT's ``out_step`` and ``out_index`` and the table access's
  ``step_1`` and ``index_1``, whose old values can make one more table
  read, or serve a pending table write at its own word, before
  ``core_rst_level_n`` clears the access;
- the pending flag and the copy of an access, which a core reset can
  set again only for the access that the copy already holds;
- the acknowledge and results of a table access, whose two outcomes are
  given below.

The FIFO pointers and the write enable, enable and address pin registers
of C and Cinv take no reset between edges.

Sample reset. ``smp_rst_level_n`` clears the FIFO's input register and
the overflow bit and sets the drop state at every ``clk_smp`` edge at
which it is low, so the write side drops the samples presented at those
edges and every sample after them up to the next ``smp_start``. Samples
presented up to the second edge after the pin falls are still written.
The pointers, their synchronisers, the active flag and the read side are
not cleared, so the read side never sees the write pointer jump, and it
steps only entries written since its own last reset. Entries written
before the sample reset still reach the FFT. A period that loses a
sample to the reset then has fewer than 256 samples before the next
start, which the FFT takes as a misplaced start, so that period is never
marked (section 4.3).
The stored start bits have no reset, since an entry is read only after it
is written again.

Core reset and the FIFO. A core reset clears both sides at once, and the
read side's active flag (``read_active``) with them. The flag is set at
the first edge after ``core_rst_n`` rises, and the write side writes only
after it has seen the flag set, so both pointers start from zero
together.

Ring reset. While ``ring_rst_in_core_n`` is low the pending control bits
hold the reset values (section 6.4) and the acknowledge is held low. The
ring node's own registers are cleared at once.

Core reset in the ring domain. The node decides CORE_RESET from
``core_rst_in_ring_n`` alone, so every register of the node takes the
same decision. A table access whose status byte is put out at the third
rising ``clk_ring`` edge after ``rst_core_n`` falls, up to the fourth
after it rises, is refused with CORE_RESET. A REG_READ of STATUS whose
status byte is taken at those edges reads bit 3 as 1.

Core reset and the table writes. The pending access, the idle counter
and the SRAM pin registers of C, Cinv and E are cleared at every
``clk_core`` edge at which ``core_rst_level_n`` is low. Every register
that the write enable, enable and address pin registers of C and Cinv
take has either that clear or no reset, so a core reset reaches those
pins only at clock edges, and a write of C or Cinv always stores the
pending word at the pending address. Before the level falls, the pending
access can still make its write or read during the reset, but the access
is not counted as served (below). The stored tables survive a core reset.

Table access across a core reset. The request synchroniser, the
acknowledge (``access_ack``) and the result registers (``result_re``,
``result_im``, ``result_period``, ``result_flag``) have no core reset. The
results are loaded at the service, and the acknowledge rises at the next
edge from the register ``served``, which the core reset clears at once.
``served`` and the first stage of a stopped-stream read
(``stopped_read_pin``) take a service only while ``serve_open`` is high.
It is the AND of ``core_rst_level_n`` and the catch stage of
``u_reset_core_level``, so it falls with ``rst_core_n`` and rises with the
level at edge 4. No service is counted from the first edge after
``rst_core_n`` falls up to edge 4, in both modes and after a pulse that no
edge sees. At every edge where a service counts, the level is high, so the
pin registers of C, Cinv and E take its write or read. A service at the
other edges can still write the pending word at its own address, but it is
not acknowledged. The catch stage falls between edges, but it reaches only
registers that ``rst_core_n`` clears at once in both modes. A core reset
that comes before the acknowledge edge, or a service from the first edge
after ``rst_core_n`` falls up to edge 4, therefore leaves the access
unacknowledged, and it is served again after the reset. Once the
acknowledge is high, it and the results hold through a core reset until
the request is seen low, so the ring node completes the access once, with
the results of the service that it acknowledges.

At power-up the SRAM pin registers hold arbitrary values until they are
cleared. Those of the FFT delays are cleared at every edge while
``core_rst_n`` is low. Where no edge falls inside that reset
(``test_mode`` high), the first edge after it makes their access, and
``armed`` keeps the FFT delays' read of it out of the slots. Those of the
canceller tables are cleared at every edge at which ``core_rst_level_n``
is low, which is from the third edge after ``rst_core_n`` falls up to
edge 4 (below), in both modes and after a pulse that no edge sees. At
every edge before the clear each macro port can therefore make one
arbitrary access: a write of any word with any data, a read, or in a
two-port macro a read of the word that port B writes at the same edge,
whose result the macro leaves undefined. A word read in this way is never
used, because every register that takes an SRAM output is loaded again
before the first marked bin. The outcome for each table is given below.
The same-word check in ``lkc_sram_2p`` is armed at the first edge after
the core reset has ended. By then the write pin register of E, which
takes only registers that the core reset clears at once, is clear, so
the two ports never meet on one word.

.. table:: Power-up accesses

   ======================== ================================================================
   Table                    Outcome of a power-up access
   ======================== ================================================================
   FFT delays 128 and 64    a word may change, and every word is written by the first
                            marked frame before a marked bin uses it
   C and Cinv               a word may change, and the tables hold undefined words at
                            power-up in any case until they are loaded over the ring
   E (real, imaginary)      a word may change, and the estimate-valid flag is clear after
                            the core reset, so the stored estimate is not used until a
                            complete period has written every word
   ======================== ================================================================

Release of the core domain. Below, edge n is the n-th rising edge of
``clk_core`` after ``rst_core_n`` rises, and the core domain is the set of
registers that ``core_rst_n`` resets. In the functional mode
``u_reset_core`` passes the release through its two stages, so
``core_rst_n`` rises at edge 2. The core domain holds its reset values up
to and including edge 2, leaves reset two edges after the pin, and
advances first at edge 3. With ``test_mode`` high ``core_rst_n`` is the pin
itself: the core domain leaves reset as the pin rises and advances first
at edge 1. A pulse on ``rst_core_n`` that no ``clk_core`` edge sees low
clears the same registers at once, since the reset is asynchronous. With
``test_mode`` high they then advance first at the first edge after the
pulse, and in the functional mode the synchroniser still holds
``core_rst_n`` low up to edge 2. The active flag of the FIFO read side
rises at edge 3 in the functional mode and at edge 1 with ``test_mode``
high. ``core_rst_level_n`` rises at edge 4 in both modes, also after a
pulse that no edge sees, so the registers that it clears advance first at
edge 5.

Where the core domain leaves reset, its registers hold the values below.
The last column gives where each value shows at the ports, or that it
shows at none. Registers without a core reset (data words, waiting words,
the copy of an access, ``out_step``, ``out_index``, ``step_1``,
``index_1``, the request synchroniser, the acknowledge and the access
results) are not listed, and neither are those that ``core_rst_level_n``
clears, which are given after the table.

.. table:: Core domain where it leaves reset

   ======================= ================================================= ==================================================
   Registers               Values                                            At the ports
   ======================= ================================================= ==================================================
   FIFO read side          ``read_binary``, ``read_gray`` and the            samples before the first ``smp_start`` after the
                           synchronised write pointer 0; ``read_active``,    reset are discarded, so bins leave from the first
                           ``aligned``, ``out_valid``, ``out_start`` 0;      complete period that begins at one
                           ``out_i``, ``out_q`` 0
   FFT counters            ``sample_count`` 0; ``stage2_position`` 60,       none: the FIFO delivers nothing before a start,
                           ``stage3_position`` 8; ``twiddle1_index`` 65,     and the start step loads them again
                           ``twiddle2_index`` 13
   FFT marking             ``entering_marked``, ``frame_complete``,          no bin before the first frame that begins at an
                           ``emitting`` 0                                    ``smp_start`` and enters whole
   FFT output flags        ``out_bin``, ``out_first`` 0                      ``bin_tick`` low
   FFT delays 128 and 64   ``position`` 0, ``landing`` 0, ``armed`` 0;       none beyond the bit-exact bins of the first
                           ``fill_slot`` and ``drain_slot`` at the slot of   marked frame
                           word 1
   Table access pipeline   ``bin_1`` to ``bin_4``, ``first_1`` to            none: no bin is in flight
                           ``first_3``, ``writes_1`` to ``writes_3``,
                           ``flag_1`` to ``flag_4`` 0; ``index_2`` to
                           ``index_4`` 0
   Pending control bits    toggle synchroniser and ``toggle_seen`` 0;        the first period takes CONTROL and SHIFT as the
                           ``reload`` 1; ``pending_enable`` 0,               ring registers hold them, copied at the first
                           ``pending_freeze`` 0, ``pending_shift`` 4         advancing edge without a toggle (section 6.4)
   Period control bits     ``period_enable`` 0, ``period_freeze`` 0,         none: the first marked bin replaces them before
                           ``period_shift`` 4                                any bin uses them
   Period count and flag   ``period_count`` 255; ``estimate_valid`` 0;       STATUS bit 0 reads 0; an access served before the
                           ``period_complete`` 0                             first marked bin returns SERVED_PERIOD 255, and
                                                                             the first period is counted 0
   Access handshake        ``served`` 0; ``stopped_read_pin``,               an access accepted before the reset and not yet
                           ``stopped_read_dout``, ``stopped_read_done`` 0    acknowledged keeps STATUS bit 2 set through the
                                                                             reset and is served once after it
   Read-ahead landing      ``ahead_pin``, ``ahead_dout``,                    none: they steer only waiting words of steps
                           ``estimate_ahead_pin``, ``estimate_ahead_dout``,  before the first marked bin, which later
                           ``code_slot_pin``, ``code_slot_dout``,            read-aheads load again
                           ``inverse_stopped_pin``,
                           ``inverse_stopped_dout``,
                           ``inverse_stopped_hit`` 0; ``ahead_pin_slot``,
                           ``ahead_slot`` 0; ``last_ahead_position`` 0
   Canceller pipeline      ``bin_stage``, ``first_stage``, ``enable_stage``  ``bin_valid`` and ``bin_first`` low up to the
                           1 to 6 clear; ``writes_1``, ``writes_2``,         first marked bin
                           ``flag_1`` 0; ``shift_1``, ``shift_2`` 0
   Output register         ``bin_valid``, ``bin_first`` 0; ``bin_i``,        ``bin_valid`` and ``bin_first`` low; ``bin_i``
                           ``bin_q`` 0                                       and ``bin_q`` zero up to the first bin
   ======================= ================================================= ==================================================

Up to and including edge 4, ``core_rst_level_n`` holds ``pending`` and
``idle_count`` at 0 and the enable and write enable pin registers of C,
Cinv and E clear, with their address pin registers at 0. An access
accepted before the reset and not yet acknowledged is pending again from
edge 5, and with no output step the idle counter counts from edge 5.

A table access held across a core reset. The ring domain keeps the
request of an access that it accepted before the reset, and the core's
request synchroniser keeps showing it. With no output step the idle
counter reaches 256 at edge 260. The access is then served as a
stopped-stream access at edge 261, in period 255, and the acknowledge of
a table write rises one edge later, at edge 262, in both modes and also
after a pulse that no edge sees. The acknowledge of an estimate read
rises three edges later, at edge 265. Since no service counts before
edge 5, this holds for every access that is not served before the last
edge before ``rst_core_n`` falls, wherever its request reaches the core.
How the ring node shows the acknowledge is given in the Interface
Specification, section 4.3.

A pulse that no edge sees with ``test_mode`` high does not clear the SRAM
pin registers of the FFT delays, whose clear is synchronous. They keep
the access that the last step before the pulse ordered, and the macros
make it at edge 1. Its write stores the last step's word at the last
step's address, as it would have without the pulse, and the new frame
writes every word again before a marked bin reads it. Its read is never
used. The register ``armed`` of ``lkc_sram_delay`` is cleared by every
core reset and set at every edge after it, and ``landing`` takes the
read enable only while ``armed`` is set. The word read at edge 1
therefore lands in no slot, and the fill and drain pointers, which the
reset has set together, stay in step. A core reset of any length, in
either mode, leaves the FFT in step, and the stream can go on after it
with no further reset. In the functional mode ``core_rst_n`` stays low
up to edge 2, so the pin registers are cleared before the core advances
and ``armed`` changes nothing. The canceller's tables are not affected,
since their read-ahead landing flags are cleared by the reset itself.

2.3 Modes
---------

``func`` is the functional mode, with ``scan_en`` and ``test_mode`` held
low. In ``shift`` all three clocks run at 20 MHz (50 ns), ``scan_en`` and
``test_mode`` are high, and eight chains shift. No chain crosses a clock
domain. Six chains hold the core domain with lengths balanced within one
flop, one holds the sample domain and one the ring domain. Chains 0 to 5
(``scan_in[5:0]`` to ``scan_out[5:0]``) are the core domain's, chain 6 the
sample domain's and chain 7 the ring domain's. Every flop is a
scan flop. Every clock gate is an ``sg13g2_slgcp_1`` (``lkc_clock_gate``)
whose test enable ``SCE`` is ``scan_en``.

3. Arithmetic
=============

3.1 Conventions
---------------

All values are two's-complement integers. ``>>`` is an arithmetic shift
right (floor division by a power of two). The helpers below are used
throughout.

.. table:: Helper functions

   ============== =========================================================================
   Function       Definition
   ============== =========================================================================
   sat_n(v)       v clamped to the range -2^(n-1) .. 2^(n-1)-1
   rnd(v, s)      v when s = 0, otherwise (v + 2^(s-1)) >> s (round half up)
   bitrev(p)      the 8-bit index p with its bit order reversed
   ============== =========================================================================

A complex value is a pair (re, im). Complex products are formed exactly,
as re = a.re*b.re - a.im*b.im and im = a.re*b.im + a.im*b.re, before any
rounding.

3.2 FFT
-------

The FFT is a radix-2^2 decimation-in-frequency transform of N = 256 points,
built as a single-path delay-feedback pipeline of four stages. Its result
is defined by the frame algorithm below, which the pipeline reproduces
bit for bit.

The input of a frame is x[n] for n = 0..255 in arrival order, where
x[n].re is ``smp_i`` and x[n].im is ``smp_q`` of sample n, sign-extended
from 12 to W bits. The array v starts as x. Stage s = 1..4 works on
blocks of M = 256 / 4^(s-1) consecutive elements (M = 256, 64, 16, 4),
with Q = M/4. Within every block, with local index i:

1. BF2I: for i in 0..M/2-1, with a = v[i] and b = v[i+M/2], set
   v[i] = sat_W(a + b) and v[i+M/2] = sat_W(a - b), for re and im apart.
2. Rotation: for i in 3Q..M-1, set v[i] = (v[i].im, sat_W(-v[i].re)),
   which is a multiplication by -j.
3. BF2II: for each half h in {0, 1} and i in 0..Q-1, with
   a = v[hM/2 + i] and b = v[hM/2 + Q + i], set v[hM/2 + i] = (a + b + 1) >> 1
   and v[hM/2 + Q + i] = sat_W((a - b + 1) >> 1), for re and im apart.
   The sum always fits W bits. The difference reaches 2^(W-1) only for
   a = 2^(W-1)-1 and b = -2^(W-1), which is clamped.
4. Twiddle (stages 1 to 3 only): for quarter q = 0..3 and i in 0..Q-1,
   the element v[qQ + i] is multiplied by the twiddle T(m) with
   m = i * e(q) * (256/M), where e(0) = 0, e(1) = 2, e(2) = 1, e(3) = 3.

The twiddle table holds, for m = 0..255,

* T(m).re = floor(cos(2*pi*m/256) * 2^(W-2) + 0.5)
* T(m).im = floor(-sin(2*pi*m/256) * 2^(W-2) + 0.5)

evaluated in IEEE double precision. The product of an element a and T(m)
is sat_W(rnd(a*T(m), W-2)) for re and im apart, with a*T(m) formed
exactly. Where m = 0 the element is left unchanged.

After stage 4, element p (p = 0..255, the order in which the FFT emits
them) holds bin k = bitrev(p). Y(k) is that element, W bits per part.
Its scale is the DFT of the input divided by 16, because each BF2II
halves its result and each BF2I doubles the range without scaling.

3.3 Canceller
-------------

The canceller holds three tables of 256 words, addressed by bin k.

.. table:: Canceller tables

   ========== ========================= ================================================
   Table      Word                      Meaning
   ========== ========================= ================================================
   C          re [15:0], im [31:16]     the code spectrum C(k), 16-bit signed parts
   Cinv       re [15:0], im [31:16]     the regularized inverse conj(C)/(abs(C)^2+eps)
   E          24-bit signed per part    the leakage estimate E(k)
   ========== ========================= ================================================

The tables C and Cinv are loaded over the ring and are not checked by the
block. Their scale is chosen by software. With Cinv = 2^Q / C the estimate
Ehat equals the leakage response times 2^(Q-W-1), so Q near 25 suits
W = 12.

For every bin k of a period, with the control bits (enable, freeze, a) of
that period and the previous estimate Ep (the stored E(k), or zero while
the estimate-valid flag of that period is clear):

.. table:: Canceller arithmetic

   ====== ============================================================== ==========
   Step   Definition                                                     Width
   ====== ============================================================== ==========
   H      sat_24(rnd(Y * Cinv, W-7)), re and im apart                    24 bits
   D      H - Ep                                                         25 bits
   Ds     rnd(D, a)                                                      25 bits
   En     sat_24(Ep + Ds)                                                24 bits
   Eu     En if the bin writes, otherwise Ep                             24 bits
   Ehat   sat_16(rnd(Eu, 8))                                             16 bits
   X      rnd(Ehat * C, 12)                                              21 bits
   out    sat_16(Y - X) with enable set, otherwise Y sign-extended       16 bits
   ====== ============================================================== ==========

A bin writes En back as the new E(k) when enable is set and freeze is
clear. With freeze set the subtraction uses Ep and nothing is written.
With enable clear the bin leaves as Y(k) and nothing is written. The shift
a runs from 0 to 8. Ds is rounded to nearest, so the estimate does not
drift low.

The estimate-valid flag guards E, whose SRAMs hold random words at power
up. It is cleared by a core reset and at the first bin of a period whose
enable is set while the previous period's was clear. It is set at the
start of the period that follows a complete period (bins 0 to 255, all
marked) in which every bin wrote. Every bin of a period uses the flag as it
stands at the period's first bin.

4. FFT pipeline
===============

4.1 Steps and depth
-------------------

The FFT (``lkc_fft``) is data driven. Every pipeline register advances in
the cycle in which a sample enters from the FIFO (a step). A period's bins
therefore leave while the next period's samples enter, and the block needs
a continuous sample stream. Each stage (``lkc_fft_stage``) forms BF2I, the
rotation by -j and BF2II in one cycle and ends in a stage register. Each of
the three twiddles (``lkc_twiddle``) adds three registers: the two stages
of ``lkc_complex_multiplier`` and a round and saturate register. The stage 4
register is the output register, so a sample passes 13 step registers and
the depth is R = 12 steps.

Output p of frame f is loaded into the output register in the step of
input sample 256(f+1) + p + 11, counted from the first sample of frame f,
and is shown in the next cycle. ``out_step`` is the registered step, so it
is high for exactly one cycle per step. ``out_index`` advances by one on
every step, marked or not.

.. table:: Stage positions

   ============================== ==================== =================================
   Counter                        Value in the step    Use
   ============================== ==================== =================================
   stage 1 input position         n                    BF2I and BF2II selects of stage 1
   stage 2 input position         n - 196 (mod 64)     selects of stage 2
   stage 3 input position         n - 248 (mod 16)     selects of stage 3
   stage 4 input position         n (mod 4)            selects of stage 4
   twiddle 1 angle index          n - 191 (mod 256)    registered one step ahead
   twiddle 2 angle index          n - 243 (mod 64)     registered one step ahead
   twiddle 3 angle index          n - 259 (mod 16)     registered one step ahead
   output position p              n - 11 (mod 256)     ``out_index``
   ============================== ==================== =================================

Here n is the frame position of the entering sample. Within a stage of
block size M the BF2I works on its second half when bit log2(M)-1 of the
position is set, BF2II on its second quarter when bit log2(M)-2 is set, and
the rotation applies when both are set. The rotation is applied as the
BF2I difference is written into the BF2I feedback delay. The twiddle table
(``lkc_twiddle_rom``) is generated by scripts/gen_twiddle.py for every W
from 12 to 16.

4.2 Stage 1 delays
------------------

The delays of 128 and 64 samples in stage 1 are two-port SRAMs behind
``lkc_sram_delay``. The delays of 32, 16, 8, 4, 2 and 1 are flops, clocked
through clock gates whose enable is the step. An SRAM delay is a pure delay
of D steps. In the cycle after each step, port B writes that step's word
at address (step count mod D), and port A reads the word needed four steps
later, at address (step count + 4) mod D, so the two ports never address
one word. The read data is captured in one of three slot registers, and a
head register loaded at every step takes the word for the next step from
the oldest slot. A word needs three edges from its read order to a slot and
one more to the head, while steps can follow back to back, so the read is
four steps ahead. A word holds the imaginary part above the real part in
bits 2W-1 to 0, and bits 31 to 2W are written as zero.

4.3 Marking
-----------

A frame begins at a sample with ``smp_start`` or where the sample counter
wraps from 255 to zero. After a core reset the FIFO read side discards
samples until one with ``smp_start``, and after a sample reset the write
side drops them (section 2.2).
The FFT marks its outputs as bins only for frames that begin at a sample
with ``smp_start`` and whose 256 samples all entered. A frame that begins
at a wrap continues in step but is not marked. Until the first marked frame
the delay SRAMs hold words that were never written, and those outputs are
emitted as unmarked steps.

A ``smp_start`` that arrives when the sample counter is not at zero is
misplaced. The FFT then restarts its counters at that sample, which begins
a new frame, and stops marking in that step. The frame being emitted is cut
short, and a complete frame whose emission has not begun is lost. Marking
resumes with the frame that begins at the misplaced start. ``out_first``
marks a bin at position 0.

5. Canceller pipeline
=====================

5.1 Stages
----------

The canceller (``lkc_canceller``) is a fixed pipeline with no stall. A bin
is in cycle 0 when it stands in the FFT output register (``bin_tick``), and
leaves in cycle 7 (``bin_valid``). The stages are given below, with the
registers that hold the bin in each cycle.

.. table:: Canceller stages

   ======= ============================================ ===================================================
   Cycle   Registers holding the bin                    Logic towards the next cycle
   ======= ============================================ ===================================================
   0       Y(k), Cinv(k)                                partial products of Y times Cinv, in carry-save form
   1       carry-save sums                              carry-propagate add; Ep from its waiting register
   2       P = Y times Cinv, Ep, rounding constant      difference H - Ep and the shift by a, as one sum
   3       Ds, Ep, C(k) captured at the end             En = sat_24(Ep + Ds) and Ehat
   4       En (written on port B), Ehat, C(k)           partial products of Ehat times C
   5       carry-save sums                              carry-propagate add
   6       X = Ehat times C, Y                          sat_16(Y - rnd(X, 12)), or Y with enable clear
   7       ``bin_valid``, ``bin_first``, bin_i, bin_q
   ======= ============================================ ===================================================

The latency L from ``bin_tick`` to ``bin_valid`` is exactly 7 cycles for
every bin. The arithmetic is formed in an equivalent order that is
bit-exact with section 3.3. H = rnd(P, W-7) always fits 24 bits, so its
saturation never acts and H is not formed apart. Ds is taken from one sum
as (P + 2^(W-8) + c - Ep 2^(W-7)) >> (W-7+a), where c is 2^(W-8+a) for a
above zero. En and Ehat are two carry chains side by side, since
sat_16(rnd(sat_24(T), 8)) equals sat_16((T + 128) >> 8).

The control bits are sampled at the first bin of each period and travel
down the pipeline with each bin, so a bin of period p-1 still in the
pipeline keeps its own period's bits.

5.2 Table reads
---------------

An SRAM read address comes from a register, the macro answers in the next
cycle, and its output is captured straight into a register. A word is
therefore usable two cycles after its address register is loaded, while
the next bin can follow in the next cycle. Cinv and E are read ahead.

.. table:: Table reads

   ======= ================================= ===================================== ==========================
   Table   Read issued                       Captured                              Used
   ======= ================================= ===================================== ==========================
   Cinv    at the step of position p, for    end of cycle 2 of p, into waiting     cycle 0 of p+4
           position p+4                      register (p+4) mod 4
   E       as Cinv, on port A                as Cinv, 24 bits per part             cycle 2 of p+4
   C       at every step, its own position   end of cycle 3                        cycle 4
   ======= ================================= ===================================== ==========================

Reads are issued on every output step, marked or not, because the
canceller cannot know whether position p+4 will be marked. The FFT's index
advances by one at every step, which holds for at least the four steps
before any marked bin. The E read-ahead is skipped when its address equals
the word that port B writes in the same cycle. With a continuous index this
never happens, and after an index jump the bin concerned is unmarked, so
the stale word is never used. Port A therefore never reads the word that
port B writes.

The estimate SRAMs are two-port, read on port A and written on port B.
The 24-bit estimate occupies bits 31 to 8 of each macro, the lanes nearest
the canceller, and bits 7 to 0 are written as zero. The write of bin k
lands at least 249 cycles before the read-ahead of word k in the next
period.

5.3 Estimate-valid flag
-----------------------

A period is complete when a marked bin at position 255 passes while the
period's bits write (enable set and freeze clear). At each first bin the
flag becomes (complete or flag) and not (pending enable and not the
previous period's enable). A core reset clears it.

6. Ring node and table access
=============================

6.1 Ring node
-------------

The ring node (``lkc_ring_node``) joins the SoC's register ring at 25 MHz.
Every byte is forwarded with a fixed delay of two ring cycles. Packets
addressed to another node pass unchanged. For its own packets the node
fills the data byte of a register read and the status byte of every
packet in place. A table access is accepted or refused, and a register
write takes effect, at the ring edge that puts the status byte out
(Interface Specification, section 4.1), and only an accepted access copies
its address and data into the holding registers. The packet format, the registers and the status codes are in
the Interface Specification, section 4.

6.2 Table access
----------------

Table loads and estimate reads pass through holding registers in the ring
domain and a four-phase request and acknowledge handshake to the core
(``lkc_table_access``), so no ring packet waits on the core. The holding
registers have no reset. The core accepts a request when the synchronised
request is high, nothing is pending or just served, and its acknowledge is
low. It then copies the operation, address and data into its own
registers, so a ring reset can never write a reset value into a table. A
pending access is dropped when the synchronised request falls before it
is served. The acknowledge rises at the edge after the service edge and
falls when the request is seen low, or at an edge where the ring reset
level is low (section 2.2).

``lkc_table_access`` serves the access to word k in the pipeline's own
slot for bin k.

* A Cinv write of word k is made as a write-through at the read-ahead of
  position bitrev(k), so the new word lands in its waiting register and
  bin k of that period uses it.
* A C write of word k is made as a write-through at the C read of
  position bitrev(k).
* Table writes are served at any output step, marked or not.
* An estimate read of word k is served only at a marked bin k as it
  passes cycle 4. It returns En when the bin writes, otherwise Ep, and
  zero while the bin's estimate-valid flag is clear.

When no output step has occurred for 256 core cycles the stream is taken
as stopped, the pipeline and the read-aheads are empty, and a pending
access is served in a cycle without a step. A stopped-stream table write
to one of the four words waiting for the next bins reloads that waiting
register too, so every bin whose ``bin_tick`` comes after the service uses
the new word. A stopped-stream estimate read uses port A but loads its own
result register, so the waiting words stay intact. Its acknowledge rises
at the fourth edge after the service edge. Ring accesses therefore need no free cycle,
complete within one period even at one bin per core cycle, and never
address a word that port B writes in the same cycle. An estimate read
waits while only unmarked steps flow, since it needs its own bin; the
stopped-stream rule ends that wait once the samples stop.

6.3 Period count
----------------

The period count is an 8-bit counter in the core. It is 255 after a core
reset and steps at the end of cycle 0 of a marked first bin, so it is the
period of the bin in the FFT output register. The served period returned
with every access (SERVED_PERIOD) is the period whose bin at position
bitrev(k) first uses the written word, or whose bin k left the returned
estimate.

.. table:: Served period

   ============================================= ======================================================
   Slot                                          Served period
   ============================================= ======================================================
   Cinv write at a marked step of position p     count + 1 if p is a first bin or p is 252 or above,
                                                 otherwise count
   Cinv write at an unmarked step                count + 1
   C write, step in cycle 1 marked               count
   C write, step in cycle 1 unmarked             count + 1
   Estimate read in cycle 4                      count - 1 if a first bin is in cycles 1 to 3,
                                                 otherwise count
   Stopped stream                                count
   ============================================= ======================================================

A stopped-stream write lands after the last bin that left, so in the
reference model it takes the position after the last emitted one.

6.4 Control bits
----------------

Enable, freeze and the shift a live in ring-domain registers. Every write
of CONTROL or SHIFT that is answered OK toggles a qualifier, also when it
leaves the value unchanged. The core copies the bits into a pending
register once the synchronised qualifier changes. At the first bin of each
period the pending bits become the period's bits.

While the ring reset level ``ring_rst_in_core_n`` is low (section 2.2) the
pending bits are held at the reset values (enable 0, freeze 0, a = 4), and
the current period keeps its bits until the next first bin. After a core reset alone the pending and period
bits start at the reset values, and in the first cycle after the reset the
pending bits are loaded from the ring registers without waiting for a
toggle, because the ring side keeps its bits.

7. Floorplan
============

The outline is a rectangle 1.6 times as wide as it is tall. Utilization is
the area of standard cells (without padding) and macros over the core
area, taken at the floorplan after synthesis, and starts at 52%. The
outline is fixed at RTL freeze from the measured area.

The six macros total 484,044 um2 (four two-port at 702.83 by 136.97 um,
two single-port at 416.64 by 118.78 um). The outline is sized from the
standard cells of the netlist at the floorplan, with every flop counted at
its scan twin's area and without padding: the cells and macros over 52%
give the core area, which at 1.6:1 is rounded up to whole rows and sites.

The RTL was frozen for release 1.0 at commit 9dcc7fb, on 632,407 um2 of
standard cells and an outline of 1,857.12 by 1,160.46 um. It was frozen
again at commit 715db38 for release 1.1, after the area recovery of
section 1.1, and the outline with it. The release 1.1 netlist has
566,479 um2 of standard cells, counted as above, and 484,044 um2 of
macros (floorplan report of run S19), so 52% needs a core of
2.020 mm2. The outline is 1,802.40 by 1,126.44 um (298 rows of 3.78 um
and 3,755 sites of 0.48 um), 1.600:1, and 2.030 mm2 against 2.155 mm2
before. The Metal1 rails are centred on the row edges, so rows that
reach the north and south edges would put half a rail (0.22 um) outside
the die, and the wells of the cells at the west and east ends of the rows
reach 0.24 um past their outline. No block could then abut those edges.
The core therefore starts one row (3.78 um) inside the north and south
edges and one site (0.48 um) inside the west and east edges. It is
1,801.44 by 1,118.88 um (296 rows of 3,753 sites), which holds the frozen
netlist at 52.1% utilization. The floorplan stage derives the outline
from each netlist again and stops when the utilization in the frozen
outline leaves 51% to 53%. After the freeze an RTL change needs a reason
from a report, a review or a failing test.

The floorplan is the same as in release 1.0.1 apart from the outline.
The macros keep their corners, orientations and pin edges, and the pin
regions, the power grid and the clock structure are found from the
macros and the outline by the same queries. What moved follows from the
smaller outline: the macros stand 54.72 um closer together in x and
34.02 um in y, the gaps between the north and the south macros are
395.4 um wide, the three channels at the east edge are 199 to 203 um
tall, and the core has 18 VSS and 19 VDD TopMetal1 straps instead of 19
of each.

.. table:: Macro placement

   ====================== ==================== =========================== ============ ===========
   Macro                  Instance pattern     Place                       Orientation  Pins face
   ====================== ==================== =========================== ============ ===========
   delay 128 (2P)         ``*u_delay_bf2i.*``  north edge, west end        R0           south
   delay 64 (2P)          ``*u_delay_bf2ii.*`` south edge, west end        MX           north
   estimate real (2P)     ``*u_estimate_re*``  north edge, east end        R0           south
   estimate imag (2P)     ``*u_estimate_im*``  south edge, east end        MX           north
   Cinv (1P)              ``*u_table_cinv*``   east edge, above the middle R0           south
   C (1P)                 ``*u_table_c.*``     east edge, below the middle MX           north
   ====================== ==================== =========================== ============ ===========

The samples enter at the middle of the west edge beside the FIFO. The FFT
runs from west to east through the middle band, and the canceller
occupies the east third between its four macros. The bins leave through
the channel between Cinv and C at the middle of the east edge. The core
clock pin is at the middle of the north edge, between the two north
macros. The ring, ring clock and scan pins are in the matching gap on the
south edge. Macro halos are 40 um. The placement density is set from the
area outside the halos.

The architecture planned the cells to fill about 43% of the rows outside
the halos at the floorplan and about 50% after the clock tree and repair,
for 502,000 um2 of cells. In release 1.1 the cells fill 43.7% of the
1,295,222 um2 of rows outside the halos at the floorplan (run S19). The
clock tree, hold buffers, repair and antenna diodes added 20% to the cell
area in run S6 (from 0.441 to 0.531 of the rows), which is the growth that
the kit's tree and repairs are known to bring. The density outside the
halos after routing is therefore held to at most 0.55. Run S11 routed
without a violation of the router at 0.541, runs S19 and S23 at 0.524,
run S26, with the smaller clock tree of release 1.2, at 0.489, and run
S28 at 0.495.

Every cell with six or more signal pins (every pin but supplies, the clock
included) gets one placement site of padding on each side. The masters are
found by a query of the library.

Every kit flop has a reset pin, so a flop without a reset has a constant
on RESET_B, and the SRAMs have constant configuration and test inputs.
These constant pins are driven by tie cells placed after global
placement (``flow/ties.tcl``). The pins of registers and logic share tie
cells: each ``sg13g2_tielo`` or ``sg13g2_tiehi`` drives at most 8 of them,
all within 100 um (Manhattan) of its output. The kit's Liberty gives the
tie cells no limits of their own, so the library defaults bind: a fanout
of 8 and 0.3 pF. Eight loads at the full distance add under 0.2 pF of
wire and pin capacitance, on wires that stay within a few rows of the
tie cell. Groups are formed 20 um inside the limit, since legalization
can move a tie cell off its place, and loads that legalization leaves out
of reach get tie cells of their own. The tie cells are then fixed, so
that no later stage moves them. Each SRAM pin keeps a tie cell of its
own, because the router joined neighbouring SRAM pins of one tie net
with a Metal2 bridge that broke the width and notch rules at the pin
edge (case A7 of the design review). No constant pin is tied to a rail.
The scan outputs keep one tie cell each, which the scan stitch replaces
with a buffer from the chain's last flop. The placement stage checks
both limits and reports the tie cells and the constant pins they drive
(``5_place_ties.rpt``). In run S19, 1,902 tie cells drive 5,245 constant
pins: 620 of them drive the 3,963 register and logic pins, 1,274 the
SRAM pins one each, and 8 the scan outputs until the stitch.


7.1 Spare cells
---------------

The block carries spare cells in its base layers, so that a logic fix
found after tape-out can be made in the metal layers alone. They are
sized for the largest change that such a fix is expected to need: a
control correction in one unit of up to four registers and about forty
gates, such as a further qualifier on the ring node's access handshake,
a changed state transition of the canceller's table access or a changed
register field. A changed constant, such as a reset value or a ring node
field, needs no spare, because it moves a pin between tie nets of the
two polarities. Changes to the data path's width or arithmetic would need
hundreds of cells in one place and are not provided for. The spares are
placed in groups, and such a change uses the four groups nearest the
unit.

Each group holds the following cells.

.. table:: Contents of a spare group

   ======== ===================== ====== ========== ==========================================
   Role     Master                Count  Area (um2) Use
   ======== ===================== ====== ========== ==========================================
   flop     ``sg13g2_sdfrbpq_1``  1      63.50      scan flop with reset, as every register
   mux      ``sg13g2_mux2_1``     1      18.14      select and hold terms
   buf      ``sg13g2_buf_4``      1      14.52      strong buffer for a long or loaded net
   xor      ``sg13g2_xor2_1``     1      14.52      compare and parity terms of the arithmetic
   aoi      ``sg13g2_a21oi_1``    1      9.07       AND-OR term
   oai      ``sg13g2_o21ai_1``    1      9.07       OR-AND term
   nand     ``sg13g2_nand2_1``    2      14.52
   nor      ``sg13g2_nor2_1``     2      14.52
   inv      ``sg13g2_inv_1``      2      10.89
   total                          12     168.75
   ======== ===================== ====== ========== ==========================================

The groups stand on a checkerboard lattice of 110 um pitch in x and y.
Each lattice point is moved onto the nearest place where two rows, one
above the other, both reach 15 um to either side, and a point whose
diamond of 115 um (Manhattan) holds no row is dropped. Where a moved
point leaves rows uncovered, a further group is placed half the radius
into the gap. The 35 um between the lattice radius and the reach of
150 um cover the width of a group (about 27 um over two rows) and the
steps described below. The lattice is a little finer than the radius,
because every group stands on a row's lower edge and the diamonds of the
full radius left slivers that took about 40 further groups. The flow
places 88 groups in this outline (1,056 cells). Every standard cell must
have a complete group within 150 um, counted from its centre to the
centre of the group's farthest cell, which ``make check-spares``
measures on the final database. The check fails on a database with one
spare taken out (``make check-spares-selftest``).

The spares are inserted before global placement (``flow/spares.tcl``)
and stay fixed from then on, so that the logic and the repair buffers
are placed around them. Each cell takes the orientation of its row and
steps to the right past the grid's upright Metal2 and Metal3 pieces,
which the legalizer keeps free of cells, and past the cells of earlier
groups. A line of cells that would then run past its row's end starts
further left. Placed after global placement and legalized with the rest,
groups were spread over up to 93 um and 12 cells lost their reach.

Every input except the flop's clock is tied low through the shared tie
cells under the tie rule above. The spare inputs take tie cells that
drive no other pin, which are counted with the spares. The flop's reset
is held asserted. Its clock pin is a sink of the core clock tree, since
a register with a constant clock would be an unclocked pin in every
mode, and that costs one clock pin in each group. Outputs are open, and
no free spare is on a scan chain. The logic cells are set dont_touch, so that
repair neither resizes nor removes them. The flops are left without it,
because the tree builder stops on a sink that it may not change, and no
repair step touches them, since they lie on no timing path. The flop has
six signal pins and is padded like every such cell.

The clocked spare flops cost 0.506 mW of internal power at the typical
workload and 0.18 uW of leakage for all spares (run S32's sign-off power
run). With the spares in the placement the core tree of release 1.4 was
later than in release 1.3 from its fourth level on, and its latest
register came at 1.512 ns at slow and 0.755 ns at fast against 1.414
and 0.686 ns. In release 1.6, from the placement of its netlist, it came
at 1.471 and 0.719 ns (run S36), in release 1.7 at 1.389 and
0.643 ns (run S37), and in release 1.8 at 1.437 and 0.688 ns (run S38).
The flops were also joined to the tree as items of its first buffer level
instead of as sinks (run K20): the leaf groups kept their span, but the
buffers that then drive a spare flop leave the trunk layers, and the
latest register came at 1.518 and 0.747 ns, so the flops stay sinks.

When a spare is used, its inputs are moved from their tie nets to the
change's nets and its output takes the changed net. A spare flop keeps
its core clock pin or is moved to the nearest leaf net of the sample or
ring tree, its reset joins the reset net of the unit's own register
nearest to it that drives fewer than eight pins, since the fanout limit
is 8, its scan enable joins the nearest such ``scan_en`` net, and it
enters the
nearest link of a chain of the same clock that is shorter than the
longest (the previous flop's output on its scan input and its output on
the next flop's scan input), so that the chains stay balanced within one
flop. The scan view and the chain description are then written again. A register that a spare flop replaces takes the spare's
former clock net, so that neither is an unclocked pin, and the two
exchange names, so that the register keeps its name. The input pins of
a replaced cell are tied to existing tie nets within the tie rule, and
its output is left open. The change is made by a scripted stage on the
release's final database, described in "Metal-only changes on spare
cells" (eco/). The list of
spares with their masters, places and input nets is written from the
final database as a hand-off view (``lkc_spares.txt``).

8. Power grid and clock tree
============================

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, horizontal
Metal5 straps and vertical TopMetal1 straps, and the block's supply pins
are its TopMetal1 straps. TopMetal2 is the SoC's. Metal5 straps cross the
SRAMs' Metal4 supply pins in a macro grid. Between two Metal5 straps every
fourth Metal5 track is reserved for the SoC and carries no shape of the
block. The rail stacks step on Metal2 to the middle of the nearest window
of three free tracks before they rise to Metal5. Static IR drop is at most
3% of 1.2 V (36 mV) on each of VDD and VSS.

The SoC feeds the block by vias from its TopMetal2 straps onto the
block's TopMetal1 straps, and its own drop down to those feed points adds
to the block's. The 3% limit is therefore shared between the two levels.
The block's share is 1.5% (18 mV) on each rail, counted from the feed
points to the cell rails, and the SoC's grid takes the other 1.5% from
its supply to the feed points. The block's drop is computed with feed
points only at the crossings of one TopMetal2 strap of each rail with
that rail's TopMetal1 straps, at the north edge of the block. That is
the worst phase of a TopMetal2 grid whose pitch equals the block's
height (1,126 um), the largest pitch at which every placement of the
block is crossed by at least one strap of each rail. Of the single-strap
positions computed on the release 1.1 grid (north edge, middle and south
edge, run F2) the north edge gave the largest drop of both rails, and
further feed points can only lower a static drop. The figures rest on
this assumed feed and are estimates.

Parasitics are estimated and extracted at each corner's own RC. The kit's
max-RC and min-RC extraction corners carry 12% more and 12% less
capacitance than nominal, so the slow corner is timed with the
capacitance scaled by 1.12 and the fast corner by 0.88, both in the wire
estimates of placement, clock tree and global route and in the extracted
SPEF of the route and finishing stages.

The wire estimates are fitted to the extraction of a routed run
(``flow/wire_rc.tcl``, written by ``make wire-rc`` from run S26). The
kit's own estimate was fitted to other designs and gives Metal2 and
Metal3 2.54 and 1.54 ohm/um, against 0.46 ohm/um that the extracted long
nets of this block show, Metal2 1.76 times the fitted capacitance and
Metal5 0.57 times, and 2 ohm for a via against the 20 ohm of the
technology LEF. The layer values are fitted per um of global route over
every net of S26 (the resistance over nets longer than 200 um, since
pin-access vias dominate the short ones), and the fitted capacitance is
taken at 0.90. The fit weighs every net alike, while the global route
still gives nets under 100 um 1.1 to 1.4 times their extracted
capacitance, and with the limits below the worst paths are made of such
nets. Without the scale the global route read the 100 worst paths of
run G1 0.16 ns slow on average, and with it 0.02 ns fast. Signal wires
at placement keep the kit's estimate per um of placement length, which
read S26's 100 worst paths within 0.01 ns of their extracted data delay
on average.
Clock wires at placement are fitted to the extracted clock nets, since
leaf nets route on Metal2 and Metal3 with a via stack at every pin and
not on the trunk layers.

The flow holds every net to a slew of 0.64 ns at slow and every output
pin to 60% of its Liberty capacitance limit (0.18 pF for an x1 cell),
against the Liberty limits of 2.51 ns and 0.3 pF that sign-off checks.
0.64 ns is the last slew point of the kit's delay tables below 1.26 ns,
so delays stay inside the densely characterized part of the tables, and
it is under a tenth of the period. A weak cell on a long net turns a
small error in the wire estimate into a large one in delay. On run S26's
worst path a ``sg13g2_nor2_1`` drove 96.6 fF at a slew of 1.23 ns, and
its delay of 1.04 ns changed by 0.14 ns between the global route
estimate and extraction.

Setup is repaired at each stage to a margin taken from that stage's
error against extraction on the 100 worst endpoints, so that the block
keeps 0.25 ns at sign-off. The errors are given in the record "Runs G1,
X1, S27 and S28: Setup Margin".

.. list-table:: Setup margin by stage
   :header-rows: 1

   * - Stage
     - Estimate
     - Mean error on the worst paths
     - Setup margin
   * - Placement
     - placement, ideal clocks
     - +0.15 ns (run S26)
     - 0.15 ns
   * - Clock tree
     - placement, propagated clocks
     - +0.05 ns (run S26)
     - 0.30 ns
   * - Global route
     - global route, fitted layer RC
     - +0.02 ns (run G1)
     - 0.25 ns
   * - Timing ECO
     - extracted, changed nets from their global route
     - none (extracted)
     - 0.30 ns

After global routing the resizer also repairs slew and capacitance with
10% margin and wires longer than 500 um, and hold with 0.08 ns of
margin. Metal2 and Metal4 end at the SRAMs, so a vertical net between
logic north and south of a macro runs round its end, and such detours
only show once the nets are routed.

A timing ECO stage (``flow/eco.tcl``) follows the detailed route. It
reads the extraction that the route session wrote at both corners,
repairs setup to 0.30 ns and then hold to 0.05 ns by sizing and
buffering only, places the changed cells with every other cell locked, routes
the nets of the changed cells again round the fixed trunks, and extracts
again. The nets that repair changes are timed from their global route
with the fitted layer RC, which read the trial X1 of the record up to
0.13 ns better than their extraction, so the stage runs in rounds, each a
session of its own, until no endpoint is below 0.25 ns and hold is met,
a round leaves as many as the one before, or for three rounds. Each
round lists every cell it resized or added and the slack before, after
repair and after extraction.

The kit's technology LEF gives Metal2 to Metal5 a minimum area of
0.144 um2, and the detailed router reads it (its constraint report lists
an area of 144,000 nm2 on each of these layers). The router mends a
minimum-area miss only with patch rectangles added to a net's wire, and
in this design it writes none: a stacked via leaves a pad of 0.21 by
0.29 um (0.061 um2) on each layer that it crosses without a wire, some
48,000 of them on Metal2 to Metal4, and neither the routing passes nor
the router's checker run alone on the routed database mark any of them.
The router's minimum-area check passes over any polygon with an edge
that it takes as fixed, and why it counts these pads so was not found.

A stage after routing (``flow/min_area.tcl``) therefore finds every piece
of a net on Metal2 to Metal5 whose area is under the minimum, counting
patches already made, and adds a patch of the piece's width along the
preferred direction of its layer, centred, flush with either end or slid
along it, and failing that across it, wherever it keeps spacing to all
other shapes, measured corner to corner where two shapes are diagonal as
the rule measures it. A piece with no room for a patch has its net, the
signal nets whose wires leave it no room and the signal nets with a wire
on its layer within 1 um of it routed again in a session of its own
(``flow/min_area_reroute.tcl``), starting from the unpatched database of
that round, and the patch stage runs again, for up to four rounds. In
run S11 the first round left one piece, and the reroute of its net and
one blocking net left none. In run S25 the reroute of a piece's net and
its two blocking nets gave the same wires in each of three rounds and
the piece stayed (``net6254``, a via stack's Metal3 pad); with the nets
within 1 um added (six nets in all) the first reroute left none. In
trial C3 the reroute of five nets gave the same Metal2 piece of
``_34397_`` (0.057 um2 of wire between an offset Via1 and Via2 at a cell
pin) in four rounds, and DRC failed M2.d there. From the second round on,
the reroute therefore also blocks each piece left without a patch on its
layer for that route, so the router must reach the pin another way. On
C3's database the second round then left none.

The router misreads the wires of a database that was extracted before it
was written: its checker finds 2,729 violations (shorts, spacing and
minimum area) in a 100 um window of run S8's full route after
extraction and none in the same window before it, and a route on such a
database stops on wires it reads as skewed (DRT-1010). Every stage whose
database is routed again therefore writes it before extraction.

The router also leaves wires that its own checker passes but that break
the layout rules once the wire is read back as written. In runs S17B and
S19 a Metal2 jog of 0.045 um that turned back on itself left a notch on
``u_canceller.u_table_access.pending_word[1]`` (M2.b), and a turn whose
point carried a zero extension left a corner under the minimum width on
``const_hi_643`` (M2.a). A stage after the antenna rounds
(``flow/route_repair.tcl``) lists every wire on Metal2 to Metal5 with a
jog shorter than the layer's spacing whose neighbours at both ends leave
on the same side, or with a zero extension at a turn, and routes those
nets again with the trunks held as fixed wires. Each round is a session
of its own, and the rounds stop when none is left, when a round leaves as
many as it found, or after three rounds. A full route leaves about twenty
such jogs, and most break no rule. Whatever is left stays in the last
round's report, and the sign-off run judges it. In runs S22 and S23 the
first round found 23 in 22 nets and left one, a jog of 0.175 um on
``_13903_`` at a pin, which the second round left as it was and which
breaks no rule. Slack did not change. In run S26 the first round found
25 and left none.

In run S27 two jogs came back in every round, one of them on
``clkbuf_core_g9_1_2_net``, a Metal2 jog of 0.005 um (one manufacturing
grid step) beside the clock pin of ``u_fft.u_stage2.out_im[2]``. There
the router ran 0.325 um of Metal2 on a line 0.005 um off the track of
the two vias that it joins, and the sign-off routing check found three
Metal2 spacing markers on it. Routing the net again, alone or with the
3, 33 or 92 nets within 1, 5 or 10 um, gave the same wire. After its
reroute, each round therefore moves the points of such a one-step jog
that lie on the off-track line onto the track (``close_grid_jogs`` in
``flow/route_wires.tcl``), when every point on that line lies within
twice the layer's spacing and a width of the jog. The shapes then keep
inside the outline that the wire had, and the jog is gone. A longer jog
is left to the sign-off run as before.

Candidate S30 showed two more kinds. Twice the router ran a Metal2 wire
a few nanometres off its track beside a via of the same net on the
track: a 0.04 um bump on ``const_lo_325`` and a 0.005 um step before a
turn on ``net6626``. The outline of wire and via enclosure then has a
pocket 0.175 um across, under the Metal2 spacing of 0.21 um, and the
sign-off routing and DRC runs flagged both (M2.b). The same database
holds 182 other off-track runs beside a via that leave no such pocket,
so the repair stage looks for the pocket itself: on Metal2 to Metal5, a
space between two facing edges of one net's shapes (wires and via
enclosures together) narrower than the layer's spacing
(``narrow_gap_nets`` in ``flow/route_faults.tcl``). On S30's final
database it found those two nets and no other, in 16 s.

The extraction also read two tie nets of spare groups as open
(``const_lo_268`` and ``const_lo_9``): some of their loads got no
parasitics. Each has a point where two straight Metal2 lines of the net
cross, each running on past the other, at the via to a spare gate's
input; the extraction joins collinear segments into lines and then finds
no end at the crossing. Nine nets of S30 have such a crossing and the
extraction reads seven of them whole, so the crossing alone does not
decide it. The repair stage reads the extraction of its input database,
takes the nets whose drivers the timer lists as partly annotated
(``open_extraction_nets``), and routes them again. A plain reroute of
``const_lo_9`` gave the same crossing, so for such a net the longest arm
of each crossing is blocked on its layer for that route (from a width
and a spacing past the crossing to as far short of the arm's end), and
the router takes that stretch another way; the blocks are removed after
the route. On S30's routed database the first round closed both pockets
and the second, with the arms blocked, both open nets, and no fault was
left.

Clock trunks, from the root to the last buffer stage, run on Metal4 and
Metal5 only. Trunk nets are the clock nets whose loads are all tree
buffers, inverters or clock gates. They are detail-routed first and alone,
with Metal4 to Metal5 as the routing range, so that the router reaches the
Metal1 buffer pins by via stacks only. They are then held as fixed wires
while every other net is routed. Each later detailed route (an antenna
round or a minimum-area reroute) runs in a session of its own, with the
trunks again held as fixed wires, and the stage stops if any trunk wire
lies below Metal4. In run S6 the antenna rounds ran in the session of the
full route, and one of them brought a trunk back with two Metal3 jogs at
two leaf buffers, where no diode was placed and no trunk net broke an
antenna rule (no trunk net is among the antenna violators after the full
route). The same round in a session of its own, on a copy of that run,
left every trunk on Metal4 and Metal5.

The clock trees are built by the flow's own builder
(``flow/clock_tree.tcl``) from the placement, in place of the tool's
tree builder, whose stock settings gave release 1.1 a core tree of
1,287 cells: sg13g2_buf_16 throughout, a buffer every 100 um, a binary
split at each branch, 267 dummy loads and a chain of 35 delay buffers
that held the ungated registers back to the deepest gated branch. Its
registers sat behind 13 to 16 cells and the latest at 2.015 ns at slow
(run S23; record "Runs S24 and K1 to K19: Core Clock Tree"). The
choices, each with its reason:

* Fanout 8 at every level. The sinks of a net are split in halves along
  the longer side of their bounding box until each group holds 8 or
  fewer, the kit's fanout limit, and a buffer is placed at the middle of
  each group; the buffers of a level are grouped the same way for the
  next level up until 8 or fewer remain, which the root buffer at the
  port drives. The 1,676 ungated core registers take 210, 27 and 4
  buffers, where a binary split needs about eight levels.
* No buffer for distance alone. On Metal4 a 1 mm wire has about
  0.63 kohm and 0.17 pF by the kit's layer RC, so its own distributed
  delay is about 0.05 ns, against about 0.1 ns for a buffer at slow: the
  wire's RC does not call for repeaters on this 1.8 mm block, and what
  binds is the load that each driver sees. Each buffer therefore sits at
  the middle of the group it drives, and none is placed for distance
  alone.
* Strength by slew. Leaves start as sg13g2_buf_4 (eight clock pins
  within about 50 um), the next level as sg13g2_buf_8 and the levels
  above as sg13g2_buf_16. Every tree buffer whose output slew at slow
  exceeds 0.09 ns is made one step stronger and the slews are estimated
  again, for up to four rounds. That keeps the clock slew well inside
  150 ps at typical and the delay of the cells of one level alike.
* Clock gates by their flops. Each gate's net gets its own tree first,
  and the gate is moved to the middle of the loads that this tree leaves
  it. The gate (sg13g2_slgcp_1, the only clock gate with a test enable,
  at most 0.3 pF) drives one buffer beside it (sg13g2_buf_8 to start,
  strengthened by slew like the others): driving the top of its tree
  itself, a gate took 0.27 to 0.71 ns with output slews up to 0.81 ns
  (run K13). A gate whose tree has d levels then joins the port's tree as
  a buffer of level d + 2, which puts its registers behind as many cells
  as the ungated registers.
* No delay buffers and no dummy loads. Balance comes from equal cell
  counts and alike level delays; the skew that remains (0.36 ns at slow
  between the latest and the earliest register at the clock tree stage
  of run K18) is left to the timing repair, as in release 1.1 (0.32 ns).
* No wider or spaced wire rule. A rule of double width would halve a
  wire resistance whose delay is already small (above) while it adds
  capacitance, and so clock power, and takes Metal4 and Metal5 tracks
  beside the reserved Metal5 tracks. It was not tried.
* The sample and ring clocks get trees of the same builder from their
  own ports (247 and 196 registers, two levels each).

A clock gate drives only its driver buffer, and the stage stops on a
gate with more than six flops or eight loads on its net.

The SRAM inputs need 0.8 to 1.0 ns of hold at the slow corner, so the SRAM
clock pins lead the register mean. Each macro's clock pins hang on a
buffer of their own just outside the halo, which joins the core tree as
a buffer of level 4. That gave leads of 0.52 to 0.55 ns at slow at the
clock tree stage of run K18; at level 3 they came out at 0.36 to 0.41 ns
(runs K15 and K19), too near the least lead below. The lead buffer's
strength is chosen by timing each strength at the slow corner for the
lead nearest 0.50 ns. A lead outside 0.40 to 0.60 ns, at the tree stage
or after timing repair, has its tap chosen again among the tree's
buffers with room for one more load, taps within 300 um first. Routing
moves each lead by up to 0.04 ns from the clock tree stage's figure.

The plan's window of 0.4 to 0.5 ns for the lead was a planning figure.
The lead is held instead to the least value that keeps 0.1 ns of hold
slack at every SRAM input at both corners, derived from the slacks that
run S6 measured at every SRAM pin. A lead that is shorter by d lowers the
slow-corner hold slack at that macro's inputs by d and its fast-corner
slack by about d/k, where k is the ratio of the slow to the fast lead
(2.1 to 2.2). The same change lowers the read path's setup slack by d,
and a longer lead lowers the input setup and the output hold slack. The
following table gives the measured figures.

.. table:: SRAM leads and worst slacks at the SRAM pins, run S6 (ns)

   ============ ========= ========= ============ ============ ============= =============== =========
   Macro        Lead slow Lead fast Input hold,  Input hold,  Read setup,   Input setup,    Least
                                    slow         fast         slow          slow            lead
   ============ ========= ========= ============ ============ ============= =============== =========
   estimate im  0.464     0.213     0.347        0.134        1.219         4.782           0.272
   estimate re  0.432     0.194     0.386        0.166        1.102         4.580           0.162
   C            0.384     0.177     0.278        0.089        1.163         4.726           0.291
   Cinv         0.434     0.198     0.349        0.135        1.509         4.696           0.238
   delay 128    0.501     0.238     0.246        0.136        1.562         4.253           0.355
   delay 64     0.481     0.230     0.309        0.164        1.488         5.097           0.272
   ============ ========= ========= ============ ============ ============= =============== =========

The least lead of a macro is its lead less the smaller of its slow hold
slack and k times its fast hold slack, plus the 0.1 ns kept. The largest
of these, 0.355 ns, is rounded to 0.36 ns and held for every macro. The
read path's setup slack (at least 1.10 ns) does not bind above that. No
bound applies from above below the insertion delay, because the input
setup slack (at least 4.25 ns) and the output hold slack at the fast
corner (at least 1.51 ns, about 3.3 ns of slow lead) exceed it.

Every SRAM output goes straight into a register placed at the pin. Core
clock insertion delay is at most 2.7 ns at the slow and fast corners.

9. Units
========

One module per file. The instance names in the macro table of section 7
are fixed, since the floorplan finds the macros by them.

.. table:: Units

   ========================= =========== =====================================================================
   Module                    Domain      Function
   ========================= =========== =====================================================================
   lkc                       all         top level, reset synchronisers, scan and test ports
   lkc_sample_fifo           smp, core   8-entry asynchronous FIFO of {start, I, Q}, Gray pointers
   lkc_fft                   core        256-point radix-2^2 delay-feedback FFT, R = 12 steps
   lkc_fft_stage             core        one BF2I and BF2II pair with its feedback delays
   lkc_sram_delay            core        feedback delay of 128 or 64 samples in a two-port SRAM
   lkc_twiddle               core        twiddle table and complex multiply after stages 1 to 3
   lkc_twiddle_rom           core        twiddle constants, generated by scripts/gen_twiddle.py
   lkc_complex_multiplier    core        complex product in two register stages
   lkc_canceller             core        inverse multiply, smoother, leakage multiply and subtraction
   lkc_table_access          core        ring accesses to the four canceller SRAMs, control bits
   lkc_ring_node             ring        ring protocol, registers, holding registers
   lkc_sram_2p, lkc_sram_1p  core        wrappers of the kit's two-port and single-port 256x32 SRAMs
   lkc_clock_gate            any         wrapper of sg13g2_slgcp_1
   lkc_sync, lkc_reset_sync  any         two-flop synchroniser and reset synchroniser
   ========================= =========== =====================================================================

9.1 Complex multiplier
----------------------

Each of the five complex multipliers (``lkc_complex_multiplier``) forms
p_re = a_re b_re - a_im b_im and p_im = a_re b_im + a_im b_re exactly,
as signed values of A + B + 1 bits, in two register stages. The first
stage registers each result as a carry-save pair, and the second adds the
pair. The difference is formed as a_re b_re + a_im (~b_im) + a_im,
because ~b_im = -b_im - 1 always fits B bits.

The partial products of each real product x y are radix-4 Booth rows of
x, one for each digit d_j = -2 y[2j+1] + y[2j] + y[2j-1] of y (with
y[-1] = 0, and y sign-extended to an even width), so a product has
ceil(B/2) rows of A + 1 bits instead of B rows of A bits. A negative
digit gives the one's complement of its row, and the missing one goes
into a free low bit of the next row, the last two into a spare row. The
top bit of every row is inverted, and the offsets this leaves add up to
one constant row. All rows of both products enter one 3:2 carry-save
tree.

.. table:: Complex multiplier instances

   ============================== ===== ===== =================================
   Instance                       A     B     Operands
   ============================== ===== ===== =================================
   u_fft.u_twiddle1..3            W     W     stage output, twiddle factor
   u_canceller.u_inverse          W     16    Y(k), Cinv(k)
   u_canceller.u_leakage          16    16    Ehat, C(k)
   ============================== ===== ===== =================================

The unit is proven equal to the behavioural product at the three width
pairs of the design (12 x 12, 12 x 16 and 16 x 16) by ``make
multiplier-proof``. A Booth carry-save tree and a plain product share too
few internal points for one equivalence check, so the proof is a chain of
steps from the unit's tree to a shift-and-add form of the product, each
closed by the ABC ``&cec`` of Yosys with a limit of 600 s, and an
undecided step fails it. The register stages are checked with Yosys
``sat``: every register is a rising-edge flop on ``clk`` that holds with
``enable`` low, the outputs are the product registers, and each stage
depends only on the one before. The proof fails on a copy of the unit
that treats the digit 111 as positive (``make
multiplier-proof-selftest``), and the unit bench (``make
multiplier-bench``, 301,294 products at each pair) passes on the unit and
fails on that copy. The record "Multiplier equivalence proof" in runs/
gives the steps, times and what the proof assumes. The unit is proven on
its own, and its connections at the five instances are exercised only by the
top-level bench.

10. Verification
================

The reference model (``model/``) implements sections 3 to 6 at the
transaction level in integer arithmetic. The self-checking testbench
(``tb/``) checks every bin bit-exact against the reference arithmetic,
measures the latency L on every bin and the period length, and prints
``FIGURE bin_latency_cycles N`` and ``FIGURE period_cycles N``. The test
plan and the review cases are in the Design Review.

The block is one flat level with no hardened partition, so sign-off times
it flat and no timing across a hierarchy needs its own check.
