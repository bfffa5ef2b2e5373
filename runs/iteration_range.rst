Iteration range
===============

The requirements accept 1 to 3 smoother iterations, and the block is built and
signed off at two. We ran the block testbench against the reference model at
one and three iterations and synthesized the whole block at both, to check the
function over the accepted range and to size it. No layout is made at 1 or 3
iterations in this release.

Setting the count
-----------------

The model package takes ``ITERATIONS`` from the define ``HBE_ITERATIONS``,
which is 2 when it is not set, and the testbench passes the model's count to the
design. One setting therefore sizes both, and the sign-off bench, which sets no
define, runs at two as before. The make include writes the define into a file
that is read ahead of the model. A module bound into the design prints the count
of the design and of the model, and a run passes only when both match the size
that was asked for.

Commands
--------

.. code-block:: sh

   make -f tests/iterations/iterations.mk iterations \
       ITERATIONS_DIR=/var/cache/kingsnake_hbe/iterations/sim
   $(SYNTHESIZE) /var/cache/kingsnake_hbe/iterations/synth_1 rtl/files.f ITERATIONS=1
   $(SYNTHESIZE) /var/cache/kingsnake_hbe/iterations/synth_3 rtl/files.f ITERATIONS=3
   $(SYNTHESIZE) /var/cache/kingsnake_hbe/iterations/synth_2 rtl/files.f
   python3 scripts/vt_share.py --depth 3 /var/cache/kingsnake_hbe/iterations/synth_K/kingsnake_hbe.v

The synthesis script takes parameters of the top after the file list. Without
one it gave a netlist that is the same byte for byte as the one of
``make synth`` (SHA-256 ``bbed56b4...``).

Testbench
---------

Every test of the block testbench ran at each size, with ``mixed`` at bench
seeds 1 and 2 and the other tests at the default seed of 1. The simulator runs
in four states from an unknown start (seed 1), with the four-state macro models
of ``tests/four_state`` and the kit's cell models for the clock gate. The 22
runs took 31 s in one job.

.. list-table::
   :header-rows: 1

   * - Test
     - 1 iteration
     - 3 iterations
   * - workload
     - pass, 48,000 results, 108,214 cycles
     - pass, 48,000 results, 116,228 cycles
   * - narrow
     - pass, 3,117 results, 7,049 cycles
     - pass, 3,117 results, 7,450 cycles
   * - gaps
     - pass, 3,668 results, 50,201 cycles
     - pass, 3,302 results, 39,369 cycles
   * - config
     - **fail** at cycle 526 (listed miss)
     - pass, 1,131 results, 3,720 cycles
   * - errors
     - pass, 147,736 results, 308,359 cycles
     - pass, 147,736 results, 316,689 cycles
   * - reset
     - pass, 131,619 results, 264,451 cycles
     - pass, 131,506 results, 264,711 cycles
   * - edges
     - pass, 2,709 results, 6,739 cycles
     - pass, 2,709 results, 7,347 cycles
   * - drain_start
     - pass, 43,088 results, 106,232 cycles
     - pass, 43,088 results, 114,300 cycles
   * - phases
     - pass, 5,016 results, 12,239 cycles
     - pass, 5,016 results, 13,512 cycles
   * - mixed, seed 1
     - pass, 6,955 results, 20,651 cycles
     - pass, 4,812 results, 16,430 cycles
   * - mixed, seed 2
     - pass, 7,162 results, 19,599 cycles
     - pass, 4,311 results, 16,005 cycles

The workload run measured 2.000 cycles a pixel at both sizes. The bench's
random choices depend on when results leave, so gaps, reset and mixed send
different frames at each size.

The checks were seen to fail on bad inputs. With the design held at two and the
model at three, edges failed at cycle 456 on the first result (column 0 where
the model expects column 20). With the define file left out, a run at three
failed the count check (design 2, model 2).

Miss: config at one iteration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   BENCH FAIL config cycle 526: missed 5 outstanding results

Test ``config``, bench seed 1, simulator seed 1. After the first frame
(17 x 8, 136 results) the test writes the second register set and then waits
until exactly five results are still due, to start a frame that must keep the
first set. At one iteration all 136 results have left by cycle 526, when the
writes end, so the wait finds none due. At the same cycle 20 results are still
due at two iterations and 41 at three (from a copy of the bench that prints the
count, not committed). The interface leaves result latency unspecified, so
neither the design nor the model is at fault. The test's set-up assumes the
latency of two or more iterations.

A copy of the bench without that deferred start (not committed) passed the rest
of ``config`` at one iteration (995 results, 2,902 cycles). Deferred starts were
counted at one iteration in every other test, but we did not check whether any
of them held back a shadow set that differed from the active one, which is what
the missed step checks. The fix belongs to the test (a first frame whose
results are still due when the writes end), and the run stays in the target as
a listed miss until then.

Synthesis
---------

Whole block, SS Liberty, 888 ps, four threads. Cells and area include the
macros. The slack is the synthesis tool's own estimate of the layout and is no
timing result.

.. list-table::
   :header-rows: 1

   * - Iterations
     - Cells
     - Registers
     - Area (um2)
     - Standard-cell area (um2)
     - Macros (256x256 + 256x32)
     - Estimated slack (ps)
     - SLVT share
     - Time (s)
   * - 1
     - 29,575
     - 8,289
     - 18,705
     - 4,602
     - 6 (5 + 1)
     - +8
     - 6.6%
     - 4.2
   * - 2
     - 40,732
     - 11,330
     - 26,021
     - 6,414
     - 8 (7 + 1)
     - +7
     - 8.8%
     - 8.3
   * - 3
     - 52,963
     - 14,368
     - 33,335
     - 8,224
     - 10 (9 + 1)
     - +1
     - 9.6%
     - 6.3

The self-check of synthesis proved every run. The second iteration adds 11,157
cells and the third 12,231, each with about 3,040 registers, 7,300 um2 and two
256x256 macros. The estimates of :doc:`iteration_count` were 29,500 and 51,700
cells. At three iterations the latest path is inside the third iteration's first
pass and the estimate leaves 1 ps.

Not run
-------

* Layout, equivalence, gate-level simulation and sign-off at 1 or 3 iterations.
  Timing at those sizes is the synthesis estimate only.
* The block testbench in Verilator at 1 or 3 iterations. Only a lint of the
  bench at three, for errors alone, passed there.
* The unit benches at 1 or 3 iterations.
