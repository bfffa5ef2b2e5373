Power baseline of the released layouts
======================================

Both released layouts spend about three quarters of their power in the SRAM
macros, and almost all of the macros' own Liberty power is clock-pin energy
that no chip enable gates. We summed sign-off's power by instance for both
levels to see where the rest goes, before any power change is designed.

Sources
-------

No layout, simulation or power analysis was run for this record. Every figure
comes from two sign-off runs that already exist:

* ``kingsnake_hbe``: the sign-off run in a fresh clone of commit d4628b4
  (SIGNOFF PASS). Its final netlist is byte for byte that of release 1.0.1
  (commit c8c7ee9, the run of 37bbb2e), SHA-256 ``26e7cf19...``.
* ``kingsnake_hbe_i3``: the sign-off run in a fresh clone of commit 6e479e2
  (SIGNOFF PASS).

Sign-off measures power at TT on the flat routed layout with its TT
parasitics. The activity of every pin comes from the bench's workload run on
the final netlist, which is 3 frames and 48,000 checked results in 112,221
cycles on the block and in 116,228 cycles on the derivative. The macros'
clock pins toggle at 1.1261 GHz in that activity. The limits files add
3.0 mW to every 256x256 macro and 1.0 mW to the 256x32, as the specification
does for IR drop. Sign-off adds these figures to the macro instances' own
Liberty power, so they sit inside its total and its macro figure.

``scripts/power_by_unit.py`` read sign-off's ``report.json`` figures, its
``power/instances.tsv`` (internal, switching and leakage power of every
instance), the two macro views in its power folder, the macro pins' lines of
its activity file, the level's limits file and the final netlist::

  scripts/power_by_unit.py SIGNOFF_OUT --netlist 6_final.v --limits signoff/kingsnake_hbe.limits.toml
  scripts/power_by_unit.py SIGNOFF_OUT --netlist 6_final.v --limits signoff/kingsnake_hbe_i3.limits.toml

Sign-off figures
----------------

=============  =================  ====================
Figure (mW)    ``kingsnake_hbe``  ``kingsnake_hbe_i3``
=============  =================  ====================
total          64.212             80.009
internal       35.059             43.006
switching      6.046              7.579
leakage        1.106              1.424
clock          4.185              4.602
sequential     8.381              9.927
combinational  4.247              5.766
macro          47.398             59.714
=============  =================  ====================

Internal, switching and leakage leave out the fixed macro figures (22.0 and
28.0 mW), while the total and the macro figure hold them. The script's sums
match every one of these figures to 0.0001 mW on both levels::

  power_mw                 64.2115  64.2115     -0.0000  ok
  macro_power_mw           47.3977  47.3977     +0.0000  ok
  clock_power_mw            4.1855   4.1855     +0.0000  ok
  power sums match sign-off

By kind
-------

The script sorts every instance into one kind. The clock tree is every cell
that the trace from the ``clk`` port reaches before a register, clock gate or
macro clock pin. Hold buffers are the hold repair's ``holdN`` buffers. Logic
is everything else, including the repair's ``rebufferN`` cells and the port
buffers. Sign-off's clock figure is the clock tree plus the clock gates, its
sequential figure is the registers, and its combinational figure is the hold
buffers plus logic. The tap, fill and decap cells have zero power.

==============  ======  =======  ======  ==========  ======  =======
Kind            Cells   mW       Share   Cells (i3)  mW      Share
==============  ======  =======  ======  ==========  ======  =======
SRAM macros     8       47.398   73.8%   10          59.714  74.6%
registers       11,330  8.381    13.1%   14,368      9.927   12.4%
clock tree      533     4.120    6.4%    609         4.518   5.6%
logic           33,631  4.013    6.2%    43,625      5.532   6.9%
hold buffers    6,169   0.234    0.4%    6,991       0.234   0.3%
clock gates     121     0.065    0.1%    158         0.084   0.1%
==============  ======  =======  ======  ==========  ======  =======

The standard cells take 16.8 mW on the block and 20.3 mW on the derivative.
Their leakage is 0.075 and 0.135 mW. The rest of sign-off's leakage is the
macros' 128.9 uW each.

By unit
-------

A unit is the instance name to two levels below the top (the derivative's
``u_hbe.`` is not counted). Cells of the top level that the flow inserted
(hold and repair buffers) count with the unit whose cells they drive, and
the clock tree stands as its own row. Block, largest first:

=============================  ======  ======  =========  =====  ======
Unit                           Cells   Macros  Registers  Logic  Total
=============================  ======  ======  =========  =====  ======
``u_smoother.g_iteration[1]``  14,271  12.356  1.569      1.305  15.322
``u_smoother.g_iteration[0]``  14,585  12.352  1.576      1.298  15.312
``u_row_store.u_row_a``        681     6.180   0.042      0.006  6.237
``u_row_store.u_row_b``        506     6.178   0.047      0.003  6.233
``u_smoother.u_row_codes``     592     6.167   0.020      0.002  6.191
``u_detector.u_flags``         131     4.166   0.010      0.001  4.179
clock tree                     533                               4.120
``u_config``                   4,809           1.973      0.004  1.978
``u_normalizer``               1,873           0.574      0.309  0.883
``u_lane_port``                867             0.597      0.171  0.835
``u_detector``                 1,195           0.338      0.157  0.495
=============================  ======  ======  =========  =====  ======

The 27 other units take 2.4 mW together. The totals include the units' clock
gates and hold buffers, which stay below 0.08 mW in every unit. On the
derivative each of the three iterations takes 15.2 to 15.4 mW, the row store
and code macros 6.2 mW each, ``u_config`` 1.99 mW and the clock tree 4.52 mW.

