Release run (1.2)
=================

Release 1.2 recovers power on both levels with a clock gate in front of each
SRAM (``runs/power_baseline.rst``, ``runs/power_rtl.rst``,
``runs/power_layout.rst``). It took two release runs.

First run: ccf14df
------------------

Both levels were signed off in one fresh clone of commit ccf14df with an
empty ``build/``::

  SIGNOFF PASS kingsnake_hbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS kingsnake_hbe_i3: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Two own checks failed after it:

* ``make check-sdc`` failed on both levels on the SRAM read registers' D
  pins in ``shift`` (1,792 on the block), which have no launch once the SRAM
  clocks are gated off. The check now counts scan-flop D pins apart in
  ``shift`` and still fails on an unconstrained scan input or port
  (f428219). Run again in the same clone at c7f025d, it passed on both
  levels.
* The derivative's SRAM clock check on the routed netlist failed its shift
  run with ``macro clock x after reset`` and ``macro chip enable x after
  reset`` from iteration 2's ``u_vertical`` macro. The cause is the one cycle
  after shift mode, whose chip enable is scan content until the reset clears
  it; the check now leaves that cycle unjudged and is stricter in shift mode
  (4f21e0e, ``runs/netlist_clock_shift.rst``).

So ccf14df is not the release. The design files, constraints and flow
scripts did not change after it. The second run's block netlist is the first
run's byte for byte, and the derivative's figures passed sign-off's record
check against those that the first run's layouts recorded (15 of 15).

Release run: 7d4a360
--------------------

