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
   * - hand-off SDC check (``make check-sdc``)
     - a hand-off SDC with a lane budget of 503 ps instead of 505
     - exit 1, ``check_views: FAIL``, the 2.001 ps difference named
   * - hand-off SDC check (``make check-sdc``)
     - a hand-off SDC that names a port ``res_spare``
     - exit 1, the unmatched object named although every slack agreed
   * - hand-off SDC check (``make check-sdc``)
     - a hand-off SDC whose reference pin does not exist
     - exit 1, the session stops on the error
   * - abutment timing (``make abutment``)
     - the chip SDC with a lane budget of 640 ps instead of 505
     - exit 1, ``chip_west setup -63.30``
   * - abutment timing (``make abutment``)
     - every instance offset 3 ps beyond the skew budget
     - each session fails at its offset, as the target requires
   * - iteration runs (``make iterations``)
     - the design at two iterations against the model at three
     - exit 1, ``edges`` fails at cycle 456 and the count check names the
       two counts
   * - macro-pin checks (``make macro-checks``)
     - the bench without the checks file
     - exit 1, ``checks missing or without writes``
   * - macro-pin checks (``make macro-checks``)
     - the RTL with mutant 104 (``read_busy``) and with mutant 90
       (``first_load``)
     - exit 1, 7 and 12 of the 12 runs fail, with ``u_flags word 0 written
       without a read of it since the last write`` and ``u_forward word 0
       written twice in a row``
   * - clock report (``make clock-report``), the ECO form of its enable
       rule
     - the block's ECO1 layout from the release run of 1.3 with
       ``u_flags``'s clock-gate enable moved off its new AND gate onto the
       old enable, so that only the chip enable is held low in reset
     - exit 1 at SS and FF, ``u_detector.u_flags.u_clock_gate.u_icg/ENA
       does not come from the source of u_detector.u_flags.u_macro/ce_in``;
       the same layout unchanged passes

The placed-database cases were made on a scratch layout of a small stand-in
netlist; the scan shift cases on the first placed netlist of the full design.
The view check cases used the block tables of R7 on sign-off's parasitics.
The hand-off SDC, abutment, iteration and macro-pin cases ran on the layout of
the first whole sign-off, and their records say more (``handoff_constraints``,
``abutment_timing``, ``iteration_range``, ``mutants``).
