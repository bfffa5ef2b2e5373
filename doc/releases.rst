Releases
========

Each release is a commit of ``main``. The sign-off run of a release is
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone with an empty
``build/``, and it may sit on an earlier commit when the commits after it
change only documents. The repository keeps no tags, so this list is the
record.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Signed off by the run of
     - Run record
     - Changes
   * - 1.0
     - 5df5fe5
     - 6148497
     - ``runs/release.rst``
     - First release of ``kingsnake_hbe``. The frozen outline became a
       locked goal. Plain hand-off SDCs per mode and a SPEF per corner, the
       timing of four abutted instances, a review round on the changes made
       while the RTL was written, the macro-pin checks, and the bench and
       synthesis at one and three iterations were added. The RTL and the
       layout are those of the first whole sign-off.
   * - 1.0.1
     - c8c7ee9
     - 37bbb2e
     - ``runs/release_1_0_1.rst``
     - The ``shift`` hand-off SDC holds the scan select on the scan flops'
       SE pins, so that a plain STA times every scan flop and scan port, and
       the hand-off SDC check fails on an unconstrained scan flop or port.
       The abutment timing lists each chain's scan hop. The locked limits of
       the three-iteration derivative were copied. The RTL, the layout and
       the final netlist are release 1.0's.
   * - 1.1
     - 254770e
     - 41dab06
     - ``runs/release_1_1.rst``
     - First release of ``kingsnake_hbe_i3``, whose frozen outline became a
       locked goal. One hand-off SDC for each mode and corner on both levels,
       and the scripted ECO stage (``make eco``), which changed no cell on
       either final layout. The block's RTL, layout and final netlist are
       release 1.0's.
   * - 1.2
     - 968c0c3
     - 7d4a360
     - ``runs/release_1_2.rst``
     - Power recovery on both levels. Each SRAM is clocked through a clock
       gate of its own (``rtl/hbe_sram_clock_gate.sv``), whose enable is the
       macro's chip enable, and the clock script taps each gate by timing so
       that the SRAM pin leads the registers that launch its inputs. Power on
       the bench workload at TT fell from 64.2 to 41.8 mW on the block and
       from 80.0 to 52.7 mW on the derivative, each under a goal of its own
       sign-off configuration (54.5 and 68.0 mW). The flow repairs port hold
       5 ps beyond the budget. New own checks: the SRAM clock check on the
       RTL and on the routed netlist, and the clock report's SRAM lines. The
       RTL changed for the first time since the freeze. Release 1.1 still
       builds from its commit (its block netlist rebuilt byte for byte).
   * - 1.3
     - fe9a32c
     - 8de089c
     - ``runs/release_1_3.rst``
     - Functional ECO on release 1.2's routed layout of both levels: no SRAM
       takes a clock edge or an access in a cycle with ``rst_n`` low. The
       RTL and the flow of 1.2 are unchanged; the RTL and test changes are
       patches in ``eco/`` and the layout change a scripted stage. Each
       level has an ECO sign-off configuration with a ``[frozen]`` table and
       goals on the cells added, removed and moved and the nets rerouted.
   * - 2.0
     - fb02688
     - 32dab59
     - ``runs/release_2_0.rst``
     - RTL revision 2 and a second speed grade. Release 1.3's reset term is
       in the RTL, the recursion step is carry-save and the normalizer
       radix-4. The block is laid out once against 800 ps and signed off at
       888 ps (``kingsnake_hbe``) and at 800 ps (``kingsnake_hbe_1250mhz``);
       the derivative is laid out again at 888 ps. The ECO patches and
       configurations left ``main``.
   * - 2.1
     - 9a0cec8
     - 3a60c44, moved to 9a0cec8
     - ``runs/release_2_1.rst``
     - First release of ``kingsnake_hbe_w512``, the derivative for stripes of
       at most 512 columns with seven 64x256 SRAMs in its own 35,066 um2
       outline at 888 ps. A ``MAX_WIDTH`` parameter of the RTL (default
       2,000) sets the macros, address widths and ``WIDTH`` range; the block
       and ``kingsnake_hbe_i3`` are built from the same RTL and laid out
       again. The tree stage guards settled SRAM gates at every level, and
       ``kingsnake_hbe_i3`` holds its SRAM gates in front of their pins.

Release 2.1
-----------

