# Gangtok-LKC

Gangtok-LKC (`lkc`) is the transmit-leakage canceller of one receive channel
of a PMCW radar SoC, on IHP SG13G2 at 137 MHz. Each 256-chip code period it
transforms the received 12-bit I/Q samples with a 256-point radix-2^2 FFT,
estimates the leakage response of every bin with a regularized inverse of
the code spectrum and a first-order smoother, and subtracts the estimated
leakage before the range correlator. It is one flat level with six SRAM
macros and about 33,000 planned instances, and the SoC places four copies.

Layout picture: none yet. No synthesis, floorplan or placement has been run
on this design, so there is no layout to show.

## Targets and results

The table gives every target of the specification against its measured
result. No figure has been measured yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 137 MHz (7.299 ns), setup and hold at slow 1.08 V 125 C with 5% OCV, hold at fast | not measured | none |
| Bin latency L (bench_bin_latency_cycles) | at most 7 cycles | not measured | none |
| Period (bench_period_cycles) | at most 256 cycles | not measured | none |
| Core clock insertion delay, slow and fast | at most 2.7 ns | not measured | none |
| Starting utilization | 52% | not measured | none |
| Outline | 1.6:1 rectangle | not fixed (fixed at RTL freeze) | none |
| Static IR drop, VDD and VSS | at most 3% (36 mV) | not measured | none |
| Clock trunks on Metal4 and Metal5 only | no wire below Metal4 | not measured | none |
| Reserved Metal5 tracks | no shape | not measured | none |
| Padding on cells with six or more signal pins | one site each side | not measured | none |

## Status

Figures and states below are from commit "Testbench draft", the head of
main at this writing.

Closed: the specification (doc/specification.rst), the interface
specification with the ring protocol, registers, collision outcomes and
resets of one domain (doc/interface.rst), the review table
(doc/design_review.rst), the locked limits and the sign-off configuration
(signoff/lkc.toml), and the bit-exact reference model (model/), whose 34
unit tests pass in `make check`.

Open:

- RTL. Only the wrappers are written (lkc_sync, lkc_reset_sync,
  lkc_clock_gate, lkc_sram_2p, lkc_sram_1p). They pass Verilator's lint
  with stub cell models. Yosys read_slang refuses the concurrent assertion
  in lkc_sram_2p unless it is given --ignore-assertions. The FFT, the
  canceller, the table access, the ring node, the sample FIFO and the top
  are not written.
- Testbench. A first draft of tb/lkc_tb.sv, with its own reference of the
  FFT and canceller and eleven runs, is committed but does not build yet:
  Verilator's generated C++ fails on a fork with disable fork, and about 40
  width warnings remain. No run of it has been made.
- Constraints, synthesis, floorplan, power grid and placement
  are not written, so no cell count, timing or layout figure exists, and
  DATA_WIDTH stays at its planned 14 until a trial synthesis sets it.
- Points that the specification still has to settle before the RTL:
  the read-ahead must issue the SRAM read two positions ahead of the
  emitted bin, since the SRAM output is registered at the pin; whether the
  period count steps at cycle 0 or at bin_first; whether a core reset
  alone keeps the control bits pending from the ring; the assignment of
  scan chains to scan_in and scan_out bits; and port A and port B meeting
  on one word when a misplaced smp_start moves the output index.
- Every sign-off check other than `lock` is listed in signoff/pending.
  The design is not signed off.

## Use

The tools needed are the machine's `signoff` command (the project's
sign-off), OpenROAD-flow-scripts, Yosys with read_slang, Verilator,
Icarus Verilog and Python 3.

The test command is `make check`, which `.ci/run` calls. It validates the
limits and the configuration, runs `signoff run signoff/lkc.toml --only
lock`, and runs the reference model's unit tests.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface specification, design review |
| model/ | bit-exact reference model in Python |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench |
| constraints/ | timing constraints by mode (`func`, `shift`) |
| scripts/ | generators of committed files |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | table and records of implementation runs |
