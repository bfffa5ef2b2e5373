ECO1 checks: SRAM chip enables held low in reset
================================================

Engineering notes on the test side of ECO1 (``eco/eco1_rtl.patch``: every
SRAM chip enable is ``enable & ~test_mode & rst_n``, so that no SRAM takes a
clock edge or an access from the first cycle in which ``rst_n`` is low). The
test changes are the patch ``eco/eco1_tests.patch``, which ``make eco-src``
applies after the RTL patch to the copy under ``build/eco1/src`` and
``build/kingsnake_hbe_i3/eco1/src``; release 1.2's own files do not change.
Runs from 2026-12-24 on the tree of 53309b0 with the changes below, not
committed.

What changed
------------

``eco/eco1_tests.patch``

* ``tb/hbe_macro_clock_check.sv``: every cycle is judged. Release 1.2's
  exemption of the one cycle after shift mode is gone, and so is its count.
  In a cycle in which ``rst_n`` is low the chip enable must be 0 and the macro
  clock must take no edge, as in shift mode. The rule, as the check's comment
  states it: a cycle ends at a rising ``clk`` edge and owns the macro edge at
  that edge, because the gate latches its enable while ``clk`` is low before
  it; the cycle is sampled an eighth of a period before its closing edge (the
  check's existing sample point) and is in reset when ``rst_n`` is not 1
  there, which is the ``rst_n`` that the closing edge samples. The check arms
  when the bench drives ``rst_n`` (time 0 in both locked benches), no longer
  at the first reset release. The first sample point needs two rising edges
  to measure the period, so the first three cycles are judged at their
  closing free edge instead: ``rst_n`` must be low there, the chip enable 0,
  and the macro clock may neither rise nor be unknown. The end report is now
  ``N cycles checked, M edges, R cycles with rst_n low, S cycles in shift
  mode``; the make files' patterns still match it.
* ``tests/four_state/four_state_tb.sv``: a check bound to each SRAM macro
  fails on a macro clock that is not 0 (an edge or unknown) or a chip enable
  that is not 0, from the first cycle of the power-up reset (``rst_n`` low
  from time 0) until ``rst_n`` rises. The clock and the chip enable are judged
  at every change after time 0, and the chip enable again at each closing
  edge. Each macro counts itself, and the bench fails unless all 8 (block) or
  10 (derivative) were judged.

Make files, each only with a variable whose default is the old value
(``make -n`` of the old and new file gives the same commands for
``macro-checks-unknown-6``, ``iterations-3-reset``, ``four_state`` and
``netlist-clock-config``):

* ``tests/macro_checks/netlist_clock.mk`` and
  ``tests/macro_checks/macro_checks.mk``: ``CLOCK_CHECK ?=
  tb/hbe_macro_clock_check.sv``.
* ``tests/four_state/four_state.mk``: ``FOUR_STATE_BENCH``, by default the
  bench next to the make file, so that ``make -f
  build/eco1/src/tests/four_state/four_state.mk`` runs the patched bench.
* ``tests/iterations/iterations.mk``: ``ITERATIONS_DESIGN ?= design.json``.
* ``tests/chain/chain.mk``: unchanged. It already takes ``DESIGN_JSON`` and
  does not name ``rtl/``.

New: ``tests/eco/eco1.mk``, with its own patched copy in
``build/eco1_tests/src``:

* ``eco1-mutant``: the planted failure (below); fails unless the mutant is
  caught.
* ``eco1-four-state``: the patched four-state bench on each level's release
  1.2 RTL, which must fail, and on its ECO1 RTL, which must pass, from the
  unknown start and random starts 1 to 3 (16 targets, ``-j4`` allowed).

Before and after
----------------

All with the patched checks. "Rel 1.2" is release 1.2's RTL (``design.json``,
``design_i3.json``) or its routed netlists in
``/var/cache/kingsnake_hbe/rel12b``; "ECO1" is the patched RTL
(``design_eco1.json``, ``design_i3_eco1.json``). Block / derivative.

============================================ ================================ ==========================
Check                                        Rel 1.2                          ECO1 RTL
============================================ ================================ ==========================
SRAM clock check, routed netlist, config,    FAIL / FAIL (32 / 40 lines)      not run (no ECO netlist)
shift, workload                              FAIL / FAIL (36 / 51 lines)
                                             FAIL / FAIL (32 / 40 lines)