Release 2.1 adds ``kingsnake_hbe_w512`` (``doc/plan.rst``, 512-column
derivative): the RTL of revision 2 with its maximum width set to 512 at two
iterations, seven ``fakeram7_64x256`` in place of the 256x256, each behind its
wrapper and clock gate, the project's own simulation model of the 64x256, and
a 35,066.4 um2 outline (at most 36,000) from the derivative's first synthesis
at 54% starting utilization. ``WIDTH`` takes 16 to 512 and resets to 512; a
larger value is clamped and sets ``res_error``. Ports, pin edges, register
map, frames and resets are the block's.

With ``MAX_WIDTH`` at its default of 2,000 the block and ``kingsnake_hbe_i3``
build from the same RTL. Their wrapper instances gain the generate scope
``g_sram``, so their final netlists are not release 2.0's byte for byte;
every statement is equal without that scope. Both were laid out again. Two
tree-stage changes came from the release clones: a new tap is refused if it
takes an SRAM gate settled before below the arrival rule, at every level
(the block's first clone read 92.7 ps of skew at SS), and
``kingsnake_hbe_i3`` holds each SRAM gate on a free site in front of its pin,
where its lead is timed (its second clone found one SRAM pin 1.9 ps behind
at FF, with its gate legalized 36 um away).

All four configurations were signed off in one fresh clone of 3a60c44,
moved only to the record commit 9a0cec8, with an empty ``build/``
(``runs/release_2_1.rst``)::

  SIGNOFF PASS kingsnake_hbe_i3: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS kingsnake_hbe_1250mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS kingsnake_hbe_w512: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS kingsnake_hbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the release bars, the locked limits (0 of 5 locked files changed) and
each configuration's goals: setup +20.2 / +59.4 ps on the block at 800 / 888
ps, +65.0 ps on ``kingsnake_hbe_i3`` and +40.3 ps on ``kingsnake_hbe_w512``,
hold +8.5, +8.8 and +7.9 ps, power 46.5 mW (at most 58.1), 44.2 mW (54.5),
55.5 mW (68.0) and 43.6 mW (54.5). Every own check passed at each level and
grade: clock report, SLVT, scan shift, four-state, chain, macro-pin checks,
the SRAM clock check on the routed netlists, the reset-term mutant,
check-views, check-pins, check-sdc and the abutment of four instances.

Still open at 2.1: thin SRAM clock leads at FF on the block (0.9 ps) and
``kingsnake_hbe_w512`` (1.6 ps), the mutant survivors listed in
``tb/pending``, the sampled DRC, LVS without devices, equivalence with
``scan_en`` at 0, Liberty without the derate, the abutment timing on an ideal
chip clock and not at TT, and no formal proof of the new recursion step
against the old.

Release 2.0
-----------

Release 2.0 is RTL revision 2 with a 1.25 GHz speed grade. The reset term of
release 1.3 is in the SRAM wrappers, so every SRAM chip enable and clock gate
enable is low while ``rst_n`` is low, and the SRAM clock check and four-state
bench of 1.3's ECO are in ``tb/`` and ``tests/``. For the 800 ps grade the
recursion step became a multiply-add in carry-save form, the normalizer a
radix-4 division with parallel compares, and the SRAM clock gates SLVT cells
tapped as late as the arrival rule allows (``doc/plan.rst``, Faster speed
grade; ``runs/speed_grade.rst``). Latency and throughput are unchanged. The
block is laid out once against the 800 ps constraints, and the same netlist,
DEF and GDS are signed off by ``kingsnake_hbe`` at 888 ps and by
``kingsnake_hbe_1250mhz`` at 800 ps. The outline and every pin are release
1.3's (``scripts/compare_lef.py`` against 1.3's LEF). The derivative is laid
out again from the same RTL at 888 ps. Each grade has its own SDC for each
mode and corner; the other hand-off views are one set.

The ECO patches, the ECO configurations and their make targets left
``main``. Release 1.3 still builds from its commit: a fresh clone of fe9a32c
rebuilt both ECO netlists byte for byte.

All three configurations were signed off in one fresh clone of 32dab59 with
an empty ``build/`` (``runs/release_2_0.rst``)::

  SIGNOFF PASS kingsnake_hbe_1250mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS kingsnake_hbe_i3: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS kingsnake_hbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the release bars, the locked limits (0 of 6 locked files changed) and
