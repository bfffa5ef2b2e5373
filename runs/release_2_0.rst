Release 2.0 run
===============

Release 2.0 signs off RTL revision 2 (release 1.3's reset term in the SRAM
wrappers, the carry-save recursion step and the radix-4 normalizer) on one
layout of the block at two grades, ``kingsnake_hbe`` at 888 ps and
``kingsnake_hbe_1250mhz`` at 800 ps, and the derivative ``kingsnake_hbe_i3``
at 888 ps, laid out again from the same RTL.

Commands
--------

A fresh clone of 550a7e6 was made beside the locked files, with an empty
``build/`` (a link to an empty folder). Both levels' layouts were built from
it. Before any sign-off command ran, the clone was fast-forwarded to 32dab59,
whose only change is the 888 ps grade's row in ``runs/signoff.csv``, which is
no build input. The sign-off commands then ran one at a time, and the own
checks beside them::

  make final                                                         (00:42 to 00:46 UTC)
  make LEVEL=kingsnake_hbe_i3 final                                  (00:42 to 00:47, beside it)
  make signoff-command GRADES=kingsnake_hbe_1250mhz SIGNOFF_FLAGS=--release   (00:51 to 02:01)
  make -k scan-shift slvt-share four-state chain macro-checks netlist-clock   (both levels, beside it)
  make reset-mutant                                                  (beside it)
  make LEVEL=kingsnake_hbe_i3 signoff-command SIGNOFF_FLAGS=--release         (from 02:01)
  make -k clock-report handoff GRADES=kingsnake_hbe_1250mhz; make abutment GRADES=kingsnake_hbe_1250mhz
  make signoff-command GRADES=kingsnake_hbe SIGNOFF_FLAGS=--release           (03:15 to 04:20)
  make -k clock-report handoff GRADES=kingsnake_hbe; make abutment GRADES=kingsnake_hbe

``make signoff`` runs the same targets in series; they were split so that
the own checks ran beside the next sign-off command. CI ran beside the first
sign-off command in another fresh clone (below).

The final netlists and DEFs are those of the layouts of d283175 in another
build folder, byte for byte (block ``49e1700a...``, derivative
``76f44fba...``), on which ``runs/signoff.csv`` was recorded.

Verdicts
--------

::

  SIGNOFF PASS kingsnake_hbe_1250mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS kingsnake_hbe_i3: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS kingsnake_hbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Lock 3 of 3 items (0 of 6 locked files changed), record 15 of 15, goals 3 of
3 (power 46.4 mW against 58.1, die 50,104.7 um2, 2.0 cycles a pixel), faults
1 of 1 (the 800 ps lane budget patch fails the sdc check). Setup +34.7 ps at
SS, hold +7.7 ps at FF. The only mutant survivor is 104, ``read_busy`` in the
halo detector, which ``tb/pending`` lists. The sign-off command took 70
minutes beside CI and the own checks.

``kingsnake_hbe_i3`` (02:01 to 03:15): lock, record 15 of 15, goals 3 of 3
(power 55.6 mW against 68.0, die 63,902.7 um2, 2.0 cycles a pixel), faults 1
of 1. Setup +40.0 ps at SS, hold +7.4 ps at FF. Its mutant survivors are 20
(the normalizer's saturated confidence, new with revision 2 and listed in
``tb/pending`` after this run, killed by the periphery unit bench), 99 and
107 (listed since release 1.2).

``kingsnake_hbe`` at 888 ps, on the same netlist, DEF and GDS (03:15 to
04:20): lock, record 15 of 15, goals 3 of 3 (power 44.1 mW against 54.5), faults
1 of 1 (the 888 ps lane budget patch). Setup +71.8 ps at SS, hold +7.7 ps at
FF; the mutant survivor is again 104.

All three configurations ended ``SIGNOFF PASS`` with the release bars.

Own checks
----------

=====================================  ====================  ====================
Check                                  Block                 Derivative
=====================================  ====================  ====================
scan shift, every chain                SCAN SHIFT PASS       SCAN SHIFT PASS
SLVT share, at most 28%                1.7%                  1.8%
four-state, reset then traffic         4 of 4 runs           4 of 4 runs
chain of four instances                5 of 5 seeds          5 of 5 seeds
macro-pin checks (RTL)                 every run passes      every run passes
SRAM clock check, routed netlist       3 of 3 runs, 8        3 of 3 runs, 10
                                       macros                macros
