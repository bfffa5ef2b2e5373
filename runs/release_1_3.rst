Release run (1.3)
=================

Release 1.3 is a functional ECO on release 1.2's routed layout of both
levels, which holds every SRAM off while ``rst_n`` is low
(``doc/plan.rst``, "Functional ECO: SRAMs held off in reset";
:doc:`eco1_checks`, :doc:`eco1_layout`).

Run
---

A fresh clone of commit 8de089c under ``/work``, with ``build/`` a link to an
empty folder, on 2026-12-24::

  make signoff SIGNOFF_FLAGS=--release                                  (15:03 to 17:07 UTC)
  make LEVEL=kingsnake_hbe_i3 eco-layout eco-synth FLOW_THREADS=6       (15:03 to 15:20, beside it)
  make LEVEL=kingsnake_hbe_i3 signoff SIGNOFF_FLAGS=--release           (16:17 to 18:28)

The derivative's sign-off started when the block's sign-off command had
ended, so one whole sign-off ran at a time. CI ran beside them in another
clean clone (below).

The block's run rebuilt synthesis and release 1.2's layout in 4 minutes,
extracted sign-off's parasitics of that layout in 5 and made the ECO in 1;
the sign-off command took 63 minutes beside the derivative's layout and CI,
and the own checks 50.

Final netlists (SHA-256):

==================================  ==================  ==================
Netlist                             Block               Derivative
==================================  ==================  ==================
release 1.2's layout, rebuilt       ``0b910b4e...``     ``971e43ec...``
ECO layout                          ``ec48f924...``     ``13f6af0d...``
==================================  ==================  ==================

The rebuilt netlists are release 1.2's byte for byte, and the ECO netlists
are those of the first ECO layouts of 896188f, made in another build folder.

Verdict
-------

::

  SIGNOFF PASS kingsnake_hbe_eco1: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS kingsnake_hbe_i3_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Both with the release bars, the level's locked limits, its power and die
goals and the ECO's goals. Lines of the reports:

==========  ==============================================  ==============================================
Check       Block                                           Derivative
==========  ==============================================  ==============================================
lock        0 of 32 locked files are missing or changed     0 of 32 locked files are missing or changed
frozen      ports, clock_tree, placement, pins, pin_order,  the same
            outline: 0 changes each
goals       cells_added 37 (at most 74), cells_removed 0,   cells_added 51 (at most 102), cells_removed 0,
            cells_moved 0, nets_rerouted 62 (at most 62),   cells_moved 0, nets_rerouted 82 (at most 82),
            power 41.815 mW (at most 54.5)                  power 52.676 mW (at most 68)
slack       setup/func/SS +0.010071 ns, rst_n to            setup/func/SS +0.020093 ns, rst_n to
            u_detector.u_flags.u_macro/ce_in;               iteration 0's u_forward clock gate ENA;
            hold/func/FF +0.007501 ns                       hold/func/FF +0.008637 ns
mutants     30 of 30 caught, control 19 of 20 (survivor     30 of 30 caught, control 18 of 20 (survivors
            103)                                            98, 106)
equiv       every output, register, clock, reset and        the same (14,378 registers, 2,446 macro
            macro input proved equal to the synthesized     inputs)
            netlist of the patched RTL, with scan_en = 0
ir          0.22% (1.52 mV, VSS)                            0.25% (1.72 mV, VSS)
==========  ==============================================  ==============================================

Own checks
----------

Every own check that ``make signoff`` runs after the sign-off command read
the ECO layout. All passed on both levels but one, the block's clock report,
which failed its enable rule at SS and FF on all eight SRAMs::

  FAIL: u_detector.u_flags.u_clock_gate.u_icg/ENA does not come from the source of u_detector.u_flags.u_macro/ce_in

The rule asked for one source behind the gate's enable and the chip enable,
and the ECO puts an AND gate of its own in front of each, with the same two
inputs. The rule now takes that form (a72f691) and still fails when only the
chip enable is gated (:doc:`own_checks`). The clone was moved to a72f691,
whose other changes are documents, before the derivative's own checks ran,
and the block's clock report was run again there (``make clock-report``):
it passed at SS and FF.

