Layout of kingsnake_hbe_i3 (I1)
===============================

I1 is the first layout of the three-iteration derivative. It takes the
netlist of the level's first synthesis through the flow of
``flow/config.mk`` with the flow SDC, at eight threads, from the floorplan to
the GDS in one pass, and then through the scripted ECO stage and the sign-off
checks that a layout needs before the whole sign-off. Every stage reached its
target on the first try, so no setting was swept.

.. code-block:: sh

   make LEVEL=kingsnake_hbe_i3 FLOW_THREADS=8 cts
   make LEVEL=kingsnake_hbe_i3 FLOW_THREADS=8 route
   make LEVEL=kingsnake_hbe_i3 FLOW_THREADS=8 final
   make LEVEL=kingsnake_hbe_i3 bump-sources
   signoff run signoff/kingsnake_hbe_i3.toml --only slack,electrical --out build/signoff/i3_slack

The layout was built from the flow files of commit 8c6b38e (the lane-band cut
below) and the netlist of commit 526f400, which later commits do not change.
The flow's slack figures are estimates, with both corners loaded and the
SRAMs on their typical-only model. Sign-off's are on its own extraction.

Synthesis and floorplan
-----------------------

Synthesis at three iterations gave 52,963 cells with 14,368 registers, and
33,334.9 um2 with the ten macros, 9.6% of the cells SLVT. The outline and the
three macro columns are those that the plan froze (core 225.018 x 274.32 um).
``make LEVEL=kingsnake_hbe_i3 check-floorplan`` passes on the floorplan of
I1::

  outline: core 225.018 x 274.320 um, height over width 1.219
  utilization: 54.6% at synthesis (52963 cells and macros, 33712 um2), 56.3% placed
  lane band: 130.432 to 148.256 um
  check_floorplan: PASS, scan chains not checked

With one M6 strap added across iteration 2's ``u_vertical`` inside the band,
the same check failed (``1 supply shapes on M6 or its cuts stand in the lane
band over a macro or its pin channel``).

Lane band and drop at placement
-------------------------------

The floorplan first cut the band's M6 straps and cuts over each macro in the
band and 20 um in front of its pin edge, as in the block. That left them over
24 of the west spine's 44 um and 41.27 of the east spine's 81.27 um. Cutting
only over the macros and their 1 um halo keeps them over 43 and 79.27 um. We
placed the same netlist with both grids and ran the flow's drop analysis on
each placement (``scripts/placed_ir.tcl`` in the placer's session,
``$(PNR_SCRIPT)`` of ``tools/tools.mk``: SS, default activity, every M9 strap
fed):

.. code-block:: sh

   PLACED_ODB=build/kingsnake_hbe_i3/flow/results/asap7/kingsnake_hbe_i3/base/3_place.odb \
       FLOW_SDC=constraints/kingsnake_hbe_flow.sdc OUT_DIR=build/kingsnake_hbe_i3/ir_place \
       $PNR_SCRIPT scripts/placed_ir.tcl

.. list-table::
   :header-rows: 1

   * - Worst drop (mV)
     - 20 um cut (commit 3b8c29f)
     - Halo cut (I1)
   * - VDD, band over the east spine
     - 2.5
     - 1.5
   * - VSS, band over the east spine
     - 2.6
     - 1.6
   * - VDD, band over the west spine
     - 1.8
     - 1.6
   * - VSS, band over the west spine
     - 1.8
     - 1.6
   * - VDD, whole core
     - 12.2
     - 13.5
   * - VSS, whole core
     - 12.5
     - 12.5

The band itself gains about 1 mV. The worst point of the core lies outside
the band in both runs, at about (163, 206) um under iteration 1's logic, and
moves with the placement, which is not the same in the two runs. The 13.5 mV
on VDD is 2.15% of 0.63 V in this analysis, which is far harsher than
sign-off's (TT, workload activity, bump feeds). The flow's own analysis of
the final layout gave 11.8 mV on VDD and 11.9 mV on VSS (1.87% and 1.89%).

Clock tree
----------

The project's clock report on the clock tree stage, with wires estimated from
placement and derates off::

  clock_report: 14378 sinks, 10 of them SRAM clock pins of 10 SRAMs, wires estimated from placement
  slow  insertion  268.9 to  310.4 ps  skew  41.5 ps  (limits 350 and 80)
  fast  insertion  167.1 to  193.3 ps  skew  26.2 ps  (limits 350 and 80)
    u_hbe.u_detector.u_flags.u_macro/clk                          310.4 ps
  clock_report: PASS

