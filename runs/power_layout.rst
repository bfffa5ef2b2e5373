Power layout: SRAM clock gates in the tree
==========================================

Each SRAM wrapper now clocks its macro through its own ICGx8DC gate
(``u_clock_gate/u_icg``), enabled by the macro's chip enable. In the layout
the gate takes the place of the SRAM clock buffer that ``flow/post_cts.tcl``
used to add. The block was laid out three times with the gated RTL and
reaches 41.80 mW at TT against the 54.5 mW goal. The derivative reaches
52.66 mW against 68.0 mW once the clock script walks up the register tree as
far as a pin needs, and once the flow repairs port hold with an allowance for
the reference register that sign-off chooses anew. On both levels sign-off's
timing, power and ``power_mw`` goal pass, and so does the clock report.

Arrival rule on the released layouts
------------------------------------

Before any script change we timed both released routed databases with
sign-off's parasitics, one corner a session, with the new clock report
(``scripts/clock_report.tcl``, ``CLOCK_STAGE=routed``, ``CLOCK_DB`` set to the
released ``6_final.odb`` and ``CLOCK_SPEF`` to sign-off's ``SS.spef`` or
``FF.spef``). The launch mean is the mean clock arrival of every register
whose output reaches the macro's address, write data, write enable or chip
enable through logic (42 registers for ``u_flags``, 266 for the row macros,
523 for each iteration macro and 234 for ``u_row_codes``). Every arrival is
the rising edge, midway between early and late, with the derates off. The
difference is the pin less the mean, so a positive figure breaks the rule.

Block (release 1.0.1, fresh clone of d4628b4):

=====================  =====  ======  =====  =====  ======  =====  =======  ====================
SRAM                   SS     mean    diff   FF     mean    diff   buffer   tap
=====================  =====  ======  =====  =====  ======  =====  =======  ====================
``u_flags``            276.1  271.3   +4.9   175.5  169.7   +5.8   BUFx12f  ``clknet_5_0__f_clk``
``u_row_a``            277.8  271.5   +6.3   177.3  168.8   +8.4   BUFx12f  ``clknet_5_0__f_clk``
``u_row_b``            272.1  271.5   +0.6   172.7  168.8   +3.9   BUFx12f  ``clknet_5_2__f_clk``
iteration 0 forward    294.0  265.3   +28.7  179.6  162.1   +17.6  BUFx8    ``clknet_5_27__f_clk``
iteration 0 vertical   268.2  267.2   +1.0   166.4  162.2   +4.2   BUFx12f  ``clknet_5_26__f_clk``
iteration 1 forward    284.6  267.2   +17.5  173.9  163.1   +10.7  BUFx8    ``clknet_5_16__f_clk``
iteration 1 vertical   270.1  271.7   -1.6   168.0  164.9   +3.1   BUFx12f  ``clknet_5_9__f_clk``
``u_row_codes``        291.9  273.7   +18.2  178.5  169.2   +9.3   BUFx8    ``clknet_5_10__f_clk``
=====================  =====  ======  =====  =====  ======  =====  =======  ====================

Derivative (fresh clone of 6e479e2):

