SRAM clock gate in the RTL
==========================

Each SRAM wrapper now clocks its macro through a clock gate of its own, so
the macro takes a clock edge only in a cycle that accesses it. This is a late
change after RTL freeze. Its reason is the power baseline record
(``runs/power_baseline.rst``), where 24.2 mW of the block's 64.2 mW at TT is
SRAM clock-pin energy that no chip enable gates.

Change
------

* ``rtl/hbe_sram_clock_gate.sv`` wraps one ``ICGx8DC_ASAP7_75t_L``
  (instance ``u_icg``). Its test enable is tied low, so shift and capture
  leave the SRAM clocks off, and its enable is the macro's access.
* ``hbe_sram_256x256`` and ``hbe_sram_256x32`` instantiate it as
  ``u_clock_gate`` with ``enable = macro_enable`` (the access, which
  already includes ``~test_mode``). The macro's ``clk`` is the gated clock,
  and ``ce_in`` stays on ``macro_enable``. The read register keeps its own
  gate on the free clock.
* ``rtl/files.f``, ``design.json`` and ``design_i3.json`` list the new file.

Cell models
-----------

The kit ships simulation models of its RVT cells only. Each run now resolves
the LVT gate the way it already resolved the RVT gate ``ICGx1_ASAP7_75t_R``.

=================================  ================================  ======================================
Run                                ``ICGx1_ASAP7_75t_R``             ``ICGx8DC_ASAP7_75t_L``
=================================  ================================  ======================================
sign-off bench, mutants, gatesim   the command's own kit cells       the same, no change
four-state, iterations, chain,     kit RVT model on the command      kit RVT model renamed to LVT by
macro checks, unit periphery and   line                              ``scripts/cell_models.py``
smoother                                                             (``tests/macro_checks/lvt_cells.mk``)
unit front bench                   stand-in in the bench             stand-in in the bench
scan shift, netlist clock check    ``scripts/cell_models.py``        the same, no change
synthesis, equivalence             Liberty of LVT, RVT and SLVT      the same, and the reference of a scan
                                                                     netlist now reads the LVT SEQ Liberty
=================================  ================================  ======================================

Without the last change the scan reference stopped on the unknown module
``ICGx8DC_ASAP7_75t_L``. With it, ``$(PROVE_EQUAL)`` in scan form proved the
gated synthesized block equal to the RTL (exit 0, the 8 macros compared at
their pins). CI's own equivalence run on the placed netlist was not made.

Macro clock check
-----------------

``tb/hbe_macro_clock_check.sv`` binds to both macro modules. In each cycle
the macro must take exactly one rising clock edge if its ``ce_in`` is high
and none if it is low. The cycle is judged between sample points an eighth of
a period before each free rising edge, because sampling at the edge itself
would race the registers of a gate-level netlist. The check arms at the first
sample point after the bench's reset is released, and an unknown macro clock
or chip enable after that fails. It takes the free clock, the reset and
``test_mode`` from the bench top, so the same file runs on the RTL and on a
flat netlist.

The existing checks of ``tb/hbe_macro_checks.sv`` sampled the macro pins on
the macro's own clock, which the gate now stops during reset, so they now
sample them on the wrapper's free clock. The clock check ties the two clocks
together.

* ``make -f tests/macro_checks/macro_checks.mk macro_checks`` adds the clock
  check to every run and fails unless every macro (8, or 10 at three
  iterations) reports cycles and edges. The shift run also needs shift
  cycles at every macro.
* ``make -f tests/macro_checks/netlist_clock.mk netlist_clock`` runs the
  level's bench on a flat netlist in the gate-level simulator (``config``,
  ``shift`` and ``workload``). Each macro instance that the netlist names must
  report under its own name. ``NETLIST_CLOCK_DESIGN=design_i3.json`` selects
  the derivative, and ``NETLIST`` defaults to the level's ``6_final.v``.

Results
-------

Every run below used the gated RTL at commit 1f4ccec or later, with the
checks as committed.

========================================================  ==========================
Run                                                       Result
========================================================  ==========================
sign-off ``--only design,bench``, both levels             PASS, PASS (12 runs each)
sign-off ``--only coverage``, both levels                 PASS, PASS
bench at 1, 2 and 3 iterations (``iterations.mk``)        33 of 33 pass
four-state, ``kingsnake_hbe`` and ``kingsnake_hbe_i3``    4 of 4 and 4 of 4 pass
chain, both levels                                        5 of 5 and 5 of 5 pass
macro checks, ``kingsnake_hbe``                           26 of 26 pass
macro checks, ``kingsnake_hbe_i3``                        26 of 26 pass
unit benches                                              15 of 15 pass
result-fields proof                                       PASS (k-induction)
netlist clock check, gated synthesized netlists           3 of 3 pass on each level
netlist clock check, released routed netlists             3 of 3 fail on each level
========================================================  ==========================

