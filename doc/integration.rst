Kingsnake-HBE integration notes
===============================

The chip places four copies of ``kingsnake_hbe`` side by side, west to east,
one for each vertical stripe of the image. All four have the same orientation,
so the east edge of one instance abuts the west edge of the next and every
lane and scan pin meets its partner with no routing between them. Each
instance is one flat hard macro with one clock, ``clk``, at 888 ps, or at 800
ps in the 1.25 GHz grade.

Speed grades
------------

Release 2.0 has one layout for two grades: ``kingsnake_hbe`` at 888 ps and
``kingsnake_hbe_1250mhz`` at 800 ps. Both grades share the GDS, LEF, netlist,
SPEF and Liberty, so the outline and every pin are those of release 1.3 and
either grade fits the same slot. Each grade has its own SDC for each mode and
corner (``kingsnake_hbe_func_ss.sdc`` at 888 ps,
``kingsnake_hbe_1250mhz_func_ss.sdc`` at 800 ps, and so on). At 800 ps the
budgets below become 452 ps outside the lane pins (321 ps inside each
instance, 669 ps for a hop, 131 ps left for the clock offset between
neighbours) and 401 ps outside the result port and reset.

Abutment and lanes
------------------

Each instance keeps its lane 0 and passes west lanes 1 to 3 east as lanes 0
to 2, exactly two cycles later. Its east lane 3 is driven low. Instance k
(0 at the west) therefore receives on its lane 0 the chip's lane k as driven
at the west edge of instance 0, 2k cycles later.

.. list-table::
   :header-rows: 1

   * - Edge
     - Connection
   * - west of instance 0
     - driven by the chip, lanes 0 to 3
   * - west of instances 1 to 3
     - abut the neighbour's east pins. West lane 3 sees the neighbour's
       east lane 3, which is low.
   * - east of instance 3
     - every lane is low once the pass-through has filled (after 6 cycles
       from power-up), so the pins may stay unconnected
   * - ``scan_in``, ``scan_out``
     - abut like the lanes, so each of the eight chains runs through all four
       instances. The chip drives ``scan_in`` of instance 0 and reads
       ``scan_out`` of instance 3.
   * - ``clk``, ``rst_n``, ``res_*``
     - south edge of each instance, ``clk`` at the middle
   * - ``scan_en``, ``test_mode``
     - north edge of each instance. Both low in functional mode, both high in
       shift mode.

Every east pin has the layer (M6) and offset of its west partner. The
hand-off includes the pin check that compares all 132 lane pairs and 8 scan
pairs, and it passed on the final DEF and LEF of every release 2.1 layout.

The chains are stitched after placement, so their lengths belong to one
layout. The kit's scan flops have only an inverted output, so a chain inverts
once for each of its flops. In the layouts of release 2.1 the chains are as
follows. The block's two grades share one layout, and the 512-column section
gives ``kingsnake_hbe_w512``'s chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops
     - Inverting
   * - ``kingsnake_hbe``
     - 0, 4
     - 1,498
     - no (even count)
   * - ``kingsnake_hbe``
     - 1, 2, 3, 5, 6, 7
     - 1,499
     - yes (odd count)
   * - ``kingsnake_hbe_i3``
     - 3, 7
     - 1,916
     - no (even count)
   * - ``kingsnake_hbe_i3``
     - 0, 1, 2, 4, 5, 6
     - 1,915
     - yes (odd count)

The counts are the flow's scan stitch report of each layout, built from
release 2.1's inputs (9a0cec8), with final DEF and netlist equal to the
release run's (11,990 scan flops on the block, 15,322 on
``kingsnake_hbe_i3``). The scan shift check (``make scan-shift``) shifts every
chain of the final netlist with these lengths and expects each odd chain to
invert; it passed on both.

A chain through all four instances holds four times these counts, so it never
inverts as a whole.

Lane budgets and clock balancing
--------------------------------