=====================  =====  ======  =====  =====  ======  =====  =======  ====================
SRAM                   SS     mean    diff   FF     mean    diff   buffer   tap
=====================  =====  ======  =====  =====  ======  =====  =======  ====================
``u_flags``            285.5  268.1   +17.4  177.7  166.5   +11.3  BUFx8    ``clknet_5_15__f_clk``
``u_row_a``            270.5  273.6   -3.1   170.6  170.6   -0.0   BUFx12f  ``clknet_5_7__f_clk``
``u_row_b``            268.0  273.4   -5.4   168.8  170.5   -1.7   BUFx12f  ``clknet_5_24__f_clk``
iteration 0 forward    263.5  272.2   -8.7   167.2  168.5   -1.3   BUFx12f  ``clknet_5_11__f_clk``
iteration 0 vertical   268.9  273.5   -4.6   171.4  170.0   +1.4   BUFx12f  ``clknet_5_1__f_clk``
iteration 1 forward    266.6  272.9   -6.4   166.1  169.3   -3.2   BUFx12f  ``clknet_5_19__f_clk``
iteration 1 vertical   281.0  272.2   +8.9   176.0  169.8   +6.2   BUFx8    ``clknet_5_26__f_clk``
iteration 2 forward    271.2  271.7   -0.5   173.2  168.6   +4.6   BUFx12f  ``clknet_5_17__f_clk``
iteration 2 vertical   280.7  272.9   +7.8   172.5  166.5   +6.0   BUFx8    ``clknet_6_4__f_clk``
``u_row_codes``        267.9  272.0   -4.1   168.8  171.4   -2.5   BUFx12f  ``clknet_5_22__f_clk``
=====================  =====  ======  =====  =====  ======  =====  =======  ====================

Times are in ps. Every buffer is ``clkbuf_sram_<macro>`` and hangs on the
input net of a leaf buffer, as the old script placed it. Seven of the block's
Every one of the block's eight pins and five of the derivative's ten break
the rule at one corner or both, so the released tree did not meet it either. Its hold repair
covered the difference with 1,871 and 2,322 hold buffers directly in front of
the SRAM inputs (of 6,169 and 6,991 in all). Where a pin trails by more than 15 ps
at SS, its FF figure is 0.5 to 0.6 of the SS one. The small offsets do not
scale that way, and three pins change sign between the corners, so the rule
has to be judged at both.

The report also gives the arrival at the tap and at the parent's input, the
input of the buffer that drives the tap. On the block the tap arrives at
235.0 to 244.0 ps at SS, the other loads of the same net up to 4.7 ps
earlier, and the parent's input at 193.7 to 206.1 ps, so a parent tap gains
30 to 48 ps at SS before the longer stub to the gate. In R2 below the flow's session
timed each re-tapped pin on both taps, and the re-tap gained 24 to 34 ps at
SS and 12 to 21 ps at FF, stub included. On the routed layout the gate's
input on a parent net trails that net's other loads by up to 8.4 ps at SS.

Script changes
--------------

* ``flow/cts.tcl`` no longer detaches macro clock pins. For every macro it
  checks that the clock net holds only ``<wrapper>.u_clock_gate.u_icg/GCLK``
  (ICGx8DC) and the macro's pin, that the gate's enable comes from the same
  net as the macro's ``ce_in`` (through buffers and inverter pairs, which
  placement repair puts on ``ce_in``), that its SE is tied low and that its
  CLK is on the clock port's net. It then detaches the gate's CLK, and stops
  with an error on any fault.
* ``flow/post_cts.tcl`` hangs each gate's CLK on the input of the nearest
  register leaf buffer and places the gate 1.5 um beside the macro's clock
  pin, as the buffer was. It estimates the wires and times each pin against
  its launch mean in both corners of the session. A gate that is not at least
  2 ps ahead moves to the parent's input and is timed again, and a second
  miss stops the flow. The gates and their output nets are then set
  ``dont_touch``. After repair and legalization the script stops unless every
  macro pin is on its own gate and every gate's CLK is on the register tree
  in upright phase.
* ``flow/sram_clock.tcl`` holds the procedures that both scripts and the
  clock report share (the fan-in trace, the arrival, the tree walk and the
  gate checks). The Makefile counts it as a hook of the clock tree stage.
* ``scripts/clock_report.tcl`` runs one corner a session. ``make
  clock-report`` reads the routed DEF with sign-off's parasitics at SS and
  FF, ``make clock-report-tree`` reads ``4_cts.odb`` with estimated wires, and
  ``make clock-report-placed`` reads ``3_place.odb`` and checks only the gate
  structure, printing the arrivals as not measured. After the tree a line for
  each SRAM gives the pin's arrival, the launch mean, the difference, the
  driving gate and the tap, and the report fails where the pin is later than
  the mean. Insertion (350 ps) and skew (80 ps at every sink, SRAM pins
  included) are judged as before.
