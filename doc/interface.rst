Kingsnake-HBE interface
=======================

Kingsnake-HBE (level ``kingsnake_hbe``) takes the focus-measure stream of one
vertical stripe on lane 0, smooths the focus index with a domain-transform
filter guided by luma, and sends one result per pixel south. Lanes 1 to 3 pass
through to the east neighbour. Everything is synchronous to ``clk``, and every
port is sampled or launched on its rising edge.

This note is the reference for verification. What it does not state is free
for the design to choose, and a testbench must not depend on it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - south
     - the only clock: 888 ps in functional mode, or 800 ps for the 1.25 GHz grade
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``lane_in_data``
     - in
     - 128
     - west
     - lane k on bits ``32k+31:32k``
   * - ``lane_in_valid``
     - in
     - 4
     - west
     - lane k carries a word in this cycle
   * - ``lane_out_data``
     - out
     - 128
     - east
     - lanes 1 to 3 of the input as lanes 0 to 2, lane 3 low
   * - ``lane_out_valid``
     - out
     - 4
     - east
     - valid of the lanes above, bit 3 low
   * - ``res_valid``
     - out
     - 1
     - south
     - one result in this cycle
   * - ``res_index``
     - out
     - 8
     - south
     - smoothed focus index, unsigned 4.4
   * - ``res_confidence``
     - out
     - 8
     - south
     - smoothed confidence, unsigned 0.8
   * - ``res_flag``
     - out
     - 1
     - south
     - dilated halo flag of the pixel
   * - ``res_column``
     - out
     - 11
     - south
     - column of the pixel, 0 at the west end of the stripe
   * - ``res_first``
     - out
     - 1
     - south
     - the first result of a frame
   * - ``res_error``
     - out
     - 1
     - south
     - sticky protocol error
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs, shift mode only
   * - ``scan_out``
     - out
     - 8
     - east
     - scan chain outputs, shift mode only
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - north
     - 1 in shift mode, holds every SRAM enable low

``res_index``, ``res_confidence``, ``res_flag``, ``res_column`` and
``res_first`` are meaningful only while ``res_valid`` is high. ``res_error``
is a level.

Lane pass-through
-----------------

Lanes 1 to 3 are registered twice and leave east as lanes 0 to 2, so
``lane_out_data[32k+31:32k]`` and ``lane_out_valid[k]`` (k = 0 to 2) equal
``lane_in_data[32k+63:32k+32]`` and ``lane_in_valid[k+1]`` of exactly two
cycles earlier. Data bits pass whatever the valid bit is. East lane 3
(``lane_out_data[127:96]`` and ``lane_out_valid[3]``) is driven low, so the
abutted neighbour sees its lane 3 idle. The pass-through registers have no
reset and keep running while ``rst_n`` is low. Lane 0 is kept and decoded.

Lane 0 words
------------

Any two lane-0 words are at least two cycles apart. A word whose previous cycle
also had ``lane_in_valid[0]`` high, with ``rst_n`` sampled high in both cycles,
is dropped and sets ``res_error``. A word presented while ``rst_n`` is low does
not count, so the first word after a reset is accepted even if the last cycle
of the reset carried a word.

A word with bit 31 clear is a pixel, and a word with bit 31 set is a
configuration write.

.. list-table::
   :header-rows: 1

   * - Bits
     - Pixel word
     - Configuration word
   * - 31
     - 0
     - 1
   * - 30
     - first pixel of a frame
     - register address bit 6
   * - 29:26
     - ignored
     - register address bits 5:2
   * - 25:24
     - luma bits 9:8
     - register address bits 1:0
   * - 23:16
     - luma bits 7:0
     - ignored
   * - 15:8
     - focus index, unsigned 4.4
     - data bits 15:8
   * - 7:0
     - confidence, unsigned 0.8
     - data bits 7:0

Registers
---------

Configuration words write shadow registers. The shadow set is copied into the
active set when a frame starts while the block is idle (see Frames). A frame
always runs with one active set from its first pixel to its last result.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
     - Range
   * - 0 to 63
     - ``COEFFICIENT[g]``, unsigned 0.10
     - 10
     - 0
     - 0 to 1023
   * - 64
     - ``WIDTH``, pixels a row
     - 11
     - 2000 (512 on ``kingsnake_hbe_w512``)
     - 16 to 2000 (16 to 512 on ``kingsnake_hbe_w512``)
   * - 65
     - ``HEIGHT``, rows a frame
     - 13
     - 8191
     - 8 to 8191
   * - 66
     - ``INDEX_THRESHOLD``
     - 9
     - 64
     - 0 to 511
   * - 67
     - ``LUMA_THRESHOLD``
     - 11
     - 32
     - 0 to 2047
   * - 68
     - ``GRADIENT_SHIFT``
     - 3
     - 3
     - 0 to 5
   * - 69
     - ``OVERRIDE_COEFFICIENT``, unsigned 0.10
     - 10
     - 0
     - 0 to 1023
   * - 70
     - ``ERROR_CLEAR``, write only
     - none
     - none
     - any data

