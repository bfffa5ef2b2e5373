Release run (1.0)
=================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of commit 6148497, with ``build/`` a link to an empty folder. It rebuilt
synthesis and the layout, ran the sign-off command with its release bars and
the outline goal of the locked limits, and then every own check, the hand-off
views with their checks and the timing of four abutted instances. It took 38
minutes from the clone (09:30 to 10:08) at eight threads for the layout.

The final netlist came out byte for byte the same as in the first whole
sign-off (SHA-256 ``26e7cf19...``), so the layout is R7 of ``index.rst`` and
the sign-off figures are those of ``first_signoff.rst``.

Verdict
-------

The sign-off command::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       1 of 1 items passed, 333 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS kingsnake_hbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks after it::

  SCAN SHIFT PASS
  clock_report: 11338 sinks, 8 of them SRAM clock pins, wires extracted
  slow  insertion  251.7 to  301.5 ps  skew  49.8 ps  (limits 350 and 80)
  fast  insertion  153.9 to  183.4 ps  skew  29.5 ps  (limits 350 and 80)
  PASS: SLVT is 6.4% of cells, at most 28%
  FOUR-STATE PASS after 2081 cycles
  CHAIN PASS after 844 cycles                  (and four more seeds)
  check_views: PASS within 10 ps               (SS, TT and FF; -0.73, -0.43, +0.33 ps)
  check_pins: PASS, 140 pairs match in layer and offset
  check_views: PASS, hand-off SDC against sign-off SDC in 6 of 6 modes and corners within 1 ps
  abutment: flat skew budget between instances: east clk up to 80 ps later, up to 348 ps earlier
  abutment: model skew budget between instances: east clk up to 81 ps later, up to 345 ps earlier
  ABUTMENT PASS (8 sessions)

All 24 macro-pin check runs passed, and the make exited 0. The goals item
holds the locked die area (50,104.7 um2 against at most 50,105). The lock
check compared the project's locked files with the specification's.

CI (``.ci/run``, which calls ``make ci``) passed in a second clean clone of
the same commit with an empty ``HOME``, in about 8 minutes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole sign-off (f4dac4e)
     - Release run (6148497)
   * - verdict
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS`` with ``--release``, 30 passed
   * - setup slack SS / TT / FF
     - +30.9 / +147.9 / +197.2 ps
     - the same
   * - hold slack SS / TT / FF
     - +20.5 / +13.3 / +7.9 ps
     - the same
   * - clock latency, skew, port skew at SS
     - 268 ps, 16 ps, 6.7 ps
     - the same
   * - IR drop from the bumps, power at TT
     - 0.37% (2.61 mV), 64.2 mW
     - the same
   * - die area goal
     - not in the limits
     - 50,104.7 um2, at most 50,105
   * - hand-off SDC
     - the sign-off SDCs, which source the sign-off helper
     - one plain SDC per mode, within 1 ps of the sign-off SDC's port slacks
       (largest 0.98 ps)
   * - hand-off SPEF
     - SS only
     - SS, TT and FF
   * - abutment timing
     - reasoned from the views
     - measured flat and from the models at SS and FF in both modes, worst
       abutment setup +348.3 ps, hold +80.8 ps, skew budget 80 ps (east later)
       and 348 ps (east earlier)
   * - block bench
     - 11 runs at two iterations
     - 12 runs (one narrow run from a zero start), and 22 runs at one and
       three iterations in CI
   * - mutants
     - 100% / 95%, mutant 90 caught only from a random start
     - 100% / 95%, mutant 90 caught from a zero start, mutant 104 still
       surviving (caught by the macro-pin checks only)
   * - design review
     - two rounds, R1 to R10 and S1 to S4
     - a third round, C1 to C4, four document gaps and no design fault
   * - CI time
     - about 5 minutes
     - about 8 minutes

Not checked
-----------

* The run does not lay out one or three iterations.
* The open items of the README's Release 1.0 section stand as they are. The
  ``--release`` run failed on none of them.
