Layout of kingsnake_hbe_w512 (W1 to W6)
=======================================

W1 to W6 are the first layouts of the 512-column derivative. All take the
netlist of the level's first synthesis through the flow of ``flow/config.mk``
with ``constraints/kingsnake_hbe_w512_flow.sdc``, at eight threads. W1 placed
with an ideal clock and no SRAM clock leads, and its tree gave the leads. W2
placed again with those leads as latencies and went on to the GDS. W3 to W6
changed only how the tree stage hangs the SRAM clock gates, until the SRAM
clock pins kept their lead on the routed layout (section SRAM clock pins).

.. code-block:: sh

   make LEVEL=kingsnake_hbe_w512 synth
   make LEVEL=kingsnake_hbe_w512 FLOW_THREADS=8 route      # W1
   make LEVEL=kingsnake_hbe_w512 FLOW_THREADS=8 final      # W2 to W6
   make LEVEL=kingsnake_hbe_w512 check-floorplan bump-sources
   signoff run signoff/kingsnake_hbe_w512.toml --only timing,layout --out build/sig_w512_layout

The flow's slack figures are estimates, with both corners loaded and the
SRAMs on their typical-only model. Sign-off's are on its own extraction.

Synthesis and outline
---------------------

The first synthesis of the RTL of commit 9c3421c gave 42,767 cells with
11,870 registers and 17,785.4 um2, of which the macros take 10,965.9 um2 by
their Liberty areas, so the standard cells take 6,819.5 um2 (1.2% SLVT). With
the macros' 11,243.82 um2 of LEF area that is 18,063.3 um2, and 33,450.6 um2
of core at 54%. The outline in ``flow/config.mk`` is derived in the plan and
frozen with the RTL::

  outline: core 156.816 x 213.300 um, height over width 1.360
  utilization: 54.0% at synthesis (42767 cells and macros, 18063 um2), 56.6% placed
  lane band: 99.904 to 117.728 um
  pin fronts: 28
  check_floorplan: PASS, scan chains not checked

A copy of that floorplan with one row and one M5 strap put into a pin front
failed the same check (``row bad_row reaches into a pin front``, ``1 supply
shapes from M3 to M5 or vias from M2 to M6 stand in the pin fronts``).

Floorplan
---------

The macros stand in two columns of four, upright and 1.2 um apart as in the
block, placed by ``flow/floorplan.tcl``:

* West column, flush with the west core edge, pins facing east (MY):
  ``u_row_a``, ``u_row_b``, ``u_row_codes`` from the north, then ``u_flags``.
  The lane port, gradient and halo detector sit in the spine between the row
  store's pins and the flag macro's, where the lanes enter at mid-height.
* East column, flush with the east core edge, pins facing west (R0):
  iteration 1's ``u_forward`` and ``u_vertical``, then iteration 2's, north to
  south. Each iteration's logic sits in front of its own two macros, and
  iteration 2 and the normalizer end next to the result pins in the middle of
  the south edge.
* The columns take 186.0 um (west) and 190.8 um (east) of the 213.3 um core
  and leave 27.3 and 22.5 um of rows at the south for the normalizer, the
  result port and the clock's entry. The spine is 156.816 - 2 x 33.25 =
  90.3 um wide.
* Each pin edge needs about 237 um2 of cells: 512 scan flops of the read and
  write words (0.3645 um2 each) and about 3.3 hold buffers (0.0583 um2) on each
  of 264 inputs (W1 inserted 6,189 hold buffers for its 1,890 SRAM inputs). At 60% that is a strip of about 8.5 um, or
  12.5 um from the macro edge with the 1 um halo and the 3 um pin fronts.
  Both channels leave about 65 um of spine between them, so no channel is
  reserved and the placer fills them, as in the block.
* Upright, each macro has its clock pin at the north end of its pin edge. The
  farthest, at the north corners, lie about 260 um from the clock pin, against
  about 310 um in the block, so the macros are not turned as in
  ``kingsnake_hbe_i3``.