Macro-pin checks on RTL with the clock       FAIL 26 of 26 / FAIL 26 of 26    PASS 26 of 26 / 26 of 26
check (12 runs and shift, two starts)
Planted mutant (reset term removed), run 6   mutant FAIL (38 lines); release  PASS
``+test=reset`` from an unknown start        1.2's own check passes it
Four-state bench, unknown and 3 random       FAIL 4 of 4 / FAIL 4 of 4        PASS 4 of 4 / 4 of 4
starts
``four_state.mk`` of the patched copy        not run                          PASS 4 of 4 / 4 of 4
Locked bench at 1, 2, 3 iterations (block    not rerun                        PASS 33 of 33
bench, 11 tests each)
Chain check, 5 random starts                 not rerun                        PASS 5 of 5 / 5 of 5
============================================ ================================ ==========================

Commands and deciding lines
---------------------------

SRAM clock check on release 1.2's routed netlists::

  make -f tests/macro_checks/netlist_clock.mk netlist_clock NETLIST_CLOCK_DESIGN=design.json \
      NETLIST=/var/cache/kingsnake_hbe/rel12b/flow/results/asap7/kingsnake_hbe/base/6_final.v \
      NETLIST_CLOCK_DIR=build/eco1_tests/netlist_clock_rel12_block CLOCK_CHECK=build/eco1_tests/src/tb/hbe_macro_clock_check.sv
  make -f tests/macro_checks/netlist_clock.mk netlist_clock NETLIST_CLOCK_DESIGN=design_i3.json \
      NETLIST=/var/cache/kingsnake_hbe/rel12b/kingsnake_hbe_i3/flow/results/asap7/kingsnake_hbe_i3/base/6_final.v \
      NETLIST_CLOCK_DIR=build/eco1_tests/netlist_clock_rel12_i3 CLOCK_CHECK=build/eco1_tests/src/tb/hbe_macro_clock_check.sv

Every run of both levels fails in the power-up reset, at each macro, in the
first two cycles::

  ERROR: .../hbe_macro_clock_check.sv:87: macro chip enable x in a cycle with rst_n low, before the first sample point
         Time: 444  Scope: kingsnake_hbe_tb.dut.u_detector.u_flags.u_macro.u_clock_check
  ERROR: .../hbe_macro_clock_check.sv:75: macro clock x after the bench drove rst_n
         Time: 444  Scope: kingsnake_hbe_tb.dut.u_row_store.u_row_a.u_macro.u_clock_check
  netlist clock check, run config: FAIL, exit 1 (32 failure lines)

The shift runs also fail in the cycle after shift mode, the one release 1.2's
check left out, with the scan content as chip enable (block, 4 such lines)::

  ERROR: .../hbe_macro_clock_check.sv:99: macro clock took 1 edges with chip enable 1 in a cycle with rst_n low
         Time: 902541  Scope: kingsnake_hbe_tb.dut.u_detector.u_flags.u_macro.u_clock_check

and in the derivative (9 lines with chip enable 1, one with x), among them
the macro of ``runs/netlist_clock_shift.rst``::

  ERROR: .../hbe_macro_clock_check.sv:75: macro clock x after the bench drove rst_n
         Time: 966588  Scope: ...u_hbe.u_smoother.g_iteration[2].u_iteration.u_vertical.u_macro.u_clock_check
  ERROR: .../hbe_macro_clock_check.sv:99: macro clock took 1 edges with chip enable x in a cycle with rst_n low
         Time: 967365  Scope: ...u_hbe.u_smoother.g_iteration[2].u_iteration.u_vertical.u_macro.u_clock_check

Each run otherwise ends in ``BENCH PASS`` and reports every macro (block
config: ``4223 cycles checked, 543 edges, 7 cycles with rst_n low``).

Macro-pin checks with the clock check, on the RTL (the clock check is part of
``macro_checks.mk``, so it does run on RTL)::

  make -j4 -f tests/macro_checks/macro_checks.mk macro_checks MACRO_CHECKS_DESIGN=design_eco1.json \
      MACRO_CHECKS_DIR=build/eco1_tests/macro_checks_block CLOCK_CHECK=build/eco1/src/tb/hbe_macro_clock_check.sv
  make -j4 -f tests/macro_checks/macro_checks.mk macro_checks MACRO_CHECKS_DESIGN=design_i3_eco1.json \
      MACRO_CHECKS_DIR=build/eco1_tests/macro_checks_i3 CLOCK_CHECK=build/kingsnake_hbe_i3/eco1/src/tb/hbe_macro_clock_check.sv

26 PASS lines per level, for example::

  macro checks unknown start, run 6 (+test=reset +verilator+rand+reset+2): PASS, run reset: 6 frames, 131559 results checked, 264596 cycles
  MACRO CHECK clock kingsnake_hbe_tb.dut.u_row_store.u_row_a.u_macro.u_clock_check: 264594 cycles checked, 24716 edges, 44 cycles with rst_n low, 0 cycles in shift mode
  macro checks unknown start, run shift (+test=shift): PASS, run shift: 5 frames, 690 results checked, 2644 cycles
  MACRO CHECK clock kingsnake_hbe_i3_tb.dut.u_hbe.u_row_store.u_row_a.u_macro.u_clock_check: 2642 cycles checked, 185 edges, 23 cycles with rst_n low, 104 cycles in shift mode

