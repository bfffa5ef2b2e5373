First routed layout (R1, R2)
============================

R1 was the first detailed route. It ended with four M4 spacing faults, one at
each joint of the stacked macro columns::

  violation type: Metal Spacing
      srcs: net:_12339_ inst:u_smoother.u_row_codes.u_macro
      bbox = (35.3860, 89.2800) - (35.4100, 89.3280) on Layer M4

The first signal pin of a fakeram sits 48 nm above its bottom edge. With the
macros abutted, the wire to that pin of the upper macro runs against the M4
obstruction of the lower one. ``flow/floorplan.tcl`` now stands the macros of
each column 1.2 um apart, which still fits three of them in the 255 um core.
R2 routed with no fault and went on to GDS.

R2 then showed the grid to be far too weak. The flow's drop analysis at SS,
with its default activity (126 mW, 25.4 mW of it in the SRAMs)::

  Worstcase IR drop: 3.21e-01 V
  Percentage drop  : 50.90 %

The worst drop lay in the spine around the lane band and under the dense
smoother logic. The record of R3 and R4 (:doc:`power_grid`) has the cause
and the fix.