each configuration's goals: setup +34.7 / +71.8 ps on the block at 800 / 888
ps and +40.0 ps on the derivative, hold +7.7 and +7.4 ps, power 46.4 mW
(at most 58.1), 44.1 mW (54.5) and 55.6 mW (68.0). Every own check passed at
each grade: clock report, SLVT, scan shift, four-state, chain, macro-pin
checks, the SRAM clock check on the routed netlists, check-views,
check-pins, check-sdc and the abutment of four instances. CI passed in a
clean clone of 19c6fce with an empty ``HOME`` in 17 minutes, beside the
release run.

Still open at 2.0: the mutant survivors listed in ``tb/pending``, the
sampled DRC, LVS without devices, equivalence with ``scan_en`` at 0, Liberty
without the derate, the abutment timing on an ideal chip clock and not at TT,
and no formal proof of the new recursion step against the old.

Release 1.3
-----------

Release 1.3 is a functional ECO, ECO1, on release 1.2's routed layout of
both levels. Each SRAM's chip enable, its clock gate's enable and its
read-issued register take ``rst_n`` behind the port's input buffer, so no
SRAM takes an edge or an access with scanned or unknown address and data
after shift mode or at power-up (``doc/interface.rst``, Reset; the plan's
section "Functional ECO: SRAMs held off in reset"). The RTL under ``rtl/``
and the flow that builds 1.2 are unchanged, and ``make`` still rebuilds 1.2's
netlists byte for byte. The RTL and test changes are patches in ``eco/``
that make applies to a copy in the level's build folder; the layout change
is the stage ``flow/eco1_*.tcl``, which adds 37 cells on the block and 51 on
the derivative and routes only the touched nets.

Both ECO layouts were signed off in one fresh clone of commit 8de089c with
an empty ``build/`` (``runs/release_1_3.rst``)::

  SIGNOFF PASS kingsnake_hbe_eco1: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS kingsnake_hbe_i3_eco1: 31 passed; not applicable: antenna, rebuilt, levels

with the release bars, the locked limits (0 of 32 locked files changed), the
power and die goals and the ECO goals (frozen 6 of 6 on each). Every own
check passed on both ECO layouts; the block's clock report did so after its
enable rule learned the ECO's form (a72f691), run again in the same clone.
CI passed in a clean clone of 297fb3a with an empty ``HOME`` in 2,015
seconds, beside the release runs; with its parts run four at a time
(d7f11bd) it passed alone in 498 seconds. Release 1.2 still builds from its commit:
``make final`` in a fresh clone of 968c0c3 rebuilt the block netlist byte
for byte. The commits after 8de089c change documents, the tools' README,
the clock report's enable rule and how CI schedules its parts.

Closed in release 1.3:

* no SRAM clock edge or access in a cycle with ``rst_n`` low, from the first
  such cycle, on the ECO's RTL and on both routed ECO netlists; the SRAM
  clock check judges every cycle again, and fails on release 1.2's routed
  netlists (``runs/eco1_checks.rst``)
* the four-state run shows no unknown SRAM clock or chip enable in the
  power-up reset on both levels
* the ECO's review rows F1 to F4 and G1 to G7 of ``doc/design_review.rst``
* ``make signoff`` rebuilds each level's released layout and makes and
  signs off its ECO; the hand-off views come from the ECO layout

Figures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

