Iteration count
===============

The iteration count sets the size of the block: two SRAMs and about 12,000
synthesized cells an iteration. The requirements accept 1 to 3 iterations and
ask for about 50,000 placed cells and eight SRAMs. We chose two iterations from
the counts below.

Counts
------

The smoother alone was synthesized at each count (``hbe_smoother`` as top, SS
libraries, 888 ps, four threads). The whole block was synthesized at two
iterations only, in the first full synthesis (runs S1 and S2 of
:doc:`synthesis`), and placed and routed in the first whole sign-off.

.. list-table::
   :header-rows: 1

   * - Iterations
     - Smoother cells
     - Smoother flops
     - Block cells after synthesis
     - Placed cells
     - SRAMs
   * - 1
     - 12,862
     - 3,517
     - about 29,500 (estimate: block less one iteration)
     - about 38,000 (estimate)
     - 6
   * - 2
     - 24,074
     - 6,558
     - 40,732
     - 51,784
     - 8
   * - 3
     - 35,049
     - 9,596
     - about 51,700 (estimate: block plus one iteration)
     - about 65,000 (estimate)
     - 10

The estimates for one and three iterations add or remove one iteration's
cells from the measured block, and scale placed cells by the ratio that two
iterations gave (51,784 / 40,732 = 1.27, the tree, hold buffers, scan and
taps). They were not laid out.

Choice
------

Two iterations give 51,784 placed cells and eight SRAMs, nearest the
requirements' 50,000 cells and the only count with eight SRAMs, so
``ITERATIONS`` stays at its default of 2. The RTL keeps the parameter for one
and three iterations, and the smoother's own unit testbench passes at all
three, but the block testbench, the layout and sign-off cover two only.
