ECO stage
=========

The ECO stage takes a routed database, the parasitics that sign-off extracted
from it and an optional edits file, and repairs only the endpoints that miss
their margins (0 ps setup, 5 ps hold). It used to run by hand from the command
in :doc:`derivative_layout`, and on the released ``kingsnake_hbe_i3`` it added
1,125 hold buffers although no endpoint missed. It is now a make stage:

.. code-block:: sh

   make eco                                  # block, build/eco/
   make LEVEL=kingsnake_hbe_i3 eco           # derivative, build/kingsnake_hbe_i3/eco/
   make eco ECO_EDITS=tests/eco/block_lane_hold.tcl
   make eco-signoff                          # sign-off checks of ECO_CHECKS on the result

The input defaults to the level's ``$(FLOW_RESULTS)/6_final.odb`` and to
``$(SIGNOFF_OUT)/parasitics/SS.spef`` and ``FF.spef``, and ``ECO_DB`` and
``ECO_PARASITICS`` point it elsewhere. The stage writes ``eco.odb``,
``eco.def``, ``eco.v``, ``eco.gds`` (merged by KLayout as in the flow) and
``changes.tsv``, the list of added, resized and removed cells, to
``ECO_DIR``. The target is phony and never runs as part of ``make`` or
``make signoff``. ``make eco-signoff`` runs ``signoff run --only
$(ECO_CHECKS)`` (``timing,layout`` by default) with its own ``--out``
(``ECO_DIR/signoff``) and ``-D layout=ECO_DIR/eco``. Both sign-off
configurations now take the layout from the variable ``layout``, whose
default is the level's final layout.

Cause
-----

We listed the endpoints that the 1,125 buffers drive, in a session set up as
the script of 076f49a set it up (``tests/eco/hold_endpoints.tcl`` with
``HOLD_STEP=repair``). In a fresh session (``HOLD_STEP=report``) we then timed
those endpoints before any repair, at each corner, with the flow SDC, the
script's libraries and derates, and sign-off's SS and FF parasitics. For each
we took sign-off's hold slack at the same endpoint, the lower of its func and
shift modes, from the facts of the release sign-off of ``kingsnake_hbe_i3``
(``tests/eco/compare_hold.py``). The repair session's timing agrees with
sign-off's:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - ECO session SS (ps)
     - ECO session FF (ps)
     - Sign-off SS (ps)
     - Sign-off FF (ps)
   * - ``u_lane_port.pass_data[44]`` D
     - 27.19
     - 6.34
     - 26.83
     - 7.66
   * - ``u_lane_port.pass_data[77]`` D
     - 26.02
     - 7.23
     - 25.70
     - 8.58
   * - ``u_lane_port.pass_data[56]`` D
     - 29.59
     - 7.88
     - 29.25
     - 9.16
   * - ``u_row_store.g_collect[0].stored[11]`` SI
     - 22.78
     - 8.58
     - 22.78
     - 8.58
   * - ``g_iteration[0].u_iteration.u_forward.u_macro`` addr_in[5]
     - 87.55
     - 10.99
     - 87.60
     - 11.05
   * - ``u_lane_port.lane0_next_word[11]`` D (largest difference)
     - 70.36
     - 17.79
     - 71.04
     - 19.67
   * - ``g_iteration[2].u_iteration.out_valid`` SI (highest)
     - 63.76
     - 18.60
     - 63.71
     - 18.58
   * - all 1,112 endpoints with a hold check
     - 21.86 to 115.18
     - 6.34 to 18.60
     - session -0.76 to +7.90
     - session -0.75 to +1.88

The last row gives the session's range and, for sign-off, its difference
from the session (median -0.02 ps at SS and 0.00 ps at FF). Twelve of the
1,124 endpoints are macro pins with no hold check, which neither report
lists. Every endpoint met the 5 ps margin at both corners by at least
1.34 ps, in the session and at sign-off. The repair session did not mistime
them. The clock has no generated or divided clocks, so the mixing of corners
in one session does not arise here, and the session reads a SPEF for each
corner (``report_parasitic_annotation`` counts only the 178 unloaded adder
outputs as unannotated, before and after the repair).

