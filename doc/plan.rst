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

Measured figures in this plan come from the first whole sign-off
(``make signoff``) unless another run is named. The second whole sign-off,
which wrote ``runs/signoff.csv``, ran on the same layout and gave the same
figures. The earlier runs are recorded in the layout runs and the synthesis
record.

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
* The halo detector sets the raw flag and dilates it over five columns in
  flops. The column-dilated flag of a pixel is ready four steps after the
  pixel, and it is written to ``u_flags``.
* The row store's stream reader delivers index, confidence and ``g`` of row
  r-2. The detector's stream stage dilates over five rows (four rows from
  ``u_flags`` and the live column flag of row r), forms w and q, and hands
  each pixel to the smoother. Stream slot (R, C) reaches the smoother at
  step(R, C) + 2W + 5, where step(R, C) is the step of input pixel (R, C).
* Each smoother iteration runs three passes on the two 16-bit channels (w, q).
  Iteration 1 takes the stream of the detector, and iteration k > 1 takes the
  output stream of iteration k-1 with the 7-bit code of each pixel carried
  along.
* The normalizer divides w by q in a restoring divider of two quotient bits a
  stage, with a fixed latency of 6 cycles. The registered result port adds one
  more cycle.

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
     - lane-0 decode, protocol errors, frames in flight, steps, drain, and the
       stage positions (``hbe_sequencer_position``)
   * - ``u_row_store``
     - ``hbe_row_store``
     - ``u_row_a``, ``u_row_b``, the row writer and its two readers
       (``hbe_row_store_reader``)
   * - ``u_gradient``
     - ``hbe_gradient``
     - luma and index gradients, code ``g``
   * - ``u_detector``
     - ``hbe_halo_detector``
     - raw flag, column and row dilation, ``u_flags``, the dilation reader
       (``hbe_detector_reader``), the stream stage
   * - ``u_smoother``
     - ``hbe_smoother``
     - ``u_row_codes`` and its writer, ``g_iteration[k].u_iteration``
       (k = 0 for iteration 1)
   * - ``g_iteration[k].u_iteration``
     - ``hbe_iteration``
     - the three passes, ``u_forward`` with its buffer
       (``hbe_iteration_forward``), ``u_vertical``, the code reader
       (``hbe_smoother_code_reader``)
   * - ``u_normalizer``
     - ``hbe_normalizer``
     - pipelined divider, fixed latency
   * - ``u_result_port``
     - ``hbe_result_port``
     - registered ``res_*`` outputs

