ECO1 layout: SRAMs held off in reset
====================================

Engineering notes on the layout side of ECO1 (``doc/plan.rst``, "Functional
ECO: SRAMs held off in reset"): how the reset branches were chosen, and the
first ECO layouts of both levels with their sign-off checks. The test side is
in :doc:`eco1_checks`, the release run in :doc:`release_1_3`.

Branch trials in the edit session
---------------------------------

Runs of 2026-12-24, 08:58 to 10:45 UTC, on the routed layouts of release 1.2
rebuilt from 7d4a360 and their sign-off parasitics, before
``flow/eco1_edit.tcl`` took its final form. Each ran only the edit session
(new cells placed and legalized, repair on estimated wires of the new nets)
and wrote its endpoint table as ``endpoints.tsv`` does now. The builds were
not kept in the repository. Slacks are the worst of each kind of new endpoint
in ps at SS, and hold the worst at FF of all three kinds. Trials whose
setting is not read from their log are left out.

.. list-table::
   :header-rows: 1
   :widths: 18 46 12 12 12

   * - Trial
     - Reset branches
     - Gate
     - Chip
     - Hold
   * - **Block**
     -
     -
     -
     -
   * - one branch, 100 um
     - one branch to all 24 endpoints, repaired with wires of at most 100 um
     - -72.4
     - none
     - not read
   * - one branch, 140 um
     - the same, 140 um
     - -25.5
     - +6.6
     - +6.2
   * - one branch, 200 um
     - the same, 200 um
     - -32.1
     - -1.0
     - +6.1
   * - two branches, 100 um
     - a gate branch and a data branch from the tap, each repaired, 100 um
     - +17.2
     - +52.4
     - +21.7
   * - two branches, 140 um
     - the same, 140 um
     - +20.5
     - +42.4
     - +23.9
   * - trunk, 60 um
     - gate branch a trunk of BUFx12f 60 um apart whose buffers drive the gates too
     - +11.4
     - +21.4
     - +23.9
   * - trunk, 80 um
     - the same, 80 um
     - +26.0
     - +36.4
     - +23.6
   * - grouped trunk, 70 um
     - gates grouped on a buffer beside each trunk buffer, 70 um
     - +39.7
     - +21.6
     - +23.3
   * - grouped trunk, 90 um
     - the same, 90 um (chosen)
     - +38.9
     - +25.2
     - +24.2
   * - **Derivative**
     -
     -
     -
     -
   * - two branches, 100 um
     - as on the block
     - -48.0
     - -22.4
     - +21.5
   * - two branches, 140 um
     - as on the block
     - -2.5
     - +26.8
     - +20.7
   * - trunk, 60 um
     - as on the block
     - -17.0
     - +28.3
     - +20.3
   * - trunk, 80 um
     - as on the block
     - +0.3
     - +18.4
     - +21.6
   * - grouped trunk, 70 um
     - as on the block
     - -0.6
     - +38.9
     - +20.7
   * - grouped trunk, 90 um
     - as on the block (chosen)
     - +21.6
     - +38.1
     - +20.7

"none" marks chip enables that the trial left without a timed path, and the
trial's hold was not read. In the one-branch trials the repair strung six
buffers of 20 to 47 ps on the way to the far gates, or two with a load of
up to 80 ps at the gate. The derivative's clock gates lead the launch mean by
up to 106 ps, against up to 73 ps on the block, which is why only the grouped
trunk at 90 um met both levels. The data branch is repaired with wires of at
most 140 um in the chosen form.

First ECO layouts
-----------------

``make eco-layout`` and ``make LEVEL=kingsnake_hbe_i3 eco-layout`` at
896188f, each from the release 1.2 layout that make rebuilt (final netlists
``0b910b4e...`` and ``971e43ec...``), 8 threads:

=======================================  ==================  ==================
Figure                                   Block               Derivative
=======================================  ==================  ==================
cells added (AND gates, branch, repair)  37 (24, 13)         51 (30, 21)
touched nets routed                      62                  82
widest reset path in the edit session    +25.2 ps            +21.6 ps
=======================================  ==================  ==================

The ECO netlist was the same byte for byte at 6 and 8 threads on both levels.
Sign-off's checks on the ECO layouts, ``signoff run
signoff/<level>_eco1.toml --only frozen,slack,clocks,electrical`` with an
``--out`` of their own, and the recording run of bench, size, placement,
routing, power, slack, constrained and exceptions (figures in
``runs/signoff.csv``), all passed on both levels. Before (release 1.2, its
release run) and after (the ECO layouts):

========================  ==================  ==================  ==================  ==================
Figure                    Block 1.2           Block ECO1          Derivative 1.2      Derivative ECO1
========================  ==================  ==================  ==================  ==================
setup slack, SS           +25.7 ps            +10.1 ps            +23.6 ps            +20.1 ps
hold slack, FF            +7.5 ps             +7.5 ps             +8.6 ps             +8.6 ps
worst setup endpoint      --                  ``u_flags``         --                  iteration 0
                                              ``ce_in``                               forward gate ENA
power, TT                 41.81 mW            41.81 mW            52.66 mW            52.68 mW
cell area                 8,068.0 um2         8,073.5 um2         10,395.7 um2        10,402.2 um2
wire length               390,646 um          391,953 um          501,414 um          503,151 um
frozen                    --                  6 of 6              --                  6 of 6
clocks                    --                  pass                --                  10 of 10
========================  ==================  ==================  ==================  ==================

The block's new worst path is a reset path to a chip enable that the edit
session had at +35.1 ps, and the derivative's a gate enable that it had at
+22.5 ps: routed and extracted, the worst endpoints came out 25.0 ps and 2.4
ps slower than their estimates. No start cell moved or was removed, and only
the touched nets were rerouted (sign-off's goals).
