Front end of kingsnake_hbe_i3
=============================

``kingsnake_hbe_i3`` is the block at three smoother iterations, hardened as a
macro of its own. Its top, ``rtl/kingsnake_hbe_i3.sv``, has the block's ports
and contains one instance of ``kingsnake_hbe`` with ``ITERATIONS`` = 3, named
``u_hbe``. Every block instance path therefore starts with ``u_hbe.`` in this
level (for example ``u_hbe.u_smoother.g_iteration[2].u_iteration.u_forward``).
The block's RTL files, ``rtl/files.f``, ``design.json`` and the block's
sign-off files are unchanged.

We ran the derivative's design, bench, coverage and mutant checks on the RTL.
Nothing of the layout exists yet for this level, so every other check is still
to run.

Setting up the level
--------------------

* ``design_i3.json`` lists the block's RTL and the new top. Its bench is the
  block's twelve runs with the same plusargs.
* ``tb/kingsnake_hbe_i3_tb.sv`` is a thin bench top that contains the design as
  ``dut`` with no parameter override. The tests come from the ``hbe_bench``
  class of ``tb/kingsnake_hbe_tb.sv``, which is read as well, and whose own top
  module is not elaborated.
* The model takes its count from the define ``HBE_ITERATIONS``, which
  ``design_i3.json`` sets to 3 for the bench. The bench top fails at cycle 0
  when the model has any other count.
* ``signoff/kingsnake_hbe_i3.toml`` includes the derivative's locked limits and
  takes the block's modes and SDCs, port drivers and loads, scan ports under
  ``[[inserted]]``, constant east lane 3 under ``[[allow]]`` and the lane
  budget fault. The mode SDCs name only ports and library cells, so they serve
  this level unchanged. ``[files]`` points at the level's own synthesis and
  final layout in ``build/kingsnake_hbe_i3``.
* The bump feed points of ``[power]`` are not written yet. They come from the
  level's final layout by ``make bump-sources``, because the block's points
  belong to its own die and straps. Until then the drop check feeds every M9
  pin, and its figure is no sign-off result.

Runs
----

Every run read the files of commit 6b86842, which the later commits up to
040db99 do not change, on eight cores.

.. code-block:: sh

   signoff run signoff/kingsnake_hbe_i3.toml --only lock,design,bench --out build/signoff/i3_front
   signoff run signoff/kingsnake_hbe_i3.toml --only mutants,coverage --out build/signoff/kingsnake_hbe_i3_mutants
   signoff run signoff/kingsnake_hbe.toml --only lock,design,bench --out build/signoff/kingsnake_hbe_i3_block_front

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - lock, design, bench
     - 2 of 2, 14 of 14 and 15 of 15 items passed, ``SIGNOFF PARTIAL``
     - 23 s
   * - mutants, coverage
     - 29 of 30 and 18 of 20 mutants caught, 100% of lines and 99.52% of
       branches (415 of 417), ``SIGNOFF PARTIAL``
     - 146 s
   * - the block's lock, design, bench
     - 2 of 2, 14 of 14 and 15 of 15 items passed
     - 21 s

The bench runs used 8.0 s of processor time in all, and the workload measured
2.000 cycles a pixel. The dut item read::

   pass dut: kingsnake_hbe_i3 must stand once, as dut; found: kingsnake_hbe_i3_tb.dut

Every run printed ``BENCH PASS``. The results and cycles of every run but
mixed equal those of the three-iteration runs in the simulator
(:doc:`iteration_range`), for example 48,000 results in 116,228 cycles for
workload. Mixed checked other counts here than there (4,812 and 4,311 results
in the simulator), which we have not traced.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames
     - Results checked
     - Cycles
   * - workload
     - 3
     - 48,000
     - 116,228
   * - narrow, and narrow from zeros
     - 12
     - 3,117
     - 7,450
   * - gaps
     - 8
     - 3,302
     - 39,369
   * - config
     - 7
     - 1,371
     - 4,500
   * - errors
     - 7
     - 147,736
     - 316,689
   * - reset
     - 6
     - 131,506
     - 264,711
   * - edges
     - 16
     - 2,709
     - 7,347
   * - drain_start
     - 68
     - 43,088
     - 114,300
   * - phases
     - 38
     - 5,016
     - 13,512
   * - mixed, seed 1
     - 15
     - 4,672
     - 11,878
   * - mixed, seed 2
     - 14
     - 8,227
     - 23,362

Failing on bad inputs
---------------------

We rebuilt sign-off's bench by hand in ``build/kingsnake_hbe_i3/probe``
(not committed).

* With ``HBE_ITERATIONS`` at 2, narrow stopped at once::

     BENCH FAIL narrow cycle 0: the model has 2 iterations, the design 3

* With the model at 3 and a copy of the top set to two iterations, narrow,
  workload and edges failed on their first result, for example::

     BENCH FAIL edges cycle 456: result mismatch, expected frame 0 row 0 column 20:
     index 235 confidence 200 flag 0 first 1, got column 0: index 16 confidence 200 flag 0 first 1 (cycle 324)

Surviving mutants
-----------------

Both bars are met, but three mutants of this draw survived every run. They
are listed in ``tb/pending`` with the reasons below. None was proved
equivalent, and no test was added.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run fails
   * - 22
     - ``u_flags`` chip enable held at 1 on the macro pin
       (``hbe_sram_256x32.sv`` 22)
     - In functional mode it adds only reads that no client asked for, and the
       read register does not take their data. With ``test_mode`` high client
       writes would reach the macro, but the bench holds ``test_mode`` at 0.
       Sign-off's analysis of idle macro pins did not set it aside (its
       miter asserted at frame 33), and we have not traced that case.
   * - 99
     - collect enable of iteration 1's forward buffer held at 1
       (``hbe_iteration.sv`` 425)
     - The lane that it reloads changes in the same cycle as the data, and both
       hold through steps without a pixel, so by reading the RTL every extra
       load writes the value that the lane already has.
   * - 107
     - result fields loaded in every cycle (``hbe_result_port.sv`` 39)
     - The fields change only while ``res_valid`` is low, where the interface
       gives them no meaning, so the bench may not check them there.

The two branches left uncovered are the saturation arms of the normalizer
(``hbe_normalizer.sv`` 96 and 122).

Not run
-------

* Synthesis, gate-level simulation, equivalence, the structure, crossing and
  timing checks, layout, power, IR drop, DRC, LVS, goals (the locked macro
  area), the lane budget fault and the record. They wait for the level's
  netlist and layout.
* The bench at three iterations with the macro-pin checks, and the own checks
  of ``make signoff`` on this level.