* ``signoff/kingsnake_hbe.toml`` and ``signoff/kingsnake_hbe_i3.toml`` carry
  a goal of ``power_mw`` at most 54.5 and 68.0 mW.

The 2 ps in the flow were added after R1. In the first derivative run the
flow timed the iteration 1 forward pin 0.2 ps ahead of its mean and kept the
leaf tap, while the clock report on the same database found it 0.0 ps behind
(278.9 against 278.9 ps). The flow's session has the derates and both
corners loaded and times before legalization, and its figures differ from
the report's by 0.2 to 0.3 ps. The judged rule is unchanged.

Block
-----

Both runs use the gated RTL of 1f4ccec (40,490 cells after synthesis, 52,856
on the derivative) and
``make final`` at eight threads. R1 ran the clock script of 101bcbf (no
margin) and R2 that of c1f88f6. Sign-off ran ``signoff run
signoff/kingsnake_hbe.toml --only timing,power`` (R1) and ``--only
timing,power,goals`` (R2), each with its own ``--out`` under
``build/power_b/``.

=======================================  ===============  ===============  ===============
Figure                                   release          R1               R2
=======================================  ===============  ===============  ===============
SRAMs on the parent's tap                none             6 of 8           7 of 8
SS skew after the tree                   not run          65.6 ps          70.4 ps
SS insertion, routed                     251.7-301.5 ps   212.8-278.6 ps   208.4-279.3 ps
SS skew, routed                          49.8 ps          65.8 ps          70.9 ps
FF skew, routed                          29.5 ps          39.4 ps          46.7 ps
latest pin less launch mean, SS          +28.7 ps         -3.9 ps          -6.4 ps
latest pin less launch mean, FF          +17.6 ps         -3.8 ps          -3.9 ps
hold buffers                             6,169            5,890            5,857
hold buffers at the SRAM inputs          1,871            1,521            1,523
setup slack                              +30.9 ps         +20.7 ps         +25.1 ps
hold slack                               +7.9 ps          +8.3 ps          +7.9 ps
``power_mw``                             64.212           41.759           41.803
``macro_power_mw``                       47.398           25.478           25.478
``clock_power_mw``                       4.186            3.608            3.633
=======================================  ===============  ===============  ===============

The skew, insertion and arrival rows come from the clock report, derates
off, and the slack and power rows from sign-off.

The macros' power fell by 21.92 mW, the duty-based estimate of the baseline
record (21.9 mW), which shows that sign-off's activity carries the gated
clock pins. The total fell by 22.41 mW, or 34.9%. Sign-off's power check and
the ``power_mw`` goal passed, and so did slack, clocks, corners, exceptions,
constraints and sdc. The goals check itself ended in error, since the two
other goals (cycles per pixel, die area) need checks that ``--only`` left
out. The worst setup path at SS is inside the second pass of iteration 1
(``x_q_stage[0]`` to ``u_step_q.product_stage[14]``), not at an SRAM.

The routed clock report of R2 passes at both corners::

  SS    insertion  208.4 to  279.3 ps  skew  70.9 ps  (limits 350 and 80)
  u_detector.u_flags.u_macro              232.8    255.5    -22.7  u_detector.u_flags.u_clock_gate.u_icg (ICGx8DC_ASAP7_75t_L), tap clknet_4_0_0_clk
  u_smoother.u_row_codes.u_macro          248.7    255.1     -6.4  u_smoother.u_row_codes.u_clock_gate.u_icg (ICGx8DC_ASAP7_75t_L), tap clknet_4_2__f_clk
  FF    insertion  125.4 to  172.1 ps  skew  46.7 ps  (limits 350 and 80)
  clock_report: PASS