Every SRAM sits behind ``hbe_sram_256x256`` or ``hbe_sram_256x32``, whose
macro instance is ``u_macro``, and each wrapper has a fixed-priority
``hbe_port_arbiter`` in front of it. Clock gates are ``hbe_clock_gate`` (cell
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
per-pixel state loads on a step or at a fixed number of cycles after one. The
design has no multicycle paths.

The lookahead matters because lane 0 promises only that two words are at
least two cycles apart. Without it, an internal step could fall in the cycle
before a pixel, and that pixel would arrive one cycle after a step, which the
two-cycle recursion loops cannot take. With the lookahead, an internal step at
cycle t guarantees that no pixel reaches the decoder at t+1.

Stages inside an iteration
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each iteration delays its input step by one cycle per stage and runs every
stage at a fixed cycle after that step.

.. list-table::
   :header-rows: 1

   * - Cycle after the step
     - Stage
   * - +1, +2
     - first pass, recursion stages 1 and 2
   * - +3, +4
     - second pass, recursion stages 1 and 2
   * - +5, +6
     - vertical pass, recursion stages 1 and 2
   * - +7
     - step of the next iteration, or the normalizer input after iteration K

A horizontal recursion closes from its stage 2 of one step to its stage 1 of
the next. Steps are at least two cycles apart, so stage 2 always loads at least
one cycle before the next stage 1, and the loop keeps its two cycles whatever
the step rate.

Frames in flight
~~~~~~~~~~~~~~~~

At most two frames are in flight. The sequencer keeps a front (row, column)
for each, advanced on every step. For the receiving frame the front is the
pixel position. After the frame's last pixel the front runs on into virtual
rows H, H+1 and so on, which carry no pixels.

* The older frame's drain lasts about K+2 rows of steps plus the pipeline tail
  of the front end, the iterations and the normalizer. HEIGHT is at least 8
  rows, so the older frame has left flight before the newer one sends its
  last pixel, and a third frame is never needed.
* A frame leaves flight when its last result is on the result port
  (``result_last``). The sequencer frees it no later than the next cycle.
* A frame that starts before the block is idle keeps the active register set,
  so one active set serves both frames in flight.

Each real input row gets a continuous row number that runs on across frames
with no gap. Virtual rows get none. The sequencer counts it mod 12, which
covers every K from 1 to 3, because 2, 4 and every K+1 divide 12. Row-store
parity is this number mod 2 and the ``u_flags`` field is the number mod 4.
The smoother keeps its own field counter mod (K+1), advanced at the end of
every real row of its input stream.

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
     - four steps behind the pixel, wrapping into the first steps of the next
       row
   * - 2
     - row dilation, stream stage, iteration 1 first pass, ``u_row_codes``
       write
     - slot (R, C) at step(R, C) + 2W + 5
   * - 2+k
     - iteration k second and vertical passes
     - starts exactly W steps after the first pass of the same row started
   * - 1+k (k > 1)
     - iteration k first pass
     - follows iteration k-1's output stream, 7 cycles behind it
   * - 2+K
     - normalizer, result port
     - follows iteration K's output stream

The second pass of a row needs no token from the front end. It starts at the
step after the first pass took the row's last pixel.

The row-store readers and the dilation reader of ``u_flags`` request each word
six steps before their consumer needs its first column. Each has a buffer of
16 lanes, which holds six columns of read-ahead and one 8-column word in
flight.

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

Every macro is single-port with one access a cycle. The wrapper registers the
read data beside the macro, so a read is used two cycles after its address.
Clients drive enable, write, address and write data from flops with at most
one mux level in between, because the macro needs its input setup and hold
close to the macro. The macros have no write mask, so writers collect a whole
word in flops and write it once.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Word
     - Accesses
   * - ``u_row_store.u_row_a``, ``u_row_b``
     - 256x256
     - 8 columns of {luma 10, index 8, confidence 8, g 6}, luma on top, column
       c in word c/8 at bits 32l+31 to 32l, l = c mod 8
     - per 8 steps, one write of row r and one read of row r-2 in the same
       macro, and one read of row r-1 in the other
   * - ``u_detector.u_flags``
     - 256x32
     - 8 columns of 4 fields of column-dilated flags, bit 4l+f, f = row mod 4
     - per 8 steps, the writer's read and write of its own field, and one read
       by the row dilation
   * - ``u_smoother.u_row_codes``
     - 256x256
     - 32 codes {flag, g} of 7 bits on bits 223 to 0, address {field, word}
       with 64 words a field, field = row mod (K+1)
     - per 32 steps, one write and one read by each second pass, about K+1
       in all
   * - ``g_iteration[k].u_iteration.u_forward``
     - 256x256
     - 8 slots of first-pass results {w 16, q 16}, w on top
     - per row, (words - 1) writes and (words - 2) reads
   * - ``g_iteration[k].u_iteration.u_vertical``
     - 256x256
     - 8 columns of vertical state {w 16, q 16}
     - per word, one write and one read

Row store
~~~~~~~~~

A row of 2,000 columns fills 250 words. The row store keeps rows r-1 and r-2
whole, and the smoother keeps of older rows only the 7-bit code that the later
passes still need. Space in the macro of row r-2 frees once its reader has
read a word. The writer copies each complete word out of its collecting lanes
at the next step, so the write can wait for its grant while the next word
fills. A short last word only takes its own columns.

The writer is the first client of each row macro's arbiter. A one-column last
word finishes one step after the word before it, so that word's write must be
granted in the cycle after its request.

Flag macro
~~~~~~~~~~

``u_flags`` has three clients, in priority order: the writer's write, the
writer's read, and the read of the row dilation. The writer reads a word at
its first column, replaces the field of its own row once the word is complete,
and writes it back. The row dilation of stream row R reads the fields of rows
R-2 to R+1, masked to the frame, and adds the live column flag of row R+2.

Row codes
~~~~~~~~~

``u_row_codes`` has no read-modify-write. Each row field owns 64 words, so a
write never has to keep codes of other rows. Column c sits at slot
c + (16 - floor((W mod 32) / 2)), which centres the row in its words and
leaves at least 16 codes in the first and last word of every row. A reader
then always has at least 16 steps to fetch its next word. A row of W columns
takes floor(W / 32) + 1 words, 63 at 2,000 columns.

A code field of row y is written at lag 2 and last read at lag 2+K. It is
overwritten by row y+K+1, which reaches lag 2 when row y is at lag 3+K, one
row after the last read. Iteration 1's second pass starts at the end of the
row that the writer has just finished, so it takes the row's last word from
the writer's collecting register instead of the macro. It copies the whole
register at the turn, in one step, because the next row's first codes land in
the same register positions whenever W mod 32 is not 0.

Forward buffer
~~~~~~~~~~~~~~

The first pass walks its slots upward and downward on alternate rows. The
second pass of row y reads, at its step j, the slot that the first pass of row
y+1 writes at the same step, so one macro per iteration holds a row. The
first pass fills two collecting registers, chosen by word parity. At the turn
of a row the second pass reads the row's last two words straight from those
registers, and the row's last word is never written. A row of ``words`` words
thus takes (words - 1) writes and (words - 2) reads, and the reads that go to
the macro are issued one word ahead.

The walk direction toggles at every row end of the iteration's input and is
never restarted at a frame start. With an odd HEIGHT and frames back to back,
a restart would let a frame's last row and the next frame's first row walk
the same way, and the new row would overwrite a collecting register before
the second pass had read it. At the turn the second pass reads each register
lane in the same step in which the next row's first pass replaces it, so the
lane is loaded only after the read.

Vertical state
~~~~~~~~~~~~~~

Column c sits at slot c + (4 - floor((W mod 8) / 2)), so no word at a row end
holds fewer than 4 columns. The vertical pass works on two held words in
place. When a held word is finished it is written back, and the same register
is refilled with the word two ahead, wrapping into the next row, which uses
the same words. Each word thus takes one write and one read per row, and the
refill lands well before the pass enters that word.

Port load and ordering
~~~~~~~~~~~~~~~~~~~~~~

At full rate 8 steps take 16 cycles. The busiest macro is ``u_flags`` with 3
accesses per 8 steps. The row macro of row r and ``u_vertical`` take 2,
``u_forward`` at most 2, and ``u_row_codes`` about K+1 per 32 steps. Each
client asks at most once per word and fetches ahead, so the fixed-priority
arbiter can delay a grant by a few cycles without effect.

Where two clients meet on one word, a read always comes first. Readers run at
least one word ahead of the writer of the same word, the ``u_flags`` writer
holds its word in its own register between the read and the write, and every
macro has exactly one writer. Where a read would fall too close behind the
write of the same word (the last words of a row in ``u_forward`` and
``u_row_codes``), the reader takes the word from the writer's register. The
order among reads is free, because reads do not change the macro.

Configuration, errors and reset
-------------------------------

Configuration words from lane 0 write the shadow set in ``u_config``. The
shadow set is copied to the active set when a frame starts while the block is
idle. Protocol errors set the sticky ``res_error``, and each has the outcome
given in the interface specification (section Protocol errors).

``rst_n`` is synchronous and active low. It reaches the lane-0 registers, the
sequencer, the configuration registers, every pass, the SRAM wrappers and the
result port. It does not reach the lane pass-through, so a reset of one
instance never touches its neighbours' traffic. SRAM contents are not
cleared, and the row counters say which words are valid.

The lane port, the result port and the SRAM wrappers take ``rst_n`` directly.
Lane-0 words and ``res_valid`` are cut at the first edge that samples it low.
In every SRAM wrapper it gates the chip enable, the clock gate's enable and
the read-issued register within the same cycle, so no SRAM takes an edge or
an access in a cycle with ``rst_n`` low: eight SRAMs on the block and
``kingsnake_hbe_w512``, ten on ``kingsnake_hbe_i3``. The smoother and its
iterations pass the port's ``rst_n`` down to their wrappers as
``sram_rst_n``. The register banks take ``rst_n`` one cycle late. The
configuration registers, smoother and normalizer share one retiming flop at
the top, and each front-end unit retimes it locally. We retime because a
first synthesis of the front end missed the clock by 147 ps on the paths from
the reset port into the configuration registers. A lane-0 word presented in
the first cycle after reset reaches the decode register one cycle after its
capture, when the sequencer has already left its retimed reset. The port's
paths into the SRAM wrappers are single-cycle paths with no exception (Budgets
and margins, Result port and reset).

The minimum reset length is 8 cycles. The interface specification asks for
every west lane of the westmost instance to be idle for the whole reset, with
all four instances in reset together. A word on west lane k reaches lane 0 of
instance k through 2k unreset pass-through registers of the instances west of
it, and after power-up each of them may hold a random valid word. The eastmost
instance's lane 0 is fed through six such registers, and six idle cycles flush
them into its lane-0 input while it is still in reset. The 8 cycles also
cover its own capture and decode registers and the retimed reset. A valid word
sent on west lane k in the last 2k cycles of the reset would reach instance k
after it has left reset and be taken, which is why every west lane stays idle.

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
  analysis. These four case settings are the only timing exceptions. The SDC
  that the flow repairs with leaves them free. An ICG whose test enable is
  held at 1 passes no clock edge in the timer, so the shift paths through
  gated registers would otherwise get no hold repair.
* Clock gates (``hbe_clock_gate``, test enable on ``scan_en``) sit on the
  SRAM read registers, on the client word registers and on each lane of the
  collecting and held words. The final netlist of the first whole sign-off
  holds 121 of them. Small registers are not gated.
* Insertion delay is at most 350 ps and skew at most 80 ps to every sink, the
  SRAM clock pins and gated registers included, at every corner. The project's
  own clock report checks both.
* The tree is built from LVT buffers and routed on M5 and above. The SRAM
  clock pins are taken off the tree while it is built, and each then gets its
  own buffer fed from the input of the nearest register leaf buffer, so that
  each SRAM is clocked close to the flops that launch its inputs. With RVT
  buffers three SRAM clock pins in the north half missed 350 ps (clock tree
  record, P1).
* Eight scan chains are stitched west to east by location after global
  placement. ``scan_in[i]`` enters west and ``scan_out[i]`` leaves east at the
  matching offset. Each scan output has a BUFx4 of its own in front of the
  pin. The integration notes give the chain lengths of each released
  layout.

Floorplan
---------

Outline
~~~~~~~

The outline was derived from the first full synthesis (synthesis record, S1)
and is frozen with the RTL.

* The 256x256 macro is 33.25 x 84.00 um (2,793 um2), and the 256x32 is 8.36 x
  42.00 um (351 um2). Seven of the first and one of the second take
  19,902 um2.
* S1 gave 26,010 um2 with the macros, so the standard cells take 6,108 um2,
  close to the estimate of 6,000 um2 that this plan started from.
* At 54% starting utilization the core needs 26,010 / 0.54 = 48,167 um2.
* Each macro column stacks three 84 um macros with two gaps of 1.2 um, so the
  core must be at least 254.4 um tall. We take 945 rows, or 255.15 um.
* The width is 48,167 / 255.15 = 188.78 um, rounded to 3,496 sites of
  0.054 um, or 188.784 um.
* The core is 188.784 x 255.15 um (48,168 um2, 54.0%), with height over width
  1.352, inside the required 1.2 to 1.5. The die adds 2.16 um on each side and
  is 193.104 x 259.47 um.

The netlist of the first whole sign-off (40,732 cells, 26,021 um2) still
fills 54.0% of that core. Sign-off reports a core of 120.2 x 255.15 um, which
is the row region between the macro columns, because the macros lie outside
the rows. Its utilization figure of 92% is taken over that region and is not
the starting utilization.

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
* The macros of a column stand 1.2 um apart. A macro's first signal pin is
  48 nm above its bottom edge, and with abutted macros the router left four M4
  spacing faults against the obstruction of the macro below (first route
  record, R1).
* The spine between the columns is 188.784 - 2 x 33.25 = 122.3 um wide. The
  lane port and halo detector sit at its west side, iteration 1 in the middle,
  iteration 2 and the normalizer in the south near the result pins.
* Iteration 2's ``u_vertical`` (south) and ``u_flags`` (north) stand inside
  the spine, 20 um east of the west column with their pins facing east. The
  20 um channel holds the west column's word registers and hold buffers.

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

Each 256x256 macro needs room along its pin edge for its wrapper's read
register, the clients' word registers and the hold buffers of its 266 inputs.
With about 520 scan flops (0.365 um2 each) and five hold buffers an input
(0.058 um2 each), that is about 270 um2 of cells, or a strip about 6 um wide
at 60% local density along the 84 um edge. The first floorplan reserved an
8 um strip at 60% density, but the placer kept it nearly empty and the strips
cost wire and slack (pin-edge strip record, G1 and G2). The floorplan now
leaves the pin edges to the placer, at a placement density of 0.45.

Derivative at three iterations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``kingsnake_hbe_i3`` is the block at K = 3 under a top of its own
(``rtl/kingsnake_hbe_i3.sv``, instance ``u_hbe``), with ten macros. Its
outline comes from its own first synthesis (``make LEVEL=kingsnake_hbe_i3
synth``: 52,963 cells, 14,368 registers, 33,334.9 um2 with the macros) and is
frozen with this section.

* Nine 256x256 and one 256x32 take 9 x 2,793 + 351.12 = 25,488.1 um2, so the
  standard cells take 7,846.8 um2.
* At 54% starting utilization the core needs 33,334.9 / 0.54 = 61,731 um2.
  At height over width 1.2 to 1.5 that is 272.2 to 304.3 um tall.
* Three 84 um macros and two 1.2 um gaps need 254.4 um, and four would need
  339.6 um, so a column still holds three. The nine large macros take three
  columns.
* We take the low end of the aspect range, because the clock has to reach the
  north ends of the spines from the middle of the south edge. The core is 1,016
  rows (274.32 um) tall and 61,731 / 274.32 = 225.03 um wide, rounded to
  4,167 sites, or 225.018 um.
* The core is 225.018 x 274.32 um (61,727 um2, 54.0%), with height over width
  1.219. The die adds 2.16 um on each side and is 229.338 x 278.64 um
  (63,902.7 um2).

The floorplan check reads 54.6% from the LEF outlines of the synthesized
cells, as it does for the block.

The columns follow the data flow. The lanes and the front end stay in the
west, and each iteration takes one macro height, north to south, so the
result leaves from iteration 3 and the normalizer next to the south pins.

* The west column holds ``u_row_a``, ``u_row_b`` and ``u_row_codes``, north
  to south, flush with the west core edge with the pins facing east.
* The middle column holds the ``u_vertical`` macros of iterations 1, 2 and 3,
  north to south, with the pins facing east. It stands 44 um east of the west
  column.
* The east column holds the ``u_forward`` macros of iterations 1, 2 and 3,
  flush with the east core edge with the pins facing west.
* The west spine (44 um) holds the lane port, sequencer, configuration,
  gradient and halo detector in front of the row store. ``u_flags`` stands at
  its north edge, 20 um east of the west column, pins east. It leaves 15.6 um
  in front of its pins before the middle column.
* The east spine (81.27 um) holds the three iterations, each between its own
  two macros. It has about twice the cells of the west spine and six pin
  edges against three.
* The macros are placed from the north edge and stand 1.2 um apart, as in the
  block. That leaves a strip of 19.9 um along the south edge under all three
  columns for the normalizer, the result port and the clock trunk.

Every macro is turned upside down (R180 in the west and middle columns and
for ``u_flags``, MX in the east column). The fakeram clock pin sits at the
north end of the pin edge, so this brings each one 84 um (42 um for
``u_flags``) nearer the clock pin. From the clock pin at the middle of the
south edge the SRAM clock pins then lie at most 286 um away (``u_flags``).
The northern corner macros, ``u_row_a`` and iteration 1's ``u_forward``, have
theirs 272 um away, against 356 um upright, and iteration 1's ``u_vertical``,
straight north of the clock pin, about 195 um. The farthest flops, at the north
ends of the spines, remain about 355 um away, about 40 um more than in the
block, and bound the insertion delay.

Clock insertion and skew at three iterations
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We take the block's method (section Clock insertion delay and skew) to the
farthest flops, about 79 um across and 276 um up from the clock pin.

* 355 um of M5 has 6.85 kohm and 61 fF, so the Elmore delay of the bare wire
  is 209 ps. Split by repeaters into four segments, the wire adds about 52 ps.
* About 14,400 sinks in leaf clusters of 20 to 30 need about eight buffer
  stages of 30 to 40 ps at SS, 240 to 320 ps.
* The total is 292 to 372 ps, and the 5% late derate brings the upper end to
  391 ps. That is over the 350 ps cap.
* The same method gave the block 280 to 360 ps, and the block measured 251.7
  to 301.5 ps, so its upper end is about 60 ps too high. Scaled from the
  block's measured tree instead, the farthest SRAM clock pin lands near 333 ps
  with derate. Against the block's earliest sinks (251.7 ps) that would be
  81 ps of skew, one more than the 80 ps limit.

Neither estimate settles the targets, so the tree is measured as soon as it
exists, with the project's clock report on the clock tree stage (wires
estimated from placement, derates off). The first tree (derivative layout
record, run I1) gave these figures.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion to every sink
     - Skew
     - SRAM clock pins
   * - SS
     - 268.9 to 310.4 ps
     - 41.5 ps
     - 287.1 to 310.4 ps, latest ``u_flags``
   * - FF
     - 167.1 to 193.3 ps
     - 26.2 ps
     -

