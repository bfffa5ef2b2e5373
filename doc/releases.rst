Releases
========

Each release is a commit of ``main``. The sign-off run of a release is
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone with an empty
``build/``, and it may sit on an earlier commit when the commits after it
change only documents. The repository keeps no tags, so this list is the
record.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Signed off by the run of
     - Run record
     - Changes
   * - 1.0
     - 5df5fe5
     - 6148497
     - ``runs/release.rst``
     - First release of ``kingsnake_hbe``. The frozen outline became a
       locked goal. Plain hand-off SDCs per mode and a SPEF per corner, the
       timing of four abutted instances, a review round on the changes made
       while the RTL was written, the macro-pin checks, and the bench and
       synthesis at one and three iterations were added. The RTL and the
       layout are those of the first whole sign-off.
   * - 1.0.1
     - c8c7ee9
     - 37bbb2e
     - ``runs/release_1_0_1.rst``
     - The ``shift`` hand-off SDC holds the scan select on the scan flops'
       SE pins, so that a plain STA times every scan flop and scan port, and
       the hand-off SDC check fails on an unconstrained scan flop or port.
       The abutment timing lists each chain's scan hop. The locked limits of
       the three-iteration derivative were copied. The RTL, the layout and
       the final netlist are release 1.0's.
   * - 1.1
     - 254770e
     - 41dab06
     - ``runs/release_1_1.rst``
     - First release of ``kingsnake_hbe_i3``, whose frozen outline became a
       locked goal. One hand-off SDC for each mode and corner on both levels,
       and the scripted ECO stage (``make eco``), which changed no cell on
       either final layout. The block's RTL, layout and final netlist are
       release 1.0's.
   * - 1.2
     - 968c0c3
     - 7d4a360
     - ``runs/release_1_2.rst``
     - Power recovery on both levels. Each SRAM is clocked through a clock
       gate of its own (``rtl/hbe_sram_clock_gate.sv``), whose enable is the
       macro's chip enable, and the clock script taps each gate by timing so
       that the SRAM pin leads the registers that launch its inputs. Power on
       the bench workload at TT fell from 64.2 to 41.8 mW on the block and
       from 80.0 to 52.7 mW on the derivative, each under a goal of its own
       sign-off configuration (54.5 and 68.0 mW). The flow repairs port hold
       5 ps beyond the budget. New own checks: the SRAM clock check on the
       RTL and on the routed netlist, and the clock report's SRAM lines. The
       RTL changed for the first time since the freeze. Release 1.1 still
       builds from its commit (its block netlist rebuilt byte for byte).
