Release 2.1 runs
================

Release 2.1 adds ``kingsnake_hbe_w512``, the 512-column derivative with seven
``fakeram7_64x256`` (``doc/plan.rst``, 512-column derivative), and signs it
off beside the three released configurations, which are built from the same
RTL with ``MAX_WIDTH`` at its default of 2,000: the block at 800 ps
(``kingsnake_hbe_1250mhz``) and 888 ps (``kingsnake_hbe``) on one layout, and
``kingsnake_hbe_i3`` at 888 ps.

The release was signed off in a third fresh clone, of 3a60c44 (section
Release run). The first two clones each found a fault in an own clock
report, and each fault changed one level's layout before the next clone.

Netlists against release 2.0
----------------------------

``MAX_WIDTH`` picks each row and code macro in a generate block, so the seven
256x256 wrapper instances of the block and of ``kingsnake_hbe_i3`` sit in a
scope ``g_sram`` (``u_row_store.g_sram.u_row_a`` for ``u_row_store.u_row_a``).
Their final netlists are therefore not release 2.0's byte for byte; with the
scope taken out of every name, each statement of the synthesized netlists
equals release 2.0's. The flow's SDC latencies and floorplan scripts follow the
new paths, and both levels were laid out again.

First clone: the block's clock report failed
---------------------------------------------

A fresh clone of acb23b0 with an empty ``build/`` (10:43 UTC on 2026-12-25)
rebuilt all three layouts. ``kingsnake_hbe_1250mhz`` and ``kingsnake_hbe_w512``
ended ``SIGNOFF PASS``, but the block's clock report at 800 ps did not::

  SS    insertion  190.1 to  282.8 ps  skew  92.7 ps  (limits 350 and 80)
  FAIL: SS: skew 92.7 ps over 80

The tree stage had settled the flag gate on a leaf 2.8 ps ahead; a row gate
then took the same leaf, its load put the flag pin 0.8 ps behind at FF, and
the stage-up loop moved the flag gate a whole stage up the tree (66.4 ps
ahead). 957ae61 refuses such a tap at every level, not only where a level
asks more lead than the rule. The block's layout changed; the derivatives
laid out byte for byte as before. Sign-off's ``--only bench,size,placement,
routing,power,slack,exceptions,constrained --record`` renewed the block's
rows at both grades (84ba6ca, 64f3298).

Second clone: ``kingsnake_hbe_i3``'s clock report failed
--------------------------------------------------------

A second fresh clone, of 957ae61 fast-forwarded to the record commits,
ended ``SIGNOFF PASS`` for ``kingsnake_hbe_1250mhz`` (13:03 to 14:04),
``kingsnake_hbe_w512`` (14:04 to 14:47) and ``kingsnake_hbe_i3`` (14:47 to
15:49), and every own check of the first two passed, but
``kingsnake_hbe_i3``'s clock report at FF did not::

  FF    insertion  149.8 to  188.4 ps  skew  38.6 ps  (limits 350 and 80)
  FAIL: u_hbe.u_smoother.g_iteration\[0\].u_iteration.g_sram.u_forward.u_macro/clk arrives 1.9 ps after its launching registers' mean

The 888 ps grade's command was stopped at 16:18 after 26 passed checks.
The tree stage had timed that pin 3.0 ps ahead at FF with its gate in front
of the pin. The rows there are full on that level, and legalization, after
the leads were timed, took five of the ten gates 17 to 37 um away; that
gate stood 36 um from its pin. A trial asking 6 ps of every new tap (MI2 in
``runs/index.rst``) moved nine gates, whose wires on the upper tree nets put
the skew at SS at 84.7 ps, and was not kept. 3a60c44 holds each gate of
that level on the free legal site nearest its place in front of the pin
(``SRAM_GATE_FIRM``, 1.6 to 4.3 um from the pin), with the same taps (MI3).
The block and ``kingsnake_hbe_w512`` lay out byte for byte as before.
Sign-off's record run renewed ``kingsnake_hbe_i3``'s rows (9a0cec8).

