Layout runs
===========

Every run below takes the netlist of the first full synthesis (40,542 cells,
26,010 um2 with the eight macros) through the flow of ``flow/config.mk`` with
the flow SDC, at eight threads. Slack is the flow's own at its last repair,
with both corners loaded and the SRAMs on their typical-only model, so every
timing figure here is an estimate until sign-off. Hold counts endpoints that
miss the 10 ps margin. Area is the design area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold misses
     - Overflow (edges)
     - DRC
     - Area (um2)
     - Record
   * - P1
     - first placement, RVT clock tree
     - clock tree
     - -4.4
     - -19.1
     - 0
     - not run
     - not run
     - not read
     - :doc:`outline`, :doc:`clock_tree`
   * - P2
     - LVT clock tree
     - clock tree
     - +1.7
     - 0
     - 0
     - not run
     - not run
     - not read
     - :doc:`clock_tree`
   * - G1
     - density-capped strips at the SRAM pin edges
     - global route
     - +9.6
     - 0
     - 0
     - 1
     - not run
     - not read
     - :doc:`pin_edge_strips`
   * - G2
     - no strips
     - global route
     - +16.0
     - 0
     - 0
     - 0
     - not run
     - not read
     - :doc:`pin_edge_strips`
   * - R1
     - first detailed route, abutted macro stacks
     - detailed route
     - not read
     - not read
     - not read
     - 1
     - 4
     - not read
     - :doc:`first_route`
   * - R2
     - stacked macros 1.2 um apart, sparse grid
     - GDS
     - not read
     - not read
     - not read
     - 1
     - 0
     - not read
     - :doc:`first_route`
   * - R3
     - dense grid, spine straps kept in the lane band, band 18 um
     - GDS
     - not read
     - not read
     - not read
     - 2
     - 0
     - not read
     - :doc:`power_grid`
   * - R4
     - M5 straps every 1.08 um
     - GDS
     - 0 (worst +14.6)
     - 0
     - 0
     - 0
     - 0
     - 28,218
     - :doc:`power_grid`
   * - R5
     - placement density 0.45 (0.55 before)
     - GDS
     - 0 (worst +20.1)
     - 0
     - 0
     - 1
     - 0
     - 28,226
     - :doc:`power_grid`
   * - R6
     - a port buffer for every scan output
     - GDS
     - 0 (worst +13.7)
     - 0
     - 0
     - 0
     - 0
     - 28,174
     - :doc:`scan_outputs`
   * - R7
     - RTL at freeze (40,732 cells), first whole sign-off
     - sign-off PASS
     - 0 (worst +30.9)
     - 0
     - 0 (worst +7.9)
     - 4
     - 0
     - 28,221
     - :doc:`first_signoff`
   * - I1
     - ``kingsnake_hbe_i3``, first layout, lane band cut only over the macros
     - GDS, sign-off slack, electrical and layout checks
     - 0 (worst +20.5)
     - 0
     - 0 (worst +7.7)
     - 1
     - 0
     - 36,033
     - :doc:`derivative_layout`
   * - PB1
     - gated RTL (40,490 cells), SRAM clock gates tapped by timing, no margin
     - GDS, sign-off timing and power
     - 0 (worst +20.7)
     - 0
     - 0 (worst +8.3)
     - not read
     - not read
     - not read
     - :doc:`power_layout`
   * - PB2
     - PB1 with the tap 2 ps ahead of the launch mean
     - GDS, sign-off timing, power and goals
     - 0 (worst +25.1)
     - 0
     - 0 (worst +7.9)
     - not read
     - not read
     - not read
     - :doc:`power_layout`
   * - PB3
     - PB2 with the tap walk and port hold 5 ps beyond the budget
     - sign-off PASS (release run of ccf14df)
     - 0 (worst +25.7)
     - 0
     - 0 (worst +7.5)
     - 14
     - 0
     - 28,097
     - :doc:`power_layout`
   * - PD1
     - ``kingsnake_hbe_i3``, gated RTL (52,856 cells), tap walk
     - GDS, sign-off timing and power
     - 0 (worst +22.9)
     - 0
     - 1 (worst -0.17)
     - not read
     - not read
     - not read
     - :doc:`power_layout`
   * - PD2
     - PD1 with port hold 5 ps beyond the budget
     - sign-off PASS (release run of ccf14df)
     - 0 (worst +23.6)
     - 0
     - 0 (worst +8.6)
     - 1
     - 0
     - 36,070
     - :doc:`power_layout`

   * - SG1
     - revision 2 (reset term in the RTL) against the 800 ps constraints
     - sign-off slack, clocks, electrical
     - 0 (worst +7.1)
     - 0
     - 0 (worst +8.4)
     - not read
     - not read
     - not read
     - :doc:`speed_grade`
   * - SG2
     - SG1 with SLVT SRAM gates
     - clock tree
     - -48.7 (path groups, after the tree)
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`speed_grade`
   * - SG3
     - SG2 with the nearest-tap search and placement leads left on after placement
     - sign-off slack FAIL
     - -196.4
     - not read
     - 1,295 at FF (worst -40.5)
     - not read
     - not read
     - not read
     - :doc:`speed_grade`
   * - SG4
     - SG3 with the leads taken off before the tree
     - sign-off slack, clocks, electrical
     - 0 (worst +18.2)
     - 0
     - 0 (worst +9.2)
     - not read
     - not read
     - not read
     - :doc:`speed_grade`
   * - SG5
     - SG4 with the carry-save step and the radix-4 normalizer (d283175)
     - SIGNOFF PASS at 800 ps (release run)
     - 0 (worst +34.7)
     - 0
     - 0 (worst +7.7)
     - not read
     - 0
     - 8,579 (cells)
     - :doc:`release_2_0`
   * - SI1
     - the derivative from revision 2 at 888 ps (d283175)
     - SIGNOFF PASS (release run)
     - 0 (worst +40.0)
     - 0
     - 0 (worst +7.4)
     - not read
     - 0
     - 11,023 (cells)
     - :doc:`release_2_0`
   * - T1-T6
     - one and two 64x256 wrappers routed in detail, with and without pin
       fronts
     - detailed route
     - not read
     - not read
     - not read
     - 1 to 6
     - 0
     - not read
     - :doc:`w512_pin_access`
   * - W2
     - ``kingsnake_hbe_w512``, first layout with its own SRAM leads
     - sign-off timing and layout
     - 0 (worst +29.1)
     - 0
     - 0 (worst +6.7)
     - 3
     - 0
     - 8,554.2 (cells)
     - :doc:`w512_layout`
   * - W6
     - ``kingsnake_hbe_w512``, 4 ps SRAM tap margin, settled gates guarded
       (4998e96)
     - whole sign-off (8086168)
     - 0 (worst +40.3)
     - 0
     - 0 (worst +7.9)
     - 3
     - 0
     - 8,503.4 (cells)
     - :doc:`w512_layout`
   * - MB1
     - the block from the ``MAX_WIDTH`` RTL at 800 ps (2ef4c50)
     - sign-off slack at both grades
     - 0 (worst +22.7 at 800 ps, +66.7 at 888 ps)
     - 0
     - 0 (worst +8.6)
     - not read
     - not read
     - not read
     - this page
   * - MI1
     - ``kingsnake_hbe_i3`` from the ``MAX_WIDTH`` RTL (2ef4c50)
     - sign-off slack
     - 0 (worst +43.1)
     - 0
     - 0 (worst +8.6)
     - not read
     - not read
     - not read
     - this page
   * - MB2
     - MB1 with every settled SRAM gate guarded in the tree stage (957ae61)
     - sign-off slack and power at both grades
     - 0 (worst +20.2 at 800 ps, +59.4 at 888 ps)
     - 0
     - 0 (worst +8.5)
     - not read
     - not read
     - 8,557.8 (cells)
     - this page
   * - MI2
     - MI1 with 6 ps asked of a new SRAM tap (trial on 0e56a8a, not kept)
     - sign-off slack, clock report
     - 0 (worst +45.1)
     - 0
     - 0 (worst +7.8)
     - not read
     - not read
     - not read
     - :doc:`release_2_1`
   * - MI3
     - MI1 with each SRAM gate held on a free site in front of its pin (3a60c44)
     - sign-off slack and power, clock report
     - 0 (worst +65.0)
     - 0
     - 0 (worst +8.8)
     - not read
     - not read
     - 11,058.4 (cells)
     - this page

