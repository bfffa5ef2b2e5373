Own checks on bad inputs
========================

Each check that the project writes was run once on an input made to fail it.
The bad inputs were temporary copies and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/vt_share.py``
     - a three-cell netlist with two SLVT inverters
     - exit 1, ``FAIL: SLVT is 66.7% of cells, above 28%``
   * - ``scripts/vt_share.py``
     - the same with an unbalanced instance statement, and with a sky130 cell
     - exit 1, the statement and the foreign cell named
   * - ``scripts/check_placed.tcl``
     - the flow SDC with a query of a port ``result_valid``
     - exit 1, ``the constraint get_ports result_valid matches nothing``
   * - ``scripts/check_placed.tcl``
     - the flow SDC without the reset and test-control input delays
     - exit 1, ``check_setup -unconstrained_endpoints`` and
       ``-no_input_delay`` findings
   * - ``scripts/check_placed.tcl``
     - a placed database with one macro moved onto another and one cell's
       VDD pin disconnected
     - exit 1, the overlap and ``1 supply pins are not on a supply net of
       their kind``
   * - scan shift (``tests/scan_shift``)
     - chain 0 given one flop less than it has
     - exit 1, 701 mismatches
   * - scan shift (``tests/scan_shift``)
     - the placed netlist with the SI pin of one chain-5 flop tied low
     - exit 1, mismatches on chain 5 from cycle 1,417
   * - equivalence job (``make ci``)
     - a synthesized netlist with one XOR2 swapped for XNOR2
     - exit 1, not equivalent, the swapped gate named first among the
       suspects
   * - view check (``make check-views``)
     - the SS model with the rising setup of ``rst_n`` at zero slew raised
       by 12 ps
     - exit 1, ``FAIL: rst_n rise setup or latest: model 37.88 ps, block
       25.88 ps (+12.00)``
   * - view check (``make check-views``)
     - the FF model against the SS block
     - exit 1, 1,020 of the 1,052 values more than 10 ps apart

The placed-database cases were made on a scratch layout of a small stand-in
netlist; the scan shift cases on the first placed netlist of the full design.
The view check cases used the block tables of R7 on sign-off's parasitics.