The block's constraints put 505 ps outside every lane pin, in and out, which
leaves each instance 356 ps inside (888 - 27 - 505). A lane hop between two
instances then takes at most 356 + 356 + 27 = 739 ps of the 888 ps cycle.
Both sides count from the mean clock arrival at the registers inside their
own instance, not from the clock pin.

* From the budgets alone, setup holds as long as the west (launching)
  instance's register clock arrives no more than 149 ps after the east
  (capturing) instance's. For hold the budgets promise only about 8 ps (the
  hold uncertainty), because the block is checked with 0 ps outside on every
  lane pin. The real margins come from the minimum delays and are measured
  below.
* The four instances are identical, with at most 350 ps of insertion delay and
  80 ps of skew inside. In the first whole sign-off the clock latency was
  268 ps at SS with 16 ps of skew. Over every sink the own clock report gave
  251.7 to 301.5 ps at SS and 153.9 to 183.4 ps at FF on the final layout.
  In release 1.2 it gave 208.8 to 280.4 ps at SS and 125.8 to 172.1 ps at FF
  on the block, and 232.6 to 297.8 ps and 143.0 to 187.3 ps on the
  derivative.
* The insertion delay cap also lets the chip balance the instances against
  its own pipelines.

We timed the four abutted instances at SS and FF in both modes, once from the
Liberty models and once flat from each instance's final netlist on
sign-off's parasitics (``make abutment``, record ``runs/abutment_timing.rst``).
The chip clock net is ideal in the main run, so every instance's clk pin sees
the edge at the same time. The 5% derate (10% on the SRAMs) and the 27 ps and
8 ps uncertainties apply, and the chip ports get the block's own budgets,
counted from the mean register clock arrival that the run measures (257.58 ps
at SS and 161.44 ps at FF from the clk pin). The three abutments give the same
slack to 0.01 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flat (ps)
     - Hold, flat (ps)
     - Setup, models (ps)
     - Hold, models (ps)
   * - func
     - SS
     - 348.29
     - 176.48
     - 345.69
     - 178.09
   * - func
     - FF
     - 600.66
     - 80.83
     - 601.45
     - 81.90
   * - shift
     - SS
     - 9,460.29
     - 176.48
     - 9,457.69
     - 178.09
   * - shift
     - FF
     - 9,712.66
     - 80.83
     - 9,713.45
     - 81.90

The worst setup is a lane hop and the worst hold a scan hop into an SI pin.
The scan flop's Liberty keeps its D and SI checks under the case analysis, so
both modes time the same hops and hold is the same in both. The lanes alone
hold 92.93 ps at FF. Every chip port also met its budget in both runs.

Each of the eight scan chains crosses every abutment, from the last flop of
the chain in one instance to the first flop in the next. In shift mode the
flat run, with the scan select held on the scan flops as in the hand-off SDC,
gave these worst slacks over the three abutments:

.. list-table::
   :header-rows: 1

   * - Chain
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - 0
     - 9,573.15
     - 229.50
     - 9,754.94
     - 122.62
   * - 1
     - 9,586.27
     - 232.50
     - 9,762.60
     - 116.20
   * - 2
     - 9,585.47
     - 226.70
     - 9,770.16
     - 105.96
   * - 3
     - 9,636.18
     - 176.48
     - 9,797.70
     - 80.83
   * - 4
     - 9,634.20
     - 182.51
     - 9,797.83
     - 84.86
   * - 5
     - 9,614.70
     - 205.87
     - 9,782.58
     - 99.54
   * - 6
     - 9,610.03
     - 208.92
     - 9,780.09
     - 99.70
   * - 7
     - 9,559.09
     - 241.65
     - 9,760.31
     - 118.02

The models gave each hop within 3.2 ps of these figures. Chain 3 holds the
least at FF and sets the chip's skew budget below.

The chip's skew budget between neighbouring instances follows from these
slacks:

.. list-table::
   :header-rows: 1

   * - East instance's clk pin
     - Largest offset
     - Set by
   * - later than the west one's
     - 80 ps
     - hold of the scan hop at FF
   * - earlier than the west one's
     - 348 ps
     - setup of the lane hop at SS, functional mode