R7 takes the netlist of the RTL at freeze instead, and its slack and hold are
sign-off's, at SS and FF, on extracted parasitics. I1 is the three-iteration
derivative ``kingsnake_hbe_i3``, from its own first synthesis (52,963 cells,
33,335 um2 with the ten macros), and its slack and hold are sign-off's as
well.

Overflow is the count of global-route edges over the adjusted capacity. In G1,
R1, R2, R3, R5 and R7 those edges still had free tracks. R5 and R6 went through
part of sign-off, as their record says. R7 went through all of it, on commits
b6d8587, 2470ecc, 3772fbe and f7cea73 (the last from a fresh clone), and the
figures of 2470ecc stand in ``runs/signoff.csv``.

The synthesis runs have their own record (:doc:`synthesis`), and the
iteration count its own (:doc:`iteration_count`). The bench and synthesis at
one and three iterations are in :doc:`iteration_range`, the two weak mutants
in :doc:`mutants`, the stand-alone hand-off constraints in
:doc:`handoff_constraints`, the scan select of the ``shift`` hand-off SDC in
:doc:`shift_handoff` and the timing of four abutted instances in
:doc:`abutment_timing`. The release run of 1.0 is in :doc:`release` and that
of 1.0.1 in :doc:`release_1_0_1`, and that of 1.1, which released both
levels, in :doc:`release_1_1`. The releases are listed in
``doc/releases.rst``. The front-end checks of the three-iteration derivative
are in :doc:`derivative_front`, its layout in :doc:`derivative_layout` and
its sign-off from a fresh clone in :doc:`derivative_signoff`. The hand-off
SDC for each mode and corner is in :doc:`handoff_sdc_corners`, the scripted
ECO stage in :doc:`eco_stage` and the power of both released layouts by kind
and unit in :doc:`power_baseline`. The SRAM clock gates are in :doc:`power_rtl`
(RTL and simulation) and :doc:`power_layout` (clock script and layouts), the
SRAM clock check after shift mode in :doc:`netlist_clock_shift`, and the
release run of 1.2 in :doc:`release_1_2`. The functional ECO that holds the
SRAMs off in reset has its checks in :doc:`eco1_checks`, its branch trials
and first layouts in :doc:`eco1_layout`, and release 1.3 its run in
:doc:`release_1_3`. The 1.25 GHz grade's baseline and reset trials are in
:doc:`speed_grade` and release 2.0's run in :doc:`release_2_0`. SG1 to SG5
are the block against the 800 ps constraints and SI1 the derivative at 888
ps, with sign-off's slack and hold.