Release run
-----------

A third fresh clone, of 3a60c44, was made beside the locked files with an
empty ``build/`` (a link to an empty folder) at 16:50 UTC, and all three
layouts were built from it one after another (16:50 to 17:01). Each final
DEF equals that of the level's record runs byte for byte (block
``0c4ae18c...``, ``kingsnake_hbe_i3`` ``87483647...``,
``kingsnake_hbe_w512`` ``99fd0c94...``). Before the first sign-off command
the clone was fast-forwarded to 9a0cec8, which changes only
``runs/signoff.csv``, no build input. The sign-off commands ran one at a
time, and the own checks beside them::

  make final; make LEVEL=kingsnake_hbe_i3 final; make LEVEL=kingsnake_hbe_w512 final   (16:50 to 17:01)
  make LEVEL=... -k scan-shift slvt-share four-state chain macro-checks netlist-clock
  make LEVEL=... reset-mutant                                  (all three levels, 17:01 to 17:38)
  make LEVEL=kingsnake_hbe_i3 signoff-command SIGNOFF_FLAGS=--release             (17:16 to 18:15)
  make signoff-command GRADES=kingsnake_hbe_1250mhz SIGNOFF_FLAGS=--release       (18:15 to 18:57)
  make LEVEL=kingsnake_hbe_i3 -k clock-report handoff; make LEVEL=kingsnake_hbe_i3 abutment       (18:15 to 18:27, beside it)
  make LEVEL=kingsnake_hbe_w512 signoff-command SIGNOFF_FLAGS=--release           (18:57 to 19:36)
  make -k clock-report handoff GRADES=kingsnake_hbe_1250mhz; make abutment GRADES=kingsnake_hbe_1250mhz   (18:57 to 19:05, beside it)
  make signoff-command GRADES=kingsnake_hbe SIGNOFF_FLAGS=--release               (19:36 to 20:20)
  make LEVEL=kingsnake_hbe_w512 -k clock-report handoff; make LEVEL=kingsnake_hbe_w512 abutment   (19:36 to 19:45, beside it)
  make -k clock-report handoff GRADES=kingsnake_hbe; make abutment GRADES=kingsnake_hbe           (20:20 to 20:27)

``make signoff`` runs the same targets in series for a level; they were split
so that the own checks ran beside the next sign-off command, which never ran
two at once. The record run of ``kingsnake_hbe_i3``'s rows (16:51 to 17:15)
ran in the working tree of ``main``, beside the clone's builds.

Verdicts
--------

::

  SIGNOFF PASS kingsnake_hbe_i3: 30 passed; not applicable: frozen, antenna, rebuilt, levels        (17:16 to 18:15)
  SIGNOFF PASS kingsnake_hbe_1250mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (18:15 to 18:57)
  SIGNOFF PASS kingsnake_hbe_w512: 30 passed; not applicable: frozen, antenna, rebuilt, levels      (18:57 to 19:36)
  SIGNOFF PASS kingsnake_hbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels            (19:36 to 20:20)

Each with the release bars: lock 3 of 3 items (0 of 5 locked files changed,
0 pending rows off the locked list), goals, record 15 of 15, faults 1 of 1
(the lane budget patch fails the sdc check).

====================  ==============  ==============  ==================  ==================
Figure (sign-off)     800 ps grade    888 ps grade    kingsnake_hbe_i3    kingsnake_hbe_w512
====================  ==============  ==============  ==================  ==================
setup, SS             +20.2 ps        +59.4 ps        +65.0 ps            +40.3 ps
hold, FF              +8.5 ps         +8.5 ps         +8.8 ps             +7.9 ps
power, TT workload    46.5 mW (58.1)  44.2 mW (54.5)  55.5 mW (68.0)      43.6 mW (54.5)
die                   50,104.7 um2    50,104.7 um2    63,902.7 um2        35,066.4 um2
placed cells          51,979          51,979          68,509              52,513
IR drop, worst        0.23%           0.21%           0.25%               0.41% (2.89 mV)
mutants, all/control  30/30, 19/20    30/30, 19/20    29/30, 18/20        29/30, 17/20
survivors             104             104             20, 99, 107         19, 95, 101, 109
====================  ==============  ==============  ==================  ==================