The latest sink is 39.6 ps inside the cap, or 326 ps with the 5% derate.
Should a later stage push an SRAM clock pin past 350 ps or the skew past
80 ps, we have two fallbacks, in this order.

* Feed the far SRAM's own buffer from the input of its leaf buffer's parent,
  one level higher in the tree. This takes one stage (30 to 40 ps) off that
  pin and leaves the registers as they are.
* If the registers at the north ends of the spines miss as well, run a trunk
  on M7 up the east spine and build the tree below its taps.

Neither is in the flow, because the measured tree does not need them.

Lane band and crossings
^^^^^^^^^^^^^^^^^^^^^^^

The lane band stays at mid-height, across the whole width, with every east pin
at its west partner's offset (``pins.tcl`` is shared). It crosses ``u_row_b``,
iteration 2's ``u_vertical`` and ``u_forward``. A lane enters over the west
column, and its way to the east edge crosses the west spine, the middle
column, the east spine and the east column, always on M6 over the macros. The
placer spreads the pass-through registers over both spines (x 40.9 to
186.3 um in I1) instead of keeping them at the spine edges, which the 356 ps
budgets allow.

The M6 straps and the V5 and V6 cuts are taken out of the band only over each
of these macros and its 1 um halo. They stay over the rest of the two spines,
from 34.25 to 77.25 um and from 111.5 to 190.768 um east of the core's west
edge. The block's 20 um cut in front of each pin edge would have taken the
straps off 40 of the east spine's 81.27 um (49%, against 33% of the block's
spine), where the cells under the band draw their current through them.

Over the middle column only M5 to M7 are free, and M6 is the only horizontal
layer, so every net between the two spines crosses there on M6, or in the
19.9 um strip under the columns.

* The column is 254.4 um tall, which is 3,975 M6 tracks. 641 of them lie
  under or beside the M6 straps, and the 0.20 adjustment of global routing
  leaves about 2,670 of the other 3,334.
* If every unit stayed in its own spine, about 1,250 nets would cross: the
  coefficient table (640) and the override (10), ``code_read_data`` and
  ``code_turn_word`` (224 each), the stream into iteration 1 (about 50), and
  the lanes and scan (about 100). That is 47% of the usable tracks.
* In I1 the placer put the coefficient registers, shadow and active, in the
  east spine beside the iterations, so only the configuration write crosses.
  In the routed layout 275 nets cross the middle of the column, 256 of them
  on M6 (10% of the usable tracks) and the rest in the gaps between its
  macros, and 2 more cross in the south strip.

IR drop at three iterations
^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The macros draw 9 x 3 mW + 1 mW = 28 mW by the specification's figures, or
  40 mA at 0.7 V. For the macros alone the grid from the M9 pins to their M4
  stripes must stay below 14 mV / 40 mA = 0.35 ohm, against 0.45 ohm in the
  block, and lower in proportion once the cells' power is added.
* The block's drop on the workload was 0.37% fed from the bumps. The macros'
  power rises by 27% and the cells' by about a third, so the same grid is
  expected near 0.5% at TT, far inside 2%. Sign-off's ir on the final layout
  of I1, fed from the bumps, gave 0.31% (2.18 mV) on VDD and 0.38% (2.66 mV)
  on VSS, at 52.0 mW on the workload, 31.7 mW of it in the macros.
* The flow's own analysis is far harsher (SS, default activity, every M9
  strap fed). On the first placement it gave 13.5 mV on VDD and 12.5 mV on
  VSS, at about (163, 206) um under iteration 1's logic, and in the lane band
  over the east spine at most 1.5 and 1.6 mV, where the block's cut gave 2.5
  and 2.6 mV.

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
     - band centred at mid-height, every second track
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
     - ``rst_n`` west of ``clk``, ``res_*`` east of it
   * - north
     - ``scan_en``, ``test_mode``
     - 2
     - M5
     - middle of the edge

The partners are ``lane_out_data[i]`` with ``lane_in_data[i]``,
``lane_out_valid[k]`` with ``lane_in_valid[k]`` and ``scan_out[i]`` with
``scan_in[i]``, 132 lane pairs and 8 scan pairs in all. Both edges take one
list of track numbers. Lane k's valid leads its 32 data bits, and the scan
pins flank the lanes. The hand-off pin check compares every pair.

Lane crossing on M6
~~~~~~~~~~~~~~~~~~~

The macro columns cover 252 of the 255 um of each side edge, so the lanes
must cross them above M4. M5 runs vertically, and M6 is the lowest free
horizontal layer. Its 0.064 um pitch gives 1,312 tracks per 84 um macro
height. The 140 signals of each edge take every second track (0.128 um) of a
band 17.8 um tall, which is 11% of the tracks over one macro. The capture
registers sit at the west side of the spine and the launch registers at its
east side, so a lane crosses each column once on M6 and the spine once.

The grid's M6 straps and the V5 and V6 cuts are taken out of the band over the
macro columns and the 20 um channels in front of them, where the lanes cross.
Over the middle of the spine the straps stay, because the cells under the band
draw their current through them (power grid record, R3).

Power grid
~~~~~~~~~~

Signals use M1 to M7. The main grid is a mesh on M8 and M9, and the block's
supply pins are its M9 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Pitch (um)
   * - M1, M2
     - standard-cell rails
     - 0.54
   * - M5
     - vertical straps
     - 1.08
   * - M6
     - horizontal straps
     - 4.32
   * - M7
     - vertical straps
     - 10.8
   * - M8, M9
     - main mesh, supply pins on M9
     - 10.8

Each SRAM has its power on horizontal M4 stripes across its full width, and
the M5 straps cross them over the macro. The first grid had M5 straps every
10.8 um and M6 every 21.6 um, and the flow's analysis gave 311 mV of drop. The
resistance lay in the rails and the stacks from M2 to M5, which is why M5 is
so dense (power grid record, R2 to R4).

Budgets and margins
-------------------

