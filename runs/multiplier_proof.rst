.. ===========================================================================
.. multiplier_proof.rst  record of the multiplier equivalence proof
.. ===========================================================================

============================
Multiplier equivalence proof
============================

1. Method
=========

The unit ``lkc_complex_multiplier`` is proven equal to the behavioural
product ``a_re*b_re - a_im*b_im`` and ``a_re*b_im + a_im*b_re`` at the
three width pairs of the design: 12 x 12 (twiddle multipliers), 12 x 16
(``u_inverse``) and 16 x 16 (``u_leakage``). A Booth carry-save
multiplier and a plain product share almost no internal points, which the
SAT sweeping of ABC needs, so the proof is a chain of steps. Every step
gives the same two sums as its neighbours and differs from them in one
place:

* Step 0 is the unit's carry-save tree and final adder, on Booth rows
  computed from the digit values.
* The compressor steps take one 3:2 compressor out at a time, last first,
  until the rows are summed in order.
* The row steps take the rows one at a time into a leading word, written
  as shift-and-add products and the offsets still owed. Each product is
  carried up to the full width one bit at a time, and the second product
  is added to the first (imaginary part) or taken from it (real part).
* The fold steps move the first product out of that sum one bit at a
  time, which leaves the shift-and-add form of the reference.

Each pair of neighbouring steps is proven with the words that both share
below the change (partial sums and compressor inputs) as free inputs,
which keeps every obligation small. The same two steps are also built with
those words computed by the lower step of the pair, from one instance
shared by both steps. Two forms of the same step, built from its two
pairs, are proven equal as well, so the chain runs through whole networks
with the same ports from the unit to the reference. The reference maps
each ``$mul`` to the shift-and-add sum of its sign-extended operands over
every product bit.

The register stages are checked with ``sat`` on the unit after
``expose -evert-dff``. Every state element must be a rising-edge flop on
``clk``, every register must hold with ``enable`` low, and the outputs
must be the product registers. With ``enable`` high, the saved words must
depend on the operands alone and the products on the saved words alone,
shown by two copies with the other inputs tied in one and free in the
other. The unit network of the chain is then both stages in one cone.

Every obligation is closed by ``&cec`` of yosys-abc with a 600 s limit. An
undecided or timed-out obligation, a network that is not built or a port
list that differs fails the pair.

2. Commands
===========

The proof, its self-test and the unit bench were run from the working
tree with 4 jobs on the shared machine (Yosys 0.69, its ABC, Verilator
5.046). Without ``MULTIPLIER_WORK`` the work folder is ``build/multiplier``.

::

   make multiplier-proof          MULTIPLIER_WORK=/var/cache/lkc-proof/make
   make multiplier-proof-selftest MULTIPLIER_WORK=/var/cache/lkc-proof/make
   make multiplier-bench          MULTIPLIER_WORK=/var/cache/lkc-proof/make

3. Results
==========

All three pairs pass. The obligations of a pair are the unit against step
0, one per pair of steps with free words, one per step between two pairs
and the last step against the reference. Tool time adds the wall time of
every network build and every obligation.

.. table:: Proof results (make multiplier-proof, 678 s wall time in all)

   ====== ===== ======== =========== ========== ======= ========= =========
   Pair   Steps Networks Obligations Equivalent Longest Tool time Wall time
                                                (s)     (s)       (s)
   ====== ===== ======== =========== ========== ======= ========= =========
   12x12  80    322      161         161        5.8     527       135
   12x16  92    370      185         185        9.8     900       229
   16x16  104   418      209         209        13.6    1,229     313
   ====== ===== ======== =========== ========== ======= ========= =========

The register checks gave 2 of 2 at every pair. Building the networks
takes most of the tool time (1,085 s at 16 x 16, against 144 s for the
obligations).

::

   12x12  register checks 2 of 2, 161 of 161 obligations equivalent (longest 5.8 s), tool time 527 s, wall time 135 s
   12x16  register checks 2 of 2, 185 of 185 obligations equivalent (longest 9.8 s), tool time 900 s, wall time 229 s
   16x16  register checks 2 of 2, 209 of 209 obligations equivalent (longest 13.6 s), tool time 1229 s, wall time 313 s
   wall time 678 s on 4 jobs
   MULTIPLIER PROOF PASS

