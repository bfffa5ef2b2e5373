Timing of four abutted instances
================================

The chip netlist places ``u_hbe_0`` to ``u_hbe_3`` west to east as the
integration notes connect them. ``lane_out_*`` and ``scan_out`` of instance k
drive ``lane_in_*`` and ``scan_in`` of instance k + 1, so the lanes and all
eight chains run through the three abutments. ``rst_n``, ``scan_en`` and
``test_mode`` are shared, the chip drives the west pins of instance 0, and it
reads the east pins of instance 3 and the ``res_*`` ports of every instance.
``tests/abutment/chip_netlist.py`` writes the netlist from the block's ports.

We ran ``make -f tests/abutment/abutment.mk abutment`` on commit d51652b, once
with the make variables set to a frozen copy of the signed-off layout (its
final netlist, sign-off's SS and FF parasitics and the hand-off views), and
once on the default paths under ``build/``. Both gave the same report, and the
eight sessions took 26 s at four threads.

Setup
-----

* The chip clock is one clock on four ports, ``clk_0`` to ``clk_3``, one for
  each instance's clk pin. The net from them is ideal, so in the main run
  every clk pin sees the edge at 0 ps. An offset between instances is a
  source latency on one port.
* ``chip_func.sdc`` and ``chip_shift.sdc`` hold 888 ps and 10 ns, case
  analysis 0 and 1 on ``scan_en`` and ``test_mode``, the 5% derate on cells and
  nets (10% on the SRAM cells), 27 ps setup and 8 ps hold uncertainty, and a
  BUFx4 driver and 4 fF on every chip port but the clocks.
* The block's budgets count from the mean clock arrival at its registers.
  The flat session measures that arrival with sign-off's ``mean_clock_arrival``
  on the chip, 257.58 ps at SS and 161.44 ps at FF from the clk pin, and the
  chip ports count from it. A lane input gets 505 + 257.58 ps late and
  257.58 ps early at SS, a lane output 505 - 257.58 ps late and -257.58 ps
  early, and ``rst_n`` and ``res_*`` the same with 445 ps. The model session
  of the same mode and corner reads the flat session's value. The figure is
  lower than the block's own, because sign-off drives the block's clk from a
  BUFx4 and the chip's clock net is ideal.
* Model run: one cell of the hand-off Liberty per instance, with no
  parasitics between the abutted pins. The model holds the 5% in its setup
  and hold values, and the SDC's cell derate covers its output arcs. For
  example ``clk`` to ``lane_out_data[69]`` is 529.72 ps in the table and
  556.21 ps in the path at SS.
* Flat run: the final netlist once per instance, with the kit's Liberty of
  the corner and the two SRAM views.

Read alone with ``read_spef -path`` once per instance, the block SPEF left
every net through an instance pin unjoined. The session warned that "324
loads of 315 nets are not joined to their drivers by resistors", and on those
nets the load pin got no wire delay. ``tests/abutment/chip_spef.py`` therefore
splits the SPEF into the block's 54,509 nets without a port, which are read
once per instance with ``-path``, and one SPEF of the 831 chip nets. Each chip
net joins its pieces at the instance pins. Coupling caps on those nets are
taken to ground, as the session does with every net. The flat sessions read
both and give no such warning.

Slack at the abutments
----------------------

An abutment is every path through the east pins of instance k. The three
abutments gave the same slack to 0.01 ps in every session, because the
instances are identical.

.. list-table::
   :header-rows: 1

   * - Abutment
     - Mode
     - Corner
     - Flat setup (ps)
     - Flat hold (ps)
     - Model setup (ps)
     - Model hold (ps)
   * - 0, 1, 2
     - func
     - SS
     - 348.29
     - 176.48
     - 345.69
     - 178.09
   * - 0, 1, 2
     - func
     - FF
     - 600.66
     - 80.83
     - 601.45
     - 81.90
   * - 0, 1, 2
     - shift
     - SS
     - 9,460.29
     - 176.48
     - 9,457.69
     - 178.09
   * - 0, 1, 2
     - shift
     - FF
     - 9,712.66
     - 80.83
     - 9,713.45
     - 81.90

The worst setup is the lane hop from ``u_lane_port.lane_out_data[69]`` to
``u_lane_port.pass_data[37]`` of the next instance. The worst hold is the scan
hop from ``u_vertical.read_data[86]`` through ``scan_out[3]`` to the SI pin of
``u_row_b.read_data[252]``. In a separate session on the same inputs the lanes
alone gave a worst hold of 201.60 ps at SS and 92.93 ps at FF.

Shift mode times the same paths as functional mode. The scan flop's Liberty
keeps unconditioned checks on D and SI, so the case analysis removes neither.
Hold is therefore the same in both modes, and setup is 9,112 ps larger
(10,000 - 888).

Slack at the chip's own ports
-----------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Flat setup (ps)
     - Flat hold (ps)
     - Model setup (ps)
     - Model hold (ps)
   * - west lanes and scan, into instance 0
     - SS
     - 71.70
     - 61.88
     - 71.20
     - 65.19
   * - west lanes and scan, into instance 0
     - FF
     - 210.47
     - 21.38
     - 210.02
     - 24.79
   * - ``rst_n``, into all four
     - SS
     - 120.72
     - 94.94
     - 120.50
     - 95.11
   * - ``rst_n``, into all four
     - FF
     - 249.75
     - 37.22
     - 249.64
     - 37.32
   * - east lanes and scan, out of instance 3
     - SS
     - 94.19
     - 88.02
     - 93.93
     - 87.78
   * - east lanes and scan, out of instance 3
     - FF
     - 218.44
     - 38.86
     - 218.28
     - 38.63
   * - ``res_*`` of all four
     - SS
     - 220.66
     - 101.87
     - 220.54
     - 101.76
   * - ``res_*`` of all four
     - FF
     - 321.01
     - 45.87
     - 320.76
     - 45.67

These figures are for functional mode. In shift mode hold is the same, and
setup is 9,112 ps larger. Over the whole flat chip the worst setup is 30.54 ps
at SS and the worst hold 7.98 ps at FF, both on paths inside one instance, as
in the block's own sign-off.

Model against flat
------------------

With the joined chip nets, no path differs by more than 10 ps between the
two runs. The largest differences are 3.41 ps (hold into instance 0 at FF)
and 2.60 ps (abutment setup at SS). The whole-chip figures are not compared,
because the model has no paths inside an instance. The model takes its output arcs with a
lumped load and its input checks with a BUFx4 driving the inside wire alone,
but on the chip the block's output buffer drives both halves of the net in
series.

Read with the plain SPEF, the flat run differed from the model by more than
10 ps. We ran that case in functional mode only.

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Plain SPEF (ps)
     - Joined (ps)
     - Model (ps)
   * - SS
     - abutment setup
     - 379.97
     - 348.29
     - 345.69
   * - SS
     - abutment hold
     - 167.41
     - 176.48
     - 178.09
   * - FF
     - abutment setup
     - 627.88
     - 600.66
     - 601.45
   * - FF
     - abutment hold
     - 71.49
     - 80.83
     - 81.90

The paths show why. On ``lane_data_1[6]``, in a report at SS without
derates, the plain run gave 0.00 ps from ``u_hbe_0/output275/Y`` to
``u_hbe_1/input168/A``, and the load kept the driver's slew of 170.43 ps. The
joined net gives 46.90 ps and 227.77 ps. The buffer's own delay falls from
92.03 ps to 67.52 ps, because the resistance of the net shields part of its
load, and the arrival at ``input168/Y`` is 29.5 ps later in all. The plain
run was therefore optimistic in setup, and its hold was lower, because the
wire delay that it dropped also shortens the hold path.

Skew budget between instances
-----------------------------

The offset is a source latency of k times the offset on ``clk_k`` (east
later), or of 3 - k times it (east earlier), so every abutment sees the same
offset. It is not derated, so hold slack falls by exactly an east-later
offset and setup slack by an east-earlier one. Each session derives the limit
as the worst abutment slack rounded down to whole ps, times at that offset,
and again 3 ps beyond it. The table script checks that the slack moved by the
offset, that every abutment passes at the limit, and that it fails beyond.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Run
     - East later (ps)
     - Hold at, 3 ps past (ps)
     - East earlier (ps)
     - Setup at, 3 ps past (ps)
   * - func
     - SS
     - flat
     - 176
     - +0.48, -2.52
     - 348
     - +0.29, -2.71
   * - func
     - FF
     - flat
     - 80
     - +0.83, -2.17
     - 600
     - +0.66, -2.34
   * - shift
     - SS
     - flat
     - 176
     - +0.48, -2.52
     - 9,460
     - +0.28, -2.72
   * - shift
     - FF
     - flat
     - 80
     - +0.83, -2.17
     - 9,712
     - +0.66, -2.34
   * - func
     - SS
     - model
     - 178
     - +0.09, -2.91
     - 345
     - +0.69, -2.31
   * - func
     - FF
     - model
     - 81
     - +0.90, -2.10
     - 601
     - +0.45, -2.55
   * - shift
     - SS
     - model
     - 178
     - +0.09, -2.91
     - 9,457
     - +0.69, -2.31
   * - shift
     - FF
     - model
     - 81
     - +0.90, -2.10
     - 9,713
     - +0.45, -2.55

The skew budget between neighbouring instances is therefore 80 ps with the
east clock later, set by the scan hop's hold at FF, and 348 ps with the east
clock earlier, set by the lane hop's setup at SS in functional mode (flat
run). The model run gives 81 ps and 345 ps. The offset report of each session
holds the worst path at every offset. At FF with 80 ps it shows the launch in
``u_hbe_1`` and the capture in ``u_hbe_2`` as follows::

     80.00   80.00   clock source latency
    160.00  160.00   clock source latency
              0.83   slack (MET)

