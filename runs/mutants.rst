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
     - Run 5 (a072b82)
   * - mutants over all modules
     - 30 of 30 caught, 100%
     - 30 of 30 caught, 100%
     - 30 of 30 caught, 100%
   * - mutants in control logic
     - 19 of 20 caught, 95%
     - 19 of 20 caught, 95%
     - 19 of 20 caught, 95%
   * - mutant 90 caught by
     - ``test=reset`` (random start)
     - ``test=narrow,verilator+rand+reset+0``
     - ``test=narrow,verilator+rand+reset+0``
   * - mutant 104
     - survived
     - survived in sign-off, caught by the macro checks
     - survived in sign-off, caught by the macro checks
   * - coverage, lines and branches
     - 100%, 99.76%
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

Run 5 is the same command in the checkout at a072b82, with the bench as
committed (no parameter on the design instance, the 32-column first frame of
config and the res_error checks at reset)::

  PASS  design       14 of 14 items passed, 18 s
  PASS  bench        15 of 15 items passed, 49 s
  PASS  coverage     3 of 3 items passed, 49 s
  PASS  mutants      2 of 2 items passed, 148 s
          note: survivor 104 (control): rtl/hbe_halo_detector.sv:227: u_detector.read_busy inverted in 'read_busy <= 1'b0;', in the logic of u_detector.read_busy
  SIGNOFF PARTIAL kingsnake_hbe (not signed off): 4 passed; not run: lock, gatesim, ...

Of 55 mutants, 49 were caught, 5 proved equivalent and 1 survived. The
branch left uncovered is ``hbe_normalizer.sv`` line 96.

The macro checks were run by hand in Verilator, built as sign-off builds the
bench with ``tb/hbe_macro_checks.sv`` added, with every run of ``design.json``:

* on the RTL, from all ones, from zeros and from a random start, where every
  run passed;
* on mutant 104 and on mutant 90, each applied to a copy of the RTL, from all
  ones, where they failed as above. Mutant 90 failed in all 12 runs, the
  zero-start run through its results and the others on the forward check.
  Without the checks its reset run passed here, so the random start alone did
  not catch it either.

Those runs were made with a forward check that armed in every 256x256 macro,
not only in ``u_forward``, because the name of the check instance itself
(``u_forward_check``) matched the path test. The check now looks for
``u_forward.`` in its path (65c3c91), so the passes above on the RTL were
stricter than the rule, and the failures of mutant 90 were not rerun in
Verilator with the narrower check.

Macro checks target
-------------------

``make -f tests/macro_checks/macro_checks.mk macro_checks`` runs every run of
``design.json`` in the simulator with ``tb/hbe_macro_checks.sv`` added, once
from an unknown start and once from a random start of the design (seed 1).
``MACRO_CHECKS_RTL`` points the design files to another folder. A run passes
only on a zero exit, a ``BENCH PASS`` line, no failure line, and an end report
of checked writes from the ``u_flags`` check and from at least one
``u_forward`` check. The random start is there for mutant 90, whose
``first_store_1`` never leaves its start value. From an unknown start it stays
unknown and the bench fails on unknown result bits before the forward check
can see a write twice.

The 24 runs took 101 s with two jobs at a072b82.

.. list-table::
   :header-rows: 1

   * - Design files
     - Unknown start
     - Random start
     - First failing line
   * - RTL
     - 12 of 12 pass
     - 12 of 12 pass
     -
   * - mutant 104
     - 7 of 12 fail
     - 7 of 12 fail
     - ``u_flags word 0 written without a read of it since the last write``
   * - mutant 90
     - 12 of 12 fail
     - 12 of 12 fail
     - unknown start: ``BENCH FAIL narrow cycle 1242: unknown bits in a
       result``, random start: ``u_forward word 0 written twice in a row``

Both mutants were applied by hand to copies of the RTL, and neither is the
netlist mutant of sign-off. Mutant 104 got an ``else read_busy <= !read_busy``
after the ``read_ready`` branch, and it passed in workload, config,
drain_start and the two mixed runs. Mutant 90 kept the load of
``first_store_1`` off in iteration 2 only (``INDEX == 1``), with
``first_slot_1`` still loaded. A run without ``tb/hbe_macro_checks.sv`` in its
sources fails the report check (``checks missing or without writes``), and a
missing design folder stops the target before any run.

Review-round cases
------------------

Two cases were added to the review of the plan, and each was checked with a
mutant applied by hand to a copy of the RTL and run in the simulator with all
12 runs of the bench, from an unknown start.

