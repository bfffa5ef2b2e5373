Speed grade at 800 ps: baseline of RTL revision 2
=================================================

This is the layout of RTL revision 2 (release 1.3's reset term in the SRAM
wrappers, commit fd0d80b) against the 800 ps flow constraints, before any
change for speed. It was made at commit aa99de3 with ``make LEVEL=kingsnake_hbe
final`` (8 threads) and is the reason given for each RTL change of the grade.
Synthesis estimated the 800 ps clock missed by 8 ps (41,474 cells, 11,330
registers, 26,087 um2).

Path groups
-----------

``scripts/path_groups.tcl`` sorts every endpoint's worst setup path at SS by
its start and end, with the 800 ps sign-off SDC (scan flops, clock gates,
derates and uncertainty in). At placement the clock is ideal, after the tree
it is propagated on wires estimated from placement, and at global route it
is timed on the router's guides after the flow's repair of that stage.

===================  ==============  ==============  ==============
Group                Placement       Tree            Global route
                     slack (fail)    slack (fail)    slack (fail)
===================  ==============  ==============  ==============
Recursion loops      -79.5 (114)     -58.4 (103)     +11.4 (0)
Vertical multiplier  -78.7 (59)      -53.6 (57)      +7.6 (0)
SRAM read            +493.2          +456.9          +451.2
SRAM write           +151.3          +19.9           +83.0
Lanes                +48.7           +18.9           +10.8
Result port          +129.5          +93.5           +134.3
Reset (37 ends)      -1.9 (1)        -44.4 (10)      +5.5 (0)
Scan ports           +77.7           +41.6           +53.0
Other                -63.1 (15)      -55.8 (25)      +8.9 (0)
===================  ==============  ==============  ==============

Slack in ps at SS, failing endpoints in parentheses. The group "other" is the
normalizer: stage[5] to ``out_index`` at placement and stage[4] to stage[5]
after the tree, both through two restoring division steps in series. The
recursion and vertical paths run from ``y`` or ``x_stage`` through p - x and
the 17 x 10 product into ``product_stage``. The reset endpoints at placement
are timed with an ideal clock, so their clock leads are not in that column.

Reset endpoints after the tree
------------------------------

===============================================  ========
Endpoint                                         Slack
===============================================  ========
``u_flags`` gate ``ENA``                         -44.4
``u_row_a`` gate ``ENA``                         -44.0
iteration 0 ``u_forward`` gate ``ENA``           -40.3
iteration 1 ``u_forward`` gate ``ENA``           -25.1
iteration 0 ``u_forward`` ``ce_in``              -17.6
``u_flags`` ``ce_in``                            -12.8
``u_row_b`` gate ``ENA``                         -8.6
iteration 1 ``u_forward`` ``ce_in``              -4.4
``u_row_a`` ``ce_in``                            -2.2
iteration 0 ``u_vertical`` gate ``ENA``          -2.0
===============================================  ========

The worst, ``rst_n`` to the ``u_flags`` gate, takes 199 ps from the port
through the input buffer, five repair inverters and the enable's OR gate.
The gate's clock pin arrives at 162.3 ps against a 280.7 ps mean, and its
enable setup at SS is 98.6 ps (LVT ``ICGx8DC`` with a slow clock edge), so
the endpoint has 372 - 118.4 - 98.6 = 155 ps.

The two worst gates were moved up the register tree twice by the flow's
SRAM arrival rule. At the first stage up their macro pins led the launch
mean by only 0.8 and 1.3 ps at FF, below the flow's 2 ps margin, and the
second stage made them lead by about 50 ps at SS. The leads of the SRAM
clock pins against the mean of all registers, at SS on sign-off's
parasitics (``scripts/sram_leads.tcl``):

===========================  ==========  ==========  ==========  ==========
SRAM                         Gate, 1.3   Gate, 800   Macro, 1.3  Macro, 800
===========================  ==========  ==========  ==========  ==========
``u_flags``                  59.4        90.7        20.9        50.2
``u_row_a``                  54.7        90.9        14.8        50.4
``u_row_b``                  63.0        61.2        24.4        24.1
iteration 0 ``u_forward``    63.8        64.8        25.8        26.9
iteration 0 ``u_vertical``   66.5        71.3        28.7        35.2
iteration 1 ``u_forward``    74.3        63.9        38.6        26.6
iteration 1 ``u_vertical``   68.8        63.9        34.3        26.9
``u_row_codes``              46.4        31.9        5.1         -5.4
===========================  ==========  ==========  ==========  ==========

Release 1.3's figures come from its own commit, rebuilt. ``u_row_codes``'s
macro pin at -5.4 ps is against the mean of all registers. Against its own
launch registers it leads by 1.8 ps at SS and 4.7 ps at FF.

Routed
------

After detailed routing, ``signoff run signoff/kingsnake_hbe_1250mhz.toml
--only slack,clocks,electrical`` passed: setup +7.1 ps and hold +8.4 ps. The
five worst setup paths at SS are ``rst_n`` to the ``u_flags`` gate (+7.1),
to the ``u_row_a`` gate (+10.3), ``lane_in_valid[0]`` into the lane port
(+11.6), ``rst_n`` to ``u_flags``'s ``ce_in`` (+12.6) and to the ``u_row_b``
gate (+15.7). The flow's repairs after the tree and at global route close the
grade on this RTL, but with the register paths 58 to 80 ps short at
placement and the reset gates 44 ps short after the tree, no margin is left
for the router.

Decisions
---------

* The recursion step takes the multiply-add form with carry-save words
  between its stages, and the normalizer the radix-4 step with parallel
  compares (``doc/plan.rst``, Faster speed grade).
* The SRAM gates become SLVT ``ICGx8DC``. Its setup is lower and its
  faster clock-to-output moves each macro pin earlier, so fewer gates need
  a second stage up the tree.
* The reset endpoints are timed at placement with the leads above as clock
  latencies, and again after the tree.

Reset branch
------------

Two layouts at 800 ps on the same RTL tried the gate changes. Each changed
only what its column names.

==================================  ============  ============  ==========
Figure at SS                        Baseline      SLVT gate     SLVT gate,
                                                                nearest tap
==================================  ============  ============  ==========
Worst reset endpoint, tree          -44.4         -48.7         -19.1
Failing reset endpoints, tree       10            13            4
Stages the worst gate moved up      2             3             0
Sign-off setup, routed              +7.1          not routed    +18.2
Sign-off hold, routed               +8.4          not routed    +9.2
==================================  ============  ============  ==========

The SLVT gate alone changed the synthesized netlist enough that the tree came
out differently, and one gate then moved three stages up the tree and led by
more than before. Only the tap search fixed the cause. In its first layout
the placement latencies stayed in the constraints that the flow writes after
placement, so the tree stage added them to the propagated arrivals. Its
repair saw the iteration 0 ``u_forward`` gate at -266 ps, judged the target out
of reach and stopped early, and sign-off then failed setup by 196 ps in the
vertical pass and hold at the ``u_flags`` inputs by up to 40.5 ps at FF. The
tree stage now takes the latencies off first (``flow/cts.tcl``).

On the layout with the tap search, sign-off's slack, clocks and electrical
checks at 800 ps passed, and the own clock report passed at SS (insertion
219.3 to 283.0 ps, skew 63.7 ps, SRAM pins 10.3 to 33.4 ps ahead of their
launch mean) and FF (139.3 to 173.6 ps, skew 34.3 ps, 5.7 to 15.3 ps ahead).
This layout still had the RTL's original recursion step.
