Pin access of the 64x256 (T1 to T6)
===================================

The fakeram7_64x256 has its 521 signal pins on one 46.8 um edge on M4.
``rd_out`` (y 0.048 to 12.288 um) and ``wd_in`` (19.536 to 31.776 um) sit on
every M4 track, ``addr_in`` on six adjacent tracks and ``we_in``, ``ce_in``
and ``clk`` on three, so a pin can only leave straight ahead on its own track
before it steps to M3 or M5. Global route does not see pin access, so we
routed the wrapper in detail before freezing the outline of
``kingsnake_hbe_w512``.

Trial
-----

The trial top holds ``hbe_sram_64x256`` (``rtl/hbe_sram_64x256.sv`` of commit
566ec77), its read register and clock gates, a 256-bit write word register
loaded 32 bits at a time, the address and enable registers, and a 32-bit read
select. The runs T3 to T6 hold two wrappers stacked 1.2 um apart, flush with
the east core edge, R0 with the pins facing west, as in the derivative's east
column. T1 and T2 hold one, MY with the pins facing east, as in the west
column. The top, its SDC (888 ps, the flow SDC's derates, 300 ps port delays)
and its flow settings were written in the build folder for these runs only
and are not kept, because the repository holds one design.

Each run went from synthesis through the floorplan, the power grid,
placement, the clock tree with hold repair, global route and detailed route
at eight threads. The macro placement, pin fronts, grid and global route
settings were the flow's own: ``macro_pins::place_at``,
``macro_pins::fronts`` and ``macro_pins::cut_rows`` of ``flow/macro_pins.tcl``,
``flow/pdn.tcl``, ``flow/pdn_pin_fronts.tcl``, ``flow/global_route.tcl`` and
``flow/rc.tcl``. The runs without fronts skipped the row cuts and the strap
cut-outs and nothing else.

* Pin fronts: no row from the macro edge to 3 um in front of it, over each
  pin run and 0.5 um beyond its ends, and no M5 strap or supply via up to V5
  from 0.5 um inside the macro edge to the end of the front.
* Two-macro trials: core 46.278 x 99.9 um, placement density 0.60, about
  430 um2 of cells beside 3,112 um2 of macros, so the 12 um channel in front
  of the pins is about as full as the derivative's channels are planned.
* T5 and T6 repair hold to 50 ps instead of 10 ps, which puts about 1.6 hold
  buffers on each SRAM input (831 and 799 buffers for 528 inputs), against 0.8
  in T3 and T4, to crowd the channel more.

The pins were checked on the routed DEF by a short script that looks for an M4
wire of the pin's net over each pin shape::

  hold_fronts.def: 2 macros, 1042 signal pins reached on M4, 0 not
  hold_baseline.def: 2 macros, 1042 signal pins reached on M4, 0 not

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Macros
     - Fronts
     - Hold margin (ps)
     - Router violations by iteration
     - Final
     - Overflow after global route
   * - T1
     - 1
     - yes
     - 10
     - 129, 28, 18, 5, 0
     - 0
     - 3 tracks on 3 edges
   * - T2
     - 1
     - no
     - 10
     - 108, 31, 11, 1, 0
     - 0
     - 6 tracks on 6 edges
   * - T3
     - 2
     - yes
     - 10
     - 364, 105, 34, 12, 5, 0
     - 0
     - 1 track on 1 edge
   * - T4
     - 2
     - no
     - 10
     - 397, 145, 71, 46, 15, 0
     - 0
     - 4 tracks on 4 edges
   * - T5
     - 2
     - yes
     - 50
     - 322, 83, 31, 13, 10, 0
     - 0
     - 3 tracks on 3 edges
   * - T6
     - 2
     - no
     - 50
     - 395, 118, 44, 16, 11, 0
     - 0
     - 3 tracks on 3 edges

The router reached every pin with no violation in every run, with or without
the fronts. The fault that the review feared (W3) did not appear at this
density. With two stacked macros the fronts took 8 to 74% off the
violations of the first four iterations, and the router finished in the same
iteration. A routed picture of T3 shows every ``rd_out`` pin leaving on its
own M4 track for about 3 um and stepping to M3 or M5 there, in the strip that
the fronts keep free, before the first M5 strap.

Decision
--------

The derivative's floorplan keeps the fronts as tried: 3 um deep, rows cut,
M5 straps and vias up to V5 out. They cost about 86 um2 of rows per 64x256
(about 600 um2 for seven), and they keep the strip in front of the pins free
of cells and supply vias whatever the placer does with the much busier
channels of the whole design.

Not shown by the trial: the derivative's through traffic in the channels and
its full count of hold buffers (about three an input in the block). Pin
access is judged again by the detailed route of the whole layout.