A data value outside the range is clamped to the nearest end of the range
before it is stored, and sets ``res_error``. A write to an address from 71 to
127 is dropped and sets ``res_error``. A write to ``ERROR_CLEAR`` clears
``res_error`` (see Protocol errors for when). Registers cannot be read back.

Frames
------

A frame is ``HEIGHT`` rows of ``WIDTH`` pixels, sent row by row from the top,
each row from column 0 (west) to column ``WIDTH - 1``. Its first pixel has bit
30 set, and every other pixel has it clear.

Frames may follow each other with no gap. A frame that starts while an earlier
frame still has results to send keeps the active set of that frame, and its
pixels drive the rest of the earlier frame. A frame that starts while the block
is idle (every result of every earlier frame sent) first loads the shadow set
into the active set. The frame start word is idle-qualified as follows: if it
is presented on lane 0 in or after the cycle in which the last result of the
earlier frame is on the result port, the block is idle. If it is presented
eight or more cycles before that cycle, the block is not idle. In between,
which set the frame uses is free.

After the last pixel of the newest frame, the block makes its own internal
steps while lane 0 brings no pixel, at most one every two cycles, until every
result has been sent. A new frame may start at any time during that drain.

Results
-------

Each frame gives exactly ``WIDTH x HEIGHT`` results, one for each pixel, in
frame order. Rows come from the top. Within a row, results come from west to
east when the iteration count (2 in this build) is even, and from east to west
when it is odd. ``res_first`` is high on the first result of each frame and
low on every other. Results are at least two cycles apart. With frames sent
back to back at one pixel every two cycles, results leave at one every two
cycles, so a frame takes 2.0 cycles a pixel. Result latency is not specified.

Arithmetic
----------

For a pixel (r, c) of a frame, let L be its luma, I its index and C its
confidence. Differences that reach outside the frame are 0: L(r, -1) is taken
as L(r, 0) and L(-1, c) as L(0, c), and likewise for I.

* Luma gradient: ``dl = |L(r,c) - L(r,c-1)| + |L(r,c) - L(r-1,c)|``.
* Index gradient: ``di = |I(r,c) - I(r,c-1)| + |I(r,c) - I(r-1,c)|``.
* Gradient code: ``g = min(63, dl >> GRADIENT_SHIFT)``.
* Raw flag: ``di >= INDEX_THRESHOLD`` and ``dl < LUMA_THRESHOLD``.
* Dilated flag ``f(r, c)``: the OR of the raw flags of the 5 x 5 window
  centred on (r, c), clipped to the frame, so no flag crosses a row end or a
  frame edge.
* Coefficient of a pixel: ``a(r,c) = OVERRIDE_COEFFICIENT`` where ``f(r,c)``
  is set, else ``COEFFICIENT[g(r,c)]``.

The smoother works on two 16-bit channels, the weighted index
``w = I x C`` (unsigned 4.12) and the confidence ``q = C << 8`` (unsigned
0.16). Each iteration runs three passes, and every pass step is

``y = x + ((a x (p - x) + 512) >> 10)``

where x is the pass input at the pixel, p the pass output at the previous
pixel along the pass, a the coefficient of the link crossed, and ``>>`` an
arithmetic shift (rounding half up). The first pixel of each horizontal pass,
and every pixel of the first row of a frame in the vertical pass, gives
``y = x``.

* First pass: along the row in the direction of the previous iteration's
  output (west to east for iteration 1).
* Second pass: along the row in the opposite direction, on the first pass's
  output.
* Vertical pass: top-down, on the second pass's output, with p the vertical
  pass output of the pixel above.

The coefficient belongs to the link. A step moving west to east into column c
uses ``a(r, c)``, a step moving east to west into column c uses
``a(r, c + 1)``, and a vertical step into row r uses ``a(r, c)``.
Iteration k's input is iteration k-1's vertical pass output, and iteration 1's
is (w, q) of the pixel.

The normalizer turns the last iteration's output (w, q) into