There is one level, so flat timing is the block's own timing, and the
sign-off timing run sees every path. The derivations below use the kit's
Liberty and LEF data. The measured figures follow each derivation. Timing of
paths that touch an SRAM rests on its typical-only view and is an estimate.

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
(the reference that sign-off's SDC procedure ``at_mean_arrival`` gives once
the tree is built), not from the clock pin. Counted from the pin, the output delay would share the
cycle with up to 350 ps of insertion delay, and the launch side would keep
888 - 27 - 505 - 350 = 6 ps. The flow sources the SDC again after the tree is
built so that repair sees the real reference.

The lanes carry no logic between pin and register. In the first whole
sign-off every port path met its budget in both modes at every corner, and
the registers on port paths sat within 6.7 ps of the mean clock arrival.

Result port and reset
~~~~~~~~~~~~~~~~~~~~~

``res_*`` and ``rst_n`` have 445 ps outside, which leaves 888 - 27 - 445 =
416 ps inside (401 ps outside at 800 ps). The results leave straight from
registers in the south of the spine. Within the cycle, ``rst_n`` reaches the
lane port, the result port, the retiming flops, and the chip enable and clock
gate's enable of every SRAM (eight on the block and ``kingsnake_hbe_w512``,
ten on ``kingsnake_hbe_i3``). It is a single-cycle path with no exception, and
each SRAM endpoint gets the inside budget less its own clock lead and setup
(Faster speed grade: 1.25 GHz, Reset endpoints). Only the register banks take
the retimed reset, which gets a whole cycle to reach them.

Recursion loop
~~~~~~~~~~~~~~

Each pass step computes ``y = x + ((a x (p - x) + 512) >> 10)`` with p the
previous output, so the loop runs from y back to y in two register stages.

* The first stage forms the 17-bit difference p - x and the 17 x 10
  product.
* The second stage adds the rounding bit and x.

At SS a flop's clock-to-output is about 90 to 110 ps and its setup about
20 to 30 ps. Each stage has 888 - 110 - 30 - 27 = 721 ps of logic, and the
loop 1,442 ps in all. Neither stage can borrow from the other. The coefficient
is looked up when the pixel loads and registered, so the 64-entry table mux
stays out of the loop.

The synthesis of the first whole sign-off met the clock with 7 ps to spare by
its own estimate. Its latest path runs from the second pass's result into the
vertical pass's multiplier in iteration 1. After routing, the worst setup
slack of the block was +30.9 ps at SS.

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
* The eight macros have 7 x 266 + 42 = 1,904 inputs, so we expected 3,800 to
  9,500 hold buffers. The final netlist of the first whole sign-off holds
  6,169 of them, counted by their instance names.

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
* About 11,300 flops in leaf clusters of 20 to 30, plus the clock gates, need
  about eight buffer stages from the pin to a sink. An LVT BUFx12f at SS with
  20 to 46 fF of load takes 30 to 40 ps, which gives 240 to 320 ps.
* The total is about 280 to 360 ps against 350 ps. The 5% late derate adds up
  to 18 ps at SS.

The cap is met only with LVT clock buffers, the M5 estimate and no long
detour, so insertion delay is the tightest of the clock targets. Sign-off also
holds the clock-pin slew to 60 ps at the typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - clock latency and skew at SS, sign-off clocks
     - 268 ps, 16 ps
     - first whole sign-off
   * - clock-pin slew, sign-off clocks
     - 25 ps
     - first whole sign-off
   * - insertion to every sink at SS, own clock report
     - 251.7 to 301.5 ps, skew 49.8 ps
     - final layout, on the parasitics of the second whole sign-off
   * - insertion to every sink at FF, own clock report
     - 153.9 to 183.4 ps, skew 29.5 ps
     - final layout, on the parasitics of the second whole sign-off

The own clock report did not run in the first whole sign-off. The figures
above come from ``make clock-report`` on the final layout after the second
whole sign-off, over 11,338 sinks. The SRAM clock pins are the latest sinks at
SS, up to 301.5 ps at iteration 1's ``u_forward``, and they cost hold buffers
at the SRAM inputs. The extraction has one set of rules for both corners, so
the fast figures use the same wires as the slow ones.

Static IR drop
~~~~~~~~~~~~~~

Sign-off computes power and drop at the typical corner by default, which for
ASAP7 is TT at 0.7 V. The limit there is 2% of 0.7 V, or 14 mV per rail. The
requirement's slow corner is 0.63 V, where 2% is 12.6 mV.

* The macros draw 7 x 3 mW + 1 mW = 22 mW by the specification's figures, or
  31.4 mA at 0.7 V.
* For the macros alone, the grid's effective resistance from the M9 pins to
  the macros' M4 stripes must stay below 14 mV / 31.4 mA = 0.45 ohm, and lower
  in proportion once the cells' power is added.
* The percentage drop is P x R / V squared. Cell switching power scales with
  V squared, so its share of the percentage is the same at 0.63 V. The
  macros' fixed power gives 1.23 times the percentage at 0.63 V. We aimed for
  1.6% at TT so that the macro share also holds 2% at the slow supply.

In the first whole sign-off the power on the workload at TT was 64.2 mW, of
which 47.4 mW in the macros, and the worst static drop was 0.24% (1.66 mV)
with the supplies fed at the M9 pins. Sign-off notes that the macro power is
only what Liberty and the specification's figures give, so the power and the
drop are estimates. The flow's own analysis at SS with its default activity,
which is far harsher, gave 10.2 mV on VDD and 11.8 mV on VSS in R6.

Cells, threshold voltage and macro count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Synthesis gave 40,732 cells with 11,330 registers at K = 2. That is about
  twice the 6,000 flops that this plan first estimated. The smoother holds
  6,558 of them (synthesis record, S2). Hold buffers, the clock tree and
  repair bring the placed count to 51,784.
* The synthesized netlist is counted three ways, which differ only in what
  is left out. The table gives them for the netlist of the release runs.

.. list-table::
   :header-rows: 1

   * - Count
     - Cells
     - What it holds
   * - synthesis log, README, this plan
     - 40,732
     - every instance, the 8 macros included
   * - ``synth_cells`` in sign-off's figures (``runs/signoff.csv``)
     - 40,724
     - every instance but the 8 macros
   * - ``logic_cells`` in sign-off's figures, and its size note
     - 40,682
     - as above, without the 41 buffers and the one tie cell

* SLVT cells must stay at or below 28% of all cells. LVT is unrestricted. The
  project's own script counts the share, and it was 8.8% after synthesis and
  6.4% on the final netlist.
* The macro count is 3 + 1 + 2K, which is 8 at K = 2. An iteration count of 1
  or 3 would give 6 or 10 macros and a new floorplan (iteration count record).

Synthesis of the whole block at each accepted count gave the sizes below
(iteration range record). Cells and area include the macros. No layout is made
at 1 or 3 iterations in this release.

.. list-table::
   :header-rows: 1

   * - K
     - Cells
     - Registers
     - Area (um2)
     - Macros
   * - 1
     - 29,575
     - 8,289
     - 18,705
     - 6
   * - 2
     - 40,732
     - 11,330
     - 26,021
     - 8
   * - 3
     - 52,963
     - 14,368
     - 33,335
     - 10

Throughput
~~~~~~~~~~

Lane 0 brings at most one word every two cycles, and every accepted pixel is
exactly one step. No unit stalls, because the lanes have no back-pressure, the
drain uses only idle lane-0 cycles, and a new frame needs no gap. Each step
gives at most one result. Frames sent back to back at full rate therefore give
one result every two cycles in steady state, which is 2.0 cycles a pixel. The
workload run of the testbench measured 2.0 in the first whole sign-off.

Estimates and measured figures
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
     - Run
   * - standard-cell area
     - 6,000 um2
     - 6,108 um2
     - S1
   * - cells after synthesis
     - 25,000 to 40,000
     - 40,732
     - first whole sign-off
   * - registers
     - 6,000
     - 11,330
     - first whole sign-off
   * - core outline
     - 188 x 255 um
     - 188.784 x 255.15 um, frozen
     - S1
   * - placed cells
     - towards 50,000
     - 51,784
     - first whole sign-off
   * - hold buffers
     - 3,800 to 9,500
     - 6,169
     - first whole sign-off
   * - clock latency and skew at SS
     - 280 to 360 ps, within 80 ps
     - 268 ps, 16 ps
     - first whole sign-off
   * - insertion to every sink at SS
     - 280 to 360 ps, within 80 ps
     - 251.7 to 301.5 ps, skew 49.8 ps
     - own clock report on the final layout
   * - worst setup and hold slack
     - not estimated
     - +30.9 ps at SS, +7.9 ps at FF
     - first whole sign-off
   * - static IR drop
     - 1.6% at TT
     - 0.24% (1.66 mV), fed at the M9 pins
     - first whole sign-off
   * - SLVT share
     - at most 28%
     - 6.4%
     - first whole sign-off
   * - cycles a pixel
     - 2.0
     - 2.0
     - first whole sign-off, workload run

RTL freeze
----------

The RTL is frozen as of the commit that adds this section. A later change to
``rtl/`` needs a reason from a run record, a review finding or a failing
test, and its commit message names that reason. The outline is frozen with
it.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - die
     - 193.104 x 259.47 um
   * - core
     - 188.784 x 255.15 um, from (2.16, 2.16)
   * - iteration count
     - 2, eight SRAM macros
   * - ``kingsnake_hbe_i3`` die
     - 229.338 x 278.64 um
   * - ``kingsnake_hbe_i3`` core
     - 225.018 x 274.32 um, from (2.16, 2.16)