The first pass's walk direction (``walk_up`` in ``hbe_iteration.sv``) must
carry on across a frame start. The mutant forces ``walk_up`` to 1 at the first
row start of a frame and holds it there for that row. ``test=errors`` sends a
16 x 9 frame (its width write is dropped as a back-to-back word) with the next
frame start right after its last pixel, and fails on the last row of that
frame::

  BENCH FAIL errors cycle 687: result mismatch, expected frame 0 row 8 column 4:
  index 93 confidence 117 flag 1 first 0, got column 4: index 105 confidence 135 flag 1 first 0

``test=gaps`` and both ``test=mixed`` runs failed as well. ``test=narrow``
(17 x 13) and ``test=edges`` (17 x 9) send odd heights back to back at 17
columns and passed on the mutant, so the 16-column case in ``test=errors`` is
the one that shows it. No run was added.

``res_error`` must be low from the first edge at which ``rst_n`` is sampled
low, and stay low after the reset until a new error. The bench allowed it to
keep the level from before the reset for up to 8 edges (the error delay), so a
result port whose ``res_error`` takes no reset passed every run. The bench now
fails on ``res_error`` high after an edge with ``rst_n`` low, and drops the
levels from before a reset from what it allows (551cfe0). With the mutant,
from an unknown start, every run fails at cycle 2 on the first reset. With
the mutant and a zero start of ``res_error`` and of the sticky error, the
second reset of ``test=reset``, which cuts a drain with the error set, fails::

  BENCH FAIL reset cycle 868: res_error 1 after an edge with rst_n low

``test=mixed`` with seed 1 failed too. The old bench passed all 12 runs on
this mutant. A second mutant, a sticky error in ``u_config`` that takes no
reset, with a zero start, fails in the third reset of ``test=reset``, which
follows a last pixel with the error still set and sends no error for a while
after it::

  BENCH FAIL reset cycle 1672: res_error 1, model has been 0 for 8 cycles

The old bench caught it there too. On the design all 12 runs passed with the
new bench, in the simulator and in sign-off's bench.

Derivative at three iterations
------------------------------

Sign-off's mutant check on ``kingsnake_hbe_i3`` (:doc:`derivative_front`)
left three survivors of its draw. We looked for the rule that each one breaks
in ``doc/interface.rst`` and ``doc/plan.rst``, and wrote a check for that
rule. None of the three changes an output that the interface gives a
meaning, so no run of the bench can fail on them, and all three rows stay in
``tb/pending`` with the test that now covers each.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Rule it breaks
     - Test
   * - 22
     - ``u_flags`` chip enable held at 1 on the macro pin
       (``hbe_sram_256x32.sv`` 22)
     - every ``u_flags`` write follows a read of its word since the last
       write (plan, Flag macro), and ``test_mode`` holds every SRAM enable
       low (interface, Shift mode)
     - the existing ``u_flags`` order check, and a new ``test_mode`` check
       on every macro with a bench run in shift mode
   * - 99
     - collect enable of iteration 1's forward buffer held at 1
       (``hbe_iteration.sv`` 425)
     - every register that holds per-pixel state loads at a fixed number of
       cycles after a step (plan, Steps and frames)
     - a new collect check on every iteration
   * - 107
     - result fields loaded in every cycle (``hbe_result_port.sv`` 39, drawn
       on ``res_confidence``)
     - none, since the fields have no meaning while ``res_valid`` is low
     - a proof that the mutant is equivalent under that rule

Mutant 22 makes the macro repeat its last access in every cycle that no client
asks for, because the arbiter keeps ``sram_write`` and ``sram_address`` between
grants. A repeated write carries the same word to the same address, since the
writer's word register changes only after its next read, and the read register
takes no repeated read. The order check therefore sees a second write to the
word just written, with no read in between. In shift mode the mutant lets
client requests through to the macro. The interface states nothing about the
block after shift mode short of a reset, and no result after a reset depends
on SRAM contents, so neither effect reaches an output that the bench may check.

Mutant 99 reloads the lane ``first_lane_3`` with ``first_w`` and ``first_q``
in every cycle. All three change together when the first pass finishes a
pixel and hold through steps without one, so each extra load writes the value
that the lane already holds. A reset between the finish and the collect lets
the mutant load a lane that the design leaves alone, but the next frame writes
every lane before its second pass reads it. We read this from the RTL and did
not prove it.

Mutant 107 differs from the design only in the fields while ``res_valid`` is
low. The fields drive only output ports.

Tests added
~~~~~~~~~~~

