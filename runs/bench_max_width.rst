Maximum width in the model and bench
====================================

The derivative ``kingsnake_hbe_w512`` is the block with a maximum row of 512
columns. ``WIDTH`` takes 16 to 512, resets to 512, and a larger value is
clamped to 512 and sets ``res_error``. The model and the block's bench class
therefore take the maximum width from a define, as they take the iteration
count.

* The model package sets ``MAX_WIDTH`` from ``HBE_MAX_WIDTH``, 2000 when the
  define is not given. It is the reset value of ``WIDTH`` and the top of its
  range.
* The bench class uses ``MAX_WIDTH`` where it wrote 2000: the workload and
  drain_start register sets, the check that the clamped width is active in
  errors, and the in-range write at the top in errors.
* A new test, ``widths``, sends frames at the maximum width and 1, 8, 31 and 32
  columns below it, then writes one above the maximum, 2000 and five values
  whose low bits alone look in range or too small (2047, 0x0800,
  0x8000 | maximum, maximum + 512, 0xffff). Each write must be clamped and
  raise ``res_error`` until ``ERROR_CLEAR``, and a frame after four of them
  shows the clamped width in use. Its frames take coefficients from 100 to
  900 (see Flat rows below). The block's design file does not run it.
* ``tb/kingsnake_hbe_w512_tb.sv`` is a thin top that reads the class and
  instantiates ``kingsnake_hbe_w512``. It fails at once when the model's
  maximum is not 512.

Same stimulus at 2000 columns
-----------------------------

The mutant draw follows the RTL's text, so the block's survivors after the
RTL change can only be compared if the bench at 2000 columns still drives
exactly what release 2.0's bench drove. We showed that on release 2.0's RTL.
Sign-off's bench check ran from one copy of commit fb02688, first with its own
model and class, then with the two files of this change copied over them, so
that paths and line numbers in the transcripts are the same.

.. code-block:: sh

   root=$PWD
   git archive fb02688 | tar -x -C build/w5/release_2_0
   cd build/w5/release_2_0
   signoff run signoff/kingsnake_hbe.toml --only bench -j 4 --out ../out_2_0_block
   signoff run signoff/kingsnake_hbe_i3.toml --only bench -j 4 --out ../out_2_0_i3
   cp $root/model/hbe_model.sv model/
   cp $root/tb/kingsnake_hbe_tb.sv tb/
   signoff run signoff/kingsnake_hbe.toml --only bench -j 4 --out ../out_new_block
   signoff run signoff/kingsnake_hbe_i3.toml --only bench -j 4 --out ../out_new_i3

All four runs passed their 15 items with ``bench_cycles_per_pixel=2``. We
compared each of the 24 transcript pairs with ``diff``. The only lines that
differ are the simulator's wall-clock and CPU times at the end, for example::

   < - Verilator: $finish at 100us; walltime 2.035 s; speed 48.987 us/s
   > - Verilator: $finish at 100us; walltime 1.932 s; speed 51.621 us/s

With the wall-clock part cut and the CPU line left out, all 24 pairs are equal
line for line, figures and outcome counts included. The workload at two
iterations reads the same in both::

   FIGURE cycles_per_pixel 2.000
   run workload: 3 frames, 48000 results checked, 112221 cycles
     WORD_NONE 64163
     WORD_WRITE 58

The transcripts hold counts and not the stimulus itself, so we also built a
scratch top in the build folder: the bench top with a 64-bit FNV-style digest
of every sampled input and output at each rising edge, printed at the end.
It ran the 12 runs and ``+test=shift`` with release 2.0's class and with this
one, at two and at three iterations. All 26 digests are equal (workload at
two iterations ``61c2da7451e95101`` over 112,221 edges in both).

.. list-table:: Runs on release 2.0's RTL, release 2.0's class and this one
   :header-rows: 1

   * - Run
     - Two iterations, 2.0 / new
     - Three iterations, 2.0 / new
   * - workload
     - 48,000 results, 112,221 cycles, both
     - 48,000 results, 116,228 cycles, both
   * - narrow
     - 3,117 results, 7,248 cycles, both
     - 3,117 results, 7,450 cycles, both
   * - gaps
     - 2,846 results, 36,660 cycles, both
     - 3,302 results, 39,369 cycles, both
   * - config
     - 1,371 results, 4,225 cycles, both
     - 1,371 results, 4,500 cycles, both
   * - errors
     - 147,736 results, 312,524 cycles, both
     - 147,736 results, 316,689 cycles, both
   * - reset, random start
     - 131,559 results, 264,596 cycles, both
     - 131,506 results, 264,711 cycles, both
   * - edges
     - 2,709 results, 7,038 cycles, both
     - 2,709 results, 7,347 cycles, both
   * - drain_start
     - 43,088 results, 110,244 cycles, both
     - 43,088 results, 114,300 cycles, both
   * - phases
     - 5,016 results, 12,872 cycles, both
     - 5,016 results, 13,512 cycles, both
   * - mixed, seed 1
     - 5,071 results, 13,499 cycles, both
     - 4,672 results, 11,878 cycles, both
   * - mixed, seed 2
     - 7,356 results, 21,226 cycles, both
     - 8,227 results, 23,362 cycles, both
   * - narrow, zero start
     - 3,117 results, 7,248 cycles, both
     - 3,117 results, 7,450 cycles, both