Power recovery
--------------

Most of the SRAM macros' power on both levels is clock-pin energy that no
chip enable gates (power baseline record). The targets are sign-off's power at
TT on the locked bench workload, at most 54.5 mW on ``kingsnake_hbe``
(64.2 mW in release 1.0.1) and 68.0 mW on ``kingsnake_hbe_i3`` (80.0 mW).
Each is a goal on ``power_mw`` in the level's own sign-off configuration, not
in the locked limits. Every other target holds, and the outline, the bench,
the clock period and the pin positions do not change.

Levers
~~~~~~

We take one lever, a clock gate in each SRAM wrapper enabled by the macro's
own chip enable, so the macro sees a clock edge only in a cycle that accesses
it. The macro views charge 1.345 pJ on every clock edge, or 3.029 mW a macro
at the workload's 1.1261 GHz. At the ``ce_in`` duty of sign-off's workload
simulation on the released layouts (power baseline record) the gates remove
21.9 mW on the block and 27.3 mW on the derivative. Sign-off takes the
activity of every pin from that gate-level simulation, clock pins included,
so the gated macro clock pins are counted from their simulated edges and the
duty-based figures are the ones to expect. The timer's own estimate of a
gated clock (about 20 and 25 mW) applies only to pins without simulated
activity, and we keep it as the lower bound.

===================================  =================  ====================
Figure (mW)                          ``kingsnake_hbe``  ``kingsnake_hbe_i3``
===================================  =================  ====================
baseline, of it SRAM clock pins      64.2, 24.2         80.0, 30.3
saving at the simulated duty         21.9               27.3
expected power                       42.3               52.7
target, margin                       54.5, 12.2         68.0, 15.3
===================================  =================  ====================

The gates' own power is taken as zero. By the TT Liberty tables a closed gate
takes about 1 fJ a cycle and an open one about 20 fJ with its load, against
about 18 fJ in every cycle for the buffer that it replaces.

The other levers are not taken, as the SRAM gates leave 12 mW of margin.

* The coefficient table in ``u_config`` (1,280 registers, 1.81 mW, mostly
  clock-pin power) is the reserve. It loads only on configuration writes and
  frame starts, and gates on its 64 shadow entries and its active copy could
  save about 1.6 mW. Reset clears both copies, so those gates must also open
  on reset, and the tree gains 65 gated sinks in ``u_config``.
* The other 3,600 ungated registers take 5.7 mW with no common enable, and
  the lane pass-through must load in every cycle.
* The clock tree (4.12 mW) would have to be rebuilt. Hold buffers take
  0.23 mW, and the cells leak 0.075 mW, too little for threshold swaps.

Gate in place of a tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM clock pins are already the latest sinks. On the block they arrive at
up to 301.5 ps at SS against a mean arrival of about 268 ps (the two figures
come from different runs), and on the derivative every sink lies between
255.3 and 292.1 ps against 272 ps. Hold is repaired at FF, where clock
offsets are about 0.6 of those at SS. The SRAM inputs need about 50 ps of
hold at every corner, or about two buffers an input, at zero skew. An SRAM pin
that trails its launching registers by 33 ps at SS trails by about 20 ps at
FF, which costs one or two more buffers on each of its inputs (1,904 SRAM
inputs on the block, 2,436 on the derivative). Only one macro trails by that
much, so the skew share of the release's 6,169 hold buffers is the smaller
one. The layout record measures each SRAM pin against the mean of its own
launching registers on both released layouts, at SS and FF from one run,
before the first gated layout.

A gate added in front of the pin would make this worse (an ICGx1 takes
168 ps and gives 348 ps of slew into the pin at SS). The gate therefore takes
the place of the SRAM's own clock buffer, fed from the same point of the
register tree (the input of the nearest leaf buffer) and placed beside the
macro's clock pin. The wrapper instantiates the strongest LVT gate, ICGx8DC,
by name. The platform's don't-use list holds every ICG, so repair never
resizes it. The table gives Liberty delays into 30 fF with 30 ps input slew.

=======  ===========  ==============  ==========  ==============================
Cell     Delay at SS  Slew at SS, TT  Area (um2)  Use
=======  ===========  ==============  ==========  ==============================
BUFx8    49.8 ps      53, 36 ps       0.175       3 SRAM buffers on each level
BUFx12f  34.7 ps      37, 26 ps       0.262       5 on the block, 7 at K = 3
ICGx5    58.3 ps      77, 50 ps       0.321       too slow
ICGx8DC  37.9 ps      48, 31 ps       0.700       the SRAM gate
=======  ===========  ==============  ==========  ==============================

The swap moves an SRAM pin by +3.2 ps where a BUFx12f stood and by -11.9 ps
where a BUFx8 stood. It adds 3.8 um2 on the block and 4.6 um2 on the
derivative, and 3.5 to 4.9 fF on the input net of each tapped leaf buffer,
which that leaf's registers share. The rule is that every SRAM pin arrives at
or before the mean clock arrival of the registers that launch its address,
write data, write enable and chip enable, at SS and at FF, within the 350 ps
insertion cap and 80 ps of skew. The gate sits one leaf buffer ahead of those
registers and adds about the delay of one, so the pin and the mean come out
close by construction and the rule has little margin. The clock script
therefore chooses the tap by timing. It feeds the gate from the input of the
nearest leaf buffer, estimates the wires, and times the pin against its
launching registers at SS and FF. On a miss it feeds the gate from the input
of the next buffer up the tree and times again, one stage at a time, and it
stops with an error if it reaches the clock port's net with the pin still
trailing. A stage up is earlier by that buffer's delay less the longer wire
to the gate beside the macro, and the layout record gives that gain as
measured. One stage is not always enough, because the tree builder may hang a
leaf one stage deeper than the others (iteration 1's ``u_vertical`` on the
derivative).

Gate wrapper and test modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM gate is a module of its own, ``hbe_sram_clock_gate``
(``rtl/hbe_sram_clock_gate.sv``, instance ``u_clock_gate`` in each SRAM
wrapper, cell instance ``u_icg``). ``hbe_clock_gate`` cannot serve, because
its test enable on ``scan_en`` would clock every SRAM at 100 MHz in shift.
The SRAM gate's test enable is tied low and its enable is ``macro_enable``,
the access that already includes ``~test_mode``, so the SRAM clocks stay off
through shift and capture. ``ce_in`` stays connected as before.

Sign-off times the gate's enable as a setup and hold check at every corner,
as it times the macro's inputs. At SS the enable needs about 80 ps of setup
and a negative hold. Its gate is clocked about 38 ps ahead of the SRAM pin,
so on this estimate the enable keeps more than 500 ps of setup slack and
needs no hold buffers. In shift mode the enable is constant low and the
macros take no edge.

Reset-cleared banks
~~~~~~~~~~~~~~~~~~~

The synchronous reset clears the configuration sets and ``res_error``, the
flag history and valid flags of the detector and gradient, every iteration's
stage pulses and pass state, the smoother's field counter, the normalizer's
valid pipeline, the readers' indices, the arbiters, the sequencer, and the
lane-0 and result registers. No such bank is gated on the pixel step alone,
because no step comes during a reset in mid-frame. A new gate on one of them
also opens on the unit's reset, or the bank stays ungated.