``u_row_codes`` kept its leaf tap (-6.1 ps after the tree, -6.4 ps routed), and
the other seven SRAMs hang on the parent's input, 18.6 to 34.6 ps ahead of
their launch mean at SS. The placement form passed on R2's ``3_place.odb``
(every gate in place, arrivals not measured), and the form after the tree
passed at SS (skew 70.4 ps) and FF (47.0 ps). Scan shift and the SLVT share
(9.1%) passed on R2.

The SRAMs now arrive earlier than their registers, yet the hold buffers at
the SRAM inputs fell by only 350. The macros' own 50 ps hold requirement
sets most of them, not the tree's offset, so the baseline record's "one
buffer an input for every 12 ps" overstates the saving. The hold buffers'
power is 0.23 mW in any case.

The skew grew from 49.8 to 70.9 ps at SS, because the parent taps put the
SRAM pins among the earliest sinks. It stays within the 80 ps limit, with
9 ps to spare.

The clock report fails on bad inputs. On copies of R1's databases, made in
``build/power_b/bad/``:

* ``u_row_b``'s clock pin moved onto its gate's CLK net (gate bypassed, after
  the tree)::

    FAIL: u_row_store.u_row_b.u_macro/clk is driven by clkbuf_leaf_12_clk/Y (BUFx12f_ASAP7_75t_L), not u_row_store.u_row_b.u_clock_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
    FAIL: SS: skew 88.30000000000001 ps over 80.0

* ``u_row_b``'s gate moved onto a register leaf net (pin late)::

    FAIL: u_row_store.u_row_b.u_macro/clk arrives 50.8 ps after its launching registers' mean

* the same bypass at placement, in the placement form and in ``flow/cts.tcl``
  sourced on that database::

    FAIL: u_row_store.u_row_b.u_macro/clk is on clk, which no cell drives, not on u_row_store.u_row_b.u_clock_gate.u_icg/GCLK
    Error: cts_test.tcl, 2 cts: u_row_store.u_row_b.u_macro/clk is on clk, which no cell drives, ...

The skew figure was printed unrounded in that run, and the report now rounds
its limits to 0.1 ps (8a2c8c1). Both released databases fail the report too,
on their buffers in place of gates and on the arrival rule. The
``dont_touch`` on the gates showed itself while the bad copies were made, as
the database refused to disconnect the gate's pins until it was cleared.

Derivative
----------

``make LEVEL=kingsnake_hbe_i3 final`` with the clock script of c1f88f6 stopped
in ``post_cts.tcl``::

  post_cts: u_hbe.u_smoother.g_iteration\[0\].u_iteration.u_vertical.u_macro slow pin  319.2 ps  launch mean  283.2 ps   +36.1
  post_cts: u_hbe.u_smoother.g_iteration\[0\].u_iteration.u_vertical.u_macro slow pin  289.7 ps  launch mean  283.2 ps    +6.6
  post_cts: u_hbe.u_smoother.g_iteration\[0\].u_iteration.u_vertical.u_macro fast pin  180.3 ps  launch mean  171.5 ps    +8.8
  Error: cts.tcl, 90 post_cts: u_hbe.u_smoother.g_iteration\[0\].u_iteration.u_vertical.u_clock_gate.u_icg miss the arrival rule at the parent's input too

The cause is the tree. The leaf buffer nearest that macro's pin,
``clkbuf_leaf_234_clk``, hangs one stage deeper than the other leaves, on
``clknet_6_0__f_clk``, which the tree builder added in that region. Its parent's
input, ``clknet_5_10__f_clk``, is therefore at the depth of an ordinary leaf
tap (252.1 ps at the gate at SS), and the gate with its output wire adds
37 ps to that. The released derivative had the same extra stage in front of
iteration 2's vertical macro (``clknet_6_4__f_clk``). The plan then allowed one
re-tap, so the script stopped as it should.

A scratch run in ``build/power_b/i3_explore/`` with a copy of the script
that took the grandparent's input (``clknet_leaf_17_clk``) passed the clock
report at 52.64 mW, but sign-off's hold missed by 0.17 ps at FF in both
modes on ``lane_in_data[103]`` to ``u_hbe.u_lane_port.pass_data[71]``.

