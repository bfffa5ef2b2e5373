Kingsnake-HBE design review
===========================

The plan was read against the statement of work in rounds. In the
first, reviewers who had no part in the plan and had only the statement of
work and the plan worked concrete cases through it, one kind of failure each
(full-rate operation, limits and errors, budgets), and recomputed its
budgets. The second round (rows S1 to S4) was a reading of the revised plan,
and nothing was run in it. The third round (rows C1 to C4) took the three
changes made while the RTL was written, with a reviewer who had no part in
them and had only the statement of work, the plan and the interface
specification. The fourth round (rows D1 to D4) read the floorplan plan of
the three-iteration derivative ``kingsnake_hbe_i3`` before its first
placement, with a reviewer who had no part in it. The fifth round (rows E1
to E5) read the power-recovery section of the plan before its RTL change,
with a reviewer who had no part in it and had only the statement of work and
the plan. Every finding below is fixed in the plan and the interface
specification except R10. The functional ECO of release 1.3 has a section of
its own at the end.

Each row names the testbench run (by its ``+test=`` plusarg) or the flow and
sign-off run that covers it. The result is that of the design at RTL freeze
in the release run (``make signoff SIGNOFF_FLAGS=--release`` on layout run R7
of ``runs/index.rst``, ``runs/release.rst``) unless another run is named. All
12 bench runs passed there, on the RTL and on the synthesized and final
netlists, with the reset run started from a random state and one narrow run
from a zero start.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 25 18 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - R1
     - A vertical luma step at column 10 of a 21-column frame, with
       a[0] = 1000 and a[63] = 0. Iteration 2's first pass runs east to west
       and took the coefficient of the pixel it entered, so the value east of
       the edge leaked west (index 14.7 at column 9 where 1.0 was due).
     - high
     - The coefficient belongs to the link crossed. West to east into column
       c uses a(c), east to west uses a(c+1), in every iteration, and the
       override follows the same column.
     - ``test=edges`` with a vertical luma step at K = 2, checked against the
       model
     - pass (``test=edges``)
   * - R2
     - K = 2, WIDTH 21, HEIGHT 8. The drain stopped after a fixed K+2 rows at
       step 251, while the last result needed step 259, so the last eight
       results never left.
     - high
     - The drain runs until the frame's last result has been sent.
     - every run counts exactly WIDTH x HEIGHT results a frame,
       ``test=narrow`` ends on idle lanes
     - pass, every run and ``test=narrow``
   * - R3
     - A frame started two cycles after the previous one ended, fell inside
       the drain, was taken as a protocol error and dropped. With the drain
       forced as a gap, a 64 x 32 frame took 2.25 cycles a pixel.
     - high
     - Frames follow with no gap. Internal steps use only idle lane-0 cycles,
       and the new frame's pixels drive the rest of the old one. Passes count
       rows per frame, parity and code rotation count continuously, and the
       shadow set applies only at a start that finds the block idle.
     - ``test=workload`` (back to back, 2.000 cycles a pixel),
       ``test=config`` (applied and deferred)
     - pass, 2.0 cycles a pixel in ``test=workload``, ``test=config`` passes
   * - R4
     - Each instance passed its own check with 500 ps inside a lane path, but
       two abutted instances need 500 + 500 + 27 = 1,027 ps against 888.
     - high
     - Each side keeps 356 ps inside, set by 505 ps lane delays in the SDC
       (888 - 27 - 356). The pair takes 739 ps and leaves 149 ps for clock
       offset.
     - sign-off timing in func mode at every corner
     - pass, func setup slack +30.9 ps at SS, +147.9 ps at TT, +197.2 ps at FF,
       and sign-off's sdc check passes the 356 ps budgets
   * - R5
     - Row 0 read row -1 from a never-cleared row-store macro, so the first
       frame after reset was X in four-state simulation. Column 0 read the
       previous row's last pixel, and the column dilation ran over the row
       end.
     - high
     - Differences that reach outside the frame are 0, and both dilation
       windows are clipped to the row and the frame.
     - ``test=edges`` (rows that differ at their ends), the four-state
       simulation from a random start state
     - pass, ``test=edges``, and the four-state simulation from an unknown
       start and three random starts
   * - R6
     - Instance 1 reset alone for 4 cycles mid-row lost 2 to 3 words a lane
       of the traffic for instances 2 and 3, which then placed every later
       pixel early with no error.
     - high
     - The pass-through registers have no reset, and reset reaches only lane
       0, the passes and the result port. ``ERROR_CLEAR`` clears
       ``res_error`` without a reset.
     - ``test=reset`` (reset mid-traffic with lanes 1 to 3 busy, every
       pass-through word checked)
     - pass, ``test=reset`` from a random start
   * - R7
     - The west lane 3 of instances 1 to 3 faces an edge with no driver, so
       99 floating inputs were passed east with a floating valid.
     - medium
     - East lane 3 is driven low at the offsets of west lane 3.
     - every run checks east lane 3 idle, the pin-match check covers all 132
       lane pairs and 8 scan pairs
     - pass, every run, and the pin check matches all 140 pairs on the final
       DEF of the first whole sign-off
   * - R8
     - The macros block M1 to M4 and cover 252 of 255 um of each side edge, so
       an M4 lane route to the spine needs a 250 um detour.
     - medium
     - Lane and scan pins on M6, crossing the macro columns on M6 only, with
       the power via stacks kept out of the pin band.
     - the CI floorplan check (pin layers and band), global route with no
       overflow in the band
     - pass, the floorplan check passes (R6), no global-route overflow in R6
       and in the first whole sign-off, routing with 0 violations
   * - R9
     - With ``scan_en`` held at 1, the timer passes no edge through the ICGs
       of about 3,400 word-register flops, so the flow repairs no hold on
       their scan hops and a 25 ps late capture clock fails hold at FF.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free. Only the
       sign-off mode SDCs hold them by case analysis.
     - sign-off timing in shift mode at the fast corner
     - pass, slack in shift mode at every corner, worst hold slack +7.9 ps at
       FF over both modes
   * - R10
     - The statement of work shares the IR-drop limit between levels, so the
       block should leave part of its 2% to the chip grid.
     - rejected
     - The project has one level, and 2% is the block's own target measured
       from its M9 supply pins. The chip grid's drop is the chip's budget,
       and the integration notes give the block's figure for it.
     - sign-off ir
     - pass, 0.24% (1.66 mV) fed at the M9 pins, an estimate because the SRAM
       power is the specification's figure
   * - S1
     - A lane promises only two cycles between words, and internal steps run
       every two cycles. An internal step could fall one cycle before a new
       frame's first pixel, which would then come one cycle after a step.
     - high
     - Lane 0 passes a lookahead register, and an internal step is issued
       only when neither this cycle nor the next brings a pixel.
     - ``test=phases`` (frame starts in both cycle phases after a drain
       step), ``test=gaps``
     - pass, ``test=phases`` and ``test=gaps``
   * - S2
     - A frame that starts part-way through a drain row needs reads of
       ``u_flags`` and ``u_row_codes`` at the draining frame's position as
       well as at the new frame's.
     - high
     - Each frame in flight has its own stream and position on every shared
       macro. The draining frame only reads, and the older frame is always
       ahead.
     - ``test=drain_start`` (a start 704 steps into a drain at WIDTH 2000)
     - pass, ``test=drain_start``
   * - S3
     - The minimum reset length counted only the instance's own two
       pass-through stages. The eastmost instance's lane 0 comes through six
       unreset registers of three upstream instances, whose random words
       arrived after its reset had ended.
     - high
     - Reset lasts at least 8 cycles on all four instances together, with
       every west lane of the westmost instance idle.
     - ``test=reset`` (minimum length from a random start state), and the
       chain simulation of four abutted instances (``make chain``), which
       alone can show the upstream registers
     - pass, ``test=reset`` at minimum length from a random start, and the
       chain simulation from random starts (seeds 1 to 5, and 6 to 30 once).
       The chain simulation fails, as it must, with a 2-cycle reset or with
       words on the west lanes during reset.
   * - S4
     - A 505 ps lane output delay counted from the clock pin leaves about
       6 ps inside after 350 ps of insertion delay.
     - high
     - Port delays count from the mean clock arrival at the registers, taken
       from sign-off's ``at_mean_arrival`` once the tree is built. Each
       side keeps 356 ps from its own register clock.
     - sign-off timing in func mode at every corner, with the tree built
     - pass, func slack at every corner with the tree built, registers on port
       paths within 6.7 ps of the mean arrival
   * - C1
     - The plan did not say what sets the first pass's walk direction. If it
       restarted at a frame start, then with WIDTH 16, HEIGHT 9 and frames
       back to back, row 8 of one frame and row 0 of the next would both walk
       upward, the new row would overwrite collecting register 0 at steps 0
       to 7 before the old row's second pass read it at steps 8 to 15, and
       columns 7 to 0 of the last row would come out wrong.
     - low
     - The design toggles the direction at every row end of the iteration's
       input and never restarts it at a frame start. The plan now says so
       (section Forward buffer).
     - ``test=errors`` (a 16 x 9 frame followed at once by the next start),
       also ``test=gaps`` and ``test=mixed``
     - pass. With the walk restarted at a frame's first row, in a copy of the
       RTL, ``test=errors`` failed at cycle 687 on row 8, column 4.
   * - C2
     - The interface gave the reset timing of ``res_valid`` but not of
       ``res_error``, nor what becomes of an error whose word comes in the
       last cycles before a reset.
     - low
     - ``res_error`` is low from the first edge that samples ``rst_n`` low and
       stays low until a new error, and an error whose word comes fewer than
       8 cycles before that edge may be lost. The interface now says so
       (section Reset), and the bench checks ``res_error`` after every edge
       with ``rst_n`` low.
     - ``test=reset`` (a reset that cuts a drain with the error set)
     - pass. With ``res_error`` taking no reset, in a copy of the RTL,
       ``test=reset`` failed at cycle 868.
   * - C3
     - Not a fault. Row y+1's first row codes land in the register positions
       of row y's last word whenever W mod 32 is not 0 (at WIDTH 2000, column
       0 of row y+1 takes position 8 of word 62), so iteration 1's second
       pass must take the whole collecting register at the turn. The plan
       did not say so.
     - low
     - The plan now says that the register is copied whole in one step at
       the turn (section Row codes).
     - every run at its own widths, from 16 columns (``test=errors``) to
       2,000 (``test=drain_start``)
     - pass. No mutation was tried for this case.
   * - C4
     - Not a fault. At the turn the second pass reads each lane of the
       forward collecting register in the same step in which the next row's
       first pass replaces it, so the lane must be loaded after the read. The
       plan did not say so.
     - low
     - The plan now says so (section Forward buffer).
     - ``test=narrow`` and ``test=edges`` (16 and 17 columns), ``test=errors``
     - pass. No mutation was tried for this case.
   * - D1
     - ``kingsnake_hbe_i3``: clock insertion and skew were not derived. At
       355 um from the clock pin to the farthest flops, the plan's own method
       gives 52 ps of M5 wire in four segments and 240 to 320 ps of buffer
       stages, 292 to 372 ps, up to 391 ps with the 5% derate, against the
       350 ps cap. Against the block's earliest sinks (251.7 ps), the 333 ps
       estimate for the farthest SRAM clock pin gives 81 ps of skew. There is
       no tree at placement to check it on.
     - medium
     - The plan derives insertion and skew for the derivative and measures
       them with the clock report on the first clock tree stage, with two
       fallbacks named (the far SRAM's buffer fed one level higher in the
       tree, then an M7 trunk up the east spine). The clock report now counts
       the derivative's ten SRAM clock pins and fails on a pin with no clock.
     - clock report on the clock tree stage and on the final layout
       (derivative layout record, run I1)
     - pass. Clock tree stage 268.9 to 310.4 ps, skew 41.5 ps at SS. Final
       layout on sign-off parasitics 255.3 to 292.1 ps, skew 36.8 ps at SS,
       and 156.9 to 181.5 ps, skew 24.6 ps at FF. Neither fallback is needed.
       With one SRAM clock pin disconnected, the report failed.
   * - D2
     - ``kingsnake_hbe_i3``: the lane-band strap cut takes the M6 straps off
       40 of the 81.27 um east spine (49%, against 33% in the block), and the
       drop was not derived again for 28 mW of macros (40 mA at 0.7 V, which
       needs less than 0.35 ohm to the macros for 14 mV).
     - medium
     - At three iterations the band's M6 is cut only over the macros and their
       1 um halo, and the floorplan check holds that stretch. The block keeps
       its 20 um cut, and its final netlist is unchanged. The plan derives the
       drop for the derivative.
     - the flow's drop analysis on the first placement, sign-off ir
     - pass. In the band over the east spine the worst placed drop fell from
       2.5 to 1.5 mV on VDD and 2.6 to 1.6 mV on VSS (SS, default activity).
       Sign-off ir on the final layout, fed from the bumps,
       0.31% on VDD and 0.38% on VSS (derivative layout record, run I1).
   * - D3
     - ``kingsnake_hbe_i3``: no routing budget for the nets that cross the
       middle column on M6 (about 1,150 against about 2,400 usable tracks).
     - low
     - The plan counts the tracks (3,975 over the column, about 2,670 usable
       after the straps and the 0.20 adjustment) and the nets that would cross
       if every unit kept to its spine (about 1,250, 47%), and gives the lane
       path across both spines.
     - global and detailed route of I1
     - pass. 275 nets cross the middle of the column in the routed layout, 256
       of them on M6. Global route ended with one overflowing edge, at the
       lane band in front of iteration 2's ``u_forward``, and detailed route
       with no violation.
   * - D4
     - Stale text. The plan named iteration 1's corner macros at 272 um where
       those are ``u_row_a`` and iteration 1's ``u_forward`` (iteration 1's
       ``u_vertical`` is about 195 um away), gave the kept strap stretches in
       die coordinates among figures from the core, and ``flow/pins.tcl``
       placed the result port in front of iteration 2 in every level.
     - low
     - Corrected in the plan and in the comment of ``flow/pins.tcl``, which now
       names the last iteration of each level.
     - no run for the text. The block rebuilt from its floorplan after the
       change
     - pass. The block's final netlist is byte-identical to release 1.0's
       (SHA-256 26e7cf19).
   * - E1
     - The SRAM arrival rule (pin at or before the mean arrival of the
       registers that launch its inputs) has no margin by construction,
       since the gate sits one leaf buffer ahead of those registers and adds
       about one buffer's delay. The five BUFx12f pins move 3.2 ps later with
       the swap, no per-SRAM mean was measured, no corner was named, and the
       fallback tap one stage higher was only in the text.
     - medium
     - The layout record measures every SRAM pin against its own launching
       registers at SS and FF on both released layouts. The clock script
       chooses the tap by timing (leaf buffer's input, else its parent's
       input) and stops with an error on a pin that still trails. The rule is
       judged at SS and FF, and the parent tap's gain is measured with its
       wire.
     - own clock report after the tree and on the routed layout of both
       levels
     - pass. In the release run of ccf14df every SRAM pin leads its launch
       mean on the routed layout of both levels, the latest by 6.4 ps at SS
       and 3.9 ps at FF on the block and 4.5 and 3.5 ps on the derivative.
       Seven of the block's gates and eight of the derivative's moved up the
       tree; the walk's stop was seen to fail on an impossible margin
       (``runs/power_layout.rst``).
   * - E2
     - The clock report at placement compares arrivals of an ideal clock, so
       the SRAM rule would pass (or fail on equality) whatever the layout.
     - medium
     - At placement the report checks only the structure (each macro clock
       pin driven by its own wrapper's gate, the gate's enable and clock) and
       prints arrivals as not measured. The arrival rule is judged after the
       tree.
     - own clock report at placement and after the tree, and on a layout with
       a gate bypassed
     - pass. The placement form passed on both levels with arrivals printed
       as not measured. A bypassed gate failed the placement form and
       ``flow/cts.tcl``, and after the tree it failed the report on the
       driver and on skew (``runs/power_layout.rst``).
   * - E3
     - The hold cost of a late SRAM pin was taken at SS (12 ps a buffer, 33 ps
       about three buffers an input), but hold is repaired at FF, where the
       offset is about 0.6 of that, and the SRAM inputs need about two
       buffers an input at zero skew.
     - low
     - The plan derives the cost at FF and separates the zero-skew buffers
       from those that skew adds.
     - no run for the text. Hold buffer counts of the gated layouts
     - pass. Hold buffers at the SRAM inputs: 1,513 on the gated block
       (1,871 before) and 2,323 on the derivative (2,322). The macros' own
       50 ps hold requirement sets most of them, so the skew offset was a
       small part (``runs/power_layout.rst``).
   * - E4
     - The plan's expected saving used the timer's estimate of a gated clock
       (about 20 and 25 mW), but sign-off takes every pin's activity from the
       gate-level workload simulation, clock pins included.
     - low
     - The plan expects the duty-based 21.9 and 27.3 mW and keeps the
       estimate only as a lower bound. The gate's output and enable must
       carry simulated activity.
     - sign-off power on the gated layouts
     - pass. Sign-off power in the release run of ccf14df: 41.805 mW on the
       block (22.41 mW less, the macros 21.92 mW less against the duty-based
       21.9 mW) and 52.664 mW on the derivative (27.35 mW less against
       27.3 mW), from the gate-level workload's activity.
   * - E5
     - Gaps. The macro-pin check's behaviour during a power-up reset in four
       states was not stated (the arbiter clears its enables one cycle after
       the retimed reset), the new file was missing from the file lists, the
       simulations' model of ``ICGx8DC_ASAP7_75t_L`` was not named, and the
       macro-pin check on the routed netlist was left out of the checks that
       see a bypassed gate.
     - low
     - The check starts at reset release and fails on an unknown macro clock
       after it. ``rtl/files.f`` and both design files list the wrapper, the
       RTL record names each simulation's model of the gate, and the plan
       lists the routed-netlist check.
     - four-state simulation, macro checks, the routed-netlist macro-pin
       check
     - pass after one change. The four-state simulation and the 26 macro
       check runs pass on both levels. The routed-netlist check failed the
       derivative's shift run in the release run of ccf14df on the one cycle
       after shift mode, whose enable is scan content. That cycle is now left
       unjudged, as the cycles before the first reset are, and all three runs
       pass on both levels (``runs/netlist_clock_shift.rst``).

