Outline from the first full synthesis (P1)
==========================================

The first synthesis of the whole design gave 40,542 cells (11,314 of them
flops) and 26,010 um2 with the eight macros, which take 19,902 um2. So the
standard cells take 6,108 um2, close to the plan's estimate of 6,000 um2.

* At 54% starting utilization the core needs 26,010 / 0.54 = 48,167 um2.
* The core stays 945 rows (255.15 um) tall, enough for three 84 um macros
  and the two 1.2 um gaps between them.
* The width is 48,167 / 255.15 = 188.78 um, rounded to 3,496 sites of
  0.054 um, or 188.784 um.
* The core is 188.784 x 255.15 um (48,168 um2, 54.0%), with height over
  width 1.352. The die adds 2.16 um on each side: 193.104 x 259.47 um.

The floorplan check reads the synthesized netlist and the LEF sizes and
finds 54.6%, since the LEF outlines of a few cells are larger than the
areas that synthesis reports. A later netlist of 26,016 um2 (40,554 cells)
also gave 54.6% in that check.

P1 placed with a worst slack of -16.1 ps (TNS -422 ps) at 57.3% utilization,
at a placement density of 0.55 and before the clock tree. All eight chains
held 1,414 or 1,415 flops, and the floorplan check passed on the global
placement.