* The lane band crosses ``u_row_codes`` and iteration 2's ``u_forward``. Its
  M6 straps are cut over them and 20 um in front of their pin edges, as in the
  block, which leaves them over 50.3 um of the spine.

Power grid over the macros
--------------------------

The core's M5 straps every 1.08 um cross each macro as in the block, so each
strap carries 1.8 times the block's current per length over a 64x256. We tried
a macro grid with M5 straps every 0.54 um over each 64x256 on a placement of
the block's netlist in this floorplan (macro masters swapped, a build-folder
stand-in used before the RTL arrived), and compared the flow's drop analysis
(``scripts/placed_ir.tcl``: SS, default activity, every M9 strap fed):

.. list-table::
   :header-rows: 1

   * - Worst drop at a macro (mV)
     - Core straps (kept)
     - M5 every 0.54 um over each 64x256
   * - the five 64x256 outside the lane band, VDD
     - 0.13 to 0.34
     - 0.13 to 0.16
   * - ``u_row_codes`` and iteration 2's ``u_forward`` (in the band), VDD
     - 0.53 and 0.44
     - 0.79 and 0.65
   * - ``u_row_codes`` and iteration 2's ``u_forward``, VSS
     - 0.57 and 0.46
     - 0.89 and 0.73
   * - whole core, VDD and VSS
     - 3.99 and 3.91
     - 4.01 and 3.91

The denser straps help the macros outside the band, but the macro grid's
straps end at each macro, while the core straps run through the whole column
and feed the two macros under the lane band, where the M6 straps are cut,
from the macros above and below. The worst drop lies in the logic in both
cases. We keep the core straps, and the drop at any macro stays under 0.1% of
0.63 V.

Clock leads and reset endpoints
-------------------------------

The reset endpoints (each SRAM clock gate's enable, each chip enable, each
``read_issued`` register) are timed at placement against their clock leads.
The derivative had no earlier layout, so W1 placed with none, and
``scripts/sram_leads.tcl`` measured the leads on W1's tree stage (wires
estimated from placement, SS, against the mean of all registers): 40.7 to
78.9 ps at the gates' clock pins and 9.2 to 46.4 ps at the macros' clock
pins. The flow SDC sets them as latencies before the tree.

.. list-table::
   :header-rows: 1

   * - Worst reset endpoint
     - W1 at placement (no leads)
     - W2 at placement (W1's leads)
     - W6 routed, sign-off's parasitics
   * - slack at SS (ps)
     - +95.6, ``u_row_a`` chip enable
     - +61.4, ``u_row_b`` clock gate enable
     - +46.0, ``u_row_a`` chip enable
   * - slack at FF (ps)
     - not run
     - not run
     - +200.3, ``u_row_a`` chip enable

The routed figures are those of the func SDC in a session of our own on the
final DEF (37 endpoints from ``rst_n``). The worst clock gate enable there
holds +82.1 ps at SS.

SRAM clock pins
---------------

The tree stage (``flow/post_cts.tcl``) hangs each SRAM clock gate on a tap of
the register tree, so that the macro's clock pin arrives at least 2 ps before
the mean of the registers that launch its inputs, at SS and FF, with wires
estimated from placement. The project's clock report (``scripts/clock_report.tcl``
of the checks' branch, commit da64a2c, which reads the level's macros) judged
W2 on sign-off's parasitics::

  SS    insertion  207.6 to  272.6 ps  skew  65.0 ps  (limits 350 and 80)
  FF    insertion  128.1 to  163.2 ps  skew  35.1 ps  (limits 350 and 80)
    u_hbe.u_smoother.g_sram.u_row_codes.u_macro                   150.2    149.4     +0.8
  FAIL: u_hbe.u_smoother.g_sram.u_row_codes.u_macro/clk arrives 0.8 ps after its launching registers' mean