The first round also found that the clock tree must be estimated and built
on M5 and above to reach the farthest SRAM clock pin within 350 ps, and that
the SRAM inputs' hold needs room for several thousand buffers along the pin
edges. Both are in the plan. It worked the memory word packing up to K = 3,
the read-before-write order in every macro at 16, 17, 21, 1,000 and 2,000
columns, the 16-bit channel range, the 24-bit normalizer dividend, the
outline and the M6 pin counts by hand and found no fault in them.

The third round found no fault in the design. Its four findings are gaps in
the documents, now closed in the plan and the interface specification, and
the bench runs that cover them pass on the design at RTL freeze. The reviewer
worked the row-code layout at 16, 31, 32, 33, 63, 1,984, 1,999 and 2,000
columns, the forward buffer at 16, 17, 24, 1,993 and 2,000 columns, back to
back and with a start during a drain, and the retimed reset in mid-row, in
mid-configuration and with a first word in the first cycle after reset.

Functional ECO (release 1.3)
----------------------------

The ECO that holds every SRAM off while ``rst_n`` is low (``doc/plan.rst``,
"Functional ECO: SRAMs held off in reset") was read twice before its stage
was written. Rows F1 to F4 come from the review of the ECO's plan, before its
section was written. Rows G1 to G7 come from a reviewer who had no part in
the ECO and read the statement of work and the plan's ECO section for about
ten minutes before the stage was written; nothing was run in that reading.
Where a row's result names the ECO sign-off runs, these are ``signoff run
signoff/<level>_eco1.toml --only frozen,slack,clocks,electrical`` and the
recording run of the other timing and size checks, both on the ECO layouts
of 896188f (figures in ``runs/signoff.csv``), and the release run
(``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 25 18 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - F1
     - ``rst_n`` has 445 ps of input delay after the clock mean, and its
       worst path in 1.2 had about 130 ps of slack at SS. The SRAM clock gates
       are clocked ahead of the mean and need about 80 ps of enable setup, so
       an AND gate on the existing reset wire leaves about +4 ps at the
       nearest gate and misses at the north-corner macros; the frozen tree
       rules out a clock-side fix.
     - high
     - The planned connections were timed on the released layout with
       estimated wires before routing (the plan's tables, one row an SRAM,
       SS and FF). The gate enables get a trunk of strong buffers of their
       own; the chip enables and read_issued registers a repaired branch. A
       fallback (chip enables only) was planned and not needed. Sign-off's
       rule on registers of port paths judges the read_issued registers.
     - the edit session's endpoint tables; sign-off's slack and clocks
       checks on the ECO layouts
     - pass: planned worst +25.2 ps (block) and +21.6 ps (derivative);
       routed +10.1 and +20.1 ps setup, +7.5 and +8.6 ps hold; clocks 10 of
       10 on both levels
   * - F2
     - AND gates on the ``rst_n`` port net make the port meet logic with no
       buffer between, which fails sign-off's port-buffer rule in every mode.
     - high
     - The reset is taken behind the port's first buffer (on the block the
       BUFx4 that hold repair put in, on the derivative the flow's input
       buffer), and both branches start with a root buffer of their own.
     - sign-off's electrical check on the ECO layouts
     - pass on both levels
   * - F3
     - The detailed router of the old ECO stage rerouted 188 untouched nets
       on an unchanged layout, and the frozen check compares the clock tree's
       cells, places and sinks but not its wires. A rerouted SRAM clock net
       could move an arrival where the block's SRAM pins lead their launch
       mean by as little as 3.9 ps.
     - medium
     - Every untouched net is made special wiring in a routing session of
       its own, so the router sees it as fixed metal; only the touched nets'
       routes are spliced into the edited layout. A goal on nets_rerouted
       (the touched nets) and the project's clock report at SS and FF on the
       ECO layouts.
     - sign-off's frozen and goals checks; the clock report on the ECO
       layouts
     - pass: frozen 6 of 6, 62 and 82 nets rerouted against goals of 62
       and 82, in the ECO sign-off runs and the release run. The clock
       report passes at SS and FF on both levels in the release run; the
       block's arrivals moved by 0.2 ps at most, the derivative's by 5.1 ps
       at SS at every sink alike, through coupling of the new wires to the
       clock root net, with skew and SRAM leads unchanged (open in the
       README)
   * - F4
     - The arbiters take the retimed reset, so an arbiter whose enable was
       set at the edge before ``rst_n`` fell loads it again at the next edge;
       with the ECO both accesses are dropped, not one, which the
       specification did not say.
     - medium
     - The interface specification says that no SRAM access takes place in
       a cycle in which ``rst_n`` is low, the first two of a reset in
       mid-frame included, and the SRAM clock check counts cycles that way.
     - the locked bench's reset tests and the patched SRAM clock check on
       the ECO's RTL and routed netlist
     - pass on the ECO RTL (``runs/eco1_checks.rst``) and on both routed
       ECO netlists in the release run (config, shift and workload runs)
   * - G1
     - A reset shorter than the arbiters' two retimed cycles, or
       ``test_mode`` falling while ``rst_n`` is high after shift mode, would
       let scan content start an SRAM access once the ECO's gate opens.
     - high
     - The interface specification already asks for at least 8 cycles of
       reset. It now also says that shift mode is left into a reset:
       ``rst_n`` falls no later than the edge at which ``scan_en`` and
       ``test_mode`` fall, and stays low for at least 8 cycles. The bench's
       shift runs leave shift mode that way.
     - the bench's shift runs with the patched SRAM clock check
     - pass on the ECO RTL (``runs/eco1_checks.rst``)
   * - G2
     - A mutant that drops the reset term changes no output of the locked
       bench, so sign-off's mutant check may list it as a survivor, and the
       locked pending list takes no new row.
     - medium
     - The SRAM clock check answers it: ``make -f tests/eco/eco1.mk
       eco1-mutant`` plants that mutant and fails unless the check catches
       it, and runs in CI.
     - ``eco1-mutant``; sign-off's mutant check
     - pass: the planted mutant fails the check with 38 failure lines. In
       the release run sign-off drew the term stuck at 0 and inverted, both
       caught, and not stuck at 1; its mutant check passed on both levels
   * - G3
     - The goal on nets_rerouted equals the touched nets with no margin,
       while cells_added may double.
     - medium
     - None needed in the design: held nets cannot be rerouted, and a repair
       buffer adds a touched net with it. The plan says so, and that a
       larger repair needs a new goal by a change to the plan.
     - sign-off's goals check
     - pass on the ECO sign-off runs (62 of 62, 82 of 82)
   * - G4
     - The edit session repairs setup with a 20 ps margin on estimated
       wires, while the estimate came out up to 25 ps optimistic after
       routing in trials.
     - medium
     - Not changed. The routed layout is judged by sign-off's extracted
       timing; the plan states the estimates' error on both levels and that
       a routed miss would stop the release until a repair round on the
       routed layout is written.
     - sign-off's slack check on the ECO layouts
     - pass: +10.1 ps (block), +20.1 ps (derivative). The block's margin is
       thin and listed as open in the README.
   * - G5
     - Hand-off views written from the released layout would not contain the
       ECO; ``rst_n``'s minimum input delay of 0 leaves the hold side of the
       new paths to the repair.
     - medium
     - ``make views`` writes every view from the layout that sign-off
       judges, the ECO's by default. The new paths are repaired for hold at
       FF with a 5 ps margin and judged by sign-off's hold check.
     - the hand-off checks (check-views, check-pins, check-sdc) on the ECO
       layouts; sign-off's slack check at FF
     - pass: hold +7.5 and +8.6 ps; in the release run the views were
       written from the ECO layouts and check-views, check-pins and
       check-sdc passed on both levels
   * - G6
     - The reset budget was given as one figure for both levels, so the
       derivative's larger clock-gate lead was not visible.
     - low
     - The plan derives the widest reset path of each level term by term.
     - the plan's table
     - done
   * - G7
     - The section said that each trunk buffer drives only the next, while
       the gate root also drives the data branch's root and each trunk
       buffer its group's buffer; it named a planned endpoint slack that was
       not the routed worst endpoint's.
     - low
     - Text corrected in the plan and in the stage's comment.
     - the plan
     - done

