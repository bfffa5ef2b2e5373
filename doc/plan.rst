Kingsnake-HBE plan
==================

Kingsnake-HBE is hardened as one flat ASAP7 macro, ``kingsnake_hbe``. It
takes the focus-measure stream of one vertical stripe (at most 2,000 columns,
aprons included) on lane 0, marks halo pixels, smooths the focus index with a
domain-transform filter guided by luma, and sends one normalized result per
pixel south. Lanes 1 to 3 pass through to the east neighbour, which is another
copy of the same block. Four copies abut west to east on the chip.

This build has two smoother iterations (``ITERATIONS`` = K = 2) and eight SRAM
macros. It runs on one clock, ``clk``, with a period of 888 ps at the slow
corner (SS, 0.63 V, 100 C), which is the 1.125 GHz target rounded down to a
whole picosecond. The behaviour at the ports is set by the Kingsnake-HBE
interface specification, and where the two documents differ, the interface
specification holds.

Data flow
---------

The whole block moves in lock-step on steps. A step is one pixel column of
progress for every pass of every frame in flight. Steps are at least two
cycles apart, so every recursion loop in the smoother has two cycles. At input
row r the units work on the following rows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Row
     - Direction
   * - Row-store writer, gradient, raw halo flag
     - r
     - west to east
   * - Row dilation, dilated flag
     - r-2
     - west to east
   * - Iteration 1, first pass
     - r-2
     - west to east
   * - Iteration k, second pass and vertical pass
     - r-2-k
     - east to west for odd k, west to east for even k
   * - Iteration k > 1, first pass
     - r-1-k
     - that of iteration k-1's output
   * - Normalizer and result port
     - r-2-K
     - that of iteration K's output

With K = 2 the results of a row leave west to east. Every result carries its
column number, so an odd K (east to west) needs no change at the result port.

* The lane port registers lanes 1 to 3 twice, without reset, and sends them
  east as lanes 0 to 2. East lane 3 is driven low. Lane 0 passes through two
  reset registers (capture, then decode). The first of them is also the
  lookahead that tells the sequencer whether a word reaches the decoder in the
  next cycle.
* The gradient unit forms ``dl``, ``di`` and the 6-bit code ``g`` of each
  pixel of row r, reading row r-1 from the row store for the vertical
  differences.
* The halo detector sets the raw flag, dilates it over five columns in flops
  (two steps behind the front) and over five rows through ``u_flags``. The
  dilated flag of pixel (r-2, c-2) is known when input pixel (r, c) arrives.
* Each smoother iteration runs three passes on the two 16-bit channels (w, q).
  Iteration 1 reads its input from the row store, and iteration k > 1 takes
  the output stream of iteration k-1 with the 7-bit code of each pixel
  carried along.
* The normalizer divides w by q and passes the result, the dilated flag and
  the column number to the registered result port.

The formulas, rounding and frame-edge rules are those of the interface
specification (section Arithmetic). The coefficient belongs to the link that a
step crosses, in every iteration and pass.

Hierarchy
~~~~~~~~~

The flow finds macros and regions by these instance names.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_lane_port``
     - ``hbe_lane_port``
     - lane registers, pass-through, lane-0 capture and decode registers
   * - ``u_config``
     - ``hbe_config``
     - shadow and active registers, coefficient table, ``res_error``
   * - ``u_sequencer``
     - ``hbe_sequencer``
     - lane-0 decode, protocol errors, frames in flight, steps, drain
   * - ``u_row_store``
     - ``hbe_row_store``
     - ``u_row_a``, ``u_row_b``, the row writer and its two readers
   * - ``u_gradient``
     - ``hbe_gradient``
     - luma and index gradients, code ``g``
   * - ``u_detector``
     - ``hbe_halo_detector``
     - raw flag, column and row dilation, ``u_flags``
   * - ``u_smoother``
     - ``hbe_smoother``
     - ``u_row_codes``, ``g_iteration[k].u_iteration`` (k = 0 for iteration 1)
   * - ``g_iteration[k].u_iteration``
     - ``hbe_iteration``
     - the three passes, ``u_forward``, ``u_vertical``
   * - ``u_normalizer``
     - ``hbe_normalizer``
     - pipelined divider, fixed latency
   * - ``u_result_port``
     - ``hbe_result_port``
     - registered ``res_*`` outputs

Every SRAM sits behind ``hbe_sram_256x256`` or ``hbe_sram_256x32``, whose
macro instance is ``u_macro``. Clock gates are ``hbe_clock_gate`` (cell
instance ``u_icg``).