The 44 cycles with ``rst_n`` low are the reset run's five resets (7 + 8 + 8 +
8 + 13 rising edges with ``rst_n`` low, counted by a probe in the bench top).
The same runs with ``MACRO_CHECKS_DESIGN=design.json`` and ``design_i3.json``
(``make -k -j4 ... macro-checks-runs``) fail all 26 of each level in the
power-up reset. Beyond it, an access in a later reset fails in run 6
(``+test=reset``: 6 lines block, 3 derivative) and the mixed runs 10 and 11
(block 4 and 1 lines, derivative 6 and 0), from both starts. The RTL's shift
run adds none: without scan chains the enables keep their functional values
through shift mode.

Planted mutant::

  make -f tests/eco/eco1.mk eco1-mutant

It copies the patched RTL, removes ``& rst_n`` from the chip enable of both
wrappers (exactly two lines, checked), and runs the locked block bench's
reset test (run 6, found by its ``+test=reset`` in the design file) with the
macro-pin and clock checks from an unknown start, on the unmutated and on the
mutated copy::

  macro checks unknown start, run 6 (+test=reset +verilator+rand+reset+2): PASS, run reset: 6 frames, 131559 results checked, 264596 cycles
  ERROR: .../hbe_macro_clock_check.sv:99: macro clock took 1 edges with chip enable 1 in a cycle with rst_n low
         Time: 426573  Scope: kingsnake_hbe_tb.dut.u_smoother.u_row_codes.u_macro.u_clock_check
  eco1 mutant: PASS, killed by the SRAM clock check in run 6 (+test=reset) from an unknown start: 38 failure lines, 6 with chip enable 1 in a cycle with rst_n low
  eco1 mutant: for reference, release 1.2's SRAM clock check passes the mutant

The bench itself prints ``BENCH PASS`` on the mutant. From an unknown start
the power-up reset gives the mutant unknown enables (32 of the 38 lines), so
the target decides on the lines with chip enable 1, which only a reset after
power-up gives. The first is the reset in mid-row of the reset test:
``rst_n`` falls at 425.574 ns, the first cycle in reset closes at 425.796 ns
and is judged at the next sample point, 426.573 ns, where ``u_row_codes``
took an edge with its enable set. The other five come from the resets at
769.230 ns and 1476.078 ns (in the drain, and right after a last pixel). The
run that catches it is therefore the macro-pin run of the locked bench's
reset test; the mixed runs catch it too, by the release 1.2 RTL runs above.
The target fails if the mutant passes or fails without such a line. Checked
by running it with release 1.2's check in place of the patched one
(``ECO1_CLOCK_CHECK=tb/hbe_macro_clock_check.sv ECO1_TESTS=build/eco1_tests/negative``):
the unmutated RTL passes, and the target stops with ``eco1 mutant: FAIL, the
mutant passes the patched SRAM clock check`` and make's exit 2. (The message
names the patched check because it names the check the target was given.)

Four-state bench::

  make -k -j4 -f tests/eco/eco1.mk eco1-four-state

  eco1 four-state block_rel12 start unknown: fail as expected, 48 failure lines, 8 macros judged in the power-up reset
  eco1 four-state block_rel12 start 1: fail as expected, 6 failure lines, 8 macros judged in the power-up reset
  eco1 four-state block_eco1 start unknown: pass as expected, 0 failure lines, 8 macros judged in the power-up reset
  eco1 four-state i3_rel12 start unknown: fail as expected, 60 failure lines, 10 macros judged in the power-up reset
  eco1 four-state i3_eco1 start 3: pass as expected, 0 failure lines, 10 macros judged in the power-up reset

with lines such as::

  ERROR: .../tests/four_state/four_state_tb.sv:157: SRAM chip enable x in the power-up reset, cycle 1
         Time: 444  Scope: kingsnake_hbe_four_state_tb.dut.u_row_store.u_row_a.u_macro.u_four_state_check.fault
  ERROR: .../tests/four_state/four_state_tb.sv:157: SRAM macro clock 1 in the power-up reset, cycle 1
         Time: 444  Scope: kingsnake_hbe_four_state_tb.dut.u_smoother.g_iteration[0].u_iteration.u_forward.u_macro.u_four_state_check.fault