Checks on bad inputs
--------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - chip lane budget 640 ps instead of 505 ps
       (``make -f tests/abutment/abutment.mk abutment_bad_budget``)
     - ``ABUTMENT FAIL``, ``negative slack at equal clk arrivals: flat func
       SS chip_west setup -63.30``
   * - a table without its ``chip_reset`` hold row
     - ``ABUTMENT FAIL``, the missing row named
   * - a table with ``none`` for an abutment hold
     - ``ABUTMENT FAIL``, ``abutment_0 has no hold path``
   * - a table with a slack that is not a number
     - ``ABUTMENT FAIL``, ``line 8 has no slack``
   * - a table without the run 3 ps past the late limit
     - ``ABUTMENT FAIL``, ``no late offset pair 3 ps apart``
   * - a table file that is missing
     - ``ABUTMENT FAIL``, ``no table``
   * - views folder without the SS model
     - make stops with ``abutment: no ...kingsnake_hbe_ss.lib``
   * - both models cut short after 3,000 lines
     - the session fails on the Liberty syntax, make stops with
       ``abutment: model func SS session failed``

The bad tables were temporary copies of the FF functional table and are not
kept.

Not timed
---------

* The TT corner, and instances at different corners from each other.
* A chip clock tree. The four clk ends are ideal, and the offset is a plain
  source latency without on-chip variation of its own.
* Crosstalk. Coupling caps are taken to ground.
* The chip's own registers. The port budgets stand in for them.
* East lane 3, which is constant and has no arcs in the model.