Steps and frames
----------------

The sequencer issues a one-cycle step pulse of one of two kinds.

* A pixel step, when a pixel word is accepted into the frame that is receiving
  pixels.
* An internal step, when no frame is receiving pixels, at least one frame is
  in flight, no step was issued in the previous cycle, and neither the word at
  the decode register nor the word in the lookahead register is a pixel.

Internal steps are never issued while a frame is receiving, so a gap in the
lane-0 stream inside a frame stops every unit. Every register that holds
per-pixel state loads only on a step, or belongs to a fixed pipeline of at
most two cycles between two steps. The design has no multicycle paths.

The lookahead matters because lane 0 promises only that two words are at
least two cycles apart. Without it, an internal step could fall in the cycle
before a pixel, and that pixel would arrive one cycle after a step, which the
two-cycle recursion loops cannot take. With the lookahead, an internal step at
cycle t guarantees that no pixel reaches the decoder at t+1.

Frames in flight
~~~~~~~~~~~~~~~~

At most two frames are in flight. The sequencer keeps a front (row, column)
for each, advanced on every step. For the receiving frame the front is the
pixel position. After the frame's last pixel the front runs on into virtual
rows H, H+1 and so on, which carry no pixels.

* The older frame's drain lasts about K+2 rows of steps plus the pipeline tail
  of the smoother and normalizer (a few steps). HEIGHT is at least 8 rows, so
  the older frame has left flight before the newer one sends its last pixel,
  and a third frame is never needed.
* A frame leaves flight when its last result is on the result port
  (``result_last``). The sequencer frees it no later than the next cycle.
* A frame that starts before the block is idle keeps the active register set,
  so one active set serves both frames in flight.

Each real input row gets a continuous row number that runs on across frames
with no gap. Virtual rows get none. Row-store parity is this number mod 2,
the ``u_flags`` field is the number mod 4, and the ``u_row_codes`` field is
the number mod (K+1). A counter mod 12 covers every K from 1 to 3, because
2, 4 and every K+1 divide 12.

Schedule
--------

Each stage works at a fixed row lag behind a front. At any lag at most one
frame has a real row, so each stage serves one frame at a time.

.. list-table::
   :header-rows: 1

   * - Row lag
     - Stage
     - Column position
   * - 0
     - row-store write, gradient, raw flag
     - the front's column c
   * - 0
     - column dilation, ``u_flags`` write
     - c-2, wrapping into the first two steps of the next row
   * - 2
     - row dilation, iteration 1 first pass, ``u_row_codes`` write
     - c-2
   * - 2+k
     - iteration k second and vertical passes
     - starts exactly W steps after the first pass of the same row started
   * - 1+k (k > 1)
     - iteration k first pass
     - follows iteration k-1's output stream
   * - 2+K
     - normalizer, result port
     - follows iteration K's output stream

The second pass of a row needs no token from the front end. A countdown kept
in each iteration starts it W steps after its first pass began.

Drain
~~~~~

After the last pixel of the newest frame the sequencer issues internal steps
until that frame's last result has been sent. Internal steps take only idle
lane-0 cycles, and the rule above keeps them at least two cycles apart. A new
frame may start at any point of the drain, and its pixel steps then drive the
rest of the older frame.

When a frame starts part-way through a drain row, the draining frame still
reads ``u_flags``, ``u_row_codes`` and the row store at its own position while
the new frame writes at its own. We handle this with three rules.

* Every reader and writer of a shared macro is its own stream with its own
  position and frame.
* Virtual rows never write the row store, ``u_flags`` or ``u_row_codes``.
  They only read.
* The older frame's streams on a macro are always ahead of the newer frame's.
  If the new frame starts d steps into a drain row, the old reader of a macro
  sits d columns ahead of the new writer until the old reader moves on to the
  other parity or field.

Memories
--------

