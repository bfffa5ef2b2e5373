Own checks on kingsnake_hbe_w512
================================

The derivative builds the block's RTL at ``MAX_WIDTH`` 512, with seven
``fakeram7_64x256`` behind the wrapper ``hbe_sram_64x256`` in place of the
seven 256x256, and the ``fakeram7_256x32`` for the flags. Several of the
project's own checks named the block's two macros or its 256x256 wrapper. On
the derivative they would have read the wrong Liberty and LEF, or bound their
checkers to nothing. They now follow the level's macros and wrappers:

* The clock report, the clock arrivals of the hand-off SDCs, the views, the
  view and hand-off SDC checks, the picture and the abutment sessions read the
  Liberty and LEF of the macros that the Makefile exports in ``HBE_MACROS``
  from the level's design file (``scripts/level_macros.tcl``). Without
  ``HBE_MACROS`` they stop.
* The abutment's chip SDCs derate those macros by 10%.
* The macro-pin checks bind to ``hbe_sram_64x256`` as to
  ``hbe_sram_256x256`` (the forward check with a 6-bit address), and the SRAM
  clock check and the four-state macro check bind to ``fakeram7_64x256``. A
  level leaves the binds of the other's modules unused. Every run still counts
  the macros that reported, so a bind that finds nothing fails.
* The SRAM clock check on the routed netlist finds the instances of the
  design file's macros. The old match, ``fakeram7_256x*``, finds only the
  flag macro in the derivative.
* The reset-term mutant drops the term from every SRAM wrapper that the
  level's design file names, or from those in ``RESET_MUTANT_WRAPPERS``, and
  ``make reset-mutant`` takes the level's design file.

The scripts of the layout (floorplan, placed design, SRAM leads, path groups,
placed IR drop) and the unit benches were changed with the flow and the RTL,
and are not recorded here.

Block and kingsnake_hbe_i3
--------------------------

We ran every changed check on release 2.0's layouts of both levels (final
DEF, netlist, database and GDS copied from the release build), on the scripts
of da64a2c and the RTL of release 2.0, and compared each output with the
release's own. ``SIGNOFF_ROOT`` pointed at the release build's
``build/signoff``, so the clock report, the views and their checks and the
abutment read the parasitics and Liberty of the release's sign-off runs::

  make four-state chain reset-mutant
  make -j4 macro-checks
  make scan-shift slvt-share netlist-clock
  make clock-report SIGNOFF_ROOT=...
  make handoff SIGNOFF_ROOT=... VIEW_JOBS=4
  make abutment SIGNOFF_ROOT=...
  make picture PICTURE=build/picture/layout_small.png

and the same with ``LEVEL=kingsnake_hbe_i3``. Every result is unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Block
     - kingsnake_hbe_i3
     - Against release 2.0
   * - four-state
     - 4 of 4 runs
     - 4 of 4 runs
     - logs equal
   * - chain
     - 5 of 5 seeds
     - 5 of 5 seeds
     - logs equal
   * - macro-pin checks
     - 26 of 26 runs
     - 26 of 26 runs
     - logs equal
   * - reset-term mutant
     - killed, 38 failure lines
     - killed, 43 failure lines
     - block equal; not run on kingsnake_hbe_i3 at the release
   * - SRAM clock check, routed netlist
     - 3 of 3 runs, 8 macros
     - 3 of 3 runs, 10 macros
     - logs equal
   * - scan shift
     - pass
     - pass
     - logs equal
   * - SLVT share
     - 1.7%
     - 1.8%
     - equal
   * - clock report, SS and FF
     - pass, skew 64.7 and 35.7 ps
     - pass, skew 67.7 and 41.5 ps
     - equal
   * - views
     - Liberty, LEF and netlist
     - Liberty, LEF and netlist
     - byte for byte; the SDCs differ only in the paths and commit of their
       header
   * - check-views, SS / TT / FF
     - 0.85 / 0.44 / 0.30 ps
     - 1.12 / 0.65 / 0.34 ps
     - tables equal
   * - check-pins
     - 140 pairs
     - 140 pairs
     - equal
   * - check-sdc
     - 12 of 12 cases, both grades
     - 6 of 6 cases
     - tables equal
   * - abutment
     - pass at both grades
     - pass
     - reports equal
   * - picture
     - ``doc/layout.png``
     - ``doc/layout_i3.png``
     - byte for byte

