Clock tree: LVT buffers (P1, P2)
================================

The SRAM clock pins are detached before the tree is built and each gets a
buffer of its own afterwards, fed from the input of the nearest register leaf
(``flow/cts.tcl``, ``flow/post_cts.tcl``). The clock report
(``scripts/clock_report.tcl`` on ``4_cts.odb``, wires estimated from placement,
derates off) judges insertion and skew to all 11,322 sinks at both corners.

In P1 the tree builder picked RVT buffers. The flops are LVT, and the tree was
slow enough that three SRAM clock pins in the north half passed 350 ps at SS::

  slow  insertion  290.7 to  357.1 ps  skew  66.4 ps  (limits 350 and 80)
  fast  insertion  157.3 to  199.2 ps  skew  41.9 ps  (limits 350 and 80)
  FAIL: u_smoother.g_iteration[0].u_iteration.u_forward.u_macro/clk arrives at 357.062897 ps

Those pins sit at the top of their macros, 52 to 82 um from the nearest leaf
buffer, and their buffers are fed over that distance. In P2 ``cts.tcl`` gives
the tree LVT buffers (BUFx4 to BUFx16f, BUFx24 at the root)::

  slow  insertion  246.3 to  288.0 ps  skew  41.7 ps  (limits 350 and 80)
  fast  insertion  147.8 to  183.6 ps  skew  35.8 ps  (limits 350 and 80)

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - latest sink, slow (ps)
     - 357.1
     - 288.0
   * - skew, slow (ps)
     - 66.4
     - 41.7
   * - skew, fast (ps)
     - 41.9
     - 35.8
   * - hold buffers after the tree
     - 4,147
     - 3,896
   * - setup slack after repair (ps)
     - -4.4
     - +1.7

On the routed layout of R4, with extracted wires, the report gave 243.7 to
289.2 ps and 45.5 ps of skew at SS, and 148.7 to 176.1 ps and 27.4 ps at FF.
The extraction has one set of rules for both corners, so the fast figures use
the same wires as the slow ones. The SRAM clock pins are still among the
latest sinks (up to 289 ps, against 244 ps for the earliest register), which
costs hold buffers at the SRAM inputs. A tap one level higher in the tree for the far
pins was not tried.