The new ``widths`` test also passed at 2000 columns on release 2.0's RTL
(widths 2000, 1999, 1992, 1969 and 1968, 514,410 cycles, about 12 s). It is
too long for the block's bench budget and is not in its design file.

These figures are from the class of this commit. The class was compared
again after each later change to it, with the same result.

Flat rows
---------

The first form of ``widths`` used the bench's usual random register sets, in
which a sixth of the table coefficients are 1023. A step with a = 1023 and
``|p - x| < 512`` gives exactly p, so such a set can turn a row of one
iteration into a single value. The 504-column frame did that in iteration 2,
and the held words of the vertical state then all held the same values.

It came to light on an RTL copy with the refill word of the vertical pass
compared on 6 bits instead of 7 (``REFILL_BITS = ADDRESS_BITS`` in
``hbe_iteration.sv``). At a last word of 62 (504 columns) that copy refills
word 0 where word 1 of the next row is due. A probe in the copy showed the
wrong read in every row, yet all 12 runs passed. ``widths`` now loads sets
with every coefficient and the override drawn from 100 to 900, and the same
copy fails::

   BENCH FAIL widths cycle 49186: result mismatch, expected frame 3 row 1
   column 8: index 64 confidence 131 flag 0 first 0, got column 8: index 39
   confidence 184 flag 0 first 0

Frame 3 is the 504-column frame. At 512 and 511 the last word is 63, where
both compares give the same word modulo 64, so 504 is the only width of the
run that tells the two apart. The other tests keep their random sets, since
their stimulus at 2000 columns must stay as it was, and they can flatten
rows in the same way.

The derivative's bench
----------------------

On the derivative's RTL at 706b1e8, from the checkout::

   signoff run signoff/kingsnake_hbe_w512.toml --only design,bench,coverage -j 4 --out build/sig_w512_bench

   PASS  design       14 of 14 items passed, 8 s
   PASS  coverage     3 of 3 items passed, 57 s
   PASS  bench        15 of 15 items passed, 58 s
   figures: bench_cycles_per_pixel=2

Lines are covered at 100% (896 of 896) and branches at 99.77% (426 of
427). The branch left is the saturation of the rounded confidence in
``hbe_normalizer.sv`` line 115, which no input reaches (see Mutants).

.. list-table:: Runs of ``design_w512.json`` at 706b1e8
   :header-rows: 1

   * - Run
     - Frames
     - Results
     - Cycles
     - Time (s)
   * - workload
     - 3
     - 12,288
     - 28,893
     - 0.6
   * - narrow
     - 12
     - 3,117
     - 7,248
     - 0.1
   * - gaps
     - 8
     - 2,846
     - 36,660
     - 0.6
   * - config
     - 7
     - 1,371
     - 4,225
     - 0.1
   * - errors
     - 7
     - 135,832
     - 276,812
     - 4.9
   * - reset, random start
     - 6
     - 131,559
     - 264,596
     - 4.8
   * - edges
     - 16
     - 2,709
     - 7,038
     - 0.2
   * - drain_start
     - 68
     - 19,280
     - 50,724
     - 0.9
   * - phases
     - 38
     - 5,016
     - 12,872
     - 0.3
   * - mixed, seed 1
     - 16
     - 5,071
     - 13,499
     - 0.2
   * - widths
     - 10
     - 46,871
     - 130,528
     - 2.5
   * - narrow, zero start
     - 12
     - 3,117
     - 7,248
     - 0.1

The workload measured ``FIGURE cycles_per_pixel 2.000`` on three 512 x 8
frames. Times are the simulator's wall clock for the run alone. The
``widths`` run ends with::

   run widths: 10 frames, 46871 results checked, 130528 cycles
     WORD_WRITE_CLAMPED 7
     WORD_ERROR_CLEAR 7
     WORD_FRAME_START_APPLIED 9
     WORD_FRAME_START_DEFERRED 1

The same command with ``signoff/kingsnake_hbe.toml`` passed design, bench
and coverage on the new RTL (100% of lines, 418 of 419 branches, the same
normalizer branch left), and ``signoff/kingsnake_hbe_i3.toml`` passed design
and bench.