A fresh clone of commit 7d4a360, with ``build/`` a link to an empty folder::

  make signoff SIGNOFF_FLAGS=--release
  make LEVEL=kingsnake_hbe_i3 final FLOW_THREADS=6   (beside the block's run)
  make LEVEL=kingsnake_hbe_i3 signoff SIGNOFF_FLAGS=--release

Each ``make signoff`` ran the sign-off command with its release bars and the
level's goals, and then every own check. The block's took 92 minutes (03:08
to 04:40 UTC; synthesis and layout 3 minutes, the sign-off command 26, the
own checks the rest), the derivative's 132 minutes (04:40 to 06:53 UTC),
its layout having been built beside the block's run. The commits
after 7d4a360 change only documents.

Final netlists (SHA-256): block ``0b910b4e...``, derivative ``971e43ec...``,
the same as those of both levels rebuilt at 1e9a2b6 on another build
folder.

Verdict
-------

The block::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  power        3 of 3 items passed, 1048 s
  PASS  mutants      2 of 2 items passed, 1387 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_cycles_per_pixel=2 synth_cells=40482 die_area_um2=50105 core_area_um2=30670 cell_area_um2=8068 wire_length_um=3.9065e+05 power_mw=41.805 period_ns=0.888 setup_slack_ns=0.025675 hold_slack_ns=0.007504 timed_endpoints=45918 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS kingsnake_hbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The derivative::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_cycles_per_pixel=2 synth_cells=52846 die_area_um2=63903 core_area_um2=61727 cell_area_um2=10396 wire_length_um=5.0141e+05 power_mw=52.664 period_ns=0.888 setup_slack_ns=0.023614 hold_slack_ns=0.008637 timed_endpoints=58164 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS kingsnake_hbe_i3: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals passed on both, as the reports give them::

  kingsnake_hbe     power_mw pass 41.805 (at most 54.5)
  kingsnake_hbe     die_area_um2 pass 50105 (at most 50105)
  kingsnake_hbe_i3  power_mw pass 52.664 (at most 68)
  kingsnake_hbe_i3  die_area_um2 pass 63903 (at most 63903)

with throughput (2 cycles a pixel) on both and the derivative's macro area
(25,488 um2). The lock check found 0 of 5 locked files missing or changed on
both levels. Mutant survivors as listed in ``tb/pending``: block 103,
derivative 98 and 106.

Own checks
----------

As ``make signoff`` printed them:

.. list-table::
   :header-rows: 1

   * - Check
     - ``kingsnake_hbe``
     - ``kingsnake_hbe_i3``
   * - scan shift
     - ``SCAN SHIFT PASS``, eight chains of 1,416 to 1,417 flops
     - ``SCAN SHIFT PASS``, eight chains of 1,796 flops
   * - clock report, SS and FF
     - 11,338 sinks, 208.8 to 280.4 ps (skew 71.6), 125.8 to 172.1 ps
       (46.3), every SRAM pin 3.9 to 34.7 ps ahead of its launch mean, PASS
     - 232.6 to 297.8 ps (65.2), 143.0 to 187.3 ps (44.3), every SRAM pin
       3.5 to 32.4 ps ahead, PASS
   * - SLVT share
     - 9.6% after synthesis, 8.6% final, PASS
     - 8.4% after synthesis, 10.8% final, PASS
   * - four-state, chain
     - 4 of 4, 5 of 5 seeds PASS
     - 4 of 4, 5 of 5 seeds PASS
   * - macro-pin checks (RTL)
     - 26 of 26 PASS
     - 26 of 26 PASS
   * - SRAM clock check on the routed netlist
     - config, shift and workload PASS, 8 macros
     - config, shift and workload PASS, 10 macros
   * - check-views (SS, TT, FF)
     - -0.68, -0.41, +0.32 ps, PASS within 10 ps
     - -0.77, -0.43, +0.35 ps, PASS within 10 ps
   * - check-pins
     - 140 pairs, DEF and LEF
     - 140 pairs, DEF and LEF
   * - check-sdc
     - 6 of 6 modes and corners, 1,118 slacks each, largest difference
       0.000 ps; in ``shift`` 1,792 scan-flop D pins counted apart
     - 6 of 6, 1,118 slacks each, largest difference 0.000 ps; in
       ``shift`` 2,304 scan-flop D pins counted apart
   * - abutment
     - ``ABUTMENT PASS (8 sessions)``, worst setup +355.04 ps (SS), hold
       +101.30 ps (FF), budget 101 ps east later, 355 ps east earlier
     - ``ABUTMENT PASS (8 sessions)``, worst setup +335.61 ps (SS), hold
       +78.96 ps (FF), budget 78 ps east later, 335 ps east earlier

CI (``.ci/run``, which calls ``make ci``) passed in a clean clone of
761816d with an empty ``HOME`` in 26 minutes 16 seconds (exit 0), the first 12 of them beside the derivative's own checks. Its commits after 7d4a360
change only documents.

Release 1.1 still builds: ``make final`` in a fresh clone of 254770e
rebuilt the block's final netlist of release 1.1 byte for byte
(``26e7cf19...``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - block power on the workload at TT
     - 64.2 mW (macros 47.4 mW)
     - 41.8 mW (macros 25.5 mW), 34.9% less, goal at most 54.5 mW
   * - derivative power
     - 80.0 mW (macros 59.7 mW)
     - 52.7 mW (macros 32.3 mW), 34.2% less, goal at most 68.0 mW
   * - block setup / hold slack
     - +30.9 / +7.9 ps
     - +25.7 / +7.5 ps
   * - derivative setup / hold slack
     - +20.5 / +7.7 ps
     - +23.6 / +8.6 ps
   * - block SS insertion, skew
     - 251.7 to 301.5 ps, 49.8 ps
     - 208.8 to 280.4 ps, 71.6 ps
   * - derivative SS insertion, skew
     - 255.3 to 292.1 ps, 36.8 ps
     - 232.6 to 297.8 ps, 65.2 ps
   * - IR drop
     - 0.37% (block), 0.38% (derivative)
     - 0.22% (block), 0.25% (derivative)
   * - placed cells
     - 51,784 (block), 65,751 (derivative)
     - 50,568 (block), 66,458 (derivative)
   * - SRAM clock check on the routed netlist
     - not run (the released netlists fail it, their SRAMs being clocked in
       every cycle)
     - PASS on both levels

Not checked
-----------

* ``make eco`` was not run in this clone. The first run's clone (ccf14df)
  ran it on both final layouts, which are the same byte for byte, and it
  changed no cell.
* The open items of the README stand as listed there. The ``--release`` runs
  failed on none of them.
