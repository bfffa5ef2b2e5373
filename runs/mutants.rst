Surviving mutants of the block bench
====================================

The last whole sign-off listed two weak mutants in ``tb/pending``. Mutant 104
inverts the hold of ``read_busy`` in the halo detector
(``hbe_halo_detector.sv`` line 227), so that the flag stays low in the
``read_ready`` cycle of a flag read and toggles while no read is out. It
survived every run. Mutant 90 holds ``first_load`` at 0 as the load condition
of ``first_store_1`` in iteration 2 (``hbe_iteration.sv`` line 120), so that
the register keeps its power-up value. It was caught only by the reset run,
whose random start left ``first_store_1`` low.

Mutant 90
---------

From a start of all ones, which the mutant check gives every run that sets no
start of its own, ``first_store_1`` stays high. Iteration 2 then writes the
collecting word of ``u_forward`` at every pixel, partly filled words and the
row's last word included. Each word is written again complete before the
second pass reads it, and the reads are fetched a whole word ahead, so no
output changes. From a start of zeros the register stays low, nothing is
written and the second pass reads stale words.

We added a twelfth run, ``+test=narrow +verilator+rand+reset+0``, which runs
the narrow frames from zeros. On the mutant, applied by hand to a copy of the
RTL, it fails at cycle 1494::

  BENCH FAIL narrow cycle 1494: result mismatch, expected frame 3 row 0 column 9:
  index 75 confidence 77 flag 1 first 0, got column 9: index 75 confidence 68 flag 1 first 0

From all ones the mutant can only be seen inside the design. The forward
buffer's rule (plan, section Forward buffer) is that a row writes each word
once, when it is complete, and never its last word. The next row starts in
that last word, so two writes in a row never go to the same word of
``u_forward``. ``tb/hbe_macro_checks.sv`` checks this on the macro pins. It
forgets the last word after 32 cycles without a write, because a new width
applies only while the block is idle and the first frame at that width can
then start on the word that the frame before wrote last. Without that the
check failed on the design in the config and edges runs (word 1 written twice
across a change from 17 to 16 columns).

Mutant 104
----------

The writer of ``u_flags`` reads a word at its first column, replaces the field
of its own row and writes the word back (plan, sections Flag macro and Port
load and ordering). It holds the word in its own register between the read
and the write, so it reads the next word only after that write. With the
mutant a merge read goes out up to two cycles early or one cycle late. Each
merge still takes the word of its own read, so no output changes, but an
early read reaches the macro before the write-back of the word before it.

``tb/hbe_macro_checks.sv`` checks, on the pins of ``u_flags``, that every
write goes to an address that has been read since the write before it. The
row dilation reads the same words, so one of its reads can satisfy the check
and the check is weaker than the rule. On the mutant it fails in 10 of the 12
runs (all but workload and drain_start), for example::

  %Error: hbe_macro_checks.sv:24: Assertion failed in
  kingsnake_hbe_tb.dut.u_detector.u_flags.u_macro.u_flag_check:
  u_flags word 0 written without a read of it since the last write

Both checks watch macro pins through a ``bind``. The sign-off design check
rejects that in the block bench::

  fail bench/inside: 2 places where the bench reaches inside the design:
  tb/hbe_macro_checks.sv:77 bind fakeram7_256x32, tb/hbe_macro_checks.sv:78 bind fakeram7_256x256

The file is therefore not in the bench of ``design.json``, and sign-off's
mutant check runs without it. Mutant 104 stays in ``tb/pending``, and the row
of mutant 90 is removed, since the new run catches it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (last whole sign-off)
     - After (run 3)
   * - mutants over all modules
     - 30 of 30 caught, 100%
     - 30 of 30 caught, 100%
   * - mutants in control logic
     - 19 of 20 caught, 95%
     - 19 of 20 caught, 95%
   * - mutant 90 caught by
     - ``test=reset`` (random start)
     - ``test=narrow,verilator+rand+reset+0``
   * - mutant 104
     - survived
     - survived in sign-off, caught by the macro checks
   * - coverage, lines and branches
     - 100%, 99.76%
     - 100%, 99.76%

Run 3 is::

  signoff run signoff/kingsnake_hbe.toml --only design,bench,mutants,coverage --out RUN3

  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        15 of 15 items passed, 15 s
  PASS  coverage     3 of 3 items passed, 17 s
  PASS  mutants      2 of 2 items passed, 97 s
          note: survivor 104 (control): rtl/hbe_halo_detector.sv:227: u_detector.read_busy inverted in 'read_busy <= 1'b0;', in the logic of u_detector.read_busy

It ran in a clone of e7d7b65 with this bench, and with the parameter override
of the design instance in ``tb/kingsnake_hbe_tb.sv`` taken out. In that commit
the model defines ``HBE_ITERATIONS`` before the bench is read, so the bench
always passes ``ITERATIONS`` to the design. The same run in the checkout
failed the design check (``bench/parameters``), and the mutant check could not
build the bench on the mutated netlist, which has no parameter. Run 3 thus
shows the new run and the scores, not the bench as committed. Run 4, with
``--only bench,mutants,coverage`` in the checkout on this bench, gave::

  ERROR mutants      0 of 1 items passed, 28 s
          error run: the bench does not build: %Error-PINNOTFOUND: tb/kingsnake_hbe_tb.sv:1051:6: Parameter not found: 'ITERATIONS'
  PASS  bench        15 of 15 items passed, 28 s
  PASS  coverage     3 of 3 items passed, 30 s

The macro checks were run by hand in Verilator, built as sign-off builds the
bench with ``tb/hbe_macro_checks.sv`` added, with every run of ``design.json``:

* on the RTL, from all ones, from zeros and from a random start, where every
  run passed;
* on mutant 104 and on mutant 90, each applied to a copy of the RTL, from all
  ones, where they failed as above. Mutant 90 failed in all 12 runs, the
  zero-start run through its results and the others on the forward check.
  Without the checks its reset run passed here, so the random start alone did
  not catch it either.

In the simulator, the narrow run with the macro checks passed on the RTL and
exited 1 on mutant 104 with the same assertion. The other runs were not run
there with the checks.