Every macro is single-port with one access a cycle. A row of 2,000 columns
fills 250 words of 8 columns, and column c sits in word c/8, lane c mod 8. The
wrapper registers the read data beside the macro, so a read is used two cycles
after its address. Clients drive enable, write, address and write data from
flops with at most one mux level in between, because the macro needs its input
setup and hold close to the macro.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Field per column
     - Accesses per 8 steps
   * - ``u_row_store.u_row_a``, ``u_row_b``
     - 256x256
     - {luma 10, index 8, confidence 8, g 6}, luma on top, lane l at bits
       32l+31 to 32l
     - one read of row r-2 for iteration 1 (one word ahead) and one write of
       row r into the same macro (one word behind), one read of row r-1 for
       the gradient from the other macro
   * - ``u_detector.u_flags``
     - 256x32
     - 4 fields of column-dilated flags, bit 4l+f, f = row mod 4
     - one read-modify-write, whose read also feeds the row dilation
   * - ``u_smoother.u_row_codes``
     - 256x256
     - K+1 codes {flag, g} of 7 bits, field f = row mod (K+1) at bits
       7(l(K+1)+f)+6 to 7(l(K+1)+f)
     - one read-modify-write by iteration 1's first pass, one read by each
       iteration's second pass in its own direction
   * - ``g_iteration[k].u_iteration.u_forward``
     - 256x256
     - first-pass result {w 16, q 16}, w on top
     - one write, one read
   * - ``g_iteration[k].u_iteration.u_vertical``
     - 256x256
     - vertical state {w 16, q 16} of each column
     - one read-modify-write in the second pass's direction

The row store keeps rows r-1 and r-2 whole, and of older rows only the 7-bit
code that the later passes still need. Space in the macro of row r-2 frees
once its slowest reader, iteration 1's first pass, has read a word. A code
field of row y is written at lag 2 and last read at lag 2+K. It is overwritten
by row y+K+1, which reaches lag 2 when row y is at lag 3+K, one row after the
last read.

The forward buffer walks its slots upward and downward on alternate rows. The
second pass of row y reads, at its step j, the slot that the first pass of row
y+1 writes at the same step, so one macro per iteration holds a row. Reads are
issued one word ahead and writes one word behind.

The macros have no write mask. Writers collect a whole word in flops and
write it once. A row's last word may be partial, and it is written when the
row ends.

Port load and ordering
~~~~~~~~~~~~~~~~~~~~~~

At full rate 8 steps take 16 cycles. The busiest macro is ``u_row_codes``
with 4 accesses (2 for the read-modify-write and one read for each of the two
second passes), and ``u_flags`` reaches 3 while a draining frame reads at its
own position. Every other macro needs 1 or 2. Each client asks at most once
per 8 steps and fetches one word ahead, so the fixed-priority arbiter in front
of each wrapper can delay a grant by a few cycles without effect.

Where two clients meet on one word, a read always comes first. Readers run at
least one word ahead of the writer of the same word, a read-modify-write holds
its word in its own register between the read and the write, and every macro
has exactly one writer. The order among reads is free, because reads do not
change the macro.

Configuration, errors and reset
-------------------------------

Configuration words from lane 0 write the shadow set in ``u_config``. The
shadow set is copied to the active set when a frame starts while the block is
idle. Protocol errors set the sticky ``res_error``, and each has the outcome
given in the interface specification (section Protocol errors).

``rst_n`` is synchronous and active low. It reaches the lane-0 registers, the
sequencer, the configuration registers, every pass and the result port. It
does not reach the lane pass-through, so a reset of one instance never touches
its neighbours' traffic. SRAM contents are not cleared, and the row counters
say which words are valid.

The minimum reset length is 8 cycles. After power-up, the eastmost instance's
lane 0 is fed through the six unreset pass-through registers of the three
instances west of it, and each of them may hold a random valid word. Six
cycles flush those into its lane-0 input while it is still in reset, and the
8 cycles also cover its own capture and decode registers. The interface
specification asks for lane 0 of the westmost instance to be idle during the
reset, and the integration notes say what this means for the other lanes.

Clocking and modes
------------------

There is one clock, ``clk``, with its pin at the middle of the south edge.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Period
     - Use
   * - ``func``
     - 0
     - 0
     - 888 ps
     - normal operation
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - scan shift, every SRAM enable held low

* Uncertainty is 27 ps for setup and 8 ps for hold in both modes. Cells and
  nets carry a 5% early and late derate, and the SRAMs 10%, because their
  Liberty view is typical only.
* The sign-off SDC of each mode holds ``scan_en`` and ``test_mode`` by case
  analysis. The SDC that the flow repairs with leaves them free. An ICG whose
  test enable is held at 1 passes no clock edge in the timer, so the shift
  paths through gated registers would otherwise get no hold repair.
* Clock gates (``hbe_clock_gate``, test enable on ``scan_en``) sit on the
  SRAM read registers and on the client word registers, which load once every
  8 steps. Small registers are not gated.
* Insertion delay is at most 350 ps and skew at most 80 ps to every sink, the
  SRAM clock pins and gated registers included, at every corner. The project's
  own clock report checks both.