Macro clock pins
----------------

The macro views charge 1.345 pJ on every rising and falling clock edge, with
no condition on ``ce_in``, and 0.013 pJ for each transition of another input.
At 1.1261 GHz each macro's clock pin costs 3.029 mW whether the macro is
accessed or not. The access rate below is the duty of the macro's ``ce_in``
pin in sign-off's activity. Each pin toggles twice per enabled cycle, so every
enable lasts exactly one cycle, and the duty times 16 is the accesses per 16
cycles. A clock gate in the wrapper that passes only the enabled cycles would
remove the clock-pin power of the other cycles.

=====================================================  ==========  =========  ======  ======
Macro (block)                                          Access/16   Clock pin  Fixed   Saved
=====================================================  ==========  =========  ======  ======
``u_detector.u_flags.u_macro``                         2.57        3.029      1.0     2.543
``u_row_store.u_row_a.u_macro``                        1.18        3.029      3.0     2.807
``u_row_store.u_row_b.u_macro``                        1.28        3.029      3.0     2.786
``g_iteration[0].u_iteration.u_forward.u_macro``       1.70        3.029      3.0     2.707
``g_iteration[0].u_iteration.u_vertical.u_macro``      1.72        3.029      3.0     2.704
``g_iteration[1].u_iteration.u_forward.u_macro``       1.70        3.029      3.0     2.707
``g_iteration[1].u_iteration.u_vertical.u_macro``      1.72        3.029      3.0     2.704
``u_smoother.u_row_codes.u_macro``                     0.64        3.029      3.0     2.907
all eight                                              12.51       24.234     22.0    21.866
=====================================================  ==========  =========  ======  ======

The workload runs at 0.855 of the full rate (48,000 pixels in 112,221 cycles
against two cycles a pixel). The busiest macro, ``u_flags``, takes 2.57
accesses in 16 cycles, which is the plan's 3 in 16 at that rate.

* Block: the clock pins take 24.23 mW of the macros' 25.40 mW Liberty power.
  Gated at the workload's access rates they would save 21.9 mW, so the total
  would come near 42.3 mW.
* Derivative: the ten clock pins take 30.29 mW of 31.71 mW, and the gates
  would save 27.3 mW (access rates 0.83 to 2.48 in 16), near 52.7 mW.

These savings are estimates from the clock-pin energy and the measured duty.
They leave out the gates' own power and any change to the clock tree. The
fixed 22.0 and 28.0 mW and the macros' leakage (1.03 and 1.29 mW) stay
whatever the design does. The macros' access energy is only 0.026 mW on the
block, so holding address and write data still between accesses would save
only the switching of the nets that drive them.

Other levers
------------

* Ungated registers. 4,880 of the block's 11,330 registers sit on the ungated
  clock and take 7.48 mW, while the 6,450 behind clock gates take 0.90 mW.
  The largest group is ``u_config``, whose 1,280 coefficient registers (the
  table and its shadow) take 1.81 mW although only configuration words and
  frame starts load them. Their data pins barely toggle, so their 1.41 uW
  each is mostly clock-pin power. On that estimate about 6.9 mW of the
  7.48 mW is clock-pin energy. Each iteration holds about 790 ungated
  registers (1.24 mW), ``u_lane_port`` 264 (0.60 mW, mostly the pass-through
  and ``lane_out_data`` registers), ``u_normalizer`` 338 (0.57 mW). On the
  derivative there are 5,685 ungated registers at 8.75 mW.
* Clock tree. 533 buffers take 4.12 mW on the block, 2.58 mW of it switching
  on the clock nets. 609 take 4.52 mW on the derivative.
* Logic. 4.01 mW on the block, 2.82 mW of it switching.
* Hold buffers. The 6,169 hold buffers take only 0.23 mW, because their nets
  toggle at the data rate of the SRAM inputs.
* Threshold. The standard cells leak only 0.075 mW at TT, so threshold
  changes save almost nothing on this figure.

The targets are 9.7 mW below the baseline on the block and 12.0 mW on the
derivative. The macro clock gates alone would cover both on these estimates.

Checks of the script
--------------------

The script stops with a non-zero exit on a missing or renamed column, a row
with a column missing, a power field that is not a number, a row whose parts
do not add up, an activity line that it cannot read, a cell that the netlist
and the power table name differently, a register that the clock trace does
not reach, and a sum more than 0.005 mW from sign-off's figure. We ran it on
four damaged copies of the block's inputs, and each run failed as follows::

  power_mw                 64.3115  64.2115     -0.1000  MISMATCH
  power_by_unit: 1 sums differ from sign-off by more than 0.005 mW
  power_by_unit: .../instances.tsv:5000: 5 columns, 6 expected
  power_by_unit: .../instances.tsv: header [... 'leak_w', ...] is not [... 'leakage_w', ...]
  power_by_unit: .../activity.tcl:100: cannot read set "::so::activity(lane_in_data\[91\])" {x}

What was not done
-----------------

* Power was not measured again, and no gated design was built or simulated.
  Every saving above is an estimate.
* The clock-pin part of a register's power is not in the power table, which
  gives one internal figure per instance. The 6.9 mW is estimated from the
  coefficient registers, and the Liberty clock-pin energy of the flops was not
  read.
* The DEF was not read. The tap, fill and decap cells are not in the netlist,
  so the script knows them only by master name, and all of them have zero
  power.
* A top-level cell counts with the unit that most of its loads belong to,
  through at most 200 other top-level cells. The unit rows therefore place
  the hold and repair buffers approximately. The kind totals do not depend
  on this.
* The full-rate figures (3 accesses in 16 cycles for ``u_flags``) come from
  the plan. The workload shows only its own rate.
