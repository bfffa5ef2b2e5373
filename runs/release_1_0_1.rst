Release run (1.0.1)
===================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of commit 37bbb2e, with ``build/`` a link to an empty folder. It rebuilt
synthesis and the layout, ran the sign-off command with its release bars and
the locked goals, and then every own check, the hand-off views with their
checks and the timing of four abutted instances. It took 43 minutes from the
clone (13:19 to 14:02) at eight threads for the layout.

Release 1.0.1 changes the hand-off ``shift`` SDC and its check
(``runs/shift_handoff.rst``), adds the scan hops to the abutment timing, and
copies the locked limits of the three-iteration derivative. The RTL, the flow
and the sign-off constraints did not change. The final netlist came out byte
for byte the same as in release 1.0 (SHA-256 ``26e7cf19...``), and all 83
figures of sign-off's report but the simulation time are the same.

Verdict
-------

The sign-off command::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 174 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       1 of 1 items passed, 277 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS kingsnake_hbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock check compared both locked limit files. The own checks after it::

  SCAN SHIFT PASS
  clock_report: 11338 sinks, 8 of them SRAM clock pins, wires extracted
  slow  insertion  251.7 to  301.5 ps  skew  49.8 ps  (limits 350 and 80)
  fast  insertion  153.9 to  183.4 ps  skew  29.5 ps  (limits 350 and 80)
  PASS: SLVT is 6.4% of cells, at most 28%
  FOUR-STATE PASS after 2081 cycles
  CHAIN PASS after 844 cycles                  (and four more seeds)
  check_views: PASS within 10 ps               (SS, TT and FF; -0.73, -0.43, +0.33 ps)
  check_pins: PASS, 140 pairs match in layer and offset
  check_views: shift SS: unconstrained endpoints with the hand-off SDC: 121 on ICGx1_ASAP7_75t_R
  check_views: shift SS: 1118 slacks of 315 ports, largest difference +0.717 ps at lane_in_data[2] rise hold
  check_views: PASS, hand-off SDC against sign-off SDC in 6 of 6 modes and corners within 1 ps
  abutment: flat skew budget between instances: east clk up to 80 ps later, up to 348 ps earlier
  ABUTMENT PASS (8 sessions)

All 24 macro-pin check runs passed, and the make exited 0.

CI (``.ci/run``, which calls ``make ci``) passed in a second clean clone of
the same commit with an empty ``HOME``, in 8 minutes 7 seconds.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run of 6148497)
     - Release 1.0.1 (run of 37bbb2e)
   * - verdict
     - ``SIGNOFF PASS``, 30 passed
     - the same
   * - final netlist
     - SHA-256 ``26e7cf19...``
     - the same
   * - setup and hold slack, power, IR drop, die area
     - +30.9 / +147.9 / +197.2 ps, +20.5 / +13.3 / +7.9 ps, 64.2 mW, 0.37%,
       50,104.7 um2
     - the same
   * - ``shift`` hand-off SDC
     - case on ``scan_en``, gated scan flops and 7 scan inputs and every scan
       output untimed in a plain STA
     - case on the scan flops' SE pins, every scan flop and port timed, 121
       clock gate SE pins the only unconstrained endpoints
   * - hand-off SDC check
     - 1,126 and 1,068 slacks a corner in ``func`` and ``shift``, largest
       difference 0.977 ps, ``scan_out`` allowed untimed
     - 1,118 in each mode (``scan_en`` and ``test_mode``, held by case
       analysis, no longer count as slacks of 0), largest difference
       0.717 ps, no allowance
   * - scan hops between instances
     - timed within the abutment groups
     - each chain's hop listed, worst hold +80.83 ps at FF (chain 3)
   * - CI time
     - about 8 minutes
     - 8 minutes 7 seconds

Not checked
-----------

* The open items of the README's release section stand as they are. The
  ``--release`` run failed on none of them.