The run passed at both offsets and failed 3 ps beyond each. The chip's own
clock tree must keep its four clk pins within these limits, its on-chip
variation included, which the run does not model.

The slacks and budgets above are those of release 1.0's layout. Release 1.2
gates the SRAM clocks and moves the SRAM pins earlier in the tree, and its
release run (``runs/release_1_2.rst``) gave these, which a chip that
integrates 1.2 uses instead:

.. list-table::
   :header-rows: 1

   * - Level, release 1.2
     - Worst abutment setup, SS (ps)
     - Worst abutment hold, FF (ps)
     - East clk later, at most
     - East clk earlier, at most
   * - ``kingsnake_hbe``
     - 355.04
     - 101.30
     - 101 ps
     - 355 ps
   * - ``kingsnake_hbe_i3``
     - 335.61
     - 78.96
     - 78 ps
     - 335 ps

The derivative's 78 ps is the tightest budget of any release: its chip tree
must keep neighbouring clk pins within 78 ps, east later, with its on-chip
variation.

Release 2.1 lays out the block and ``kingsnake_hbe_i3`` again and adds
``kingsnake_hbe_w512``. The release run (``runs/release_2_1.rst``) gave
these flat figures:

.. list-table::
   :header-rows: 1

   * - Configuration, release 2.1
     - Worst abutment setup, SS (ps)
     - Worst abutment hold, FF (ps)
     - East clk later, at most
     - East clk earlier, at most
   * - ``kingsnake_hbe_1250mhz`` (800 ps)
     - 274.13
     - 82.00
     - 82 ps
     - 274 ps
   * - ``kingsnake_hbe`` (888 ps)
     - 362.13
     - 82.00
     - 82 ps
     - 362 ps
   * - ``kingsnake_hbe_i3``
     - 394.86
     - 85.89
     - 85 ps
     - 394 ps
   * - ``kingsnake_hbe_w512``
     - 377.83
     - 87.62
     - 87 ps
     - 377 ps

Result port and reset
---------------------

``res_*`` and ``rst_n`` have 445 ps outside (401 ps at 800 ps), counted the
same way. The results come straight from registers. Within the cycle in which
it is sampled, ``rst_n`` reaches the lane port, the result port, the flops
that retime it for the register banks, and the chip enable, the clock gate's
enable and the read-issued register of every SRAM: eight SRAMs on
``kingsnake_hbe`` and ``kingsnake_hbe_w512``, ten on ``kingsnake_hbe_i3``.
Together they hold every SRAM off from the first cycle of a reset (interface
specification, Reset). ``rst_n`` is therefore a single-cycle path into
endpoints across the whole block, and its budget outside is for a path with
no exception: the chip must not give it a multicycle or false path, and its
reset tree must deliver it to every instance within that budget.

``rst_n`` is synchronous and active low, so the chip must bring it from a
register on ``clk``. At power-up all four instances must be held in reset
together for at least 8 cycles, with every west lane of instance 0 (lanes 0
to 3) idle for the whole reset, as the interface specification requires
(Reset). A word that the chip sends on west lane k reaches lane 0 of instance
k through 2k unreset pass-through registers, 2k cycles later. The 8 idle
cycles flush these registers, six in front of instance 3's lane 0, before any
instance leaves reset. A valid word on west lane k in the last 2k cycles of
the reset would instead reach instance k after it has left reset and be
accepted, as a register write or a frame start.

One instance may also be reset alone, at any time. Its pass-through keeps
running, so its neighbours see no change. It discards its own frames in
flight, and every register returns to its reset value (``WIDTH`` 2000,
``HEIGHT`` 8191, every coefficient 0). The chip must therefore write the
configuration again and then start a new frame on that instance's lane. A
lane-0 word is accepted in the first cycle in which ``rst_n`` is sampled high.

Power and IR drop
-----------------

The supplies are the block's M9 straps, and the chip grid connects to them
from above. Sign-off computes power and static drop at the typical corner
(TT, 0.7 V). The block's own drop, from its M9 pins to every cell and macro,
is held to 2% of the supply (14 mV) with 3 mW for each 256x256 SRAM and 1 mW
for the 256x32, 22 mW of SRAM power per instance. The chip grid's drop to
those pins comes on top, so the chip must budget its own grid for the
difference between the chip-level limit and the block's figure.