``u_row_codes``'s gate had kept its first tap with 2.4 ps of lead at FF, and
routing moved the pin 3.2 ps later against its registers (between -1.0 and
+4.4 ps for the eight pins). The level now asks 4 ps of a new tap
(``SRAM_LEAD_MARGIN`` in ``flow/config.mk``; the block and
``kingsnake_hbe_i3`` keep 2 ps).

* W3 asked 6 ps. Every gate moved, and after the tree stage's repair the
  structure check refused ``u_row_a``'s gate: its enable now came from a new
  OR2 that the repair had built (``remap3286``), not from the gate that drives
  the chip enable. The stage stopped.
* W4 asked 4 ps. The gates piled onto few upper tree nets (three on one),
  whose load then made some of them late, so the flow moved three gates a
  whole stage up the tree: their pins led by up to 79 ps, and the report
  failed SS on skew (98.9 ps over 80).
* W5 moved a gate a stage up only when it missed the 2 ps rule. ``u_row_a``'s
  gate still went up (skew 100.7 ps at SS).
* W6 also refuses a tap that takes a gate placed before it from the rule to
  below it. No gate went up a stage, and the report passed at both corners on
  the flow's own parasitics (sign-off's figures below).

.. list-table::
   :header-rows: 1

   * - Run
     - Tap margin
     - SRAM pin lead at FF after the tree (ps)
     - Clock report, SS
     - Clock report, FF
   * - W2
     - 2 ps
     - 2.4 to 16.0
     - pass, skew 65.0 ps
     - fail, ``u_row_codes`` +0.8 ps
   * - W3
     - 6 ps
     - stopped by the structure check
     -
     -
   * - W4
     - 4 ps, stage up below 4 ps
     - 4.8 to 47.3
     - fail, skew 98.9 ps
     - pass, skew 57.1 ps
   * - W5
     - 4 ps, stage up below 2 ps
     - 4.6 to 39.5
     - fail, skew 100.7 ps
     - pass, skew 52.6 ps
   * - W6
     - 4 ps, settled gates guarded
     - 4.8 to 16.0
     - pass, skew 68.1 ps
     - pass, skew 38.2 ps

W4 to W6 were judged on the flow's own parasitics, W2 on sign-off's.

Runs
----

.. list-table::
   :header-rows: 1

   * - Figure
     - W1
     - W2
     - W6
   * - worst setup at placement, SS (ps)
     - +26.8 (recursion loop)
     - +38.2 (normalizer)
     - as W2 (same placement)
   * - worst setup and hold after global route, flow (ps)
     - +22.4 and +10.0
     - +23.4 and +10.0
     - not read
   * - overflow after global route
     - 1 track on 1 edge
     - 3 tracks on 3 edges
     - 3 tracks on 3 edges
   * - hold buffers, tree and global route
     - 4,370 + 1,819
     - 4,827 + 2,219
     - 4,628 + 2,241
   * - router violations by iteration
     - 4,161, 822, 328, 66, 34, 0
     - 4,463, 883, 318, 95, 46, 0
     - ends at 0
   * - final setup (SS) and hold (FF), flow (ps)
     -
     - +23.6 and +5.9
     - +34.8 and +6.9