The buffers came from the router's hold repair itself. Unless told
otherwise, it keeps slack in hand at endpoints that meet the margin narrowly,
here 1,243 endpoints up to about 19 ps at FF, and pads them for up to 0.6% of
the area. No run shows that this padding is needed. Sign-off passes the same
endpoints without it (+7.7 ps worst at FF), and the 5% derates that the flow
and sign-off SDCs set already cover variation. The stage now passes the
repair the router's own options that keep nothing in hand at such endpoints
and move no other cell (``ECO_REPAIR_ARGS`` in ``tools/flow.mk``).

The second RVT library was the FF view of the SIMPLE cells, which the kit
holds under two names (``..._nldm_211120.lib.gz`` links to
``..._nldm_250407.lib.gz``). The wildcard read it twice. Because the content is
the same, it moved no slack (the endpoints above read the same with either
set, to 1 fs). The script now names each view by date, as sign-off does.

Other changes to the script:

* Cells are locked after the fill is taken out, and a cell that the edits or
  the repair resize is freed again, so the legalizer moves only resized and
  added cells.
* With nothing changed, the detailed router is not run, because it reroutes
  untouched neighbours too (188 nets on an unchanged layout before).
* The repair keeps to the flow's cells (``FLOW_DONT_USE``). Without that it
  took ``HB1xp67_ASAP7_75t_R`` for the planted miss below.

Runs
----