No bank behind ``hbe_clock_gate`` (the SRAM read registers, the collecting,
held and fetched words, the code reader's words) has a reset in the RTL, nor
has ``read_issued``, whose input includes the chip enable, so the first edge
that samples ``rst_n`` low clears it (Configuration, errors and reset). The
SRAM gate gates only the macro, which has no reset.

Clock script
~~~~~~~~~~~~

``flow/cts.tcl`` no longer detaches macro clock pins. For each macro it
queries the driver of the clock net, stops with an error unless that is the
``u_clock_gate/u_icg`` of the macro's own wrapper driving that pin alone, and
detaches the gate's clock input before the tree is built. ``flow/post_cts.tcl``
connects that input to the tap chosen by timing (above), places the gate
beside the pin with the offset and legalization that the SRAM buffer had, and
then stops with an error unless every macro clock pin is driven by its gate
and every gate's input is on the register tree. A bypassed gate changes no
output, and the equivalence check stops before the tree, so only this check,
the clock report after the tree and the macro-pin check on the routed
netlist can see it.

The own clock report gains a line for each SRAM with its pin's arrival, its
gate and the mean arrival of its launching registers, and fails where the pin
is the later at SS or FF. Arrivals mean nothing before the tree, where the
clock is ideal, so at placement the report checks only the structure (each
macro clock pin driven by its own wrapper's gate, the gate's enable on the
macro's chip enable and its clock input on the clock) and prints the
arrivals as not measured. The arrival rule is judged after the tree and on
the routed layout.

Verification
~~~~~~~~~~~~

* The locked bench at 1, 2 and 3 iterations, its reset tests and the
  four-state simulation, all on the gated RTL.
* A check in ``tb/hbe_macro_checks.sv`` that each SRAM takes a clock edge
  only in a cycle that accesses it and one in each such cycle. It runs in
  every functional run and the shift run of the macro checks and on the
  routed netlist of both levels, and it is seen to fail once on a gate held
  open. The arbiter clears its enables one cycle after the retimed reset, so
  the gate's output may be unknown during a power-up reset in four states.
  The check starts when reset is released and counts an unknown macro clock
  after that as a failure. In shift mode it fails on any edge and on an
  enable that is not low. The one cycle after shift mode, with reset low, is
  not judged, since its enable is scan content, which is unknown in a
  four-state netlist run (``runs/netlist_clock_shift.rst``).
* ``rtl/files.f`` and both design files list ``rtl/hbe_sram_clock_gate.sv``.
  Every simulation that reads the RTL resolves ``ICGx8DC_ASAP7_75t_L`` the
  way it resolves the existing ``ICGx1_ASAP7_75t_R``, and the RTL record
  names how for each.
* Sign-off's mutants drawn anew. A mutant that survives the bench gets a
  better test, or a listed entry with the check that kills it.
* The own clock report at placement and after the tree on both levels, then
  sign-off with the power goals.

Functional ECO: SRAMs held off in reset
---------------------------------------

Release 1.2 gave each SRAM wrapper the chip enable ``enable & ~test_mode``,
where ``enable`` is an arbiter register that the retimed reset clears. After
shift mode the register holds scan content and at power-up it is unknown, so an
SRAM could take an edge and a write with scanned or unknown address and data
in the first cycles of a reset. Release 1.3 removes that as a functional ECO on
1.2's routed layout of each level. The RTL under ``rtl/`` and the flow that
builds 1.2 stay as they are, and ``make`` rebuilds 1.2's layout byte for byte
before the ECO is made on it.

Change
~~~~~~

The chip enable becomes ``enable & ~test_mode & rst_n``, which also gates the
SRAM's clock gate and its read_issued register (``eco/eco1_rtl.patch``). The
wrappers take ``rst_n`` from the port, not the retimed reset, so the SRAMs are
held off from the first cycle in which ``rst_n`` is low. The smoother and its
iterations pass the port's ``rst_n`` down as ``sram_rst_n``. In the netlist,
synthesis shaped each wrapper's enable logic differently (hold buffers,
inverter pairs, and a read_issued input that reads the arbiter register
directly), so the ECO puts the reset term at the three pins that matter:

* the clock gate's ``ENA``,
* the macro's ``ce_in``, behind its hold buffers,
* the read_issued register's ``D``.

Each gets an SLVT ``AND2x2`` beside it, with the old net on input A and the
reset branch on input B. That is 24 gates on the block and 30 on the
derivative.

The reset is taken behind the port's input buffer, never from the port net,
which keeps its single buffer (on the block that buffer is a BUFx4 that hold
repair put ahead of the flow's input buffer). Two branches leave the tap, each
with a ``BUFx12f`` root:

* the gate branch, a trunk of ``BUFx12f`` buffers 90 um apart running north.
  The gate AND gates are grouped by the trunk buffer nearest their row: the
  top group hangs on the last trunk buffer, and each lower group on a buffer
  of its own beside the trunk, so each other trunk buffer drives the next one
  and its group's buffer,
* the data branch for the chip enables and read_issued registers, whose root
  hangs on the gate root's net and which the repair buffers every 140 um with
  strong SLVT buffers.

With the repair's hold buffers at the SRAMs nearest the reset port, the plan
adds 37 cells on the block and 51 on the derivative, and routes 62 and 82
touched nets (every net of a new cell, and every old net that lost a load).

Timing of the new endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` arrives 445 ps after the mean clock arrival, and the clock
uncertainty is 27 ps, which leaves 416 ps of the 888 ps period to the new
endpoints before their own clock lead and setup. The frozen tree allows no
fix on the clock side. The widest path of each level in the edit session
(below), term by term at SS:

.. list-table::
   :header-rows: 1

   * - Term, ps
     - Block, ``it[0].u_vertical`` ``ce_in``
     - Derivative, ``u_row_a`` gate ``ENA``
   * - Period less uncertainty and input delay
     - 416.0
     - 416.0
   * - Endpoint clock ahead of the launch mean
     - 62.3 (208.8 against 271.1)
     - 105.9 (196.5 against 302.4)
   * - Setup at the endpoint
     - 50.0 (macro)
     - 84.9 (clock gate)
   * - Left from the port to the endpoint
     - 303.7
     - 225.2
   * - Port wire and input buffer
     - 54.2 (the BUFx4 that hold repair put in)
     - 51.8 (the flow's BUFx2)
   * - Branch roots, trunk or repair buffers
     - 165.4 (two roots, a hold buffer, two load buffers)
     - 114.6 (root and two trunk buffers)
   * - AND gate and pin wire
     - 58.8
     - 37.3
   * - Slack (as the report rounds it)
     - 25.2
     - 21.6

Trials in the edit session chose the branches (``runs/eco1_layout.rst``).
One repaired branch for all of a level's new endpoints missed the block's
gates by 24 to 72 ps, two repaired branches missed the derivative's by 2.5
to 48 ps, and a trunk whose buffers also drove the gates left +0.3 ps there.
The grouped trunk above left +21.6 ps, so the gate branch is that trunk.

The planned connections were timed on the released layout before routing, in
the ECO's edit session (``flow/eco1_edit.tcl``, written to
``build/.../eco1/results/endpoints.tsv``). Old nets carry sign-off's
parasitics and new nets wires estimated from their global routes. Slacks are
in ps at SS unless marked. "Worst through the old enable" is the worst of the
three endpoints' paths through input A, the old function path.

Block (``make eco-layout``, commit 896188f):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Gate enable from ``rst_n``
     - Chip enable from ``rst_n``
     - read_issued from ``rst_n``
     - Worst through the old enable
     - Worst hold at FF
   * - ``u_flags``
     - 50.2
     - 35.1
     - 107.0
     - 54.5
     - 24.2
   * - ``u_row_a``
     - 49.0
     - 37.4
     - 110.7
     - 36.7
     - 34.0
   * - ``u_row_b``
     - 39.4
     - 36.7
     - 106.6
     - 52.6
     - 27.7
   * - ``it[0].u_forward``
     - 46.1
     - 25.8
     - 103.9
     - 43.4
     - 26.5
   * - ``it[0].u_vertical``
     - 38.9
     - 25.2
     - 125.3
     - 37.9
     - 32.4
   * - ``it[1].u_forward``
     - 51.9
     - 68.5
     - 148.9
     - 62.2
     - 31.4
   * - ``it[1].u_vertical``
     - 60.2
     - 69.4
     - 156.1
     - 76.3
     - 28.9
   * - ``u_row_codes``
     - 62.0
     - 71.9
     - 153.7
     - 21.7
     - 33.3

Derivative (``make LEVEL=kingsnake_hbe_i3 eco-layout``, commit 896188f):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Gate enable from ``rst_n``
     - Chip enable from ``rst_n``
     - read_issued from ``rst_n``
     - Worst through the old enable
     - Worst hold at FF
   * - ``u_flags``
     - 41.4
     - 44.1
     - 88.1
     - 79.5
     - 28.3
   * - ``u_row_a``
     - 21.6
     - 38.1
     - 94.7
     - 59.8
     - 20.7
   * - ``u_row_b``
     - 41.4
     - 43.1
     - 90.7
     - 52.0
     - 22.6
   * - ``it[0].u_forward``
     - 22.5
     - 42.4
     - 104.8
     - 64.1
     - 23.3
   * - ``it[0].u_vertical``
     - 33.8
     - 74.9
     - 135.6
     - 81.5
     - 23.5
   * - ``it[1].u_forward``
     - 28.5
     - 39.4
     - 74.0
     - 69.8
     - 25.2
   * - ``it[1].u_vertical``
     - 37.0
     - 98.9
     - 94.0
     - 60.6
     - 25.0
   * - ``it[2].u_forward``
     - 68.0
     - 85.3
     - 73.3
     - 32.7
     - 34.3
   * - ``it[2].u_vertical``
     - 76.9
     - 108.2
     - 87.7
     - 29.4
     - 23.9
   * - ``u_row_codes``
     - 80.8
     - 83.2
     - 54.9
     - 55.4
     - 30.3

After routing, sign-off's extracted timing on the ECO layouts (``signoff run
... --only frozen,slack,clocks,electrical``) gave a worst setup slack of +10.1
ps on the block (``rst_n`` to ``u_flags`` ``ce_in``) and +20.1 ps on the
derivative (``rst_n`` to the iteration 0 forward gate's ``ENA``), with hold
unchanged at +7.5 and +8.6 ps at FF. The same endpoints had +35.1 and +22.5 ps
in the edit session, whose worst reset paths had +25.2 and +21.6 ps, so at the
routed worst endpoint the estimate was 25.0 ps optimistic on the block and 2.4
ps on the derivative. The edit session repairs setup with a margin of 20 ps on
those estimates. The routed layout is judged by sign-off's extracted timing,
not by that margin, and the stage has no repair round after routing, so a miss
there would stop the release until one is written. Sign-off's rule on
registers of port paths, which now takes in the read_issued registers on
``rst_n``'s paths, passed on both levels (clocks, 10 of 10).

Fallback
~~~~~~~~

Had the gate enables missed, only the chip enables would have been held low
in reset, the gates' enables would have stayed on the access, and the
specification and the SRAM clock check would have allowed an edge with the
chip enable low to reach a macro in reset. It was not needed.

Routing
~~~~~~~

The detailed router rips up and reroutes untouched neighbours (188 nets on an
unchanged layout in release 1.1), and sign-off's frozen check compares the
clock tree's cells, places and sinks but not its wires. The ECO therefore
routes in a session of its own (``flow/eco1_route.tcl``) from the edited DEF,
in which every untouched net is made special and its wires become special
wires of the same shapes, so the router sees fixed metal and routes only the
touched nets. Their routes are spliced into the edited DEF
(``scripts/splice_def.py``), and fill and supply connections are added last
(``flow/eco1_finish.tcl``). No start cell moves: every placed cell is locked
while the new cells are legalized.

ECO targets
~~~~~~~~~~~

The ECO's sign-off configurations (``signoff/kingsnake_hbe_eco1.toml``,
``signoff/kingsnake_hbe_i3_eco1.toml``) include the level's locked limits,
keep its power and die goals, name the patched RTL and its synthesis, and
freeze ports, clock tree, placement, pins, pin order and outline against the
released DEF. Their own goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kingsnake_hbe``
     - ``kingsnake_hbe_i3``
   * - cells_added
     - at most 74 (twice the plan's 37)
     - at most 102 (twice the plan's 51)
   * - cells_removed, cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 62, the touched nets
     - at most 82, the touched nets

The goal on cells_added leaves room for twice the plan's repair buffers, but
the one on nets_rerouted has no margin: every untouched net is held as fixed
wiring, so the router cannot reroute it, and the touched nets are the nets of
the new cells and the old nets that lost a load, which the stage lists
(``touched_nets.txt``). A repair that adds a buffer adds a touched net as well,
so an ECO that needs more buffers than the plan's needs a new goal, set by a
change to the plan, not by the run.

The project's clock report runs on the ECO layouts at SS and FF, with
insertion at most 350 ps, skew within 80 ps and every SRAM pin ahead of its
launch mean.

Verification
~~~~~~~~~~~~

* The locked bench on the patched RTL at 1, 2 and 3 iterations, its reset
  tests, the chain and the macro-pin checks.
* The SRAM clock check, patched to judge every cycle and to fail on an edge or
  a chip enable in a cycle with ``rst_n`` low. It fails on release 1.2's RTL
  and routed netlists of both levels and passes on the ECO's
  (``runs/eco1_checks.rst``).
* The four-state simulation, patched to fail on an unknown SRAM clock or chip
  enable during the power-up reset.
* A planted mutant that drops the reset term changes no output of the locked
  bench, and the locked pending list takes no new row, so the SRAM clock check
  answers it: ``make -f tests/eco/eco1.mk eco1-mutant`` fails unless the check
  catches it, and runs in CI.
* Sign-off on both ECO configurations, with every own check on the ECO
  layouts.

Faster speed grade: 1.25 GHz
----------------------------

Revision 2 of the RTL takes release 1.3's reset term into the SRAM wrappers and
adds a second speed grade, ``kingsnake_hbe_1250mhz`` at 800 ps. The block is
laid out once, closed against the 800 ps constraints, and the same netlist,
DEF and GDS are signed off at 888 ps by ``kingsnake_hbe`` and at 800 ps by
``kingsnake_hbe_1250mhz``. The outline and every pin keep release 1.3's
layer and position, so either grade drops into the same slot. The derivative
``kingsnake_hbe_i3`` stays at 888 ps and is laid out again from the same RTL.

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

The uncertainty stays at 27 ps for setup and 8 ps for hold. The port budgets
are the 888 ps grade's fractions of the period, rounded up.

=====================  ===========  ============  ==========================
Path                   Outside      Inside        Note
=====================  ===========  ============  ==========================
``lane_in_*``,         452 ps       321 ps        two abutted instances
``lane_out_*``                                    leave 131 ps of offset
``res_*``              401 ps       372 ps
``rst_n``              401 ps       372 ps        less each endpoint's clock
                                                  lead and setup
Register to register   n/a          633 ps        800 - 110 - 30 - 27
=====================  ===========  ============  ==========================

Each stage of a recursion loop had 721 ps of logic at 888 ps and has 633 ps
now. The SRAM read keeps 800 - 240 - 30 - 27 = 503 ps to spare.

Reset endpoints
~~~~~~~~~~~~~~~

``rst_n`` reaches every SRAM clock gate's enable and every macro's chip enable
within the cycle in which it falls, so these paths start at the port. Each
endpoint has its own budget, 372 ps less its clock lead and setup. A gate's
clock pin leads the mean by the gate's delay plus the SRAM pin's own lead,
and the ICG's enable setup at SS grows with the slew at its clock pin, from
77 ps at a sharp edge to 110 ps at a slow one (LVT ``ICGx8DC``). In the
baseline layout (``runs/speed_grade.rst``) the worst gate enable missed by
44.4 ps after the tree: its clock pin led the mean by 118 ps, because the
flow's SRAM arrival rule had moved the gate two whole stages up the tree, and
its setup was 98.6 ps.

* The gate is the SLVT ``ICGx8DC``. Its enable setup is about 19 ps lower at
  a sharp clock edge, and its gated clock is faster, so each macro pin comes
  earlier. Eight cells (ten on the derivative) move the SLVT share by a few
  hundredths of a percent.
* A gate whose macro pin misses the arrival rule moves to the latest tap of
  the register tree within 120 um of its macro that meets the rule at both
  corners, not a whole stage up. On the routed layout the macro pins then
  lead their launch mean by 10 to 33 ps at SS and 6 to 15 ps at FF, against
  up to 54 ps at SS before.
* At placement the clock is ideal, so release 1.3's leads of the gate and
  macro clock pins against the mean (46 to 74 ps for the gates) are set as
  clock latencies on those pins in the flow constraints. The tree stage takes
  them off before it builds the tree, and the branch is timed again with
  propagated clocks after it.
* The branch starts behind the port's input buffer and is repaired with the
  flow's buffers. No reset term is dropped or retimed for the grade.

The worst reset endpoint after the tree went from -44.4 ps to -19.1 ps, and
the flow's repair at the tree and at global route closes the rest. Sign-off's
slack at 800 ps then passed with +18.2 ps setup, and the worst path was a
lane input, no longer the reset.

Changes for speed
~~~~~~~~~~~~~~~~~

The 800 ps layout of revision 2 before any change for speed (record
``runs/speed_grade.rst``) missed at SS after the tree by 58.4 ps in the
horizontal recursion loops, 53.6 ps in the vertical pass's step, 55.8 ps in
the normalizer and 44.4 ps at the earliest gate enable. Only these change.

* Recursion step. The step ``y = x + ((a (p - x) + 512) >> 10)`` equals
  ``(a p + (1024 - a) x + 512) >> 10`` in integer arithmetic, with every term
  non-negative and the sum below 2^26. A second multiplier for
  ``(1024 - a) x`` would not be off the loop, because x, a and p load on the
  same edge at full rate. Instead ten rows select p or x by the coefficient's
  bits, which sums to ``a p + (1023 - a) x``, and one more row of x and the
  constant 512 complete the sum. Stage 1 reduces the twelve rows with four
  levels of 3:2 counters to three carry-save words (24, 24 and 18 bits) and
  registers them, with x and the pass-through flag. Stage 2 runs the fifth
  counter level and one carry-propagate add (a Kogge-Stone carry tree, each
  merge kept so that synthesis does not rebuild it as a slower adder) and
  takes bits 25 to 10, or x for the first pixel of a row or column. With two
  words stage 1 held five counter levels and missed by up to 59.5 ps after the
  tree. The subtraction p - x and its 17-bit carry chain leave the loop. Both
  passes use the same step, so the vertical pass changes with it. The step
  takes 83 flops instead of 34, 588 more on the block.
* Normalizer. Each stage made two quotient bits with two restoring
  subtractions in series. It now compares the remainder with d, 2d and 3d in
  parallel and picks the quotient digit, with 3d formed once when the
  dividend loads. The quotient is the same in every case, so the outputs are
  bit-exact.

No latency changes. Both recursion stages keep their registers and the
normalizer keeps its six stages, so the lanes keep their three cycles and
the block its one pixel every two cycles. The outline stays release 1.3's,
and revision 2's netlist (43,170 cells) fills it to 55.7% at synthesis
against 54.0% for the first netlist. The floorplan check allows 53 to 57%.

Verification
~~~~~~~~~~~~

* The locked bench at 1, 2 and 3 iterations, with its reset tests, on the new
  RTL; the unit benches of the step and the normalizer against the formulas.
* Scan shift, four-state, chain, macro-pin and the SRAM clock check on the
  routed netlists.
* Sign-off's mutants drawn on the new RTL, survivors in ``tb/pending`` with
  their reasons.
* Both grades' sign-off on the one layout, and every own check at each grade.

512-column derivative
---------------------

``kingsnake_hbe_w512`` serves a chip that cuts each frame into stripes of at
most 512 columns, aprons included, so each instance needs a quarter of the
block's line storage. It is RTL revision 2 with the parameter ``MAX_WIDTH``
of ``kingsnake_hbe`` set to 512 (default 2000) at two iterations, as
``kingsnake_hbe_i3`` sets ``ITERATIONS``. It has the block's ports, pin edges,
budgets at 888 ps, layers, IR rule, SLVT cap, insertion and skew rules and
lane latency. Only the ``WIDTH`` range changes (16 to 512, reset 512, a larger
value clamped to 512 with ``res_error``), and ``res_column`` keeps 11 bits with
bits 10 and 9 always 0.

Memories at 512 columns
~~~~~~~~~~~~~~~~~~~~~~~

The seven 256x256 macros become ``fakeram7_64x256`` (33.25 x 46.80 um,
1,556.1 um2), each behind ``hbe_sram_64x256``, a wrapper with the 256x256
wrapper's clock gate, reset term and read register and a 6-bit address. The
word layouts are the block's.

================  ==================  ===========================================
Instance          Macro               Words used at ``WIDTH`` 512
================  ==================  ===========================================
u_row_a, u_row_b  64x256              64 (column c in word c/8)
u_row_codes       64x256              three fields of 16 words, {field, word}
u_flags           256x32              64, address bits 7 and 6 low
u_forward         64x256              64, each iteration
u_vertical        64x256              64, each iteration
================  ==================  ===========================================

The flag macro stays the 256x32. It holds 64 words of 32 bits in 351.12 um2,
less than a 128x64 (361.15 um2) or a 64x256. The macros take 11,243.82 um2 in
all, exactly the seven 64x256 and one 256x32 that the limits allow.

End-word offsets
~~~~~~~~~~~~~~~~

The vertical state and the code fields place column c at slot c plus an
offset that centres a row's partial end words, so the refill runs one word
ahead at both ends. With the block's offsets a 512-column row needs 65
vertical words and 17 code words a field:

* The vertical layout's offset is 4 - (W mod 8)/2. At ``WIDTH`` 512 the last
  slot is 515, word 64, which wraps onto word 0 of a 6-bit address. The
  write-back of word 64 at the start of a row then puts back columns 0 to 3
  as read before word 0's last write-back, two rows old.
* The code layout's offset is 16 - (W mod 32)/2 inside a field. At 512 the
  last slot is 527, word 16 of the field, which wraps onto word 0, so columns
  0 to 15 take the codes of columns 480 to 495.

Only 512 fails; every width from 481 to 511 fits. At ``MAX_WIDTH`` 512 the
offset is 0 when the width is a multiple of 8 (vertical) or of 32 (codes),
which keeps both end words full, and the refill wrap is taken at 6 bits. At
the default width the offsets and addresses are the block's, so the block's
and the three-iteration derivative's netlists do not change.

Simulation model of the 64x256
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit has no simulation model of the 64x256. ``model/fakeram7_64x256.sv`` is
the project's own, with the LEF's signal pins and directions and the corrected
behaviour of the 256x256 (a write replaces the word, a read returns the old
word, no chip enable gives an unknown output). Sign-off's macro and netlist
runs read it from the level's configuration.

Outline
~~~~~~~

The outline comes from the derivative's first synthesis at 888 ps: 42,767
instances, 6,819.5 um2 of cells and 11,243.82 um2 of macros (their LEF
sizes). At 54% starting utilization the core needs (6,819.5 + 11,243.82) /
0.54 = 33,451 um2. Four 46.8 um macros stack in 191 um, so we took the core
1.36 times taller than wide, in whole sites and rows:

=====================  ==========================  ===========================
Item                   Value                       Note
=====================  ==========================  ===========================
core                   156.816 x 213.3 um          2,904 sites by 790 rows
core area              33,448.9 um2                54.0% full at synthesis
die                    161.136 x 217.62 um         2.16 um margin as the block
die area               35,066.4 um2                slot at most 36,000 um2
height over width      1.360                       1.2 to 1.5 asked
=====================  ==========================  ===========================

The outline is frozen with the RTL. The plan's estimate (6,800 um2 of cells,
a 157 x 213 um core) held within a site.

Floorplan
~~~~~~~~~

The eight macros stand upright in two columns of four, 1.2 um apart as in the
block, flush with the core's west and east edges (``runs/w512_layout.rst``):

* West column, pins facing east: ``u_row_a``, ``u_row_b`` and ``u_row_codes``
  from the north, then ``u_flags``. The lane port, gradient and halo detector
  sit between the row store's pins and the flag macro's, where the lanes
  enter at mid-height.
* East column, pins facing west: iteration 1's forward and vertical macros,
  then iteration 2's. Each iteration's logic sits in front of its own two
  macros, and iteration 2 and the normalizer end beside the result pins in
  the south.
* The spine is 156.816 - 2 x 33.25 = 90.3 um wide. A pin edge needs about
  237 um2 of cells (512 word flops and about 3.3 hold buffers on each of its
  264 inputs), a strip of 12.5 um from the macro edge at 60% with the halo and
  pin front, so no channel is reserved.
* Each 64x256 is placed with its pins on the core's M4 tracks. In front of
  every run of pins on adjacent tracks, 3 um deep, there are no rows, no M5
  straps and no supply vias from M2 to M6, so that each pin leaves on its own
  track (review row W3). A trial route of one and of two wrappers
  (``runs/w512_pin_access.rst``) reached every pin with no violation, with and
  without these fronts, and the fronts took 8 to 74% off the early router
  iterations' violations.
* Upright macros put the farthest SRAM clock pin about 260 um from the clock
  pin, against 310 um in the block, so the macros are not turned.
* Pins follow the block's edges: lanes and scan west and east at matching
  heights, results, clock and reset south, test controls north.

Power and IR
~~~~~~~~~~~~

The kit's models give every fakeram the same power, so nothing smaller than
the 256x256's figure can be justified for a macro with the same 256-bit word
and access rate. The limits take 3 mW per 64x256 and 1 mW for the 256x32,
22 mW as on the block, over 44% less macro area. A 64x256 draws 1.93 uW/um2
against 1.07 uW/um2 for the 256x256 (33.25 x 84.0 um), 1.8 times the density.
The core's M5 straps every 1.08 um run across each macro column, so each
carries 1.8 times the block's current per length over a 64x256. Denser M5
straps (every 0.54 um) over each 64x256 lowered the drop at the macros outside
the lane band but raised it at the two macros under it from 0.57 to 0.89 mV,
because a macro grid ends at each macro while the core straps feed those two
from the macros above and below. We keep the core straps, which leave every
macro within 0.1% of 0.63 V. The power goal is the block's 54.5 mW at 888 ps on
the derivative's workload.

Clock and reset
~~~~~~~~~~~~~~~

The tree is built from the south clock pin as in the block. Each SRAM clock
gate hangs on the register tree where its macro pin leads the mean of the
registers that launch its inputs, at SS and FF. A new tap must lead by 4 ps
on the derivative (2 ps on the block), because routing moved one pin 3.2 ps
later against its registers, and a tap that would take an earlier gate below
the 2 ps rule is refused. No gate then moves a whole stage up the tree, which
had cost up to 100.7 ps of skew in the trials. Since release 2.1 that guard
holds at every level: the block's layout from this RTL, without it, sent the
flag gate a stage up after a row gate took its tap, and the clock report
read 92.7 ps of skew at SS.

The reset endpoints are budgeted with their clock leads as in release 2.0.
The derivative had no earlier layout, so its first tree gave the leads (40.7
to 78.9 ps at the gates' clock pins, 9.2 to 46.4 ps at the macros'), and the
level's flow SDC sets them as latencies before the tree. The worst reset
endpoint then read +61.4 ps at placement and +46.0 ps at SS on the routed
layout.

Released configurations
~~~~~~~~~~~~~~~~~~~~~~~

``MAX_WIDTH`` picks the wrapper and macro, which takes a conditional generate
block (``g_sram``) around the seven 256x256 wrappers. Each branch of such a
block is a scope of its own, named or not, so at the default width the wrapper
instances gain one path level (``u_row_store.u_row_a`` becomes
``u_row_store.g_sram.u_row_a``, and likewise ``u_row_codes``, ``u_forward``
and ``u_vertical``). The flag macro's path does not change. With the scope
taken out of the names, every statement of the block's and the
three-iteration derivative's synthesized netlists equals release 2.0's, and
only their order in the file differs. The netlists are therefore not equal
byte for byte, and both configurations are laid out again from the new RTL,
with the block in its frozen outline and pins at the 1.25 GHz grade's
constraints as before. The placement-time clock latencies of the SRAM pins
and the floorplan scripts name the new paths.

On the three-iteration derivative the rows in front of the SRAM clock pins
are full. In release 2.1's first layouts from this RTL, legalization took five
of its ten gates 17 to 37 um from the place in front of the pin where the tree
stage had timed them, and the forward SRAM of iteration 0, timed 3.0 ps ahead
of its launching registers at FF, routed 1.9 ps behind them with its gate 36
um away. Asking 6 ps of every new tap instead (trial MI2) moved nine gates,
whose wires on the upper nets of the tree put the skew at SS at 84.7 ps. That
level therefore sets ``SRAM_GATE_FIRM``: ``flow/post_cts.tcl`` puts each gate
on the free legal site nearest its place in front of the pin (1.6 to 4.3 um
from the pin) and holds it there, so that legalization moves the cells around
it, and the lead timed at the tree stage is that of the gate's final place.
The gates take the same taps as before. On the routed layout the clock report
reads every SRAM pin ahead (least 3.2 ps, at FF) and 70.6 ps of skew at SS,
and sign-off's setup slack is +65.0 ps instead of +43.1 ps (run MI3). The
block and the 512-column derivative do not set it and lay out byte for byte
as before. The block's gates still legalize 2.6 to 28.0 um from their pins and
its least lead is 0.9 ps at FF; setting ``SRAM_GATE_FIRM`` there as well
changes its layout at both grades and is left to the next revision.
