Release 2.1 runs
================

Release 2.1 is not complete: ``kingsnake_hbe_i3``'s clock report failed at FF
in the second release clone (section Second clone), so its layout changes
and the release run must be made again from one fresh clone.

Release 2.1 adds ``kingsnake_hbe_w512``, the 512-column derivative with seven
``fakeram7_64x256`` (``doc/plan.rst``, 512-column derivative), and signs it
off beside the three released configurations, which are built from the same
RTL with ``MAX_WIDTH`` at its default of 2,000: the block at 800 ps
(``kingsnake_hbe_1250mhz``) and 888 ps (``kingsnake_hbe``) on one layout, and
``kingsnake_hbe_i3`` at 888 ps.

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

A fresh clone of acb23b0 with an empty ``build/`` (10:43 UTC) rebuilt all three
layouts; each final netlist and DEF equalled those of the layouts recorded in
``runs/signoff.csv`` byte for byte. The first sign-off commands passed::

  SIGNOFF PASS kingsnake_hbe_1250mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (10:48 to 11:48)
  SIGNOFF PASS kingsnake_hbe_w512: 30 passed; not applicable: frozen, antenna, rebuilt, levels      (11:49 to 13:03)

and so did scan shift, SLVT, four-state, chain, macro-pin, the SRAM clock
check on the routed netlists and the reset-term mutant on all three levels.
The block's clock report at 800 ps did not::

  SS    insertion  190.1 to  282.8 ps  skew  92.7 ps  (limits 350 and 80)
  FAIL: SS: skew 92.7 ps over 80

Its flag macro's pin was 66.4 ps ahead of its registers. The tree stage had
settled the flag gate on a leaf 2.8 ps ahead; a row gate then took the same
leaf, its load put the flag pin 0.8 ps behind at FF, and the stage-up loop
moved the flag gate a whole stage up the tree. The guard that refuses such a
tap was on only where a level asks more lead than the rule
(``kingsnake_hbe_w512``). 957ae61 puts it on at every level. The block's
layout changed (row gate ``u_row_b`` on another leaf, no gate a stage up);
``kingsnake_hbe_i3`` and ``kingsnake_hbe_w512`` lay out byte for byte as
before. Sign-off's ``--only bench,size,placement,routing,power,slack,
exceptions,constrained --record`` renewed the block's rows at both grades
(84ba6ca, 64f3298), and the clock report on the parasitics of the 800 ps run
passed (skew 62.4 ps at SS, 37.0 ps at FF). That clone's runs are not the
release's.

Second clone
------------

