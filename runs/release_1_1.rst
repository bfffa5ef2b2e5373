Release run (1.1)
=================

Release 1.1 is the first release of the derivative ``kingsnake_hbe_i3`` and
the second of the block at its unchanged netlist. Both were signed off in one
fresh clone of commit 41dab06 with ``build/`` a link to an empty folder::

  make signoff SIGNOFF_FLAGS=--release
  make eco
  make LEVEL=kingsnake_hbe_i3 signoff SIGNOFF_FLAGS=--release
  make LEVEL=kingsnake_hbe_i3 eco

Each ``make signoff`` rebuilt synthesis and the layout, ran the sign-off
command with its release bars and the locked goals, and then every own check.
The block took 47 minutes (19:27 to 20:14) and the derivative 64 minutes
(20:14 to 21:18), at eight threads for the layout. The commits after 41dab06
change only documents, the ECO script and its planted edits (315711c keeps
the locked cells by name). With that script, ``make eco`` ran again in the
same clone on both final layouts.

What changed since 1.0.1
------------------------

* The locked limits of the derivative end with a goal on its die area (at
  most 63,903 um2, from the frozen outline).
* The hand-off SDC is one file for each mode and corner, with the reference
  pin nearest each corner's own mean clock arrival
  (``runs/handoff_sdc_corners.rst``).
* ``make eco`` runs the ECO stage on a routed layout and repairs only the
  endpoints that miss (``runs/eco_stage.rst``). It is not part of ``make`` or
  ``make signoff``.
* The sign-off configurations read the layout through the variable
  ``layout``, so that ``make eco-signoff`` can point them at an ECO result.

The RTL, the flow settings and the sign-off constraints did not change. Both
final netlists came out byte for byte the same as before: the block's is
release 1.0's (SHA-256 ``26e7cf19...``), and the derivative's that of its
sign-off run of 6e479e2 (SHA-256 ``375a9fb1...``). All sign-off figures but
the simulation time are the same as those runs'.

Verdict
-------

The block::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS kingsnake_hbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The derivative::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 212 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS kingsnake_hbe_i3: 30 passed; not applicable: frozen, antenna, rebuilt, levels

In both runs the lock check found none of the 5 locked files missing or
changed, no pending row off the locked list, and the level's locked limits
included. The derivative's goals were its throughput, its macro area at
least 25,488 and at most 25,489 um2, and its die area of 63,903 um2 against
at most 63,903.

The own checks after each, as ``make signoff`` printed them:

.. list-table::
   :header-rows: 1

   * - Check
     - ``kingsnake_hbe``
     - ``kingsnake_hbe_i3``
   * - scan shift
     - ``SCAN SHIFT PASS``
     - ``SCAN SHIFT PASS``
   * - clock report, SS and FF
     - 11,338 sinks, 251.7 to 301.5 ps (skew 49.8), 153.9 to 183.4 ps
       (29.5), PASS
     - 14,378 sinks, 255.3 to 292.1 ps (36.8), 156.9 to 181.5 ps (24.6),
       PASS
   * - SLVT share
     - 8.8% after synthesis, PASS
     - 9.6% after synthesis, 10.9% final, PASS
   * - four-state, chain
     - 4 of 4, 5 of 5 seeds PASS
     - 4 of 4, 5 of 5 seeds PASS
   * - macro-pin checks
     - 26 of 26 PASS
     - 26 of 26 PASS
   * - check-views (SS, TT, FF)
     - -0.73, -0.43, +0.33 ps, PASS within 10 ps
     - -0.60, -0.37, +0.34 ps, PASS within 10 ps
   * - check-pins
     - 140 pairs, DEF and LEF
     - 140 pairs, DEF and LEF
   * - check-sdc
     - 6 of 6 modes and corners, 1,118 slacks each, largest difference
       0.000 ps
     - the same
   * - abutment
     - ``ABUTMENT PASS (8 sessions)``, budget 80 ps east later, 348 ps east
       earlier
     - ``ABUTMENT PASS (8 sessions)``, budget 84 and 327 ps

The ECO stage on each final layout, with the released script and again with
that of 315711c::

  eco: 0 cells changed, 0 added, 0 resized, 0 removed
  eco: 0 nets rerouted

Both ``changes.tsv`` files are empty. Sign-off reads the final layout, not
the ECO's copy.

CI (``.ci/run``, which calls ``make ci``) passed in a second clean clone of
41dab06 with an empty ``HOME`` in 13 minutes 37 seconds.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Release 1.1
   * - block verdict and netlist
     - ``SIGNOFF PASS``, 30 passed, ``26e7cf19...`` (1.0.1)
     - the same
   * - derivative verdict
     - ``SIGNOFF PASS`` with ``--record``, not released
     - ``SIGNOFF PASS`` with ``--release``, die area a locked goal
   * - hand-off SDC check, largest difference
     - 0.717 ps (block), 1.130 ps at TT (derivative, a miss)
     - 0.000 ps on both, every corner and mode
   * - ECO stage
     - by hand, 1,125 hold buffers on the unchanged derivative
     - ``make eco``, no cell changed on either level
   * - CI time
     - 11 minutes (6e479e2)
     - 13 minutes 37 seconds

Not checked
-----------

* ``make eco`` ran on the final layouts only. Its planted misses ran on
  copies of the earlier sign-off layouts, which have the same netlists
  (``runs/eco_stage.rst``).
* The open items of the README stand as listed there. The ``--release`` runs
  failed on none of them.