Every overflowing edge lies at the west column's pin edge, beside the pin
fronts of ``u_row_a`` and ``u_row_b`` (x 34.8 to 39.9 um, y 164.2 to
187.0 um), one track over the adjusted capacity. The global router stops its
extra rounds there by itself, and reports that all three edges still have
free tracks. So global route ends with no edge short of real tracks but not with zero
overflow against the capacity that the layer adjustments leave, and the
detailed router cleared those edges in every run. Neither of two changes
removed them. Wider gaps between the stacked macros (3.6 um in place of
1.2 um, a trial to global route on W6's netlist) left one track over on one
edge, and 60 extra rounds in place of 30 gave W6's layout byte for byte, as
the router stopped after six. The gaps and the rounds stay as they are.

Sign-off
--------

``signoff run signoff/kingsnake_hbe_w512.toml --only timing,layout`` passed
all 14 checks on W2 and on W6 (``SIGNOFF PARTIAL``, as the other checks were
not asked for). W6 is the layout of commit 4998e96: ``make
LEVEL=kingsnake_hbe_w512 final`` in a fresh clone of that commit gave the
same netlist, final netlist and DEF byte for byte. ``--early`` on W6's placed
DEF passed placement, exceptions, sdc and constrained. IR drop is fed here from the M9 pins, because the bump sources
were not yet in the configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - W2
     - W6
   * - setup slack SS, TT, FF (ps)
     - +29.1, +136.4, +191.7
     - +40.3, +138.3, +190.2
   * - hold slack SS, TT, FF (ps)
     - +22.6, +14.4, +6.7
     - +17.7, +12.8, +7.9
   * - clock latency, register skew, port skew at SS (ps)
     - 246.4, 24.0, 13.7
     - 246.8, 28.5, 17.4
   * - router violations
     - 0
     - 0
   * - placed cells, cell area, utilization
     - 52,767, 8,554.2 um2, 59.5%
     - 52,513, 8,503.4 um2, 59.3%
   * - power on the bench workload
     - 43.6 mW
     - 43.6 mW
   * - IR drop from the M9 pins
     - 0.27% (1.90 mV)
     - 0.25% (1.75 mV)
   * - clock report, every sink (SS and FF)
     - fails FF, ``u_row_codes`` +0.8 ps
     - passes: 206.7 to 274.4 ps, skew 67.7 ps at SS; 127.6 to 165.8 ps, skew 38.2 ps at FF

W6's worst setup path is a lane input (``lane_in_valid[0]`` to
``u_lane_port``), and its worst hold path at FF runs between two registers of
the row store's reader. The routing check found no open and no short, so
every signal pin of the eight macros (7 x 521 + 75) is reached with the pin
fronts of :doc:`w512_pin_access`. The SRAM clock pins lead their launching
registers by 17.3 to 34.5 ps at SS and 1.6 to 16.3 ps at FF on sign-off's
parasitics, the least ``u_row_a`` at FF. SLVT is 1.3% of the final netlist's
cells.

W3 leaves a weakness open: the tree stage's repair may rebuild an SRAM
enable into an equal but different form, which the structure check refuses,
because it matches gates and not functions, and the flow then stops at the
tree stage. W2 and W4 to W6 did not meet it.

The whole sign-off then ran on W6 rebuilt in the main build at 2ef4c50 (the
same final netlist), with ``make LEVEL=kingsnake_hbe_w512 signoff
SIGNOFF_FLAGS=--record``. It failed one check, IR drop, with the bump sources
of ``make bump-sources``::

  ERROR ir           0 of 2 items passed, 1050 s
          error drop/VDD: power.sources: ['M9', 15.56, 218.5] lies on no wire of VDD

The top row of bumps (y 212.5 um) fed the straps 6 um above its centre, past
the 217.62 um die. ``scripts/bump_sources.tcl`` now keeps each feed point on
its strap's length (the block's and ``kingsnake_hbe_i3``'s points are
unchanged), and the sign-off command ran again on commit 8086168::

  PASS  ir           2 of 2 items passed
  figures: ... die_area_um2=35066 core_area_um2=33449 cell_area_um2=8503.4
    power_mw=43.602 period_ns=0.888 setup_slack_ns=0.040315 hold_slack_ns=0.007877
  SIGNOFF PASS kingsnake_hbe_w512: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, record

The static drop from the bumps is 2.89 mV (0.41%). The own checks of the
first run (scan shift, clock report, SLVT share, four-state, chain, macro-pin
checks, SRAM clock check on the routed netlist, the views with check-views,
check-pins and check-sdc, and the abutment) all passed on the same layout and
parasitics, with the figures of ``runs/w512_own_checks.rst``. The picture is
``doc/layout_w512.png``.