From the release run of 8de089c. Only the figures that the ECO changed are
given here; the rest are release 1.2's below, and the README has both
levels' targets tables.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block, 1.2
     - Block, 1.3
     - Derivative, 1.2
     - Derivative, 1.3
   * - setup slack at SS
     - +25.7 ps
     - +10.1 ps (``rst_n`` to ``u_flags`` chip enable)
     - +23.6 ps
     - +20.1 ps (``rst_n`` to iteration 0's forward gate enable)
   * - hold slack at FF
     - +7.5 ps
     - +7.5 ps
     - +8.6 ps
     - +8.6 ps
   * - clock arrivals at SS, skew
     - 208.8 to 280.4 ps, 71.6 ps
     - 208.9 to 280.6 ps, 71.7 ps
     - 232.6 to 297.8 ps, 65.2 ps
     - 237.7 to 302.9 ps, 65.2 ps
   * - placed cells
     - 50,568
     - 50,605
     - 66,458
     - 66,509
   * - power at TT
     - 41.8 mW
     - 41.8 mW
     - 52.7 mW
     - 52.7 mW
   * - SLVT share, final
     - 8.6%
     - 8.7%
     - 10.8%
     - 10.8%
   * - abutment setup (SS) / hold (FF)
     - +355.0 / +101.3 ps
     - +355.0 / +101.2 ps
     - +335.6 / +79.0 ps
     - +334.9 / +78.7 ps

Open at release 1.3
~~~~~~~~~~~~~~~~~~~

The items open at release 1.2 below stand, except the access after shift
mode, which the ECO closes, and the unjudged cycle after shift, which the
SRAM clock check judges again. New:

* The block's setup margin is +10.1 ps at SS, on the ECO's path from
  ``rst_n`` to ``u_flags``'s chip enable. The stage repairs on estimated
  wires, which came out 25 ps optimistic at that endpoint, and has no repair
  round after routing.
* The derivative's clock arrivals are 5.1 ps later at SS than in 1.2, every
  sink alike: the ECO's new wires add 2.6 fF of coupling to the clock root
  net. Skew and the SRAM pins' leads are unchanged. Sign-off's frozen check
  does not compare wires or arrivals; the clock report shows it.
* A mutant that drops the ECO's reset term changes no output that the
  locked bench checks, and the locked pending list takes no new row. The
  SRAM clock check catches it (``make -f tests/eco/eco1.mk eco1-mutant``, in
  CI). In the release run sign-off's mutant check drew the term stuck at 0
  on the block and inverted on the derivative, both caught by the bench, but
  not stuck at 1, which is the dropped term.
* The ECO requires shift mode to be left into a reset
  (``doc/interface.rst``, Shift mode); the bench leaves it that way, and no
  check covers a chip that lets ``test_mode`` fall with ``rst_n`` high.

Release 1.2
-----------

Release 1.2 recovers power on both levels: each SRAM is clocked through a
clock gate of its own, and power on the bench workload at TT fell from 64.2
to 41.8 mW on the block and from 80.0 to 52.7 mW on the derivative, under
the goals of 54.5 and 68.0 mW that each level's sign-off configuration sets.
Both levels were signed off in one fresh clone of commit 7d4a360 with an
empty ``build/``, and the sign-off command ended::

  SIGNOFF PASS kingsnake_hbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS kingsnake_hbe_i3: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the release bars, the locked goals and the power goals (lock: 5 of 5
locked files equal). Every own check that ``make signoff`` runs after it
passed on both levels, the new SRAM clock checks among them
(``runs/release_1_2.rst``). A first release run, of ccf14df, failed two own
checks, which were corrected before this one: the hand-off SDC check in
``shift`` (f428219) and the derivative's SRAM clock check on the routed
netlist (``runs/netlist_clock_shift.rst``). CI passed in a clean clone of
761816d with an empty ``HOME`` in 26 minutes, partly beside another run.
Release 1.1 still builds from its commit: ``make final`` in a fresh clone of
254770e rebuilt its block netlist byte for byte.

The RTL is frozen (``doc/plan.rst``). It changed once after the freeze, in
this release, for the SRAM clock gates that the power report asked for
(``runs/power_baseline.rst``, ``runs/power_rtl.rst``).

Closed in release 1.2:

* power on the workload at TT: 41.8 mW on the block (goal 54.5 mW) and
  52.7 mW on the derivative (goal 68.0 mW), about 35% below release 1.1 on
  each (``runs/power_baseline.rst``, ``runs/power_layout.rst``)
* the SRAM clock gates are in the RTL (``rtl/hbe_sram_clock_gate.sv``), off
  through shift mode, and the clock script taps each gate by timing so that
  every SRAM pin leads the registers that launch its inputs at SS and FF
* the review round E1 to E5 of ``doc/design_review.rst``, each row with its
  result
* the SRAM clock check (an edge only in a cycle that accesses the macro, one
  in each such cycle, none in shift mode) runs on the RTL and on the routed
  netlist of both levels, and the clock report gives each SRAM pin beside
  its launch mean

Figures of kingsnake_hbe
~~~~~~~~~~~~~~~~~~~~~~~~

From the release run of 1.2, ``make signoff SIGNOFF_FLAGS=--release`` in a
fresh clone of commit 7d4a360, which rebuilt synthesis and the layout from an
empty ``build/`` and ended ``SIGNOFF PASS`` with every own check passing
(``runs/release_1_2.rst``). The figures of release 1.1, whose final netlist
is that of the first whole sign-off, stand beside them where they changed.
The layout runs (``runs/index.rst``) record the runs before them. Timing and
power of paths and parts that involve an SRAM rest on its typical-only
model, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 26 38 20

   * - Target
     - Required
     - Measured
     - Run
   * - clock
     - 888 ps at SS (0.63 V, 100 C), 27 ps setup and 8 ps hold uncertainty
     - setup slack +25.7 ps at SS, +146.7 ps at TT and +195.8 ps at FF, hold
       slack +24.0, +14.1 and +7.5 ps (1.1: +30.9 ps setup, +7.9 ps hold)
     - sign-off slack
   * - modes
     - functional, and scan shift at 10 ns
     - both modes timed at every corner with no negative slack, scan shift
       through all eight chains passes
     - sign-off slack, scan shift simulation
   * - insertion delay and skew
     - at most 350 ps and 80 ps to every sink, SRAM clock pins included
     - clock latency 254 ps and skew 26 ps at SS, clock-pin slew 34 ps
       (sign-off clocks). Every sink 208.8 to 280.4 ps (skew 71.6 ps) at SS
       and 125.8 to 172.1 ps (skew 46.3 ps) at FF (own clock report). Every
       SRAM clock pin is driven through its own gate and arrives 3.9 to
       34.7 ps before the mean of the registers that launch its inputs, at
       SS and FF. In 1.1 every sink lay within 251.7 to 301.5 ps (skew
       49.8 ps), with the SRAM pins the latest.
     - sign-off clocks, own clock report after the tree and on the final
       layout
   * - port budgets
     - 356 ps on the lanes, 445 ps on ``res_*`` and ``rst_n``
     - every port path met in both modes at every corner, port registers
       within 10.3 ps of the mean clock arrival (6.7 ps in 1.1)
     - sign-off sdc, slack and clocks
   * - edges and pin matching
     - lanes and scan west and east, every east pin at the layer and offset
       of its west partner, results, clock and reset south, test controls
       north
     - 140 pairs match in layer and offset, in the final DEF and in the LEF
       abstract
     - ``make check-pins`` on the final layout
   * - outline and utilization
     - a rectangle 1.2 to 1.5 times taller than wide, 54% starting
       utilization, die area at most 50,105 um2 (the frozen outline)
     - core 188.784 x 255.15 um (1.352, 54.0%), die 193.104 x 259.47 um
       (50,104.7 um2)
     - outline from the first full synthesis (S1), sign-off goals
   * - layers
     - signals on M1 to M7, power on M8 and M9
     - routed with 0 violations up to M7, supply pins on M9, every supply net
       in one piece
     - sign-off routing and grid
   * - static IR drop
     - 2% per rail, 3 mW per 256x256 and 1 mW for the 256x32
     - 0.22% (1.52 mV) fed from bumps on the M9 straps, at 41.8 mW on the
       workload at TT (1.1: 0.37% at 64.2 mW)
     - sign-off power and ir
   * - power
     - at most 54.5 mW on the bench workload at TT (15% below release 1.0.1's
       64.2 mW), a goal of the block's own sign-off configuration
     - 41.8 mW, 34.9% below 64.2 mW. The macros take 25.5 mW (47.4 mW
       before), of which 22.0 mW is the fixed figure that the limits add
     - sign-off power and goals
   * - SLVT share
     - at most 28% of cells
     - 9.6% after synthesis, 8.6% on the final netlist
     - own SLVT count
   * - throughput
     - one pixel every two cycles
     - 2.0 cycles a pixel
     - bench workload run
   * - cells and macros
     - about 50,000 placed cells, eight SRAMs (the limits' ceiling is 100,000
       placed cells, twice that estimate)
     - 50,568 placed cells (40,482 after synthesis, with 8 SRAM clock
       gates), 7 x 256x256 and 1 x 256x32
     - sign-off placement and size
   * - hand-off timing models
     - Liberty port timing within 10 ps of the block's own timing at SS, TT
       and FF
     - largest difference 0.68 ps at SS, 0.41 ps at TT and 0.32 ps at FF,
       over 1,052 values of 296 ports
     - ``make check-views`` in the release run
   * - hand-off constraints
     - plain SDC that a chip's STA reads with no error or unmatched object,
       with port slacks within 1 ps of the sign-off SDC's
     - one plain SDC for each mode and corner (``kingsnake_hbe_func_ss.sdc``
       and five more), each with the reference pin nearest its corner's mean
       clock arrival, load clean, every one of 6,708 slacks the same as
       sign-off's to 1 fs (0.717 ps with one SDC a mode in 1.0.1). In
       ``shift`` every scan flop and scan port is timed in a plain STA
       (``runs/handoff_sdc_corners.rst``).
     - ``make check-sdc`` in the release run
   * - abutment
     - four instances abutted west to east, no negative slack in either mode
       at SS and FF
     - flat: worst abutment setup +355.0 ps (SS), hold +101.3 ps (FF).
       Every chain's scan hop is timed. Skew budget between neighbouring clk
       pins 101 ps with the east one later and 355 ps with it earlier (1.1:
       80 and 348 ps).
     - ``make abutment`` in the release run
   * - iteration range
     - 1 to 3 iterations accepted
     - the block bench passes at 1 and 3 iterations (22 runs against the
       model), synthesis gives 29,575 cells and 6 macros at 1 and 52,963
       cells and 10 macros at 3. Only 2 is laid out.
     - ``make iterations`` in CI, ``runs/iteration_range.rst``

Figures of kingsnake_hbe_i3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the release run of 1.2, ``make LEVEL=kingsnake_hbe_i3 signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 7d4a360, which ended
``SIGNOFF PASS kingsnake_hbe_i3: 30 passed`` with every own check passing
(``runs/release_1_2.rst``). Release 1.1's figures stand beside them where
they changed.

.. list-table::
   :header-rows: 1
   :widths: 16 26 38 20

   * - Target
     - Required
     - Measured
     - Run
   * - clock
     - 888 ps at SS, 27 ps setup and 8 ps hold uncertainty
     - setup slack +23.6 ps at SS, +169.0 ps at TT and +212.9 ps at FF, hold
       slack +17.9, +14.2 and +8.6 ps, both modes (1.1: +20.5 ps setup,
       +7.7 ps hold)
     - sign-off slack
   * - insertion delay and skew
     - at most 350 ps and 80 ps, all ten SRAM clock pins included
     - every sink 232.6 to 297.8 ps (skew 65.2 ps) at SS and 143.0 to
       187.3 ps (skew 44.3 ps) at FF, sign-off latency 273 ps and skew
       28.7 ps. Every SRAM clock pin is driven through its own gate and
       arrives 3.5 to 32.4 ps before the mean of the registers that launch
       its inputs, at SS and FF (1.1: 255.3 to 292.1 ps, skew 36.8 ps)
     - own clock report, sign-off clocks
   * - outline and macros
     - 54% starting utilization, 1.2 to 1.5 times taller than wide, nine
       256x256 and one 256x32 (macro area 25,488 to 25,489 um2)
     - core 225.018 x 274.32 um (1.219, 54.0%), die 229.338 x 278.64 um
       (63,902.7 um2, locked goal at most 63,903), macro area 25,488.12 um2
     - outline from its first synthesis, sign-off goals
   * - cells
     - at most 135,000 placed cells
     - 66,458 placed (52,846 after synthesis, with 10 SRAM clock gates;
       1.1: 65,751)
     - sign-off placement and size
   * - layers, IR drop
     - signals on M1 to M7, power on M8 and M9, 2% per rail
     - routed with 0 violations, 0.25% (1.72 mV) from the bumps at 52.7 mW
       (1.1: 0.38% at 80.0 mW)
     - sign-off routing, grid, power and ir
   * - power
     - at most 68.0 mW on the bench workload at TT (15% below release
       1.1's 80.0 mW), a goal of the derivative's own sign-off configuration
     - 52.7 mW, 34.2% below 80.0 mW. The macros take 32.3 mW (59.7 mW
       before)
     - sign-off power and goals
   * - SLVT share, throughput
     - at most 28% of cells, one pixel every two cycles
     - 8.4% after synthesis, 10.8% final, 2.0 cycles a pixel
     - own SLVT count, bench
   * - scan, four-state, chain, macro pins
     - every chain shifts, no unknown control output, four instances in a
       chain, macro-pin order, SRAM clock edges only in cycles that access
       the macro
     - eight chains of 1,796 flops pass, four-state and five chain seeds
       pass, 26 macro-pin runs pass, the SRAM clock check passes its three
       runs on the routed netlist
     - own checks in ``make signoff``
   * - hand-off views and pins
     - Liberty within 10 ps of the block's timing, every east pin at its west
       partner's layer and offset
     - within 0.77, 0.43 and 0.35 ps at SS, TT and FF, 140 pairs match
     - ``make check-views``, ``make check-pins``
   * - hand-off SDC
     - port slacks within 1 ps of the sign-off SDC's
     - one SDC for each mode and corner, every one of 6,708 slacks the same
       as sign-off's to 1 fs at SS, TT and FF in both modes (1.130 ps at TT
       with one SDC a mode before 1.1). In ``shift`` the 2,304 SRAM
       read-register D pins are counted apart, as on the block
     - ``make check-sdc`` in the release run
       (``runs/handoff_sdc_corners.rst``)
   * - abutment
     - four instances, no negative slack, lane latency equal and at most
       three cycles
     - worst abutment setup +335.6 ps (SS), hold +79.0 ps (FF), skew budget
       78 ps (east later) and 335 ps (east earlier) (1.1: +327.9 and
       +84.3 ps, 84 and 327 ps), lane latency two cycles in every instance
       (chain simulation)
     - ``make abutment``

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

``signoff/pending`` does not exist, because no sign-off check is open. These
are the known limits of what was checked:

* Mutant 103 of the gated RTL's draw (an inverted ``read_busy`` hold in the
  halo detector, 104 in the earlier draw) survives sign-off's mutant check,
  because it changes no output. It breaks the documented write order of
  ``u_flags``, which the own macro-pin checks (``make macro-checks``) catch
  in 7 of 12 runs. Those checks watch the macro pins, which sign-off's bench
  may not reach, so the row stays in ``tb/pending``. The bench caught 100% of
  the general mutants and 95% of the control mutants, and covered 100% of
  lines and 99.8% of branches.