Release 1.2 fails from all four starts of both levels: from the unknown start
with unknown enables and clocks in cycles 1 and 2, from the random starts
with enables at 1 and clock edges in cycles 1 and 2 (2 to 19 lines). The ECO
passes all 16 runs, each macro judged in the 8 cycles of the power-up reset.
The same bench through the patched copy's own make file::

  make -f build/eco1/src/tests/four_state/four_state.mk four_state DESIGN_JSON=design_eco1.json FOUR_STATE=build/eco1_tests/four_state_mk_block
  make -f build/kingsnake_hbe_i3/eco1/src/tests/four_state/four_state.mk four_state DESIGN_JSON=design_i3_eco1.json FOUR_STATE=build/eco1_tests/four_state_mk_i3

  FOUR-STATE PASS after 2081 cycles        (4 runs each level, every macro judged)

An earlier form of the four-state check judged changes at time 0 as well; in
the random starts the simulator's start settling then raised faults without
printing a line (9 faults, 6 lines). Changes at time 0 are now left to the
first closing edge, and faults and lines agree in every run.

Locked bench at 1, 2 and 3 iterations on the ECO RTL::

  make -j4 -f tests/iterations/iterations.mk iterations-runs ITERATIONS_DESIGN=design_eco1.json \
      ITERATION_COUNTS="1 2 3" ITERATIONS_DIR=build/eco1_tests/iterations

  iterations 1 reset: PASS (run reset: 6 frames, 131619 results checked, 264451 cycles)
  iterations 2 reset: PASS (run reset: 6 frames, 131559 results checked, 264596 cycles)
  iterations 3 reset: PASS (run reset: 6 frames, 131506 results checked, 264711 cycles)

33 of 33 PASS (11 tests at each count).

Chain check::

  make -f tests/chain/chain.mk chain DESIGN_JSON=design_eco1.json CHAIN=build/eco1_tests/chain_block
  make -f tests/chain/chain.mk chain DESIGN_JSON=design_i3_eco1.json CHAIN=build/eco1_tests/chain_i3

  CHAIN PASS after 844 cycles ... CHAIN PASS after 918 cycles   (block, seeds 1 to 5)
  CHAIN PASS after 897 cycles ... CHAIN PASS after 973 cycles   (derivative, seeds 1 to 5)

For the ECO netlists
--------------------

The ECO flow writes the ECO's netlist as ``$(ECO_WORK)/results/6_final.v``
(``flow/eco1_finish.tcl``, at the time of writing). After ``make eco-src``
for the level::

  make -f tests/macro_checks/netlist_clock.mk netlist_clock NETLIST_CLOCK_DESIGN=design_eco1.json \
      NETLIST=build/eco1/results/6_final.v CLOCK_CHECK=build/eco1/src/tb/hbe_macro_clock_check.sv \
      NETLIST_CLOCK_DIR=build/eco1/netlist_clock
  make -f tests/macro_checks/netlist_clock.mk netlist_clock NETLIST_CLOCK_DESIGN=design_i3_eco1.json \
      NETLIST=build/kingsnake_hbe_i3/eco1/results/6_final.v CLOCK_CHECK=build/kingsnake_hbe_i3/eco1/src/tb/hbe_macro_clock_check.sv \
      NETLIST_CLOCK_DIR=build/kingsnake_hbe_i3/eco1/netlist_clock

The Makefile's own ``netlist-clock``, ``four-state`` and ``macro-checks``
targets still call the release files: with ``ECO_NAME=eco1`` they need
``CLOCK_CHECK=$(ECO_SRC)/tb/hbe_macro_clock_check.sv`` (and ``NETLIST``), and
``FOUR_STATE_BENCH=$(ECO_SRC)/tests/four_state/four_state_tb.sv`` or the
copy's ``four_state.mk``, to run the ECO's checks.

Not run, and limits
-------------------

* The patched SRAM clock check on the ECO netlists: no ECO netlist existed when
  this record was written. It ran later with the commands above
  (``runs/release_1_3.rst``). No quick synthesized netlist of the
  ECO was made here either, so the netlist form of the check (scan content
  in the cycle after shift mode) has been seen failing on release 1.2 only,
  never passing on the ECO.
* ``signoff run ... --only lock,design,bench`` on the ECO configurations,
  which ran with the release (``runs/release_1_3.rst``).
* The release 1.2 column of the iterations and chain rows: not rerun, since
  neither check changed; they passed at release 1.2.
* The check now assumes a bench that starts in reset: ``rst_n`` must be low at
  the first three rising edges once driven. Both locked benches drive it low
  at time 0 for 7 edges; no other bench binds the check.
* The cycle in progress when the bench calls ``$finish`` is not judged (its
  window closes at a sample point that never comes); a report counts up to
  the last sample point, 264594 of the bench's 264596 cycles in the reset run.
* The mutant runs on the block only; the derivative's RTL differs only in its
  top and iteration count.