planted reset-term mutant              killed (38 failure    not run (block RTL
                                       lines), ``rtl/``      only)
                                       passes the same run
=====================================  ====================  ====================

The four-state runs judge the SRAM clock and chip enable of every macro in
the 8 cycles of the power-up reset.

Checks of the 800 ps grade on the block, from the sign-off parasitics of
``kingsnake_hbe_1250mhz``:

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
clock report, SS                       insertion 225.0 to 289.7 ps, skew 64.7 ps,
                                       every SRAM pin 11.1 ps or more ahead of
                                       its launch mean: PASS
clock report, FF                       insertion 140.7 to 176.4 ps, skew 35.7 ps,
                                       every SRAM pin 5.8 ps or more ahead: PASS
check-views, SS / TT / FF              largest difference 0.85 / 0.44 / 0.30 ps
                                       of 1,052 values: PASS
check-pins (DEF and LEF)               140 pairs match: PASS
check-sdc, 6 mode and corner cases     PASS
abutment of four instances             ABUTMENT PASS: whole chip setup +33.9 ps
                                       (SS), hold +7.7 ps (FF) flat; reset from
                                       one port to four instances +54.7 ps (SS);
                                       east clock may be 83 ps later or 305 ps
                                       earlier than its west neighbour
=====================================  ==========================================

Checks of the 888 ps grade on the block, from the sign-off parasitics of
``kingsnake_hbe``: the clock report gave the 800 ps grade's figures (the same
tree and parasitics) and passed at SS and FF; check-views within 0.85 / 0.44 /
0.30 ps at SS / TT / FF; check-pins 140 pairs; check-sdc, all six cases equal
to sign-off's slacks; ``ABUTMENT PASS``, whole chip setup +95.6 ps (SS) and
hold +7.7 ps (FF) flat, east clock up to 83 ps later or 393 ps earlier. The
hand-off views in the clone's ``build/views`` are those of this last run, with
an SDC for each grade, mode and corner.

Checks of the derivative at 888 ps, from its sign-off parasitics:

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
clock report, SS                       insertion 228.3 to 296.0 ps, skew 67.7 ps,
                                       every SRAM pin 7.4 ps or more ahead: PASS
clock report, FF                       insertion 141.5 to 183.0 ps, skew 41.5 ps,
                                       every SRAM pin 3.4 ps or more ahead: PASS
check-views, SS / TT / FF              largest difference 1.12 / 0.65 / 0.34 ps:
                                       PASS
check-pins (DEF and LEF)               140 pairs match: PASS
check-sdc, 6 mode and corner cases     PASS
abutment of four instances             ABUTMENT PASS: whole chip setup +52.3 ps
                                       (SS), hold +7.2 ps (FF) flat; east clock
                                       may be 84 ps later or 325 ps earlier
=====================================  ==========================================

Abstract against release 1.3
----------------------------

Release 1.3's LEF was rebuilt from its commit fe9a32c (``make views`` after
the ECO layout, in a clone of its own) and compared with the LEF of the 2.0
layout by ``scripts/compare_lef.py``::

  compare_lef: PASS, kingsnake_hbe 193.104 x 259.47 um, 315 signal pins on the same layers and shapes, supply pins present

Release 1.3 rebuilt
-------------------

A fresh clone of fe9a32c with an empty ``build/`` rebuilt both levels'
ECO layouts with ``make LEVEL=... eco-layout eco-synth``. The ECO netlists
are 1.3's byte for byte (block ``ec48f924...``, derivative ``13f6af0d...``).

CI
--

``.ci/run`` with ``env -i`` and an empty ``HOME`` passed in a fresh clone of
19c6fce in 17 minutes, beside the release's first sign-off command. The
first CI run, on 32dab59, failed in the placed-design check: revision 2 fills
the frozen outline to 55.7% against the check's 54% within a point, and
placement repair had buffered ``scan_en`` with clock inverters, which the
check did not follow. 19c6fce allows 53 to 57% (the plan states it) and
follows those inverters; it changes no build input of the release.