The ten SRAM clock pins arrive between 287.1 and 310.4 ps at SS, the latest
``u_flags`` at the north edge of the west spine. The plan's estimate was 292
to 372 ps with the farthest SRAM pin near 333 ps derated, so the tree leaves
39.6 ps to the cap and the fallbacks of the plan were not needed. Each SRAM
buffer was fed from a leaf buffer 2 to 33 um from its pin.

Until this run the report counted only the sinks that the timer lists
as register clock pins. With ``u_flags``'s clock pin disconnected on a copy of
this stage, that pin still counted, read an infinite arrival and passed. The
report now fails such a pin (``has no clock arrival``), and it takes the
expected count from the SRAMs of the level.

Routing
-------

Global route ended with one overflowing edge after repair, in the lane band
at (187.0, 138.5) um, 6 um in front of iteration 2's ``u_forward``, and
detailed route with no violation and no antenna fault. The tree stage and
global route inserted 6,991 hold buffers for the 2,436 SRAM inputs (9 x 266 +
42), 2.9 an input, where the block's final netlist holds 6,169 for 1,904.

Across the middle macro column, where only M5 to M7 are free, the routed
layout has 275 nets crossing its middle line (x = 96 um), 256 of them on M6,
and 2 more in the strip under the columns. The plan's count of about 1,250
assumed that the coefficient table stays in the west spine, but the placer put
its 1,280 registers (shadow and active) in the east spine beside the
iterations, and the pass-through registers over both spines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Final
   * - worst setup slack, flow (ps)
     - +10.5
     - +12.2
   * - setup and hold misses, flow
     - 0 and 0
     - 0 and 0
   * - overflowing edges
     - 1
     -
   * - DRC violations
     -
     - 0
   * - design area (um2, without fill)
     - 36,033
     - 36,033
   * - SLVT share
     - 9.6% at synthesis
     - 10.9%

Sign-off timing
---------------

``signoff run signoff/kingsnake_hbe_i3.toml --only slack,electrical --out
build/signoff/i3_slack`` passed in about 5 minutes::

  PASS  electrical   13 of 13 items passed, 282 s
  PASS  slack        36 of 36 items passed, 283 s
  figures: period_ns=0.888 setup_slack_ns=0.020541 hold_slack_ns=0.007657

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack, func (ps)
     - Hold slack (ps)
   * - SS
     - +20.5
     - +21.9
   * - TT
     - +153.7
     - +13.7
   * - FF
     - +208.1
     - +7.7

The worst setup path is iteration 2's second-pass recursion, from
``u_step_q.y[0]`` into ``u_step_q.product_stage[13]``, as in the block. The
hold figures are the same in both modes. The own clock report on the final
layout with these parasitics (``make LEVEL=kingsnake_hbe_i3
SIGNOFF_OUT=build/signoff/i3_slack clock-report``) gave 255.3 to 292.1 ps
with 36.8 ps of skew at SS, and 156.9 to 181.5 ps with 24.6 ps at FF.

Lane pass-through latency is set by the RTL, which is unchanged: two cycles,
the same in every instance.

ECO stage
---------

``flow/eco.tcl`` ran by hand on ``6_final.odb`` with sign-off's SS and FF
parasitics and the flow SDC, as for the block, before it became a make stage:

.. code-block:: sh

   ECO_DB=build/kingsnake_hbe_i3/flow/results/asap7/kingsnake_hbe_i3/base/6_final.odb \
       ECO_SDC=constraints/kingsnake_hbe_flow.sdc ECO_SPEF_SLOW=build/signoff/i3_slack/parasitics/SS.spef \
       ECO_SPEF_FAST=build/signoff/i3_slack/parasitics/FF.spef ECO_OUT=build/kingsnake_hbe_i3/eco2 \
       PLATFORM_DIR=$FLOW_HOME/platforms/asap7 $PNR_SCRIPT -threads 8 flow/eco.tcl