PB1 to PB3 are the block's runs R1 to R3 of :doc:`power_layout`, and PD1 and
PD2 the derivative's R3 and R4. Their slack and hold are sign-off's, and
overflow, DRC and area of PB3 and PD2 were read from the logs of the same
layouts rebuilt at 1e9a2b6 (the block's final netlist the same byte for byte).
PD1 missed hold by 0.17 ps at FF on one lane input, which the port hold
allowance of PD2 mended. "Not read" marks a figure of a run whose build was
not kept.

The own layout checks were each seen to fail on a broken layout
(:doc:`own_checks`).

T1 to T6 are the pin access trials of the 64x256 and W2 and W6 the layouts of
``kingsnake_hbe_w512`` (:doc:`w512_pin_access`, :doc:`w512_layout`); its own
checks are in :doc:`w512_own_checks` and the bench's maximum width in
:doc:`bench_max_width`. MB1 and MI1 are the released configurations laid out
again from the ``MAX_WIDTH`` RTL, whose wrapper paths gained the scope
``g_sram``; their figures are sign-off's ``--only slack,electrical`` runs,
and ``--only bench,size,placement,routing,power,slack,exceptions,constrained
--record`` renewed their rows of ``runs/signoff.csv``.
MB1's clock report at 800 ps failed at SS, 92.7 ps of skew against 80: a
row gate took the tap of the settled flag gate, whose pin fell 0.8 ps behind
at FF, and the flag gate went a whole stage up the tree (66 ps ahead). MB2
guards settled gates at every level's tap margin, as W6 did at 4 ps; its
clock report on the parasitics of its 800 ps record run gave 219.5 to 281.9
ps, skew 62.4 ps at SS, and 139.5 to 176.5 ps, skew 37.0 ps at FF, every
SRAM pin ahead (least 0.9 ps at FF). The same runs renewed the block's rows
of ``runs/signoff.csv``. ``kingsnake_hbe_i3`` and ``kingsnake_hbe_w512`` lay
out byte for byte as before with the guard.
MI1's clock report at FF, first run in the release clone, found
``g_iteration[0]``'s forward SRAM pin 1.9 ps behind its registers (3.0 ps
ahead at the tree stage). MI2 asked 6 ps of every new tap on that level:
every pin then led by 6.1 ps or more at FF, but nine gates moved and the SS
skew reached 84.7 ps, so it was not kept (``runs/release_2_1.rst``). The
cause was where the gates stood: the tree stage times each gate in front of
its pin, but the rows there are full on that level, and legalization had
taken five of the ten gates 17 to 37 um away (36 um for the pin that missed).
MI3 holds each gate on the free legal site nearest its place (1.6 to 4.3 um
from the pin), with the same taps as MI1. Its clock report on the
parasitics of its sign-off slack run read 237.1 to 307.7 ps, skew 70.6 ps at
SS, and 149.5 to 190.9 ps, skew 41.4 ps at FF, every SRAM pin ahead (least
3.2 ps at FF). A later run with the power and routing checks renewed the
level's rows of ``runs/signoff.csv`` (power 55.5 mW). ``kingsnake_hbe`` and
``kingsnake_hbe_w512`` lay out byte for byte as before.