Each run is ``make eco`` on a copy of the released layout in the build
folder (``ECO_DB`` and ``ECO_PARASITICS`` set to the copies of
``6_final.odb`` and sign-off's SS and FF parasitics), at eight threads, at
commit 2b0f9e6 except the block's planted miss, which ran at ebc1dd2. Each
took about a minute, GDS included.

.. list-table::
   :header-rows: 1

   * - Run
     - Edits
     - Cells added
     - Cells resized
     - Cells removed
     - Nets rerouted
     - Result
   * - released block
     - none
     - 0
     - 0
     - 0
     - 0
     - DEF equal but for its header line, GDS equal but for its time stamps
   * - released ``kingsnake_hbe_i3``
     - none
     - 0
     - 0
     - 0
     - 0
     - DEF equal but for its header line, GDS equal but for its time stamps
   * - block, planted miss
     - ``tests/eco/block_lane_hold.tcl``
     - 1 (``BUFx4_ASAP7_75t_R``)
     - 1 (the planted cell)
     - 1 (the planted removal)
     - 3
     - no routing violation
   * - ``kingsnake_hbe_i3``, planted miss
     - ``tests/eco/i3_lane_hold.tcl``
     - 1 (``BUFx2_ASAP7_75t_R``)
     - 1 (the planted cell)
     - 0
     - 3
     - no routing violation

The released runs print::

  eco: 0 cells changed, 0 added, 0 resized, 0 removed
  eco: 0 nets rerouted

The derivative's edits file puts the input buffer of ``lane_in_data[76]``
(``rebuffer406``, ``BUFx2_ASAP7_75t_L``) on ``BUFx6f_ASAP7_75t_SL``, which
takes the hold slack of ``u_lane_port.pass_data[44]`` at FF from +6.34 ps to
-3.69 ps in the ECO session. The block's takes out the hold buffer between
the input cell of ``lane_in_data[126]`` and ``u_lane_port.pass_data[94]``
(``hold13857``, ``BUFx2_ASAP7_75t_R``) and puts that input cell
(``input103``, ``HB1xp67_ASAP7_75t_R``) on ``BUFx2_ASAP7_75t_SL``. The
resize also makes the stage reroute the net that now reaches the register.
The endpoint's hold slack at FF falls from +10.53 ps to -7.64 ps in the ECO
session and from +7.9 ps to -8.7 ps at sign-off (below). The earlier block
plant, ``input103`` alone on ``BUFx4f_ASAP7_75t_SL``, reached only +4.01 ps,
under the stage's margin but not a miss. Swapping both cells without the
removal reached +0.51 ps in the session and was not timed by sign-off. In
both runs the repair reported one endpoint with a hold violation and no setup
violation, and inserted one hold buffer.

Sign-off of the planted misses
------------------------------

To time the block's plant without its repair, we ran ``make eco`` with the
same edits and ``ECO_DIR=build/eco_planted_unrepaired``, and set
``ECO_REPAIR_ARGS`` on the command line to the router's option that skips
setup and hold repair. That run changed one cell, removed one, added none
and rerouted 2 nets, with no routing violation. Sign-off's timing group
(``signoff run --only timing`` with its own ``--out`` and ``-D
layout=build/eco_planted_unrepaired/eco``) then failed the slack check at
the planted endpoint alone, in both modes and at every corner::

  FAIL  slack        30 of 36 items passed, 153 s
        fail hold/func/FF: -0.008729 ns (at least 0), lane_in_data[126] to u_lane_port.pass_data[94]$_DFF_P_/D; 1 of 24653 endpoints miss, by 0.008729 ns in all
  SIGNOFF FAIL kingsnake_hbe (not signed off): 7 passed; failed: slack; not run: lock, ...

Hold slack of ``u_lane_port.pass_data[94]`` D on the block, the lower of
the func and shift modes (they agree here):

.. list-table::
   :header-rows: 1

   * - Layout
     - ECO session SS (ps)
     - ECO session FF (ps)
     - Sign-off SS (ps)
     - Sign-off FF (ps)
   * - released
     - +46.84
     - +10.53
     - +39.4
     - +7.9
   * - planted, before repair
     - +4.38
     - -7.64
     - -1.5
     - -8.7
   * - planted, after repair
     - not among the three worst
     - not among the three worst
     - +34.7
     - +7.7

The session's figures before repair come from the unrepaired run's own
report after its edits. Sign-off's released figures are those of the
release sign-off.

``make eco-signoff`` (``--only timing,layout``) on each planted result, and
the timing group on the block's unrepaired plant:

.. list-table::
   :header-rows: 1

   * - Figure
     - Block, before repair
     - Block
     - ``kingsnake_hbe_i3``
   * - planted endpoint, hold at SS (ps)
     - -1.5
     - +34.7
     - +38.4
   * - planted endpoint, hold at FF (ps)
     - -8.7
     - +7.7
     - +16.8
   * - worst setup, worst hold (ps)
     - +30.9, -8.7
     - +30.9, +7.7
     - +20.5, +8.6
   * - checks passed
     - 7 of 8 (timing only)
     - 14 of 14
     - 14 of 14
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PARTIAL
     - SIGNOFF PARTIAL

On both repaired results placement, grid, macros, power, ir, routing and
every timing check passed, and antenna had nothing to judge (the kit has no
antenna rules). PARTIAL is the verdict of any ``--only`` run. The derivative's run ended::

  PASS  ir           2 of 2 items passed, 794 s
  PASS  routing      6 of 6 items passed, 985 s
  SIGNOFF PARTIAL kingsnake_hbe_i3 (not signed off): 14 passed; not applicable: antenna; not run: lock, ...

The block's run ended::

  PASS  routing      6 of 6 items passed, 661 s
  SIGNOFF PARTIAL kingsnake_hbe (not signed off): 14 passed; not applicable: antenna; not run: lock, ...

The derivative's worst hold rose from +7.7 ps to +8.6 ps, because the planted
endpoint had been its worst. The block's fell from +7.9 ps to +7.7 ps, at
the same endpoint, which the repair's ``BUFx4_ASAP7_75t_R`` brought back to
about its released slack. The power check ran without the bench, which
``--only timing,layout`` leaves out, so its figure (64.2 mW on the block and
80.0 mW on the derivative) does not come from the workload and is not compared
with the released figures.

Not run or not checked
----------------------

* The planted runs were signed off with ``--only timing,layout`` alone. DRC,
  LVS, equivalence, the gate-level simulation and the ``frozen`` check were
  not run on them, and neither configuration has a ``[frozen]`` table.
* The block's unrepaired plant was timed by sign-off's timing group only.
  Its layout checks were not run.
* The first form of the block's edit stopped the stage when it unlocked the
  cells, because ``flow/eco.tcl`` kept the handle of every cell that it
  locked, and a removed cell's handle is gone. The stage now keeps their
  names and skips a cell that no longer exists. The block's planted run
  with the changed script and an edits file without any reference to the
  script's variables wrote the same DEF, line for line but the header, and
  the same ``changes.tsv``.
* No setup miss was planted. The swaps that we tried on the block's worst
  setup path (+30.5 ps at SS) either gained slack or changed the logic.
* The released results were compared with their inputs by DEF and GDS only.
  Sign-off was not run on them.
* The ECO session's slack after the repair uses estimated wires on the new
  nets and is only a guide. The figures above are sign-off's.
* ``tools/flow.mk``, which holds the ECO's repair options, is an input of
  every layout stage, as each tool include is, so a change to it reruns the
  layout of an existing build tree from the floorplan. ``flow/eco.tcl`` is no
  longer counted among the floorplan's inputs.