* The tree is estimated and routed on M5 and above. The SRAM clock pins hang
  on the register tree, not on a separate macro tree, so that each SRAM is
  clocked close to the flops that launch its inputs.
* Eight scan chains of about equal length (about 750 flops each at 6,000
  flops) are stitched west to east by location after the first global
  placement. ``scan_in[i]`` enters west and ``scan_out[i]`` leaves east at the
  matching offset.

Floorplan
---------

The outline below is the estimate of the plan and will be replaced by the
figure from the first synthesis.

Outline
~~~~~~~

* The 256x256 macro is 33.25 x 84.00 um (2,793 um2), and the 256x32 is 8.36 x
  42.00 um (351 um2). Seven of the first and one of the second take
  19,902 um2.
* Standard cells are estimated at 6,000 um2 after synthesis.
* At 54% starting utilization the core is (19,902 + 6,000) / 0.54 =
  47,967 um2.
* Each macro column stacks three 84 um macros, so the core must be at least
  252 um tall. We take 255 um, and the width is 47,967 / 255 = 188 um.
* The core is 188 x 255 um, with an aspect ratio of 1.36 inside the required
  1.2 to 1.5.

The height stays at 255 um while the cells take between 3,500 and 9,400 um2.
Below that range the aspect ratio would pass 1.5, and above it the ratio would
fall under 1.2 and the outline must grow taller than the macro columns need.
Each further 1,000 um2 of cells widens the core by about 7.3 um. The die adds
the flow's core margin on each side.

Macro columns and spine
~~~~~~~~~~~~~~~~~~~~~~~

The fakeram signal pins all lie on one long edge on M4, and the macros block
M1 to M4 over their whole area.

* The west column holds ``u_row_a``, ``u_row_b`` and ``u_row_codes``, north
  to south, flush with the west core edge and mirrored so that the pins face
  east.
* The east column holds iteration 1's ``u_forward`` and ``u_vertical``, then
  iteration 2's ``u_forward``, flush with the east core edge with the pins
  facing west.
* The spine between the columns is 188 - 2 x 33.25 = 121.5 um wide. The lane
  port and halo detector sit at its west side, iteration 1 in the middle,
  iteration 2 and the normalizer in the south near the result pins.
* Iteration 2's ``u_vertical`` and ``u_flags`` stand inside the spine beside
  the logic that uses them, with a channel on their pin side.

::

                 north: scan_en, test_mode
      +------------+------------------------+------------+
      | u_row_a    | u_flags    detector    | it 1       |
      |            |                        | u_forward  |
      +------------+                        +------------+
  W   | u_row_b    |=== lane pins, M6 ======| it 1       |   E
      |            | lane port   iteration 1| u_vertical |
      +------------+                        +------------+
      | u_row_codes| it 2        iteration 2| it 2       |
      |            | u_vertical  normalizer | u_forward  |
      +------------+------------------------+------------+
                 south: rst_n, clk (middle), res_*

Each 256x256 macro needs a strip of spine along its pin edge for its wrapper's
read register, the clients' word registers and the hold buffers of its 266
inputs. With about 520 scan flops (0.365 um2 each) and five hold buffers an
input (0.058 um2 each), that is about 270 um2 of cells, or about 450 um2 at
60% local density. Along the 84 um pin edge this is a strip about 6 um wide.
The floorplan holds an 8 um strip at 60% placement density in front of every
macro's pins, and leaves a 20 um channel between the west column and the
two macros inside the spine for the west column's registers and buffers.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Placement
   * - west
     - ``lane_in_data``, ``lane_in_valid``, ``scan_in``
     - 140
     - M6
     - band centred at mid-height, every third track
   * - east
     - ``lane_out_data``, ``lane_out_valid``, ``scan_out``
     - 140
     - M6
     - each at the offset of its west partner
   * - south
     - ``clk``
     - 1
     - M5
     - middle of the edge
   * - south
     - ``rst_n``, ``res_*``
     - 32
     - M5
     - beside ``clk``
   * - north
     - ``scan_en``, ``test_mode``
     - 2
     - M5
     - middle of the edge

The partners are ``lane_out_data[i]`` with ``lane_in_data[i]``,
``lane_out_valid[k]`` with ``lane_in_valid[k]`` and ``scan_out[i]`` with
``scan_in[i]``, 132 lane pairs and 8 scan pairs in all. The hand-off pin
check compares every pair.

Lane crossing on M6
~~~~~~~~~~~~~~~~~~~