With the ECO, release 1.2's exemption of the cycle after shift mode (row E5)
is gone: the SRAM clock check judges every cycle again.

Faster speed grade (release 2.0)
--------------------------------

The 1.25 GHz grade (``doc/plan.rst``, "Faster speed grade: 1.25 GHz") was
read twice. Rows S1 to S4 come from the review of the grade's plan, before
the job was set. Rows R1 to R4 come from a reviewer who had no part in the
changes and read the statement of work and the plan's section on them for
about ten minutes before the RTL was written, against the 800 ps baseline
layout's path-group report; only a few arithmetic checks were run in that
reading. Results name the runs in ``runs/speed_grade.rst`` and the release
run (``runs/release_2_0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 25 18 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - S1
     - A new RTL revision would fail the lock check of every level while the
       released RTL is a locked file.
     - high
     - The RTL leaves the locked set for this revision; bench, model and the
       three levels' limits stay locked.
     - sign-off's lock check of each configuration in CI
     - pass: 0 of 6 locked files changed
   * - S2
     - At 800 ps ``rst_n`` leaves 372 ps inside, less each endpoint's clock
       lead and setup. Release 1.3's path to ``u_flags``'s chip enable would
       miss by about 34 ps, and at placement, with an ideal clock, the miss
       does not show.
     - high
     - Each reset endpoint is budgeted with its own lead and setup. The
       placement stage carries release 1.3's leads as clock latencies on
       the gate and macro clock pins, which the tree stage takes off; the
       SRAM gates are SLVT and move to the nearest tap that meets the
       arrival rule rather than a whole stage up.
     - path groups at placement and after the tree; sign-off's slack check
     - worst reset endpoint after the tree -44.4 ps before, -19.1 ps after;
       closed by the flow's repair, sign-off slack passed at 800 ps
   * - S3
     - Removing the ECO patches would also remove the test patch (the SRAM
       clock check judging every cycle, the four-state reset check) and the
       planted reset-term mutant.
     - high
     - The test patch went into ``tb/`` and ``tests/`` in the same commit as
       the RTL (fd0d80b). The planted mutant runs against ``rtl/`` as
       ``make reset-mutant``, in CI.
     - ``make reset-mutant``; the SRAM clock check on the routed netlists
     - pass: the mutant fails the check with 38 failure lines and ``rtl/``
       passes the same run
   * - S4
     - A power goal scaled from all of 54.5 mW would allow 7% more power a
       cycle, since the SRAMs' 22 mW does not scale with the clock.
     - medium
     - The locked goal is 22 + 32.5 x 888/800 = 58.1 mW.
     - sign-off's goals check on ``kingsnake_hbe_1250mhz``
     - see ``runs/release_2_0.rst``
   * - R1
     - The reset fix in the plan recovered about 17 ps of a 44 ps miss: the
       earliest gate led the mean by 118 ps, not 73, and the SLVT gate's
       setup gain shrinks at a slow clock edge. Four chip enables missed too.
     - high
     - The gates' leads were found to come from the arrival rule moving two
       gates two stages up the tree. The nearest-tap search cut the gate
       leads, and the plan now says so.
     - path groups after the tree on each trial layout
     - 10 failing reset endpoints before, 4 after the tree, none at sign-off
   * - R2
     - The addend ``(1024 - a) x`` is not off the loop, since x, a and p load
       on the same edge; a second multiplier would sit in the same cycle.
     - medium
     - Ten rows select p or x by the coefficient's bits, plus a row of x and
       512, so no subtractor and no second multiplier is needed.
     - the step's unit bench (every coefficient, edge values, random);
       sign-off's bench at 1, 2 and 3 iterations
     - pass; the unit bench fails on copies with the rounding constant at
       511 or 0 or one carry-save bit dropped
   * - R3
     - Two 26-bit carry-save words would add 35 flops a step, and the second
       stage becomes a 26-bit add, which the plan did not state.
     - low
     - Stage 1 ends in three words (24, 24 and 18 bits), 83 flops a step
       against 34, stated in the plan; stage 2 has a kept Kogge-Stone tree.
     - synthesis cell counts; path groups of the second stage
     - 588 more flops on the block; the second stage has +33 to +64 ps after
       the tree
   * - R4
     - The plan cited a run record that was not committed.
     - low
     - ``runs/speed_grade.rst`` committed with the report lines.
     - the record
     - done

512-column derivative (release 2.1)
-----------------------------------

The derivative's plan (``doc/plan.rst``, "512-column derivative") was read
once, before the job was set, against the RTL's addressing and the 64x256's
LEF and Liberty. Rows W1 to W5 come from that reading. The reader also
corrected three figures of the first plan: 521 signal pins on the 64x256, not
523 (which counts the supply pins); 65 vertical words and 17 code words a
field at 512 columns with the block's offsets; and the 64x256 is itself a
64-word macro 256 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 25 18 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - W1
     - The vertical layout puts column c at slot c + 4 - (W mod 8)/2, so at
       ``WIDTH`` 512 the last slot is word 64, which wraps onto word 0 of a
       6-bit address; columns 0 to 3 then run on state two rows old. The
       workload runs at the maximum width.
     - high
     - At ``MAX_WIDTH`` 512 the offset is 0 when the width is a multiple of
       8, with the refill wrap taken at 6 bits; the default addressing is
       unchanged.
     - the derivative's bench at 512, 511 and 504 columns; the block's
       netlist rebuilt from the new RTL
     - pass (``runs/bench_max_width.rst``): the bench fails at the first
       512-column frame on a copy with the released vertical offset, and at
       504 columns on a copy whose refill compare has 6 bits; the block's
       netlist statements equal release 2.0's but for the ``g_sram`` scope
       (``doc/plan.rst``)
   * - W2
     - The code layout puts column c at slot c + 16 - (W mod 32)/2 in its
       field, so at 512 the last slot is word 16 of the field, which wraps;
       columns 0 to 15 take the codes of columns 480 to 495.
     - high
     - At ``MAX_WIDTH`` 512 the offset is 0 when the width is a multiple of
       32, with fields of 16 words.
     - the derivative's bench at 512, 481 and 480 columns
     - pass: the bench fails at the first 512-column frame on a copy with
       the released code offset, and at 481 columns on a copy with offset 0
       at every width
   * - W3
     - ``rd_out`` and ``wd_in`` of the 64x256 sit on every M4 track over
       12.2 um, 21 pins a micron, so no M4 track is free beside a pin. Global
       route does not model pin access, so a congestion check could pass
       while the detailed router fails at every macro.
     - high
     - Macros are placed with their pins on the core's M4 tracks, and cell
       M4, straps and via stacks are kept clear in front of each pin group.
       Pin access is proven by routing one macro with its wrapper before the
       outline is frozen.
     - the trial route; the derivative's detailed route and its DRC
     - pass: one and two wrappers routed with no violation and every pin
       reached (``runs/w512_pin_access.rst``); the derivative's route has
       no router violation, open or short, and sign-off's DRC passed
   * - W4
     - Sign-off's macro check needs a model for every macro, and the kit has
       none for the 64x256, so the derivative's sign-off could not run its
       netlist bench.
     - high
     - ``model/fakeram7_64x256.sv``, the project's own, named in the level's
       configuration and seen to fail once on a bad copy.
     - sign-off's macro and netlist checks on the derivative
     - the smoother unit bench at 512 columns gives 22,533 wrong results
       with a model that ORs writes and 12,762 with address bit 5 dropped,
       none with the model; sign-off's macro check and its netlist runs
       (24 of 24) passed on the derivative
   * - W5
     - The mutant draw follows the RTL's text, so any RTL edit moves it, and
       equal survivors before and after would prove nothing about the bench.
     - medium
     - The bench class at 2,000 is shown to draw the same stimulus as release
       2.0's bench on release 2.0's RTL; mutants on the new RTL run again
       and their survivors are listed with reasons.
     - the two benches on release 2.0's RTL; sign-off's mutants on the new
       RTL of both levels
     - pass: 24 transcripts equal line for line and 26 stimulus digests
       equal; mutants on the new RTL leave 104 on the block (as before),
       20, 99 and 107 on the three-iteration level (as before) and 19, 95,
       101 and 109 on the derivative, listed in ``tb/pending``