The logs were compared without the simulator's warnings, which now name the
binds of the other level's modules (``the target of this bind does not
exist``). The block's and kingsnake_hbe_i3's four-state, chain and macro-pin
benches, and the block's reset-term mutant, also passed on the new RTL (the
``g_sram`` scopes) of 9c3421c with the checks of b9726a7.

Derivative, RTL
---------------

On the RTL of 706b1e8::

  make LEVEL=kingsnake_hbe_w512 four-state chain
  make -j4 LEVEL=kingsnake_hbe_w512 macro-checks
  make LEVEL=kingsnake_hbe_w512 reset-mutant
  make -f tests/macro_checks/reset_mutant.mk reset_mutant RESET_MUTANT_DESIGN=design_w512.json \
      RESET_MUTANT_WRAPPERS=hbe_sram_64x256.sv RESET_MUTANT_DIR=...
  make -j4 unit

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state
     - 4 of 4 runs, 8 macros judged in the power-up reset
   * - chain
     - 5 of 5 seeds
   * - macro-pin checks
     - 26 of 26 runs, both u_forward checks with writes in each; the widths
       run checked 46,871 results in 130,528 cycles
   * - reset-term mutant, all three wrappers
     - killed in the reset run: 38 failure lines, 6 with chip enable 1 in a
       cycle with rst_n low; ``rtl/`` passes the same run
   * - reset-term mutant, ``hbe_sram_64x256.sv`` alone
     - killed: 32 failure lines, 4 of them decisive, every one at one of the
       seven 64x256 macros
   * - unit benches
     - 32 of 32 runs, the two 512-column benches included

Derivative, layout
------------------

The layout is W6, the sixth layout of the derivative, built from 4998e96
(every stage's input sums agree with that commit; netlist sha256
150e002f...). Its
parasitics and the sequential Liberty that the views and their checks read
come from ``signoff run signoff/kingsnake_hbe_w512.toml --only
parasitics,slack,clocks -j 4``, which passed all three (setup +40.3 ps, hold
+7.9 ps)::

  make LEVEL=kingsnake_hbe_w512 scan-shift slvt-share netlist-clock picture
  make LEVEL=kingsnake_hbe_w512 clock-report
  make LEVEL=kingsnake_hbe_w512 handoff VIEW_JOBS=4
  make LEVEL=kingsnake_hbe_w512 abutment

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - W6
   * - scan shift
     - every chain
     - pass, 8 chains, 11,870 scan flops
   * - SLVT share
     - at most 28%
     - 1.3% of 52,513 cells
   * - SRAM clock check, routed netlist
     - every macro
     - 3 of 3 runs, 8 macros
   * - clock report, SS
     - insertion 350 ps, skew 80 ps, SRAM pins ahead
     - insertion 206.7 to 274.4 ps, skew 67.7 ps, every SRAM pin 17.3 ps or
       more ahead of its launch mean: pass
   * - clock report, FF
     - same
     - insertion 127.6 to 165.8 ps, skew 38.2 ps, every SRAM pin 1.6 ps or
       more ahead (``u_row_a``): pass
   * - views
     - GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, SDC per mode and
       corner
     - all written, abstract 161.136 x 217.62 um
   * - check-views, SS / TT / FF
     - 10 ps
     - largest difference 0.78 / 0.59 / 0.35 ps of 1,052 values: pass
   * - check-pins, DEF and LEF
     - every east pin on its west partner
     - 140 pairs: pass
   * - check-sdc
     - 1 ps
     - 6 of 6 modes and corners, 0.000 ps: pass
   * - abutment, four instances
     - no negative slack
     - ``ABUTMENT PASS``, whole chip setup +29.4 ps (SS, reset to all four)
       and hold +7.9 ps (FF) flat; east clock may be 87 ps later or 377 ps
       earlier than its west neighbour
   * - picture
     - below 300 kB
     - 241,824 bytes, in ``build/``