The macro columns cover 252 of the 255 um of each side edge, so the lanes
must cross them above M4. M5 runs vertically, and M6 is the lowest free
horizontal layer. Its 0.064 um pitch gives 1,312 tracks per 84 um macro
height. The 140 signals of each edge take every third track (0.192 um) of a
band about 27 um tall, which is 11% of the tracks over one macro. The capture
registers sit at the west side of the spine and the launch registers at its
east side, so a lane crosses each column once on M6 and the spine once. The
grid's M6 straps and the cuts that reach M6 are left out of the pin band, so
its tracks stay free for the lanes.

Power grid
~~~~~~~~~~

Signals use M1 to M7. The main grid is a mesh on M8 and M9, and the block's
supply pins are its M9 straps. The standard-cell rails on M1 and M2 join a
sparse mesh on M5 to M7, which joins the main mesh. Each SRAM has its power
on horizontal M4 stripes across its full width, and the vertical M5 straps
cross them over the macro.

Budgets and margins
-------------------

There is one level, so flat timing is the block's own timing, and the
sign-off timing run sees every path. Figures in this section are estimates
from the kit's Liberty and LEF data unless a run is named.

Lane ports
~~~~~~~~~~

The neighbour on each lane edge is this same block. What one instance leaves
outside its pins is what the next one needs inside. We constrain the lanes
with 505 ps of input and output delay (888 - 27 - 356), which the
specification's 356 ps minimum allows. Each instance then keeps its own part
of a lane path within 356 ps.

* The path from a west pin to its capture register, setup included, gets
  888 - 27 - 505 = 356 ps.
* The path from a launch register's clock to its east pin gets the same
  356 ps.
* Between two abutted instances the path takes 356 + 356 + 27 = 739 ps, which
  leaves 149 ps of the 888 ps cycle for the clock offset between them.