Tap walk
~~~~~~~~

``flow/post_cts.tcl`` (256f8a6) now repeats the re-tap. Every gate that is
not 2 ps ahead of its launch mean at both corners moves to the input of the
buffer that drives its tap, the wires are estimated again and every pin is
timed again, until no gate misses. The flow stops with an error where the
next step would put a gate on the clock port's net, or on a net that is not
upright on the register tree. Its own run (R3) on the derivative moved seven
gates one stage and the iteration 0 vertical gate two stages, and left
``u_flags`` and ``u_row_codes`` on their leaf taps::

  post_cts: ...g_iteration\[0\].u_iteration.u_vertical.u_clock_gate.u_icg moved from clknet_6_0__f_clk to clknet_5_10__f_clk, the input of clkbuf_6_0__f_clk
  post_cts: ...g_iteration\[0\].u_iteration.u_vertical.u_clock_gate.u_icg moved from clknet_5_10__f_clk to clknet_leaf_17_clk, the input of clkbuf_5_10__f_clk
  post_cts: u_hbe.u_smoother.g_iteration\[0\].u_iteration.u_vertical.u_macro slow pin  266.7 ps  launch mean  283.2 ps   -16.4
  post_cts: u_hbe.u_smoother.g_iteration\[0\].u_iteration.u_vertical.u_macro fast pin  166.8 ps  launch mean  171.5 ps    -4.7
  post_cts: 10 SRAM clock gates on the register tree

R3's final DEF is byte for byte the scratch run's, so the scratch sign-off
result stands for it, hold miss included.

The stop fails as it should on a bad input. A copy of the script that asks
1000 ps instead of 2 ps, run on R4's placement in ``build/power_b/walk_bad/``,
walked the gates up stage by stage and stopped when ``u_row_codes``' gate
reached ``clknet_0_clk``, the net just below the port's buffer::

  Error: cts.tcl, 90 post_cts: u_hbe.u_smoother.u_row_codes.u_clock_gate.u_icg misses the arrival rule on clknet_0_clk, the last stage below the clock port

Lane-input hold miss
~~~~~~~~~~~~~~~~~~~~

The flow SDC and sign-off's ``kingsnake_hbe_func.sdc`` give the lane inputs
the same budget, 0 ps of hold from ``at_mean_arrival clk``, and the flow
repairs hold with a 10 ps margin. They differ in the reference register.
The flow reads its SDC once in ``post_cts.tcl``, after the tree with wires
estimated from placement, and ``write_sdc`` keeps that choice to the final
stage (``u_row_store.u_above_reader.g_lane[1].stored[8]`` in every SDC from
``4_cts.sdc`` to ``6_final.sdc``). Sign-off chooses again on the routed layout
and took ``g_iteration[0]...g_lane[0].lane_value[21]``, a register behind
its own clock gate. We timed both on the scratch layout in a session of our
own with sign-off's FF parasitics (``build/power_b/holddiag/``):

===========================================  ============  ============
FF, early and late arrival                   early (ps)    late (ps)
===========================================  ============  ============
flow's reference ``stored[8]``               157.1         184.9
sign-off's reference ``lane_value[21]``      153.4         180.4
capture ``pass_data[71]``                    155.4         181.3
mean of every register (midway)              166.9
===========================================  ============  ============

