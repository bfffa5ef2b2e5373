SRAM pin-edge strips (G1, G2)
=============================

Each SRAM input needs about five hold buffers at the fast corner, so the
first floorplan kept an 8 um strip at 60% placement density in front of
every macro's pins, 2 um past the row halo. In G1 the placer kept those
strips nearly empty: the word registers lined up about 10 um from the pins,
with the strip between them and the macro. G2 is the same run without the
strips. Both were judged at global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - G1 (strips)
     - G2 (none)
   * - edges over adjusted capacity
     - 1
     - 0
   * - tightest area
     - 96% at (49.0, 47.9)
     - 99% at (37.6, 174.4)
   * - wire length (um)
     - 518,393
     - 461,177
   * - setup slack (ps)
     - +9.6
     - +16.0
   * - hold buffers, tree and global route
     - 3,896 + 1,461
     - 4,438 + 1,931

The strips cost wire and slack and bought nothing that the placer did not
find alone, so ``flow/floorplan.tcl`` no longer makes them. The extra 1,012
hold buffers take about 60 um2. The tightest area moved to the pin edge of
``u_row_a``, where it stayed under 100%.