=======================================  ==========================================  ==========================================
Own check                                Block                                       Derivative
=======================================  ==========================================  ==========================================
clock report, SS                         208.9 to 280.6 ps, skew 71.7 ps, SRAM pins  237.7 to 302.9 ps, skew 65.2 ps, SRAM pins
                                         6.4 to 34.7 ps ahead of their launch mean   4.5 to 32.2 ps ahead of their launch mean
clock report, FF                         125.8 to 172.2 ps, skew 46.4 ps             147.2 to 191.4 ps, skew 44.2 ps
SLVT share, final netlist                8.7%                                        10.8%
scan shift                               pass                                        pass
four-state, unknown and 3 random starts  4 of 4, every SRAM judged in the reset      4 of 4, every SRAM judged in the reset
chain of four instances                  5 of 5                                      5 of 5
macro-pin checks on the patched RTL      26 of 26                                    26 of 26
SRAM clock check, routed netlist         config, shift, workload: pass               config, shift, workload: pass
bench at 1, 2 and 3 iterations           33 of 33                                    not run at this level
check-views (Liberty, largest)           0.67 / 0.41 / 0.31 ps at SS / TT / FF       0.76 / 0.43 / 0.35 ps at SS / TT / FF
check-pins                               140 pairs in DEF and LEF                    140 pairs in DEF and LEF
check-sdc                                6 x 1,118 slacks equal to 1 fs              6 x 1,118 slacks equal to 1 fs
abutment                                 setup +355.0 ps (SS), hold +101.2 ps (FF),  setup +334.9 ps (SS), hold +78.7 ps (FF),
                                         skew budget 101 / 355 ps                    skew budget 78 / 334 ps
=======================================  ==========================================  ==========================================

Against release 1.2 (``runs/release_1_2.rst``), the block's earliest and
latest clock arrivals moved by 0.1 and 0.2 ps. The derivative's moved 5.1 ps later at SS and 4.2
ps at FF, every sink alike, so skew and the SRAM leads are unchanged. Its
DEF differs from 1.2's only in the 82 touched nets (no clock net among
them), and in sign-off's extraction the clock root net ``clknet_0_clk``
rose from 13.6 to 16.2 fF: the ECO's new wires couple to it. Sign-off's
frozen check does not compare wires or arrivals. The shift was read from the
clock report, run on release 1.2's rebuilt layout of the derivative in the
same clone with that layout's parasitics (``make LEVEL=kingsnake_hbe_i3
clock-report ECO_NAME= SIGNOFF_OUT=build/kingsnake_hbe_i3/eco1/start/signoff``),
which gave 1.2's figures again (232.6 to 297.8 ps
at SS).

CI and release 1.2
------------------

``.ci/run`` in a clean clone of 297fb3a with ``env -i``, an empty ``HOME``
and ``build/`` a link to an empty folder passed in 2,015 seconds, beside the
release runs. It ran the ECO configurations' lock, design and bench checks
on the patched RTL of both levels (15 of 15 bench items each) and killed the
planted reset-term mutant (38 failure lines, 6 of them with chip enable 1 in
a cycle with ``rst_n`` low).

With the parts one after another, CI alone took 2,054 seconds (a clean
clone of fc75dd2, passed). ``make ci`` now runs its parts four at a time
(d7f11bd); a clean clone with an empty ``HOME`` passed alone in 557 seconds
with the change, and in 498 seconds at d7f11bd.

Release 1.2 still builds from its commit: ``make final FLOW_THREADS=4`` in a
fresh clone of 968c0c3 rebuilt the block netlist ``0b910b4e...`` byte for
byte.

Not checked
-----------

* The ECO stage has no repair round after routing; a setup miss on the
  routed layout would stop the release.
* The bench at 1, 2 and 3 iterations runs in the block's ``make signoff``
  only; the derivative's bench ran at three iterations through sign-off.
* The coupling added to untouched nets other than the clock root is seen
  only through sign-off's timing, not listed net by net.