4. Steps of the second product
==============================

The second product's row steps decided the form of the chain. With the
first product held as a word of its own and the second product summed
beside it, ABC could not close them, even with the shared words free.
Folding the second product onto the first closed them slowly, because the
real part owed the ``u`` of the extra row at the end of every leading
word. Starting the real part's sum from ``x*y - u`` and carrying the
extra row's ``u`` beside the sum until the last step keeps ``u`` out of
those steps. The table gives the six row steps of the second product at
12 x 12 for each form that was run, all with the adders of ``techmap``
(the final flow maps them with ``aigmap``, which builds faster).

.. table:: Second-product row steps at 12 x 12

   ======================================= ======== ============== ==========
   Leading word                            Shared   Undecided      Longest
                                           words    (limit)        proven (s)
   ======================================= ======== ============== ==========
   x*y plus a separate u*b sum             computed 5 of 6 (300 s) 20
   x*y plus a separate u*b sum             free     3 of 6 (120 s) 62
   u*b folded onto x*y, u owed at the end  free     0 of 6 (300 s) 140
   u*b folded onto x*y - u                 free     0 of 6 (300 s) 6.8
   ======================================= ======== ============== ==========

5. Self-test
============

``make multiplier-proof-selftest`` makes a copy of the unit in the work
folder with a wrong negation flag. The digit 111 (minus zero) is taken as
positive, so its row becomes zero while the next row still adds the
negation bit. It then runs the proof at 12 x 12 on the copy and passes
only if the proof fails with exactly one obligation, the unit against step
0, found different. All operands at zero are a counterexample (``p_re``
is 1,364 instead of 0), because ``b_im`` at zero makes every upper digit
of ``~b_im`` equal 111, and ABC finds it by simulation.

::

   42c42
   <     negative = bits[2];
   ---
   >     negative = bits[2] & ~(bits[1] & bits[0]);
   FAIL  12x12 unit = step 0: DIFFERENT
         Networks are NOT EQUIVALENT. Output 2 trivially differs (different phase).  Time =     0.00 sec
         output 2 is p_re[2]
   12x12  register checks 2 of 2, 160 of 161 obligations equivalent (longest 5.8 s), tool time 480 s, wall time 125 s
   MULTIPLIER PROOF FAIL
   MULTIPLIER PROOF SELFTEST PASS (the proof fails on the wrong recoding)

The register checks were seen to fail on three other copies of the unit,
built as the unit network alone at 12 x 12. Without the enable of the
second stage, the hold check fails. With ``a_re`` added into ``p_re`` or
``p_im`` fed back into itself, the check of the inputs that must not
matter fails.

6. Unit bench
=============

``make multiplier-bench`` builds ``tests/cases/multiplier_bench.sv`` with
Verilator at each pair and runs all 1,296 corner combinations and 300,000
random operand sets with ``enable`` low one cycle in four. It compares
both outputs on every cycle after the second load.

.. table:: Bench results

   ====== ======= ======
   Pair   Checks  Result
   ====== ======= ======
   12x12  301,294 PASS
   12x16  301,294 PASS
   16x16  301,294 PASS
   ====== ======= ======

The bench fails on the wrong copy of section 5, run with
``scripts/multiplier_bench.sh -r`` at 12 x 12:

::

   MISMATCH  p_re 340 expected 0  p_im 8388608 expected 8388608
   12x12  MULTIPLIER FAIL  A_WIDTH 12 B_WIDTH 12  267452 errors in 301294 checks
   MULTIPLIER BENCH FAIL

7. Not proved
=============

The proof trusts the Slang front end of Yosys for the meaning of the RTL,
the AIG writer, ``sat`` and ``&cec``. Its reference is the shift-and-add
map in ``scripts/prove_multiplier.v``, not Yosys' own multiplier. The step
from a pair proven with free words to the same pair with computed words is
substitution, and it holds because both steps of ``multiplier_joined``
take their words from one instance. The unit is proven on its own, so the
connections of its five instances (enable tied high, the gated clock of
the twiddle multipliers) are outside it. The outputs are unknown until
two enabled edges after power-up, since the unit has no reset. The AIG
writer warns that the operand bits are undriven, where internal wires
alias the ports. Those bits are the ports themselves, and every network
is checked to have the unit's port list.