Every survivor is listed in ``tb/pending`` with its reason. Timing and power
that involve an SRAM rest on its typical-only model, so they are estimates.

Own checks
----------

Scan shift, SLVT, four-state, chain, macro-pin checks, the SRAM clock check
on the routed netlist and the reset-term mutant ran on all three levels
before and beside the first sign-off command (17:01 to 17:38), and each
grade's clock report, views with their checks and abutment beside the next
command. The block's two grades share one layout, so the level's checks ran
once for it.

=====================================  ====================  ====================  ====================
Check                                  Block                 kingsnake_hbe_i3      kingsnake_hbe_w512
=====================================  ====================  ====================  ====================
scan shift, every chain                SCAN SHIFT PASS       SCAN SHIFT PASS       SCAN SHIFT PASS
SLVT share, at most 28%                2.9%                  2.2%                  1.3%
four-state, reset then traffic         4 of 4 runs           4 of 4 runs           4 of 4 runs
chain of four instances                5 of 5 seeds          5 of 5 seeds          5 of 5 seeds
macro-pin checks (RTL)                 26 of 26 runs         26 of 26 runs         26 of 26 runs
SRAM clock check, routed netlist       3 of 3 runs, 8        3 of 3 runs, 10       3 of 3 runs, 8
                                       macros                macros                macros
planted reset-term mutant              killed (38 failure    killed (43 failure    killed (38 failure
                                       lines)                lines)                lines)
=====================================  ====================  ====================  ====================

==================================  ====================  ====================  ====================  ====================
Check, by grade                     800 ps grade          888 ps grade          kingsnake_hbe_i3      kingsnake_hbe_w512
==================================  ====================  ====================  ====================  ====================
clock report, SS                    219.5 to 281.9 ps,    219.5 to 281.9 ps,    237.1 to 307.7 ps,    206.7 to 274.4 ps,
                                    skew 62.4: PASS       skew 62.4: PASS       skew 70.6: PASS       skew 67.7: PASS
clock report, FF                    139.5 to 176.5 ps,    139.5 to 176.5 ps,    149.5 to 190.9 ps,    127.6 to 165.8 ps,
                                    skew 37.0: PASS       skew 37.0: PASS       skew 41.4: PASS       skew 38.2: PASS
least SRAM pin lead (FF)            0.9 ps                0.9 ps                3.2 ps                1.6 ps
check-views, SS / TT / FF (ps)      0.58 / 0.34 / 0.30    0.58 / 0.34 / 0.30    0.65 / 0.43 / 0.32    0.78 / 0.59 / 0.35
check-pins (DEF and LEF)            140 pairs             140 pairs             140 pairs             140 pairs
check-sdc, 6 mode and corner cases  PASS                  PASS                  PASS                  PASS
abutment, whole chip                PASS: setup +19.8 ps  PASS: setup +63.8 ps  PASS: setup +77.5 ps  PASS: setup +29.4 ps
                                    (SS), hold +8.5 ps    (SS), hold +8.5 ps    (SS), hold +8.8 ps    (SS), hold +7.9 ps
                                    (FF)                  (FF)                  (FF)                  (FF)
east clk later / earlier, at most   82 / 274 ps           82 / 362 ps           85 / 394 ps           87 / 377 ps
==================================  ====================  ====================  ====================  ====================

The least SRAM pin leads are thin on the block (``u_row_codes``) and
``kingsnake_hbe_w512`` (``u_row_a``); both pass the rule, which asks for no
lead beyond 0.