The first run, with the script as released, found no setup or hold miss and
changed no cell, but the legalizer saw 97.7% of the core fixed. The script
locked every placed cell before it took the fill out, and locked fill stays,
so any cell that an ECO added would have had no free site. The script now
takes the fill out first. Its refill then stopped at the first gap beside an
RVT cell, because it offered only the LVT fill cells, and it now offers those
of all three thresholds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Script of 3b8c29f
     - Script of d1f7a35
   * - core fixed during legalization
     - 97.7%
     - 58.6%
   * - setup and hold misses found
     - 0 and 0
     - 0 and 0
   * - hold buffers added
     - 0
     - 1,125
   * - nets rerouted
     - 0 (188 by the router)
     - 2,247
   * - violations after detailed route
     - 0
     - 0
   * - refill
     - none needed
     - 134,842 fill cells

With room to work, the repair added 1,125 hold buffers although no endpoint
missed its 5 ps margin. On the released layout the same repair again added
1,125, and the ECO session timed every endpoint behind them as sign-off does (6.3 to 18.6 ps at FF in the session, within -0.8 and +1.9 ps of
sign-off's), so the buffers did not mend a miss that the session saw and
sign-off did not. They came from the repair's default, which also pads
endpoints that meet the margin narrowly. The stage is now ``make eco``, which
repairs only the endpoints that miss, and on this released layout it changes
no cell (:doc:`eco_stage`). No change was asked of this layout and sign-off's
hold already passes (+7.7 ps), so ``signoff/kingsnake_hbe_i3.toml`` reads the
final layout.

Bump sources
------------

``make LEVEL=kingsnake_hbe_i3 bump-sources`` wrote 216 VDD and 213 VSS feed
points on the M9 straps of the final layout, which now stand under ``[power]``
in ``signoff/kingsnake_hbe_i3.toml``.

Layout checks
-------------

Each check ran alone on the final layout with its own ``--out`` folder
(``signoff run signoff/kingsnake_hbe_i3.toml --only CHECKS --out
build/signoff/i3_NAME``), after the bump sources were in place. Every one
passed.

.. list-table::
   :header-rows: 1

   * - ``--only``
     - Result
     - Figures
   * - ``ir``
     - 2 of 2 items, 628 s
     - 0.31% (2.18 mV) on VDD at iteration 2's ``u_vertical``, 0.38%
       (2.66 mV) on VSS at ``u_flags``, fed at 216 and 213 bump points, on
       the workload's 52.0 mW at TT (31.7 mW in the macros)
   * - ``placement``
     - 4 of 4 items, 20 s
     - 65,751 placed cells, 10,359 um2 of cells, 25,488.12 um2 of macros,
       utilization 58.4%
   * - ``routing``
     - 6 of 6 items, 671 s
     - no open of 69,990 signal nets, no short, no violation, nothing above
       M7, 501,727 um of wire
   * - ``bench,placement,goals``
     - 15 of 15, 4 of 4 and 3 of 3 items
     - 2.0 cycles a pixel, macro area 25,488 um2 (between 25,488 and
       25,489)
   * - ``clocks``
     - 10 of 10 items, 358 s
     - latency 272.1 ps and skew 15.2 ps at SS, clock-pin slew 34.1 ps at
       TT, port registers within 7.5 ps of the mean

``goals`` alone (``--out build/signoff/i3_goals`` before) ended in an error,
because the figures it judges come from the bench and placement checks,
which that run left out. Run with them it passed.

The layout is ready for the whole sign-off, which has not been run.

The block
---------

The lane-band change is keyed on the iteration count, so the block keeps its
20 um cut. We rebuilt the block from its floorplan to the GDS with the flow
files of 8c6b38e (``make FLOW_THREADS=8 final``). Its final netlist has the
SHA-256 26e7cf19da4c608223cad54fc57ffcc21e4a92464249ca2d58bb8c158d7861ea, the
same as release 1.0, and its final DEF is the same apart from its header.

Not run or not checked
----------------------

* The whole sign-off of ``kingsnake_hbe_i3`` has not been run. Its DRC, LVS,
  antenna, grid, gate-level simulation, equivalence and the other checks that
  ``--only`` left out are not judged here.
* The own checks that ``make signoff`` runs (scan shift, four-state
  simulation, SLVT count aside, hand-off views, pin match, abutment) were not
  run on this level. The SLVT share above is the own count on the final
  netlist.
* The placed-design check of CI runs on the block only.
* The one overflowing global-route edge was not traced further, since
  detailed route was clean.
* The ECO's padding buffers of the hand-run script were not timed by
  sign-off, because its database was not taken.