* On the gated RTL, sign-off's mutant check reports mutants 98 and 106 of
  the derivative, which change no output that the bench may check. The
  macro-pin checks catch 98, and a proof shows 106 equal at every specified
  output (``tb/pending``, ``runs/power_rtl.rst``). Mutant 106 is numbered 107
  in the earlier draw. The proof is ``make -f
  tests/macro_checks/result_fields.mk result-fields-proof``, which needs sby
  and Yices and runs outside CI.
* A stuck-open SRAM clock gate changes no output, so the bench cannot see
  it. The SRAM clock check (an edge only in a cycle that accesses the macro,
  and one in each such cycle) sees it in the macro-pin checks and on the
  routed netlist (``make netlist-clock``), and the clock report sees a
  bypassed gate. None of these can run inside sign-off's mutant check.
* In ``shift`` mode the SRAM read registers' D pins (1,792 on the block) have
  no launch, because the SRAM clocks are gated off, and the scan enable
  deselects every scan flop's D pin. ``make check-sdc`` counts scan-flop D
  pins apart in ``shift`` and still fails on an unconstrained scan input or
  scan port. The first release run of 1.2 (ccf14df) failed on those pins
  before that change (``runs/release_1_2.rst``).
* In the first cycle after shift mode the SRAM chip enables hold scan
  content, so an SRAM may take one access with scanned address and data
  before the reset clears them (``doc/interface.rst``, Shift mode). The SRAM
  clock check leaves that one cycle unjudged, and judges the next
  (``runs/netlist_clock_shift.rst``). That such an access changes no output
  is read from the design (SRAM contents are not relied on after reset), not
  proved. ECO1 is the fix planned for release 1.3.