.. list-table::
   :header-rows: 1

   * - Figure, whole sign-off on a fresh clone, TT
     - Value
   * - power on the workload, release 2.1
     - 44.2 mW on ``kingsnake_hbe`` at 888 ps (46.5 mW at 800 ps), 55.5 mW
       on ``kingsnake_hbe_i3``, 43.6 mW on ``kingsnake_hbe_w512``
   * - worst static drop from bumps on M9, release 2.1
     - 1.48 mV (0.21%) on ``kingsnake_hbe`` at 888 ps, 1.77 mV (0.25%) on
       ``kingsnake_hbe_i3``, 2.89 mV (0.41%) on ``kingsnake_hbe_w512``
   * - power on the workload, release 1.2
     - 41.8 mW on ``kingsnake_hbe``, 25.5 mW of it in the SRAMs; 52.7 mW on
       ``kingsnake_hbe_i3``, 32.3 mW in the SRAMs
   * - worst static drop from bumps on M9, release 1.2
     - 1.52 mV (0.22%) on ``kingsnake_hbe``, 1.72 mV (0.25%) on
       ``kingsnake_hbe_i3``
   * - power on the workload, release 1.0
     - 64.2 mW, 47.4 mW of it in the SRAMs
   * - worst static drop, fed from bumps on M9, release 1.0
     - 2.61 mV (0.37%), VDD 2.58 mV and VSS 2.61 mV
   * - worst static drop, fed at every M9 pin, release 1.0
     - 1.66 mV (0.24%)

Both figures are estimates, because the SRAM power is only what its Liberty
view and the figures above give. The sign-off figure takes bump feed points
on the M9 straps, 16 um pads on a 25 um checkerboard, 50 um apart on each
rail (``make bump-sources`` writes them from the final layout). A chip whose
bumps stand farther apart, or off the block, must add the drop of its own
grid to these figures.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - What it gives
   * - LEF abstract
     - outline, pins with layer and offset, routing obstructions on M1 to M7,
       supply pins on M9
   * - Liberty at SS, TT and FF
     - setup and hold of every input and clock-to-output of every output
       against ``clk``, with the clock tree's insertion delay inside the arcs
   * - netlist
     - the routed flat netlist
   * - SPEF at SS, TT and FF
     - ``kingsnake_hbe_ss.spef``, ``_tt.spef`` and ``_ff.spef``, copies of
       sign-off's extraction for each corner. The three are the same byte
       for byte, because ASAP7 has one RC rule set.
   * - SDC of each mode and corner
     - six files in plain SDC, ``kingsnake_hbe_func_ss.sdc``, ``_func_tt``,
       ``_func_ff``, ``_shift_ss``, ``_shift_tt`` and ``_shift_ff``. Each
       holds the sign-off constraints of its mode, with the port delays
       counted from the register clock pin nearest that corner's mean clock
       arrival, and names its corner, that pin and the mean in its header.
       In ``shift`` the scan select is held on the scan flops' SE pins.
   * - GDS
     - the full layout of the block

The Liberty port timing must agree with the block's own timing within 10 ps.
The block's own timing assumes a BUFx4 driver on every input and 4 fF on
every output. Each corner's view must be written in a session that loads only
that corner, because with several corners loaded the fast view takes the
slow clock-to-output. The views must also be written from constraints without
the driving cell, or the clock pin's driver is counted into every arc.

The outline is frozen with the RTL. The die is 193.104 x 259.47 um, with a
core of 188.784 x 255.15 um inside a margin of 2.16 um.