* ``test=shift`` in ``tb/kingsnake_hbe_tb.sv`` enters shift mode
  (``scan_en`` and ``test_mode`` high, lane 0 idle) for 64 cycles in a drain
  and for 40 cycles in the middle of a frame, each time straight into a reset
  of 8 cycles, and then checks the first word after the reset and two whole
  frames. No output is checked from the first edge in shift mode to the first
  edge in reset, and the through lanes only from two edges after that, because
  the scan chains run through every register. The bench class now drives
  ``scan_en`` and ``test_mode``, and both bench tops take them from it.
* ``hbe_test_mode_check`` in ``tb/hbe_macro_checks.sv``, bound to both SRAM
  wrappers, fails when a macro's ``ce_in`` is not 0 in a cycle with
  ``test_mode`` high. It reports how many client requests ``test_mode`` held
  off.
* ``hbe_collect_check``, bound to ``hbe_iteration``, fails when the forward
  buffer's ``collect`` input is high without an advance of the iteration three
  cycles before.
* ``tests/macro_checks/result_fields.mk`` proves the result port equal, from
  any start through a reset, to a copy whose field load condition is
  replaced, in ``res_valid``, ``res_error`` and ``result_last`` at every step
  and in the fields whenever ``res_valid`` is high.

The macro checks target now takes the level from its design file
(``MACRO_CHECKS_DESIGN``, ``design.json`` unless set), with its bench top and
defines, and runs ``test=shift`` after the numbered runs. The checks clear on
the reset of the bench top that the target names (``HBE_BENCH_TOP``). A run
now also fails when a collect check reports no collects or no ``test_mode``
check reports at all, and the shift run fails unless every macro saw shift
cycles and at least one request was held off. ``test=shift`` is not in the
design files, because sign-off allows at most 12 bench runs and cannot see the
SRAM enables.

Runs
~~~~

Each mutant was applied to a copy of the RTL in ``build/mutants_i3``, never to
``rtl/``::

  make -f tests/macro_checks/macro_checks.mk macro_checks MACRO_CHECKS_DESIGN=design_i3.json MACRO_CHECKS_RTL=COPY -j4
  make -f tests/macro_checks/result_fields.mk result-fields-proof RESULT_FIELDS_LOAD=CONDITION

.. list-table::
   :header-rows: 1

   * - Design files
     - Unknown start (13 runs)
     - Random start (13 runs)
     - First failing line
   * - RTL, three iterations
     - 13 pass
     - 13 pass
     -
   * - RTL, two iterations (``design.json``)
     - 13 pass
     - 13 pass
     -
   * - mutant 22
     - 13 fail
     - 13 fail
     - ``u_flags word 0 written without a read of it since the last write``
       (the word varies by run), and in the shift runs also ``macro chip enable 1 while test_mode is 1``
   * - mutant 99
     - 13 fail
     - 13 fail
     - ``forward buffer collects a lane without an advance three cycles
       before``
   * - mutant 107
     - 13 pass
     - 13 pass
     -

The 26 runs at three iterations took 134 s with four jobs and 234 s with
one, and at two iterations 87 s with four jobs. In the shift run at three iterations ``test_mode`` held off
client requests at eight of the ten macros (2 at ``u_flags``, 2 to 14 at the
others). ``u_row_a`` and ``u_row_b`` had none during the two windows, so the
check was not seen to hold off a request at the row store.

The proof with ``RESULT_FIELDS_LOAD=1'b1`` (mutant 107) passed by k-induction
at depth 4 in under a second. With ``RESULT_FIELDS_LOAD=!in_valid`` both the
base case and the induction failed on the field assertion.

A shift run at two iterations with a copy of ``tb/hbe_macro_checks.sv``
that lacks the collect bind, and another that lacks the ``test_mode`` binds,
each failed the report test (``checks missing or without work``). The test
that the shift run saw shift cycles at every macro and a request held off was
not seen to fail.

After the bench change we ran sign-off on both levels::

  signoff run signoff/kingsnake_hbe.toml --only design,bench --out build/signoff/i3_mutants_block
  signoff run signoff/kingsnake_hbe_i3.toml --only design,bench,mutants,coverage --out build/signoff/i3_mutants_check

The block passed 14 of 14 design items and 15 of 15 bench items. The
derivative passed design and bench, caught 29 of 30 and 18 of 20 mutants
with the same three survivors, and covered 100% of lines and 99.52% of
branches, as before the change.

Open
~~~~

* Sign-off's mutant check still reports 22, 99 and 107. The macro checks and
  the proof run outside it.
* Mutant 99's equivalence at the ports rests on reading the RTL. It was not
  proved.
* We did not run shift mode followed by functional mode without a reset,
  where the writes that mutant 22 lets through could reach results. The
  interface does not say that shift mode must end in a reset.
* The new ``test_mode`` check was not seen to hold off a request at
  ``u_row_a`` or ``u_row_b``.