* The gated layouts keep less clock skew margin: 71.6 ps of 80 ps at SS on
  the routed block, because the SRAM pins are now among the earliest sinks.
  The flow repairs port hold 5 ps beyond sign-off's budget, an allowance
  sized from one observed drift of the reference register (3.7 ps) between
  the router's estimate and sign-off's extraction (``runs/power_layout.rst``).
* DRC ran on 104 of the die's 520 windows, as sign-off samples them. Its
  154,912 markers in rules that stock blocks also break are not judged.
* LVS traced the metal and vias of the GDS to the cell pins. The kit has no
  LVS deck, so no device was extracted, and the SRAMs are black boxes.
* The netlist check against the RTL is not a full proof. 219 of 36,065
  compare points rest on 20,000 random cycles. Equivalence is shown with
  ``scan_en`` at 0 only.
* The Liberty models leave the 5% derate out of their output delays, so the
  chip must derate the instance (``doc/integration.rst``).
* In ``shift`` mode the 121 clock gates' SE pins (158 on the derivative) are
  unconstrained with the hand-off SDC, because ``scan_en`` is static and has
  no input delay. The hand-off SDC was read in OpenSTA (openroad and sta)
  only.
* The abutment timing uses an ideal chip clock net, plain offsets without
  on-chip variation and coupling taken to ground, and was not run at TT.