Built without ``HBE_MAX_WIDTH``, the derivative's top stops at once::

   BENCH FAIL narrow cycle 0: the model's widest row is 2000 columns, the design's 512

Failures on bad RTL copies
--------------------------

Each copy below is the derivative's RTL at 3507f3d with one change, run
with sign-off's bench check and the twelve runs of ``design_w512.json``
(``signoff run signoff/kingsnake_hbe_w512.toml --only bench -j 4``). The RTL
at 706b1e8 differs from 3507f3d only in white space.

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs failed
     - First failure of widths
   * - none
     - none
     - passes, 46,871 results, 130,528 cycles
   * - released end-word offsets on both macros (W1 and W2)
     - workload, widths, errors, drain_start
     - frame 0 (512 columns), row 0, column 0
   * - released offset on the vertical macro only (W1)
     - workload, widths, errors, drain_start
     - frame 0, row 1, column 0
   * - released offset on the code macro only (W2)
     - workload, widths, errors, drain_start
     - frame 0, row 0, column 0
   * - offset 0 at every width
     - widths and seven others
     - frame 4 (481 columns), row 1, column 0
   * - refill compare on 6 bits
     - widths
     - frame 3 (504 columns), row 1, column 8
   * - WIDTH clamped at 2000
     - widths, errors
     - res_error 0 after the write of 513

With the clamp at 2000, ``widths`` fails at the write of 513
(``res_error 0, model has been 1 for 8 cycles``) and errors stops when
the write of 0x0800 gives a 2000-column frame.

Mutants
-------

Sign-off's mutant check ran on the new RTL for both levels, each with its own
``--out`` folder and four cores::

   signoff run signoff/kingsnake_hbe_w512.toml --only mutants -j 4 --out build/sig_w512_mutants
   signoff run signoff/kingsnake_hbe.toml --only mutants -j 4 --out build/sig_block_mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - kingsnake_hbe_w512
     - kingsnake_hbe
   * - all modules
     - 29 of 30 caught, 1 proved equivalent
     - 30 of 30 caught, 1 proved equivalent
   * - control logic
     - 17 of 20 caught
     - 19 of 20 caught, 4 proved equivalent
   * - check
     - pass, 342 s
     - pass, 283 s

The draw follows the RTL's text, so the block's draw on the new RTL is not
the one of release 2.0. Its one survivor is again the hold of ``read_busy``
in the halo detector (mutant 104, now ``hbe_halo_detector.sv`` line 232),
which ``tb/pending`` already lists.

The derivative's four survivors, with the reasons read from the RTL:

* 19, bit 3 of the saturated confidence inverted (247 for 255,
  ``hbe_normalizer.sv`` line 115). The branch needs q of 65,408 or more.
  Every q is at most 255 << 8 = 65,280, and a pass step gives a value
  between x and p, so no input reaches it. The periphery unit bench drives
  the normalizer directly with q near 65,535, and it failed on this mutant
  in release 2.0. ``hbe_normalizer.sv`` has not changed since, and that
  bench was not run again here.
* 95, the collect enable of iteration 1's forward buffer held at 1
  (``hbe_iteration.sv`` line 434). The lane that it reloads changes in the
  same cycle as the first pass's w and q, and all three hold through steps
  without a pixel, so an extra load writes the value the lane already holds.
  The bench may not reach inside the design, but the collect check of
  ``tb/hbe_macro_checks.sv`` does: on an RTL copy with this change made by
  hand in iteration 1, ``make -j4 -f tests/macro_checks/macro_checks.mk
  macro_checks MACRO_CHECKS_DESIGN=design_w512.json
  MACRO_CHECKS_RTL=COPY`` failed all 26 runs (``forward buffer collects a
  lane without an advance three cycles before``).
* 101, the result fields loading in every cycle (``hbe_result_port.sv``
  line 39). The fields then change only while ``res_valid`` is low, where the
  interface gives them no meaning. ``make -f tests/macro_checks/result_fields.mk
  result-fields-proof`` passed again on this RTL (proof by k-induction).
* 109, the load of ``first_slot_1`` in iteration 1 taken in every cycle
  (``hbe_iteration.sv`` line 126). The register is read only one cycle after
  an advance, into ``first_slot_2``, and it holds the same value then in both
  designs. After an advance without a pixel it passes another slot on, but
  ``first_slot_2`` and ``first_lane_3`` go only to the store and collect of
  the forward buffer, which ``first_valid_2`` and ``first_valid_3`` hold off
  for such steps. This is read from the RTL and not proved. The same change
  made by hand in iteration 1 passed all 12 runs of the bench in the
  simulator and all 26 runs of the macro-pin checks.

None of them changes a port in a way that the interface lets a bench check,
so no test was added for them.

Not run here: the gate-level bench, the macro-pin checks and the four-state
run of the derivative.