Every SRAM pin of W6 is ahead of its launching registers at FF, but
``u_row_a`` by only 1.6 ps on sign-off's parasitics, against the 4 ps that
the tree stage asks of a new tap.

Bad inputs
----------

Each changed check was run once on an input made to fail it, for the new
wrapper and macro. The copies are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - reset-term mutant
     - ``hbe_sram_64x256.sv`` without ``& rst_n``
     - killed, 32 failure lines, all at the seven 64x256 macros
   * - macro-pin checks (SRAM clock check)
     - a copy of ``hbe_sram_64x256.sv`` whose clock gate enable is tied to
       1, config run
     - exit 1, 27,850 failure lines at the seven 64x256 macros, most of
       them ``macro clock took 1 edges in a cycle with chip enable low``
   * - four-state
     - the same copy
     - ``FOUR-STATE FAIL: 56 unknown or missing outputs``, ``SRAM macro
       clock 1 in the power-up reset`` at the seven 64x256 macros
   * - four-state
     - ``hbe_sram_64x256.sv`` without ``& rst_n``
     - ``FOUR-STATE FAIL: 42 unknown or missing outputs``, unknown chip
       enable and clock at the seven 64x256 macros
   * - SRAM clock check, routed netlist
     - W2's netlist with the clock pin of iteration 0's ``u_forward`` macro
       on the ``clk`` port's net
     - exit 1, 4,056 failure lines, all at that macro
   * - SRAM clock check, routed netlist
     - the check of 7fe319d on W2's netlist
     - exit 1, ``1 macros in the netlist, 8 expected``
   * - clock report
     - W2's DEF with the same macro clock pin moved onto ``clk``, SS
     - exit 1, ``...u_forward.u_macro/clk is on clk, which no cell drives,
       not on ...u_clock_gate.u_icg/GCLK`` and skew 286.9 ps
   * - clock report
     - ``HBE_MACROS`` unset
     - stops, ``HBE_MACROS names no macro``
   * - hand-off SDC check
     - the block's macros on the derivative's netlist
     - the session stops, ``LEF master fakeram7_64x256 not found``
   * - check-views
     - W2's FF model against its SS block
     - exit 1, 947 of 1,052 values more than 10 ps apart
   * - abutment
     - ``abutment_bad_budget``, lane budget 135 ps tighter, on W2
     - ``ABUTMENT FAIL``, ``chip_west setup -57.24``

Earlier layouts
---------------

The checks first ran on W2 and W5. On W2 every check above passed but the
clock report at FF, where ``u_row_codes``'s clock pin arrived 0.8 ps after
the mean of its launching registers (sign-off's parasitics, setup +29.1 ps,
hold +6.7 ps). On W5 the clock report failed at SS on skew, 99.7 ps over 80,
with ``u_row_a``'s pin 74.5 ps ahead of its registers (setup +52.7 ps, hold
+5.9 ps); its views and abutment were not run. W6 took the tree stage of
4998e96, which asks 4 ps of lead of a new SRAM gate tap and keeps settled
gates where they are.

Not run
-------

* The sign-off command's own checks on the derivative, beyond parasitics,
  slack and clocks, which gave the parasitics and Liberty that the views read.
* ``tests/eco/hold_endpoints.tcl`` still reads the block's macros. It repeats
  the block's ECO session of 076f49a and is no check of the derivative.
* The derivative's picture was made in ``build/`` and is not committed.
