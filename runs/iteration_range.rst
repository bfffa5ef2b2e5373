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

   make -f tests/iterations/iterations.mk iterations ITERATIONS_DIR=build/iterations/sim
   $(SYNTHESIZE) build/iterations/synth_1 rtl/files.f ITERATIONS=1
   $(SYNTHESIZE) build/iterations/synth_3 rtl/files.f ITERATIONS=3
   $(SYNTHESIZE) build/iterations/synth_2 rtl/files.f
   python3 scripts/vt_share.py --depth 3 build/iterations/synth_K/kingsnake_hbe.v

The synthesis script takes parameters of the top after the file list. Without
one it gave a netlist that is the same byte for byte as the one of
``make synth`` (SHA-256 ``bbed56b4...``).

Testbench
---------

Every test of the block testbench ran at each size, with ``mixed`` at bench
seeds 1 and 2 and the other tests at the default seed of 1. The simulator runs
in four states from an unknown start (seed 1), with the four-state macro models
of ``tests/four_state`` and the kit's cell models for the clock gate. The table
is from a run of the make include at commit 4822ee0, where all 22 runs passed
in about 15 s with two jobs. The first run, at 71f4de2, had config at one
iteration as a listed miss (see below), and every other figure of the table is
the same in both runs.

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
     - pass, 1,371 results, 3,950 cycles
     - pass, 1,371 results, 4,500 cycles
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

Config at one iteration
~~~~~~~~~~~~~~~~~~~~~~~

The first run failed here::

   BENCH FAIL config cycle 526: missed 5 outstanding results

After its first frame the test writes the second register set and then waits
until exactly five results are still due, to start a frame that must keep the
first set. With a first frame of 17 x 8, all 136 results had left by cycle 526
at one iteration, when the writes end, so the wait found none due. The
interface leaves result latency unspecified, so neither the design nor the
model was at fault. The test assumed the latency of two or more iterations.

We made the first frame 32 x 8. A copy of the bench that prints the results
still due when the writes end (not committed) gave the counts below. The
deferred start now takes place at every size, and config passes at one, two
and three iterations.

.. list-table::
   :header-rows: 1

   * - First frame
     - 1 iteration
     - 2 iterations
     - 3 iterations
   * - 17 x 8
     - 0
     - 20
     - 41
   * - 24 x 8
     - 21
     - 48
     - 76
   * - 32 x 8
     - 45
     - 80
     - 116

At two iterations, the size that sign-off runs, config now takes 4,225
cycles instead of 3,505 in the simulator, and it passed in sign-off's bench
in Verilator (``signoff run ... --only design,bench,mutants,coverage`` at
a072b82). The make include lists no miss.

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
