Synthesis
=========

We synthesize the whole block flat with ``make synth`` (the script is named in
``tools/README.rst``) against the flow SDC at 888 ps, SS Liberty with LVT first,
registers kept by name and polarity. The slack below is the synthesis tool's own
estimate of the layout, with ideal clocks. It is no timing result, and the
layout runs in :doc:`index` are the first real figures.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells
     - Registers
     - Area (um2, macros included)
     - Estimated slack (ps)
     - SLVT share
   * - S1
     - working tree at the first elaborating top (smoother not yet listed in
       ``rtl/files.f``)
     - 40,542
     - 11,314
     - 26,010
     - +6
     - 8.9%
   * - S2
     - commit 26943b4, CI in a clean clone
     - 40,555
     - 11,322
     - 26,016
     - +8
     - 8.9%

S1 is the netlist that sized the core and that the layout runs P1 onwards take.
The eight macros are 19,607 um2 of the area by their Liberty area (19,902 um2
by their LEF outlines), so the standard cells come to
about 6,400 um2, close to the plan's 6,000. The flops are about twice the plan's
6,000. In S2 the smoother holds 6,558 of them, the row store 1,898 and the
configuration registers 1,395.

Cells by instance
-----------------

From S2, counted by ``scripts/vt_share.py`` on the flat netlist, whose cell names
carry their module path.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells
   * - ``u_smoother`` (two iterations of about 11,200 each)
     - 23,855
   * - ``u_row_store``
     - 6,390
   * - ``u_config``
     - 4,135
   * - ``u_detector``
     - 1,741
   * - ``u_normalizer``
     - 1,643
   * - ``u_sequencer``
     - 1,022
   * - ``u_gradient``
     - 665
   * - top level (port buffers and ties)
     - 567
   * - ``u_lane_port``
     - 463
   * - ``u_result_port``
     - 66

The latest path of S2 runs inside the second pass of iteration 2, from
``coefficient_current[2]`` to the multiplier's ``product_stage[16]``, with
7.7 ps to spare by the estimate.

Equivalence
-----------

In the same CI run the netlist after global placement, with the scan flops
swapped in and the chains stitched, was proved equal to the RTL with
``scan_en`` held at 0 and ``scan_out`` taken off both sides. Two limits of that
proof are worth knowing:

- Registers are matched freely, not one to one, so the proof says nothing
  about register names. The sign-off netlist check pairs them.
- The reference holds one constant x in the top, so the equivalence job
  lets the netlist take any value there. It comes from the
  ``frames_in_flight`` update in ``rtl/hbe_sequencer.sv``, whose two arms (a
  frame start without its last result, a last result without a frame start)
  exclude each other, so the parallel mux gets an x default. That default is
  chosen only when neither arm is taken, and then the register's load enable
  is low, so the x reaches no register. The job also passed with the x taken
  as a free input on a netlist of the frozen RTL, and a copy of the reference
  with that enable forced high failed that way, so the free setting does test
  the x. The job's settings are in ``tools/``.

The sign-off command's own netlist checks ran on the same placed netlist (its
DEF standing in for the final layout): ``signoff run --only
equiv,rtl,structure`` passed all three. The rtl check is not a full proof:

::

  note: not a full proof: 217 of 36041 compare points rest on 20000 random
  cycles (u_detector.stage_w_high[5], u_detector.stage_w_high[6],
  u_detector.stage_w_high[7] and 214 more)

The same checks on the trial layout of the physical runs, whose netlist is
older than the RTL, failed rtl on 71 registers of the sequencer, as expected
for a layout behind its RTL. Size, structure (with the 33 listed constant
outputs of east lane 3), equiv and crossings passed there.
