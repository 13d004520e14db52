Interpolator mutant 110
=======================

Sign-off's mutants check leaves one survivor, mutant 110 of the control
draw: ``u_tx_interp.operand_valid`` stuck at 1 where it is read
(``rtl/tx_interp.sv``, line 128). ``partial_valid`` is its only reader, so
the mutant loads ``partial_valid`` with 1 at every clock edge instead of
``operand_valid``. The mutants check could not decide within its time limit
whether the mutant changes an output, so it counts it as a survivor. No bench
run can catch it, because it changes no output. ``make mutant-interp`` proves
that, and ``make mutant-interp-bad`` shows the same proof failing on a
mutant that does change the output.

Why no output changes
---------------------

A sample is computed in two halves, issued in two cycles in a row. A second
half (``half`` = 1) is issued only while ``busy`` is high, and ``issue`` is
then always high, so every stage that holds a half flag also holds its valid
flag. Two things read the valid flags after the operand stage:

* ``total_valid`` is loaded with ``sum_valid & sum_half``, which equals
  ``sum_half`` in the original and in the mutant alike.
* ``first_half`` is loaded when ``sum_valid`` is high and ``sum_half`` is low.
  The mutant also loads it in idle cycles, but every second half finds the
  register written by its own first half in the cycle just before, as in the
  original.

The datapath registers that follow (``total``, the queue and ``out_data``)
therefore hold the same values in both. The control registers read the valid
flags only through ``total_valid``.

Proof
-----

``tests/mutant_interp/make_mutant.py`` writes the mutated copy of
``tx_interp.sv`` into ``build/bench_mutant_interp``, and
``tests/mutant_interp/interp_miter.sv`` drives the original and the copy from
the same inputs. It asserts in every step that the four outputs are equal,
valid or not, together with the invariants above. Both copies start from a
state of zeros, as in the mutants check, and every input, ``rst_n`` and
``scan_en`` included, is free in every step. ``clk`` is a free input too, and
the clock gate cell is modeled as a latch that is open while the clock is low
(``tests/mutant_interp/clock_gate_cell.sv``), so every pattern of gated and
ungated edges is covered.

The proof is split into two tasks of ``tests/mutant_interp/mutant_interp.sby``,
because a direct proof of the whole miter did not finish. PDR was stopped
after 15 minutes without the invariants and after 7 minutes with them, both
times undecided on the datapath registers, and k-induction was stopped after 20
minutes with z3 and after 6 minutes with yices.

* The control task proves, on the miter as written, that the two copies hold
  equal clock enables, control registers, history and operands in every
  step, and the valid flag invariants. No product is in the cone of these
  assertions.
* The datapath task lets the mutant read the original's copies of exactly the
  registers that the control task proves equal. Its gated clock and its
  products are then the original's, and k-induction proves the datapath
  registers and all four outputs equal. Because the substituted registers
  hold equal values in every step of every run, the substitution changes no
  run, so the result holds for the miter as written.

Results
-------

The runs below are ``make mutant-interp`` (17 s in all) and
``make mutant-interp-bad`` (4 s) on commit 116e323, with 2 threads.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Task
     - Engine
     - Result
     - Time
   * - operand_valid stuck at 1 (mutant 110)
     - control
     - PDR
     - pass
     - 16 s
   * - operand_valid stuck at 1 (mutant 110)
     - datapath
     - k-induction, depth 4, z3
     - pass
     - 2 s
   * - operand_valid stuck at 0
     - control
     - PDR
     - fail, trace of 5 steps
     - 2 s

The target prints these lines:

.. code-block:: text

   [build/bench_mutant_interp/proof_datapath] summary: successful proof by k-induction.
   [build/bench_mutant_interp/proof_control] summary: engine_0 (abc pdr) returned PASS
   MUTANT-INTERP PASS: mutant 110 changes no output of tx_interp

   [build/bench_mutant_interp/proof_control] summary:   failed assertion
       interp_miter._witness_.check_549 at interp_miter.sv:81.13-82.48 step 5
   PASS: the proof found the difference of operand_valid stuck at 0

With the flag held at 0 the proof fails on the invariant that a first half in
the operand stage has its valid flag in the next stage. That mutant behaves as
mutant 104 (``partial_valid`` stuck at 0), which the adsl run catches. The equivalence tool gave no answer on this mutant in
two attempts of 300 s each, see ``tools/mutant_interp.rst``.

What is not covered
-------------------

The proof is on ``tx_interp`` alone, with free inputs, which covers every
input that the rest of the design can give it. It starts from zeros, as the
mutants check does, and not from any other power-up state, and it rests on
the latch model of the clock gate cell. Sign-off's mutants check still lists
the mutant as a survivor, because its own proof of the whole design runs out
of time. Its run on commit 116e323 (``--only mutants``, 630 s) caught 30 of 30
in the general draw and 19 of 20 in the control draw, with mutant 110 as the
one survivor, the same as on commit 7a7e972 before the bench changes of the
stops run.
