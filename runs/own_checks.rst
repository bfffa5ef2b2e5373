Own layout checks on bad input
==============================

Each of the project's own layout checks was run once on a layout made wrong
on purpose, from the databases of R6.

The floorplan check (``scripts/check_floorplan.tcl``) read the global
placement of R6 after a script had turned ``u_row_store.u_row_b.u_macro`` to
R0 and left it movable, moved ``lane_out_data[5]`` to M4 at y = 40 um, and
cut the SI pin of one flop of chain 3. It exited with 1::

  FAIL: u_row_store.u_row_b.u_macro has orientation R0, not MY
  FAIL: u_row_store.u_row_b.u_macro is PLACED, not fixed
  FAIL: u_row_store.u_row_b.u_macro is not flush with the west core edge
  FAIL: 320 rows reach into a macro halo
  FAIL: port lane_out_data[5] is on the inside edge, not east
  FAIL: port lane_out_data[5] is on M4, not M6
  FAIL: the lane band is not at mid-height
  FAIL: 3960 supply shapes on M6 or its cuts stand in the lane band outside the spine's middle
  FAIL: chain 3 stops at net _06661_ after 62 flops
  FAIL: 9961 flops on chains, 11314 scan flops placed
  FAIL: chains range from 62 to 1415 flops
  check_floorplan: 11 failures

The pin check (``scripts/check_pins.py``) read the final DEF of R6 with
``lane_out_data[77]`` moved down to y = 100 um. It exited with 1::

  FAIL: lane_out_data[77] spans 99.984 to 100.016 um, lane_in_data[77] 131.584 to 131.616 um
  check_pins: FAIL, 1 of 140 pairs

The clock report (``scripts/clock_report.tcl``) failed on a real layout
before it passed, on the RVT tree of P1 (:doc:`clock_tree`). The
signal-layer part of the floorplan check, which reads a routed DEF, has not
been shown a wire on M8 or M9.