A second fresh clone, of 957ae61, was made beside the locked files with an
empty ``build/`` (a link to an empty folder) at 12:12 UTC, and all three
layouts were built from it (12:12 to 12:26). The block's final netlist and
DEF are those of the record runs byte for byte (netlist ``f38068dc...``).
Before the first sign-off command the clone was fast-forwarded to 84ba6ca,
and during it to 64f3298; each changes only ``runs/signoff.csv``, which is
no build input. The sign-off commands ran one at a time, and the own checks
beside them::

  make final                                                   (12:12 to 12:26)
  make LEVEL=kingsnake_hbe_i3 final                            (12:12 to 12:26, beside it)
  make LEVEL=kingsnake_hbe_w512 final                          (after the block's)
  make signoff-command GRADES=kingsnake_hbe_1250mhz SIGNOFF_FLAGS=--release       (13:03 to 14:04)
  make LEVEL=... -k scan-shift slvt-share four-state chain macro-checks netlist-clock
  make LEVEL=... reset-mutant                                  (all three levels, 13:08 to 13:52, beside it)
  make LEVEL=kingsnake_hbe_w512 signoff-command SIGNOFF_FLAGS=--release           (14:04 to 14:47)
  make -k clock-report handoff GRADES=kingsnake_hbe_1250mhz; make abutment GRADES=kingsnake_hbe_1250mhz   (beside it)
  make LEVEL=kingsnake_hbe_i3 signoff-command SIGNOFF_FLAGS=--release             (14:47 to 15:49)
  make LEVEL=kingsnake_hbe_w512 -k clock-report handoff; make LEVEL=kingsnake_hbe_w512 abutment   (beside it)
  make signoff-command GRADES=kingsnake_hbe SIGNOFF_FLAGS=--release               (15:49, stopped at 16:18)
  make LEVEL=kingsnake_hbe_i3 -k clock-report handoff; make LEVEL=kingsnake_hbe_i3 abutment       (15:49 to 16:02, beside it)

``make signoff`` runs the same targets in series for a level; they were split
so that the own checks ran beside the next sign-off command, which never ran
two at once. The record runs of the block's rows (12:00 to 13:27) ran in the
working tree of ``main``, beside the second clone's layouts and its first
sign-off command.

Verdicts
--------

::

  SIGNOFF PASS kingsnake_hbe_1250mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (13:03 to 14:04)
  SIGNOFF PASS kingsnake_hbe_w512: 30 passed; not applicable: frozen, antenna, rebuilt, levels      (14:04 to 14:47)
  SIGNOFF PASS kingsnake_hbe_i3: 30 passed; not applicable: frozen, antenna, rebuilt, levels        (14:47 to 15:49)

``kingsnake_hbe`` at 888 ps was stopped at 16:18 after 26 checks had passed
(lock, design, bench, coverage, mutants, gatesim, equiv, rtl, structure,
slack, corners, electrical, sdc, drc, lvs, routing and the rest), before
ir, goals, faults and record, once ``kingsnake_hbe_i3``'s failure meant the
release run must be made again.

The three that passed did so with the release bars: lock 3 of 3 items (0 of 5 locked files changed,
0 pending rows off the locked list), record 15 of 15, faults 1 of 1 (the
lane budget patch fails the sdc check).

============================  ==================  ==================  ==================
Figure (sign-off)             800 ps grade        kingsnake_hbe_i3    kingsnake_hbe_w512
============================  ==================  ==================  ==================
setup, SS                     +20.2 ps            +43.1 ps            +40.3 ps
hold, FF                      +8.5 ps             +8.6 ps             +7.9 ps
power, TT workload            46.5 mW (58.1)      55.4 mW (68.0)      43.6 mW (54.5)
die                           50,104.7 um2        63,902.7 um2        35,066.4 um2
placed cells                  51,979              68,432              52,513
IR drop, worst                0.23%               0.26%               0.41% (2.89 mV)
mutants, all / control        30/30, 19/20        29/30, 18/20        29/30, 17/20
survivors                     104                 20, 99, 107         19, 95, 101, 109
============================  ==================  ==================  ==================

Every survivor is listed in ``tb/pending`` with its reason.

Own checks
----------

Scan shift, SLVT, four-state, chain, macro-pin checks, the SRAM clock check
on the routed netlist and the reset-term mutant ran on all three levels
beside the first sign-off command (13:08 to 13:52), and each grade's clock
report, views with their checks and abutment beside the next command.

=====================================  ====================  ====================  ====================
Check                                  Block (800 ps grade)  kingsnake_hbe_i3      kingsnake_hbe_w512
=====================================  ====================  ====================  ====================
scan shift, every chain                SCAN SHIFT PASS       SCAN SHIFT PASS       SCAN SHIFT PASS
SLVT share, at most 28%                2.9%                  1.5%                  1.3%
four-state, reset then traffic         4 of 4 runs           4 of 4 runs           4 of 4 runs
chain of four instances                5 of 5 seeds          5 of 5 seeds          5 of 5 seeds
macro-pin checks (RTL)                 26 of 26 runs         26 of 26 runs         26 of 26 runs
SRAM clock check, routed netlist       3 of 3 runs, 8        3 of 3 runs, 10       3 of 3 runs, 8
                                       macros                macros                macros
planted reset-term mutant              killed (38 failure    killed (43 failure    killed (38 failure
                                       lines)                lines)                lines)
clock report, SS                       219.5 to 281.9 ps,    237.4 to 305.3 ps,    206.7 to 274.4 ps,
                                       skew 62.4: PASS       skew 67.9: PASS       skew 67.7: PASS
clock report, FF                       139.5 to 176.5 ps,    149.8 to 188.4 ps,    127.6 to 165.8 ps,
                                       skew 37.0, SRAM pins  skew 38.6; FAIL:      skew 38.2, SRAM pins
                                       0.9 ps or more ahead  ``g_iteration[0]``    1.6 ps or more ahead
                                       : PASS                forward pin 1.9 ps    : PASS
                                                             behind
check-views, SS / TT / FF (ps)         0.58 / 0.34 / 0.30    0.55 / 0.44 / 0.36    0.78 / 0.59 / 0.35
check-pins (DEF and LEF)               140 pairs             140 pairs             140 pairs
check-sdc, 6 mode and corner cases     PASS                  PASS                  PASS
abutment of four instances             PASS: chip setup      PASS: chip setup      PASS: chip setup
                                       +19.8 ps (SS), hold   +45.4 ps (SS), hold   +29.4 ps (SS), hold
                                       +8.5 ps (FF); east    +8.7 ps (FF); east    +7.9 ps (FF); east
                                       clk 82 later / 274    clk 85 later / 361    clk 87 later / 377
                                       earlier               earlier               earlier
=====================================  ====================  ====================  ====================

The 888 ps grade's clock report, views and abutment did not run in this
clone; its tree and parasitics are the 800 ps grade's, so its clock report
would read the same figures.

``kingsnake_hbe_i3``'s failure
------------------------------

The clock report at FF on sign-off's parasitics::

  FF    insertion  149.8 to  188.4 ps  skew  38.6 ps  (limits 350 and 80)
  FAIL: u_hbe.u_smoother.g_iteration\[0\].u_iteration.g_sram.u_forward.u_macro/clk arrives 1.9 ps after its launching registers' mean

The tree stage had timed that pin 3.0 ps ahead at FF on placement
wires, over the 2 ps that it asks, so the gate kept its first tap. Routing
moved the pin 4.9 ps later against its registers. ``kingsnake_hbe_w512``
had shown the same drift (3.2 ps) and asks 4 ps of a new tap; the i3
layout from this RTL was only timed by sign-off's slack before the release
run, so the drift was not seen there. A trial (MI2 in ``runs/index.rst``) asked 6 ps of a new tap on
``kingsnake_hbe_i3``. Nine of its ten gates moved, every SRAM pin then led
by 6.1 ps or more at FF, but the gates' loads on the upper tree nets put the
latest registers 15 ps later and the skew at SS at 84.7 ps (limit 80), so it
was not kept. A fix must move that one gate without loading the tree
further; the level's layout then needs its record rows renewed, and the
whole release run must be made again from one fresh clone of the release
commit.