The iteration runs at two iterations and the bench's reset runs (``reset``,
``mixed``) pass, and the shift run passes from both starts. A macro checks
shift run reports, for example::

  MACRO CHECK clock kingsnake_hbe_tb.dut.u_detector.u_flags.u_macro.u_clock_check: 2519 cycles checked, 405 edges, 104 cycles in shift mode

The workload run on the gated synthesized block gives each macro's edges.
They match the ``ce_in`` duty of sign-off's activity on the released layout
(power baseline record), which the expected 21.9 mW saving assumes. No power
was measured here.

=====================================================  ======  ===========  ====================
Macro (block, 112,212 cycles checked)                  Edges   Access/16    Baseline access/16
=====================================================  ======  ===========  ====================
``u_detector.u_flags``                                 18,000  2.57         2.57
``u_row_store.u_row_a``                                8,250   1.18         1.18
``u_row_store.u_row_b``                                9,000   1.28         1.28
``g_iteration[*].u_iteration.u_forward``               11,928  1.70         1.70
``g_iteration[*].u_iteration.u_vertical``              12,048  1.72         1.72
``u_smoother.u_row_codes``                             4,512   0.64         0.64
=====================================================  ======  ===========  ====================

Failing cases
-------------

The first three cases were copies of the RTL in ``build/power_a``, given to
the macro checks through ``MACRO_CHECKS_RTL``. The design files were not
changed.

* Gate held open (``.ENA (1'b1)``): the shift run and ``narrow`` failed with
  ``macro clock took 1 edges in a cycle with chip enable low`` (18,498 lines
  in the shift run, ``... in shift mode`` among them). The bench itself
  passes with an open gate.
* Gate held closed (gated clock tied low): ``macro clock took 0 edges in a
  cycle with chip enable high``.
* Unknown test enable (``.SE (1'bx)``): ``macro clock x after reset``.
* Released netlists, whose macros are clocked in every cycle: all three runs
  fail on both levels, for example
  ``macro clock took 1 edges in a cycle with chip enable low``, with 112,212
  edges in 112,212 cycles at every macro in the workload. The bench passes
  on them.

Mutants
-------

Sign-off drew its mutants anew on the gated RTL (``--only mutants``, own
folders). Both levels pass the bars.

====================  ======  ======  ==========  =========  ========
Level                 Drawn   Caught  Equivalent  Set aside  Survived
====================  ======  ======  ==========  =========  ========
``kingsnake_hbe``     55      49      5           0          1
``kingsnake_hbe_i3``  51      48      0           1          2
====================  ======  ======  ==========  =========  ========

Two drawn mutants sit in the new gate: a clock stuck at 0 at the gate's
``CLK`` (block 23) and an inverted one (derivative 14), and both were caught.
The survivors are those listed before, under new numbers:

* Block 103, ``read_busy`` inverted in the halo detector. The hand-made
  version of ``runs/mutants.rst`` fails 7 of the 12 bench runs and the shift
  run from each start of the macro checks, on ``u_flags word 0 written
  without a read of it since the last write``, as before the gate.
* Derivative 98, the collect of iteration 1's forward buffer held at 1. A
  hand-made version in ``g_iteration[0]`` failed all 4 macro check runs tried
  (``forward buffer collects a lane without an advance three cycles
  before``).
* Derivative 106, the result fields loading in every cycle. The result-fields
  proof passes.

Derivative mutant 23 holds the ``u_flags`` chip enable at 1 on the macro pin
alone. It survived before the gate, and sign-off now sets it aside, because
the gate passes no edge for it. The macro clock check catches it, so 4 of 4
derivative macro check runs tried failed with ``macro clock took 0 edges in a
cycle with chip enable high``. Its ``tb/pending`` row was removed, and the
rows of the two other derivative survivors carry the new numbers.

Not run
-------

* The netlist clock check on the gated routed netlists of either level, which
  did not exist yet. It passed only on the gated synthesized netlists.
* Sign-off's gatesim, equivalence, power and every layout check, and CI's
  equivalence on the placed netlist.
* The macro checks from the hand-made mutants were run in part only, as
  listed above. The derivative mutants were not rerun in all 26 runs.