* The block is laid out at two iterations and the derivative at three. One
  iteration is covered by the bench and synthesis only.
* The ECO stage was shown on planted hold misses only. No setup miss was
  planted, and DRC, LVS, equivalence and the gate-level simulation were not
  run on a repaired layout (``runs/eco_stage.rst``).

Release 1.1
-----------

Release 1.1 releases both levels. Both were signed off in one fresh clone
of commit 41dab06 with an empty ``build/``, and the sign-off command ended::

  SIGNOFF PASS kingsnake_hbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS kingsnake_hbe_i3: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the release bars and the locked goals (lock: 5 of 5 locked files equal),
and every own check that ``make signoff`` runs after it passed on both levels
(``runs/release_1_1.rst``). CI (``.ci/run``) passed in a clean clone of the
same commit with an empty ``HOME`` in 14 minutes, alone on the machine. Both
final netlists are the same as before, byte for byte.

Closed in release 1.1:

* the derivative's die area is a locked goal (63,902.7 um2 against at most
  63,903), and the derivative is released
* one hand-off SDC for each mode and corner, so that each corner counts its
  port delays from its own mean clock arrival. The derivative's check, which
  missed 1 ps at TT by 0.13 ps, now agrees with sign-off to 1 fs at every
  corner on both levels (``runs/handoff_sdc_corners.rst``)
