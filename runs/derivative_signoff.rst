Sign-off of kingsnake_hbe_i3
============================

The derivative was signed off by ``make LEVEL=kingsnake_hbe_i3 signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 6e479e2, with ``build/`` a
link to an empty folder. The run synthesized the level, built its layout from
the floorplan to the GDS, ran the sign-off command on
``signoff/kingsnake_hbe_i3.toml`` and then every own check of the level, the
hand-off views with their checks and the timing of four abutted
``kingsnake_hbe_i3`` instances. It took 58 minutes (14:49 to 15:47) at eight
threads for the layout, while CI ran beside it.

``--record`` wrote the level's rows of ``runs/signoff.csv``, which are
committed in 06cbc63, so the record check was not applicable in this run.
The sign-off command then ran again, alone, in the same clone at commit
c316d83 on the same layout, and compared its figures with those rows (34
minutes)::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS kingsnake_hbe_i3: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The first whole sign-off of the layout, in the working tree on the same
scripts, had ended with all 29 other checks passing and ``record`` failing for
the missing rows. The fresh clone gave the same figures (setup +20.5 ps, hold
+7.7 ps, 80.0 mW).

Verdict
-------

The sign-off command::

  PASS  placement    4 of 4 items passed, 32 s
  PASS  slack        36 of 36 items passed, 171 s
  PASS  ir           2 of 2 items passed, 908 s
  figures: bench_cycles_per_pixel=2 synth_cells=52953 die_area_um2=63903 core_area_um2=61727 cell_area_um2=10359
           power_mw=80.009 period_ns=0.888 setup_slack_ns=0.020541 hold_slack_ns=0.007657 timed_endpoints=62852
  SIGNOFF PASS kingsnake_hbe_i3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals check (3 of 3) held the bench throughput and the locked macro area
(25,488.12 um2, between 25,488 and 25,489). The own checks after it::

  PASS: SLVT is 9.6% of cells, at most 28%        (after synthesis)
  SCAN SHIFT PASS                                 (eight chains, 1,796 flops each)
  clock_report: 14378 sinks, 10 of them SRAM clock pins of 10 SRAMs, wires extracted
  slow  insertion  255.3 to  292.1 ps  skew  36.8 ps  (limits 350 and 80)
  fast  insertion  156.9 to  181.5 ps  skew  24.6 ps  (limits 350 and 80)
  PASS: SLVT is 10.9% of cells, at most 28%       (final netlist)
  FOUR-STATE PASS after 2081 cycles               (four runs)
  CHAIN PASS after 897 cycles                     (and four more seeds)
  check_views: PASS within 10 ps                  (SS, TT and FF; -0.60, -0.37, +0.34 ps)
  check_pins: PASS, 140 pairs match in layer and offset
  check_views: func TT: 1118 slacks of 315 ports, largest difference -1.130 ps at res_confidence[4] rise setup
  check_views: FAIL, hand-off SDC against sign-off SDC in 4 of 6 modes and corners within 1 ps
  abutment: flat skew budget between instances: east clk up to 84 ps later, up to 327 ps earlier
  ABUTMENT PASS (8 sessions)

All 26 macro-pin check runs passed. The make ended with status 2 because of
the hand-off SDC check, and every other target passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - kingsnake_hbe (release 1.0.1)
     - kingsnake_hbe_i3
   * - placed cells, synthesized cells
     - 51,784, 40,732
     - 65,751, 52,963
   * - die, core
     - 193.104 x 259.47 um, 188.784 x 255.15 um
     - 229.338 x 278.64 um, 225.018 x 274.32 um
   * - macros, macro area
     - 7 + 1, 19,902 um2
     - 9 + 1, 25,488 um2
   * - setup slack SS / TT / FF
     - +30.9 / +147.9 / +197.2 ps
     - +20.5 / +153.7 / +208.1 ps
   * - hold slack SS / TT / FF
     - +20.5 / +13.3 / +7.9 ps
     - +21.9 / +13.7 / +7.7 ps
   * - clock latency, skew, port skew at SS (sign-off)
     - 268 ps, 16 ps, 6.7 ps
     - 272 ps, 15.2 ps, 7.5 ps
   * - every sink at SS (own report)
     - 251.7 to 301.5 ps
     - 255.3 to 292.1 ps
   * - power at TT, IR drop from the bumps
     - 64.2 mW, 0.37%
     - 80.0 mW, 0.38% (2.66 mV)
   * - bench mutants, lines, branches
     - 100% / 95%, 100%, 99.8%
     - 96.7% / 90%, 100%, 99.5%
   * - abutment setup, hold, skew budget
     - +348.3 ps, +80.8 ps, 80 / 348 ps
     - +327.9 ps, +84.3 ps, 84 / 327 ps

Lane pass-through latency is set by the RTL, which the derivative shares
unchanged, so it is two cycles in every instance.

The abutment of four ``kingsnake_hbe_i3`` instances timed every lane and
scan hop at SS and FF in both modes, flat and from the Liberty models, which
agreed within 3.2 ps. The scan hops held at least +84.33 ps at FF (chain 2)
and +180.72 ps at SS. The skew budget between neighbouring clk pins is 84 ps
with the east one later and 327 ps with it earlier.

The block unchanged
-------------------

The derivative changed shared flow scripts (the floorplan, the lane-band
straps, the SRAM clock buffers, the ECO stage, the floorplan check and the
clock report). ``make signoff`` on the block in a fresh clone of d4628b4,
with those scripts, took 47 minutes and ended::

  SIGNOFF PASS kingsnake_hbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its final netlist is byte for byte that of releases 1.0 and 1.0.1 (SHA-256
``26e7cf19...``), and its final DEF differs from release 1.0.1's only in the
header. Every own check passed with the figures of release 1.0.1: scan shift,
the clock report (251.7 to 301.5 ps at SS), SLVT 6.4%, four-state, chain,
26 macro-pin runs (two more than in 1.0.1, from the new shift run), the
views within 0.73 ps, 140 pin pairs, the hand-off SDC within 0.717 ps and
``ABUTMENT PASS``.

Miss: hand-off SDC within 1 ps
------------------------------

``make check-sdc`` failed at TT in both modes, by 0.13 ps over the 1 ps bar
(SS 0.931, TT 1.130, FF 0.984 ps). The hand-off SDC names one reference pin
for every corner, the register whose arrival lies nearest the mean at all
three (within 0.06 ps). Sign-off picks the pin nearest the mean at each corner
on its own, a different register each time, and the offset is the same for
every port of a corner, with inputs gaining and outputs losing, so it comes
from the clock path of the pin and not from any port path.

Each of sign-off's own three pins, tried as the hand-off pin in ``func``,
matched sign-off exactly at its own corner and missed by 1.7 to 3.0 ps at the
other two. No single pin can follow sign-off closer than the spread between
its own picks, and the joint pick is the nearest one found. A hand-off SDC per
corner would meet the bar, against the rule of one SDC per mode for every
corner. The miss is listed in the README. No port slack is negative with
either SDC (the worst hand-off port slack is +6.7 ps, hold of
``lane_in_data[76]`` at FF).

Not checked
-----------

* No release run of the derivative. Its outline is frozen in
  ``doc/plan.rst`` but is not yet a goal of the locked limits.
* The scripted ECO stage was not run in the fresh clone. On the working-tree
  layout it found no miss but added 1,125 hold buffers once it had room
  (``runs/derivative_layout.rst``).
* Sign-off's mutant check still reports mutants 22, 99 and 107. The macro-pin
  checks catch 22 and 99, and a proof covers 107 (``runs/mutants.rst``).