Sign-off's path at FF, from its ``hold.rpt``::

  0.1534 ^ ...g_lane[0].lane_value[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  0.1942 v u_hbe.u_lane_port.pass_data[71]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  0.1812 ^ u_hbe.u_lane_port.pass_data[71]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  0.0080    0.1892   clock uncertainty
  0.0000    0.1892   clock reconvergence pessimism
  -0.0002   slack (VIOLATED)

The input reaches the flop through its input buffer alone, with no hold
buffer, so the flow's last repair must have timed it at least 10 ps ahead. Against its own reference the
routed path has about 3.5 ps, so 6.5 ps went between the flow's estimate and
the extracted wires, and the 3.7 ps by which sign-off's reference is earlier
took the rest. A port path gets no reconvergence credit between the
reference register's clock path and the capture's, so it is among the
tightest hold paths of the block whenever the capture flop is later than
the reference.

The fix is on the flow side (90a6851). ``constraints/kingsnake_hbe_flow.sdc``
now sets every port's minimum input and output delay 5 ps below sign-off's
budget (``port_hold_allowance``), so that the flow repairs port hold 15 ps
ahead of sign-off instead of 10. ``HOLD_SLACK_MARGIN`` stays at 10 ps, since
the drift of the reference concerns port paths only. The allowance has no
effect on setup or on sign-off's constraints, and ``make check-sdc`` compares
only the hand-off and sign-off SDCs. On the next derivative run (R4) the
reference drift was the same, 3.7 ps (159.4 against 155.8 ps, sign-off now
choosing ``g_iteration[2].u_iteration.u_vertical_pass.read_word[5]``), and
the same path has a hold buffer and 11.2 ps of slack in our session. The
5 ps cover the drift seen on one layout, not a bound.

Result
~~~~~~

Both levels were run again with 90a6851 (R4 for the derivative, R3 for the
block, ``make final`` at eight threads, side by side). Sign-off ran
``signoff run signoff/<design>.toml --only timing,power,goals`` with its
own ``--out`` under ``build/power_b/`` (``i3_r4_signoff``,
``block_r3_signoff``).

=======================================  ============  ============  ============  ============
Figure                                   i3 release    i3 R3         i3 R4         block R3
=======================================  ============  ============  ============  ============
SRAMs moved up the tree                  none          8 of 10       8 of 10       7 of 8
SS skew after the tree                   not run       not run       74.4 ps       70.4 ps
SS insertion, routed                     255.3-292.1   232.0-294.7   232.6-297.8   208.8-280.4
SS skew, routed                          36.8 ps       62.7 ps       65.2 ps       71.6 ps
FF skew, routed                          24.6 ps       41.9 ps       44.3 ps       46.3 ps
latest pin less launch mean, SS          +17.4 ps      -4.6 ps       -4.5 ps       -6.4 ps
latest pin less launch mean, FF          +11.3 ps      -3.5 ps       -3.5 ps       -3.9 ps
hold buffers                             6,991         7,632         7,654         5,930
setup slack                              +20.5 ps      +22.9 ps      +23.6 ps      +25.7 ps
hold slack                               +7.7 ps       -0.17 ps      +8.6 ps       +7.5 ps
``power_mw``                             80.009        52.637        52.664        41.805
``macro_power_mw``                       59.714        32.321        32.322        25.478
``clock_power_mw``                       not read      not read      4.627         3.631
=======================================  ============  ============  ============  ============

Insertion is in ps at SS. The skew, insertion and arrival rows come from the
clock report, derates off, and the slack and power rows from sign-off.

On R4 sign-off's slack, corners, clocks, exceptions, constraints, sdc,
electrical, parasitics and power checks passed, and the ``power_mw`` goal
passed at 52.664 mW (at most 68). The derivative's power fell by 27.35 mW,
or 34.2%, against the duty-based 27.3 mW of the baseline record. The goals
check ended in error on cycles per pixel and the area goals, which need
checks that ``--only`` left out, so the verdict of both runs reads SIGNOFF
FAIL. The clock report passed at placement, after the tree (SS skew 74.4 ps,
FF 49.7 ps) and routed with sign-off's parasitics::

  SS    insertion  232.6 to  297.8 ps  skew  65.2 ps  (limits 350 and 80)
  u_hbe.u_detector.u_flags.u_macro       271.6    277.2     -5.5  ..., tap clknet_5_9__f_clk
  u_hbe.u_smoother.u_row_codes.u_macro   264.3    268.8     -4.5  ..., tap clknet_3_0__f_clk
  FF    insertion  143.0 to  187.3 ps  skew  44.3 ps  (limits 350 and 80)
  clock_report: PASS

After the tree the SS skew is 74.4 ps, 5.6 ps below the limit. The SLVT
share is 10.8% (``make slvt-share``, at most 28%), and ``make scan-shift``
passed on R4.

The block's R3 with the changed script chose exactly R2's taps (seven gates
one stage up, ``u_row_codes`` on its leaf at ``clknet_4_2__f_clk``), and its
clock report after the tree gives R2's 70.4 and 47.0 ps. The port allowance
added 73 hold buffers. Power (41.805 mW), setup and hold slack moved by less
than 0.1 mW and 0.6 ps, the routed clock report passed (SS skew 71.6 ps, FF
46.3 ps), the SLVT share is 8.6% and scan shift passed.

Hold buffers by endpoint
~~~~~~~~~~~~~~~~~~~~~~~~

We sorted the hold buffers of each final netlist by where their chain ends
and where it starts (``build/power_b/holdkind/holdkind.py``, a session
script that is not part of the project). "Port" is a chain behind an input
buffer.

==============================  ==============  ==============  ==============  ==============  ==============
Chain                           i3 release      i3 R3           i3 R4           block release   block R3
==============================  ==============  ==============  ==============  ==============  ==============
register to register SI         3,782           4,136           4,143           3,340           3,329
logic to SRAM input             2,322           2,314           2,323           1,871           1,513
logic to register D             646             962             961             661             829
port to register D              96              144             170             110             176
other                           145             76              57              187             83
all                             6,991           7,632           7,654           6,169           5,930
==============================  ==============  ==============  ==============  ==============  ==============

The derivative's rise is not at the SRAM inputs, which stay at 2,314 to
2,323 although the pins now lead their registers by 3.5 to 32.4 ps. As on
the block, the macros' own 50 ps hold requirement sets those buffers. The
rise is at registers (R3 against the release): 354 more on the scan inputs between registers, which
the block does not show, and 316 more at data inputs behind logic, which
the block shows in part (168). The port allowance added 26 at the lane
inputs of R4. We did not trace which launching registers or clock branches
the new register buffers serve, so the cause of that rise is not known. The
derivative's tree after R3 differs from the release in its SRAM taps and in
the extra stage in front of two macros, and its routed skew grew from 36.8
to 65.2 ps.

What failed or was not run
--------------------------

* The port hold allowance of 5 ps is sized from the reference drift seen on
  two derivative layouts (3.7 ps both times), not from a bound on it.
* The cause of the derivative's 670 extra hold buffers at register inputs
  was not traced beyond the count by endpoint kind.
* The after-tree SS skew of the derivative is 74.4 ps, 5.6 ps under the
  80 ps limit.
* No whole sign-off was run on either level, and the two final runs end
  SIGNOFF FAIL only because ``--only`` left out what the other goals need.
  Lock, bench, gatesim, mutants, equivalence, the layout and deck checks, IR
  drop and the other goals were not run on the gated layouts, and neither
  were four-state, chain, the macro checks, the routed-netlist clock check,
  check-views, check-pins, check-sdc and abutment.
* The arrival rule counts every register in the fan-in cone, including those
  whose paths the func mode's case analysis disables. It has no margin of its
  own, and only the clock script's choice of tap keeps 2 ps.
* The hold-buffer counts come from session scripts in the build folder
  (``holdcount.tcl`` and ``holdkind/holdkind.py``), which follow ``hold*``
  chains in the database or netlist. They are not part of the project. The
  reference arrivals come from a session of our own, not from sign-off.
* R1 was built before 8a2c8c1 changed a message in ``flow/sram_clock.tcl``.
  R2 was built from the committed files of c1f88f6, so its stage sums match.
* R3 and R4 of the derivative and R3 of the block were built from the
  working files before they were committed as 256f8a6 and 90a6851, with the
  same content, so their stage sums match.
