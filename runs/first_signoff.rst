First whole sign-off (R7)
=========================

R7 is the layout that ``make signoff`` builds from the RTL at freeze: 40,732
cells after synthesis (11,330 registers), 51,784 placed cells and eight SRAMs
in the 193.104 x 259.47 um die, taken to GDS at eight threads. Every figure
below comes from sign-off on this layout unless a run is named. Timing and
power of paths and parts that touch an SRAM rest on its typical-only model, so
they are estimates.

Runs
----

We ran the whole sign-off five times on the same layout:

* run 1 on b6d8587, by ``make signoff``
* run 2 on 2470ecc, by ``make signoff SIGNOFF_FLAGS=--record``, which wrote
  ``runs/signoff.csv``
* run 3 on 3772fbe, by ``make signoff``, with the IR drop fed from the bumps
* run 4 on f7cea73, by ``make signoff`` in a fresh clone with an empty
  ``build/``, which made synthesis and the layout anew and then ran the
  sign-off, the own checks, the views and both acceptance checks
* run 5 on f4dac4e, again in a fresh clone with an empty ``build/``, after
  the last changes to the make files (the unit benches in CI, the synthesis
  summary from the make include). It rebuilt the same layout and ended
  ``SIGNOFF PASS kingsnake_hbe: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels``, with the same figures, the record check passing (15 of
  15), and every own check after it passing (scan shift, clock report,
  SLVT count, four-state, chain, views and pin match)

Run 1 failed only the record check, because ``runs/signoff.csv`` did not exist
yet::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for kingsnake_hbe: run once with --record, and commit it
  SIGNOFF FAIL kingsnake_hbe (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The Makefile then ran the scan shift, SLVT count and four-state simulation, but
not the clock report, because that target had the sign-off command as a
prerequisite and make skips a target whose prerequisite failed. The clock report
now runs after the command whatever its verdict, and ``SIGNOFF_FLAGS`` passes
``--record`` through. Run 2 passed, with the fault added in 52a3ded caught::

  PASS  faults       1 of 1 items passed, 718 s
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kingsnake_hbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its own checks all passed::

  SCAN SHIFT PASS
  slow  insertion  251.7 to  301.5 ps  skew  49.8 ps  (limits 350 and 80)
  fast  insertion  153.9 to  183.4 ps  skew  29.5 ps  (limits 350 and 80)
  clock_report: PASS
  PASS: SLVT is 6.4% of cells, at most 28%
  FOUR-STATE PASS after 2081 cycles

IR drop feed
------------

Runs 1 and 2 fed each rail over its 17 pin shapes on M9, which puts an ideal
supply along every M9 strap and reads 0.24%. Bumps feed the grid at points, so
we gave sign-off the points of ``scripts/bump_sources.tcl`` (``make
bump-sources``) in a copy of the configuration and ran ``--only power,ir`` in a
folder of its own::

  PASS  ir           2 of 2 items passed, 676 s
          note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 165 points of power.sources

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD worst (mV)
     - VSS worst (mV)
     - ir_drop_pct
   * - M9 pins (run 2)
     - 1.41
     - 1.66
     - 0.24
   * - bumps, 16 um pads on a 25 um checkerboard
     - 2.58
     - 2.61
     - 0.37

Both are within the 2% limit, so the bump points now stand under ``[power]
sources`` in ``signoff/kingsnake_hbe.toml``. Sign-off takes the drop at TT
(0.7 V) from the workload's 64.2 mW, of which 47.4 mW is the SRAMs' stated
power. The flow's own analysis of R6 at SS with its default activity read 12.3
and 12.0 mV with the same bumps (:doc:`scan_outputs`), about four times as
much, so the two analyses are not the same case. How the chip shares the 2%
between its levels is for the integration notes.

Run 3 repeated the whole sign-off with the bump sources in the configuration,
and the record check compared its figures with those of run 2::

  PASS  ir           2 of 2 items passed, 833 s
          note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 165 points of power.sources
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS kingsnake_hbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its own checks passed with the same lines as in run 2.

Run 4 rebuilt the final netlist bit for bit (the same SHA-256 as the layout of
runs 1 to 3), gave the same figures and verdict as run 3, and passed every
own check, the four-instance bench, the view check and the pin check. It took
1,606 s from the clone to the last check::

  SIGNOFF PASS kingsnake_hbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  check_views: PASS within 10 ps
  check_pins: PASS, 140 pairs match in layer and offset

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
   * - verdict
     - FAIL (record)
     - PASS, record written
     - PASS, record compared
   * - faults
     - N/A (none listed)
     - PASS
     - PASS
   * - clock report
     - not run
     - PASS
     - PASS
   * - IR drop
     - 0.24%, M9 pins
     - 0.24%, M9 pins
     - 0.37%, bumps
   * - setup slack SS / TT / FF (ps)
     - +30.9 / +147.9 / +197.2
     - +30.9 / +147.9 / +197.2
     - +30.9 / +147.9 / +197.2
   * - hold slack SS / TT / FF (ps)
     - +20.5 / +13.3 / +7.9
     - +20.5 / +13.3 / +7.9
     - +20.5 / +13.3 / +7.9
   * - hand-off views compared
     - not built
     - not built in the run
     - 0.73 ps worst, pins match
   * - power on the workload at TT (mW)
     - 64.2
     - 64.2
     - 64.2

Hand-off views
--------------

``make views`` first read the flow's own SPEF. ``make check-views`` then
timed each Liberty model in a wrapper against the block on sign-off's
parasitics, and at SS the lane inputs came out up to 9.9 ps apart, within the
10 ps asked but with no room. The views now read sign-off's SPEF, which is
also the SPEF handed off, and the largest difference over the 1,052 values of
the 296 lane, ``res_*`` and ``rst_n`` ports is 0.73 ps at SS, 0.43 ps at TT
and 0.33 ps at FF, alike on the parasitics of runs 2 and 3. ``make
check-pins`` matched all 140 pin pairs in the final DEF and in the abstract.
``make signoff`` now builds the views and runs both checks after the command.

Note that the model keeps the 5% derates inside its setup and hold values but
leaves them out of its output delays. A top that reads it without a 5% cell
derate on the instance sees the outputs about 5% early. In a wrapper session
without derates, ``res_error`` read 417.8 ps at SS against the block's
439.6 ps.

Margins
-------

* Setup has +30.9 ps at SS (3.5% of the period). The worst path runs inside
  the forward recursion of iteration 0 (``u_first_pass.u_step_w``), from
  ``x_stage[0]`` through the adder chain to ``y[15]``.
* Hold has +7.9 ps at FF, after the 8 ps hold uncertainty, from
  ``lane_in_data[126]`` to ``u_lane_port.pass_data[94]`` against a zero
  minimum input delay. At the abutment the neighbour's earliest lane output
  leaves 217.6 ps after its clock pin at FF and our lane inputs need at most
  143.6 ps of hold (both from the FF views), so the margin there is about
  74 ps less the hold uncertainty and the skew between instances. That is
  reasoning from the views, and no chip-level timing was run.
* DRC ran the deck on 104 of the die's 520 windows, as sign-off samples them.
  The other windows were not checked, and the 154,912 markers in the 13 rules
  that stock blocks also break were not judged.
