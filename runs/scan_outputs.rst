Scan output buffers (R5, R6)
============================

R5 was the first layout given to sign-off, with only the checks slack,
clocks and electrical, on a configuration that points at its DEF and GDS.
Slack and clocks passed. Electrical failed on one port::

  FAIL  electrical   12 of 13 items passed, 154 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[4]

Synthesis drives every scan output from a tie cell through a BUFx2, and the
floorplan's repair removes such buffers. The stitch then moved each scan
output onto the net of its chain's last QN. The check passed the other
seven, but ``scan_out[4]`` sat on a net that also feeds logic.
``flow/scan_stitch.tcl`` now places a BUFx4 in front of every scan output
that has none, on the spine side of the macro column at the pin.

R6 is R5 with that change. The same three checks of sign-off::

  PASS  electrical   13 of 13 items passed, 139 s
  PASS  slack        36 of 36 items passed, 140 s
  PASS  clocks       10 of 10 items passed, 313 s
  figures: period_ns=0.888 setup_slack_ns=0.022222 hold_slack_ns=0.008265

.. list-table::
   :header-rows: 1

   * - Figure of R6
     - Value
     - Made by
   * - setup slack, func, SS / TT / FF (ps)
     - 22.2 / 155.8 / 200.4
     - sign-off slack
   * - hold slack, func, SS / TT / FF (ps)
     - 21.7 / 13.7 / 8.3
     - sign-off slack
   * - clock latency at SS (ps), skew (ps), slew (ps)
     - 246.8, 22.0, 33.0
     - sign-off clocks
   * - insertion at SS, every sink (ps)
     - 226.6 to 262.6, skew 36.0
     - ``scripts/clock_report.tcl``, extracted
   * - insertion at FF, every sink (ps)
     - 136.8 to 166.7, skew 29.9
     - ``scripts/clock_report.tcl``, extracted
   * - insertion at SS and FF, every sink, sign-off's SPEF (ps)
     - 229.9 to 266.9 (skew 37.0), 139.4 to 172.8 (skew 33.4)
     - ``scripts/clock_report.tcl`` on the DEF, func SDC
   * - worst drop VDD / VSS, M9 fed (mV)
     - 10.2 / 11.8
     - the flow's drop analysis, SS, default activity
   * - worst drop VDD / VSS, bumps (mV)
     - 12.3 / 12.0
     - the same, with ``scripts/bump_sources.tcl``
   * - SLVT share of cells
     - 6.8%
     - ``scripts/vt_share.py`` on the final netlist
   * - pin pairs, floorplan and scan targets
     - 140 pairs, PASS
     - ``scripts/check_pins.py``, ``scripts/check_floorplan.tcl``

A second sign-off run on R6 took the layout checks placement, grid, macros,
routing, antenna and drc. All passed (antenna is not applicable on this kit),
in 14 minutes::

  PASS  drc          3 of 3 items passed, 653 s
          note: the deck ran on 104 of the die's 520 windows; --seed draws others
          note: 155356 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  routing      6 of 6 items passed, 822 s

The DRC deck sampled a fifth of the die, so the other windows are unchecked.
LVS, power and IR were not run.

The timing figures rest on the typical-only SRAM model and are estimates.
With the bump sources, VDD drops 12.3 mV, within the 12.6 mV of 2% by
0.3 mV, in the flow's analysis at SS with its default activity. Sign-off's
own drop (power, ir) needs the workload's activity and has not been run. The
chains hold 1,414 or 1,415 flops each. Repair added inverter pairs on some
hops, so a chain inverts once for each of its flops, and the parity is that
of its length.