The port delays count from the mean clock arrival at the block's registers
(the reference pin that sign-off's helper gives once the tree is built), not
from the clock pin. Counted from the pin, the output delay would share the
cycle with up to 350 ps of insertion delay, and the launch side would keep
888 - 27 - 505 - 350 = 6 ps. The flow sources the SDC again after the tree is
built so that repair sees the real reference.

The lanes carry no logic between pin and register. The input side is a buffer
and about 35 um of M6, and the output side a clock-to-output of about 100 ps
at SS plus a buffer, so both should sit well inside 356 ps.

Result port and reset
~~~~~~~~~~~~~~~~~~~~~

``res_*`` and ``rst_n`` have 445 ps outside, which leaves 888 - 27 - 445 =
416 ps inside. The results leave straight from registers in the south of the
spine. ``rst_n`` fans out to the synchronous reset of several thousand flops
across the core and is the longest input path. Its 416 ps must hold a buffer
tree of about five stages and the wire across the core, which the first timed
placement will show.

Recursion loop
~~~~~~~~~~~~~~

Each pass step computes ``y = x + ((a x (p - x) + 512) >> 10)`` with p the
previous output, so the loop runs from y back to y in two register stages.

* The first stage forms the 17-bit difference p - x and the 17 x 10
  product.
* The second stage adds the rounding constant and x.

At SS a flop's clock-to-output is about 90 to 110 ps and its setup about
20 to 30 ps. Each stage has 888 - 110 - 30 - 27 = 721 ps of logic, and the
loop 1,442 ps in all. Neither stage can borrow from the other. A radix-4
multiplier of this size with its final carry-propagate add, after a 17-bit
subtract, comes to about 500 ps at SS, and the two adds of stage 2 to about
250 ps. The coefficient is looked up one step ahead and registered, so the
64-entry table mux stays out of the loop. These delays are estimates that the
first synthesis will replace.

SRAM read and write
~~~~~~~~~~~~~~~~~~~

* The macro's read clock-to-output is 218 ps, or 240 ps with the 10% derate.
  The wrapper's read register beside the macro captures it with
  888 - 240 - 30 - 27 = 591 ps to spare for wire and clock offset.
* Setup and hold at the macro inputs are 50 ps each, 55 ps derated.
* Hold at the fast corner needs 55 + 8 = 63 ps from the launching flop's
  clock. A flop beside the macro gives about 33 to 40 ps of clock-to-output,
  so 25 to 60 ps must be added, the upper figure where the SRAM clock arrives
  up to 30 ps after the launching flop. At about 12 ps each, that is 2 to 5
  hold buffers an input.
* The eight macros have 7 x 266 + 42 = 1,904 inputs, so we expect 3,800 to
  9,500 hold buffers. At SS five buffers add about 175 ps to an input path
  that has about 670 ps to spare without them.

Clock insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The farthest sinks are the clock pins of the two northern corner macros. Each
sits at the top of the macro's pin edge, about 61 um across and 255 um up from
the clock pin, so about 315 um of Manhattan wire.

* On M5 (19.3 ohm/um, 0.172 fF/um) the Elmore delay of 315 um of unbuffered
  wire is 0.5 x 6.08 kohm x 54 fF = 165 ps. With the platform's default clock
  wire (51.4 ohm/um, 0.145 fF/um) it is 369 ps, so the tree is estimated and
  routed on M5 and above.
* Split by repeaters into four segments, the M5 wire adds about 40 ps.
* About 6,000 flops in leaf clusters of 20 to 30, plus the clock gates, need
  about eight buffer stages from the pin to a sink. An LVT BUFx12f at SS with
  20 to 46 fF of load takes 30 to 40 ps, which gives 240 to 320 ps.
* The total is about 280 to 360 ps against 350 ps. The 5% late derate adds up
  to 18 ps at SS.

The cap is met only with LVT clock buffers, the M5 estimate and no long
detour, so insertion delay is the tightest of the clock targets. Skew within
80 ps follows from balancing the gated and free branches and from hanging the
SRAM clock pins on the register tree. Sign-off also holds the clock-pin slew
to 60 ps at the typical corner. The clock tree run gives the real figures.

Static IR drop
~~~~~~~~~~~~~~

Sign-off computes power and drop at the typical corner by default, which for
ASAP7 is TT at 0.7 V. The limit there is 2% of 0.7 V, or 14 mV per rail. The
requirement's slow corner is 0.63 V, where 2% is 12.6 mV.

* The macros draw 7 x 3 mW + 1 mW = 22 mW, or 31.4 mA at 0.7 V.
* For the macros alone, the grid's effective resistance from the M9 pins to
  the macros' M4 stripes must stay below 14 mV / 31.4 mA = 0.45 ohm, and lower
  in proportion once the cells' power from the workload run is added.
* The percentage drop is P x R / V squared. Cell switching power scales with
  V squared, so its share of the percentage is the same at 0.63 V. The
  macros' fixed 22 mW gives 1.23 times the percentage at 0.63 V. We aim for
  1.6% at TT so that the macro share also holds 2% at the slow supply.

The figure comes from sign-off's ir check on the routed block.

Cells, threshold voltage and macro count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Synthesis is expected to give 25,000 to 40,000 cells at K = 2, with about
  6,000 flops, most of them in SRAM word registers and the two copies of the
  coefficient table (2 x 64 x 10 = 1,280). Hold buffers, the clock tree and
  repair bring the placed count towards 50,000.
* Scan flops alone take about 6,000 x 0.365 = 2,200 um2 of the 6,000 um2
  estimate.
* SLVT cells must stay at or below 28% of all cells, which is 14,000 at
  50,000 placed cells. LVT is unrestricted. The project's own script counts
  the share on every netlist.
* The macro count is 3 + 1 + 2K, which is 8 at K = 2. An iteration count of 1
  or 3 would give 6 or 10 macros and a new floorplan.

Throughput
~~~~~~~~~~

Lane 0 brings at most one word every two cycles, and every accepted pixel is
exactly one step. No unit stalls, because the lanes have no back-pressure, the
drain uses only idle lane-0 cycles, and a new frame needs no gap. Each step
gives at most one result. Frames sent back to back at full rate therefore give
one result every two cycles in steady state, which is 2.0 cycles a pixel. The
workload run of the testbench measures the figure.

Figures that wait for a run
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate here
     - Replaced by
   * - standard-cell area and count
     - 6,000 um2, 25,000 to 40,000 cells
     - first synthesis
   * - core outline
     - 188 x 255 um
     - first synthesis, then frozen with the RTL
   * - hold buffers
     - 3,800 to 9,500
     - hold repair after the clock tree
   * - insertion delay and skew
     - 280 to 360 ps, 80 ps target
     - clock tree run and the clock report at every corner
   * - lane, result and reset paths
     - within 356 and 416 ps
     - sign-off timing in func mode at every corner
   * - static IR drop
     - below 0.45 ohm effective for the macros alone
     - sign-off ir on the routed block
   * - SLVT share
     - at most 28%
     - the SLVT count on the final netlist
   * - cycles a pixel
     - 2.0
     - the testbench workload run