* ``res_index = min(255, (w x 256 + (q >> 1)) / q)`` with truncating
  division, and 0 where q is 0,
* ``res_confidence = min(255, (q + 128) >> 8)``,
* ``res_flag = f(r, c)`` and ``res_column = c``.

Protocol errors
---------------

Each error sets ``res_error`` at most 8 cycles after the offending word is
presented, so ``res_error`` is high in the eighth cycle after the cycle in
which the word is presented, or earlier. It stays set until a reset or a write
to ``ERROR_CLEAR``. A write to ``ERROR_CLEAR`` clears ``res_error`` within the
same 8 cycles. The effect of each error on the data is as follows.

.. list-table::
   :header-rows: 1

   * - Error
     - Outcome
   * - lane-0 word in the cycle after another
     - the word is dropped
   * - frame start while the current frame still expects pixels
     - bit 30 is ignored and the word is taken as the next pixel of the
       current frame
   * - pixel while no frame expects pixels
     - the word is dropped
   * - write to an address from 71 to 127
     - the word is dropped
   * - register value out of range
     - the value is clamped and stored

Words keep their order through the error logic, so ``res_error`` follows the
last error or clear in lane order.

Reset
-----

``rst_n`` is synchronous and active low. It must stay low for at least 8
cycles. At chip level, every lane of the westmost instance must be idle for
those 8 cycles, with all four instances in reset together. A word on west lane
k reaches instance k through 2k unreset pass-through registers, so an idle
reset of 8 cycles flushes every register on the way before any instance
leaves reset.

While ``rst_n`` is low, lane-0 words are dropped, and ``res_valid`` and
``res_error`` are low from the first clock edge at which ``rst_n`` is sampled
low. ``res_error`` stays low after the reset until a new error. An error
whose word is presented fewer than 8 cycles before that edge may be lost. A
reset discards every frame in flight and sets every register to its reset
value. SRAM contents are not cleared. The lane pass-through keeps
running. A lane-0 word presented in the first cycle in which ``rst_n`` is
sampled high is accepted.

No SRAM takes a clock edge or an access in a cycle in which ``rst_n`` is low,
from the first such cycle, whatever the registers hold (scan content after
shift mode, or unknown values at power-up). A cycle ends at a rising edge of
``clk`` and is in reset when that edge samples ``rst_n`` low. The arbiters
take the retimed reset, so an access granted in the cycle before ``rst_n``
falls is dropped, and so is the access that the arbiter would load again at
the next edge. Both belong to the frame that the reset discards. Each SRAM's
chip enable and its clock gate's enable are held low by ``rst_n`` itself,
taken behind the port's input buffer, and so is the wrapper's read-issued
register.

Shift mode
----------

With ``scan_en`` and ``test_mode`` high, the scan chains shift from
``scan_in[i]`` to ``scan_out[i]`` at 100 MHz, and every SRAM enable is held
low. In functional mode both inputs must be low. Shifting overwrites the
registers, so the block must be reset after shift mode before it takes a
frame again.

Each SRAM is clocked through its own clock gate, whose enable is the SRAM's
chip enable, so no SRAM clock edge reaches a macro in shift mode. The reset
that follows shift mode holds every SRAM off from its first cycle, while the
chip enable registers still hold scan content.

Shift mode is left into a reset: ``rst_n`` falls no later than the edge at
which ``scan_en`` and ``test_mode`` fall, and stays low for at least 8 cycles
after it, as in any reset. If ``test_mode`` fell while ``rst_n`` was high, the
scan content of the enable registers could start an SRAM access. The bench's
shift runs leave shift mode this way, with ``rst_n`` low for 8 cycles.

Levels
------

Three hard macros share this interface. ``kingsnake_hbe`` is the block at two
iterations, ``kingsnake_hbe_i3`` runs three iterations, so its results leave
each row from east to west, and ``kingsnake_hbe_w512`` serves stripes of at
most 512 columns, aprons included. The 512-column level differs from the
block only in the range of ``WIDTH``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``kingsnake_hbe``
     - ``kingsnake_hbe_w512``
   * - ``WIDTH`` after reset
     - 2000
     - 512
   * - ``WIDTH`` range
     - 16 to 2000
     - 16 to 512
   * - ``res_column``
     - 0 to 1999
     - 0 to 511, bits 10 and 9 always 0

A ``WIDTH`` write above 512 on ``kingsnake_hbe_w512`` stores 512 and sets
``res_error``, as a write above 2000 does on the block. Ports, pin edges, the
other registers, frames, results, errors, reset and shift mode are the
block's.
