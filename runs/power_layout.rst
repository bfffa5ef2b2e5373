Power layout: SRAM clock gates in the tree
==========================================

Each SRAM wrapper now clocks its macro through its own ICGx8DC gate
(``u_clock_gate/u_icg``), enabled by the macro's chip enable. In the layout
the gate takes the place of the SRAM clock buffer that ``flow/post_cts.tcl``
used to add. The block was laid out twice with the gated RTL and reaches
41.80 mW at TT against the 54.5 mW goal, with every timing check of sign-off
passing. The derivative stops in the clock script, because one of its SRAMs
misses the arrival rule even at the parent's tap. That miss is open.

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

``make LEVEL=kingsnake_hbe_i3 final`` with the clock script of c1f88f6 stops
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
iteration 2's vertical macro (``clknet_6_4__f_clk``). The plan allows one
re-tap, so the script stops as it should, and the derivative has no gated
layout yet.

To see what a second step would give, we ran the derivative once more in a
scratch work folder (``build/power_b/i3_explore/``) with a copy of the script
that moves a gate still missing at the parent to the grandparent's input
(``clknet_leaf_17_clk``). That pin then led its mean by 16.4 ps at SS and
4.7 ps at FF, and the flow reached the final layout with no overflow and
12.35 ps of the flow's own setup slack. Sign-off's timing and power
(``--only timing,power``, with ``-D layout=`` pointing at the scratch result)
and the routed clock report gave:

=======================================  ===============  ===============
Figure                                   release          scratch run
=======================================  ===============  ===============
SS insertion, routed                     255.3-292.1 ps   232.0-294.7 ps
SS skew, routed                          36.8 ps          62.7 ps
FF skew, routed                          24.6 ps          41.9 ps
latest pin less launch mean, SS          +17.4 ps         -4.6 ps
latest pin less launch mean, FF          +11.3 ps         -3.5 ps
hold buffers                             6,991            7,632
hold buffers at the SRAM inputs          2,322            2,314
setup slack                              +20.5 ps         +22.9 ps
hold slack                               +7.7 ps          -0.17 ps
``power_mw``                             80.009           52.637
``macro_power_mw``                       59.714           32.321
=======================================  ===============  ===============

The clock report passed at both corners. Sign-off's slack check failed on
one endpoint at FF in both modes, ``lane_in_data[103]`` to
``u_hbe.u_lane_port.pass_data[71]``, by 0.17 ps. That is a port path, whose
budget counts from the registers' mean arrival, and the ECO stage was not
tried on it. The power would meet the 68.0 mW goal with 15.4 mW to spare.
The scratch layout is no release candidate, since its script is not the
project's.

What failed or was not run
--------------------------

* The derivative has no layout from the committed script. A second re-tap,
  or another way of choosing the tap, needs a change to the plan.
* No whole sign-off was run on either level. Lock, bench, gatesim, mutants,
  equivalence, the layout and deck checks, IR drop and the other goals were
  not run on the gated layouts, and neither were four-state, chain, the macro
  checks, check-views, check-pins, check-sdc and abutment.
* The arrival rule counts every register in the fan-in cone, including those
  whose paths the func mode's case analysis disables. It has no margin of its
  own, and only the clock script's choice of tap keeps 2 ps.
* The hold-buffer counts at the SRAM inputs come from a session script in the
  build folder that follows each macro input back through ``hold*`` cells. It
  is not part of the project.
* R1 was built before 8a2c8c1 changed a message in ``flow/sram_clock.tcl``.
  R2 was built from the committed files of c1f88f6, so its stage sums match.
* The derivative's build folder holds a ``4_cts.odb`` from a diagnostic run
  whose script reported the miss instead of stopping. The stage stamps do not
  count it, and the next ``make`` redoes the stage.
* The exploratory derivative run's hold miss was not repaired, and its hold
  buffers grew by 641 against the release. The cause was not looked into.