* the scripted ECO stage: ``make eco`` on the level's routed layout with
  sign-off's parasitics and an optional edits file, repairing only the
  endpoints that miss. The 1,125 buffers that it once added to the unchanged
  derivative came from the repair's padding of endpoints that already met
  their margin, not from a timing difference (the session's hold was within
  1.9 ps of sign-off's at FF). It changed no cell on either final layout of
  the release run, and repaired one planted hold miss on each level with one
  buffer, after which sign-off's timing and layout checks pass
  (``runs/eco_stage.rst``). It is not part of ``make`` or ``make signoff``.

Release 1.0.1
-------------

Closed in release 1.0.1:

* the ``shift`` hand-off SDC holds the scan select on the scan flops, so that
  a plain STA passes the clock through the clock gates and times every scan
  flop and scan port, and ``make check-sdc`` fails on any unconstrained scan
  flop or port (``runs/shift_handoff.rst``)
* the timing of four abutted instances lists the scan hop of every chain
  (``doc/integration.rst``)
* the locked limits of the three-iteration derivative are copied, so the
  lock check passes with both files

Release 1.0
-----------

Release 1.0 (``runs/release.rst``) closed the frozen outline as a locked
goal, the plain hand-off SDCs and per-corner SPEFs, the abutment timing, a
third review round (rows C1 to C4 of ``doc/design_review.rst``), mutant 90,
and the bench and synthesis at one and three iterations.

Derivative kingsnake_hbe_i3
---------------------------

``kingsnake_hbe_i3`` (``rtl/kingsnake_hbe_i3.sv``) instantiates the block with
three iterations and adds nothing else. Every RTL file, constraint and hook is
shared, and ``LEVEL=kingsnake_hbe_i3`` selects it in every make target, with
its results in ``build/kingsnake_hbe_i3`` and its picture in
`layout_i3.png <layout_i3.png>`__. Its limits are locked in
``signoff/kingsnake_hbe_i3.limits.toml`` and its configuration is
``signoff/kingsnake_hbe_i3.toml``. The outline comes from its own first
synthesis and is frozen in ``doc/plan.rst``: three macro columns, the row
store west, the three iterations' ``u_vertical`` and ``u_forward`` macros in
the middle and east columns in iteration order from north to south, and every
macro turned so that its clock pin faces the clock entry in the south. The
review of that plan found four faults (D1 to D4 of ``doc/design_review.rst``),
fixed before placement.

Its first sign-off missed the hand-off SDC check at TT by 0.13 ps, because
one SDC a mode named one reference pin for all corners, while sign-off picks
the pin nearest the mean at each corner. With one SDC for each mode and
corner the release run of 1.1 passed it.

The block itself is unchanged by the derivative. ``make signoff`` in a fresh
clone of d4628b4, whose flow scripts serve both levels, ended ``SIGNOFF PASS
kingsnake_hbe: 30 passed`` with the final netlist of release 1.0.1, byte for
byte.