The hand-off ``shift`` SDC holds the scan select at 1 on the SE pins of the
scan flops, not on ``scan_en``. The kit's clock gate times its rising clock
edge on an arc without a condition, next to a falling arc whose condition is
ENA or SE, and OpenSTA disables the unconditional arc once that condition is
held true. With ``scan_en`` held at 1 the gated scan flops, most scan inputs
and every scan output would therefore be untimed in a plain STA. A chip that
writes its own shift constraints must hold the scan flops' SE pins in the
same way. The clock gates' SE pins stay free, and they are the only
unconstrained endpoints in shift mode (121 of them), because ``scan_en`` has
no input delay there.

The hand-off SDC is one file for each mode and corner, and the chip's STA must
bind each file to its own analysis view. In a multi-mode multi-corner setup
the view of ``func`` at TT reads ``kingsnake_hbe_func_tt.sdc`` with the TT
Liberty and SPEF, and so on for the six views. The three files of a mode
differ only in their header and the reference pin of the port delays. The block's budgets count
from the mean clock arrival at its registers, and sign-off times each corner
from the register nearest that corner's own mean, which is a different
register at SS, TT and FF. A reference pin also sets the clock path that the
timer credits as common with each capturing register, so on the derivative the
file of one corner read at another gives port slacks 1.7 to 3.0 ps away from
sign-off's. Plain SDC has no port delay that depends on the corner, so the
corner is in the file name. The derivative's files are named in the same way
(``kingsnake_hbe_i3_func_ss.sdc`` and so on).

``make check-sdc`` reads every hand-off SDC in a fresh session of its own
corner on the final netlist and SPEF with the kit's Liberty files, and each
sign-off SDC with the sequential Liberty files that the sign-off command
timed with. It fails when a file is missing or its header names another
corner. On the signed-off layouts of both levels every port's setup and hold
slack agreed to the 1 fs that the check's tables hold, in both modes at SS,
TT and FF, and no scan flop or port was unconstrained
(``runs/handoff_sdc_corners.rst``).

A chip that reads the block SPEF once per instance with ``read_spef -path``
must join the nets across the instance pins, or the wire delay of every
abutted net is dropped (the abutment setup came out 32 ps optimistic at SS).
With the nets joined, the models agreed with the flat timing within 3.41 ps
on every abutment and chip port path (``runs/abutment_timing.rst``).

``make check-views`` times each Liberty model in a wrapper against the routed
block on sign-off's parasitics. On the final layout every setup, hold and
output delay of the lane, result and reset ports agreed within 0.73 ps at SS,
0.43 ps at TT and 0.33 ps at FF. ``make check-pins`` found all 140 pairs
matched in the final DEF and in the LEF abstract.

The Liberty models keep the 5% on-chip variation in their setup and hold
values but not in their output delays. A chip that times the block without
a 5% late derate on the instance sees its outputs about 5% early (at SS,
``res_error`` at 417.8 ps without the derate against 439.6 ps in the block's
own timing), so the chip must derate the instance as the block's sign-off
does.

512-column derivative
---------------------

``kingsnake_hbe_w512`` is laid out in its own slot, a die of 161.136 x 217.62
um (35,066.4 um2), with the block's pin edges and the block's port budgets at
888 ps, so four copies abut in the same way. Its lanes and scan pins match
140 pairs in DEF and LEF. Only ``WIDTH`` differs at the interface (16 to 512,
reset 512), and ``res_column`` bits 10 and 9 are always 0.

.. list-table::
   :header-rows: 1

   * - Figure, layout W6, sign-off and own checks
     - Value
   * - scan chains
     - 1,483 flops in chains 0 and 4 (inverting), 1,484 in the others
   * - four abutted instances
     - setup +29.4 ps (SS), hold +7.9 ps (FF), both flat
   * - clock offset between neighbours
     - east at most 87 ps later or 377 ps earlier than the west neighbour
   * - power on the derivative's workload, TT
     - 43.6 mW, with 3 mW for each 64x256 and 1 mW for the 256x32
   * - worst static drop from bumps on M9
     - 2.89 mV (0.41%)

The SRAM power per macro is the limits' figure, as for the block, but the
64x256 is 44% smaller than the 256x256, so the current density over each
SRAM is 1.8 times the block's. The drop at any macro stays within 0.1% of the
supply. The chain lengths belong to this layout only.
