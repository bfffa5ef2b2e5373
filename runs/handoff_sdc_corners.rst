Hand-off SDC for each mode and corner
=====================================

The sign-off of ``kingsnake_hbe_i3`` left ``make check-sdc`` failing at TT in
both modes, with a largest difference of 1.130 ps against the 1 ps bar
(``runs/derivative_signoff.rst``)::

  check_views: func TT: 1118 slacks of 315 ports, largest difference -1.130 ps at res_confidence[4] rise setup
  check_views: FAIL, hand-off SDC against sign-off SDC in 4 of 6 modes and corners within 1 ps

Cause
-----

The hand-off SDC of a mode served all three corners, so its port delays
counted from one register clock pin, the one nearest the mean arrival at SS,
TT and FF at once. Sign-off reads each mode and corner in a session of its
own, and its ``at_mean_arrival`` picks the register nearest the mean of that
corner alone, a different register at each corner. The pin sets the arrival
that every port delay counts from and also the clock path that the timer
credits as common with each capturing register. The offset was therefore the
same for every port of a corner, with inputs gaining what outputs lost. Two
earlier attempts kept one pin for every corner (the SS pin, then the joint
pick of ``runs/handoff_constraints.rst``), and neither can follow three
different picks within 1 ps on the derivative.

Fix
---

Plain SDC has no port delay that depends on the corner, so the corner goes in
the file name. ``make views`` now writes one SDC for each mode and corner,
``$(DESIGN)_func_ss.sdc`` to ``$(DESIGN)_shift_ff.sdc``. A chip STA in
multi-mode multi-corner form binds one set of constraint files to each
analysis view, a mode at a delay corner, so each file is read as the
constraints of exactly one view, in the same way as the Liberty and SPEF
views, which are already one per corner.

* ``scripts/clock_arrivals.tcl`` measures the arrivals as before, one
  session a mode and corner, and writes them to 1e-6 ps. The nearest
  registers lie less than 6e-4 ps from the mean. In the derivative's earlier
  tables, written to 1e-4 ps, they tied or swapped places, and a pick per
  corner from those tables differed from sign-off's at all three corners.
* ``scripts/pick_reference_pin.py`` reads one corner's table and takes the
  register nearest that corner's mean, ties going to the first name, as
  sign-off's own pick does.
* ``scripts/write_handoff_sdc.tcl`` writes the file of that corner. Its header
  names the corner (``# For the TT corner only.``), the DEF and SPEF with
  their MD5, the commit of the run, the reference pin, its arrival and the
  mean.
* ``make check-sdc`` reads each corner's own file. It fails before any session
  if one of the six files is missing, and the session fails if the header
  names another corner.

The new picks are the same registers that sign-off named in its own
effective SDCs (``timing/MODE/CORNER/effective.sdc`` of each sign-off run), at
every corner of both levels and in both modes. The ``func`` and ``shift``
picks are the same at each corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Reference pin (both modes)
     - Gap to the mean (ps)
   * - kingsnake_hbe_i3
     - SS
     - ``u_hbe.u_smoother.g_iteration[1].u_iteration.u_forward_buffer.g_collect[0].g_lane[1].lane_value[27]$_DFF_P_/CLK``
     - 0.000113
   * - kingsnake_hbe_i3
     - TT
     - ``u_hbe.u_smoother.g_iteration[0].u_iteration.u_forward_buffer.g_collect[0].g_lane[0].lane_value[13]$_DFF_P_/CLK``
     - 0.000557
   * - kingsnake_hbe_i3
     - FF
     - ``u_hbe.u_smoother.g_iteration[2].u_iteration.u_forward_buffer.u_arbiter.grant[1]$_SDFF_PP0_/CLK``
     - 0.000076
   * - kingsnake_hbe
     - SS
     - ``u_smoother.g_iteration[1].u_iteration.u_forward_buffer.g_collect[0].g_lane[7].lane_value[9]$_DFF_P_/CLK``
     - 0.000429
   * - kingsnake_hbe
     - TT
     - ``u_smoother.g_iteration[1].u_iteration.u_vertical_pass.g_bank[1].g_lane[6].lane_value[15]$_DFF_P_/CLK``
     - 0.000265
   * - kingsnake_hbe
     - FF
     - ``u_config.shadow_coefficients[450]$_SDFFE_PP0P_/CLK``
     - 0.000084

Result
------

Both levels ran on their signed-off layouts, read only: the derivative's
fresh clone of 6e479e2 and the block's fresh clone of d4628b4, each with the
parasitics and sequential Liberty copies of its own sign-off run. The
commands were, for the derivative (the block likewise without ``LEVEL``)::

  make -o build/kingsnake_hbe_i3/stamps/final.done views check-sdc LEVEL=kingsnake_hbe_i3 \
      HANDOFF_RESULTS=<clone>/build/kingsnake_hbe_i3/flow/results/asap7/kingsnake_hbe_i3/base \
      HANDOFF_PARASITICS=<sign-off output>/parasitics SIGNOFF_OUT=<sign-off output>

on commit e3178d8, with every timing session in single-threaded openroad.
Both ended::

  check_views: func TT: 1118 slacks of 315 ports, largest difference +0.000 ps at clk rise hold
  check_views: shift TT: 1118 slacks of 315 ports, largest difference +0.000 ps at clk rise hold
  check_views: PASS, hand-off SDC against sign-off SDC in 6 of 6 modes and corners within 1 ps

Every slack agreed to the 1 fs that the tables hold, in all six cases of both
levels. In ``func`` at TT on the derivative all 1,260 entries of the two
tables are equal, and 1,117 of the 1,118 slacks differ from the earlier
hand-off SDC's. No scan flop or port was unconstrained. In ``shift`` the 121
clock gate SE pins stay unconstrained with the hand-off SDC and ``scan_en``
is held only in the sign-off SDC, as in ``runs/shift_handoff.rst``.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - One SDC for all corners, SS / TT / FF (ps)
     - One SDC for each corner, SS / TT / FF (ps)
   * - kingsnake_hbe_i3
     - func
     - 0.931 / **1.130** / 0.984
     - 0.000 / 0.000 / 0.000
   * - kingsnake_hbe_i3
     - shift
     - 0.932 / **1.130** / 0.984
     - 0.000 / 0.000 / 0.000
   * - kingsnake_hbe
     - func
     - 0.717 / 0.214 / 0.233
     - 0.000 / 0.000 / 0.000
   * - kingsnake_hbe
     - shift
     - 0.717 / 0.216 / 0.233
     - 0.000 / 0.000 / 0.000

The figures before are those of the two sign-off runs' own ``make
check-sdc``, read again from their logs and tables.

Failing cases
-------------

Each case is a copy of the derivative's six hand-off SDCs with one change,
checked with ``HANDOFF_SDC_DIR`` on the copy (the last two with
``SDC_CASES=func_TT``):

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - ``kingsnake_hbe_i3_func_tt.sdc`` removed
     - ``check-sdc: FAIL, no hand-off SDC .../kingsnake_hbe_i3_func_tt.sdc``
       before any session
   * - the SS file copied in place of the TT file
     - the TT session stops with ``... kingsnake_hbe_i3_func_tt.sdc is the
       SDC of SS, not of TT``
   * - the same copy with its header changed to TT
     - ``largest difference +1.704 ps at lane_in_data[0] fall setup``, and
       559 failures such as ``lane_in_data[0] rise setup: hand-off
       193.815 ps, sign-off 192.111 ps (+1.704)``

Each ended with a make status of 2. The third case shows that the slacks
alone tell the corners apart, by 1.7 ps at TT with the SS pin, as the
earlier trials of sign-off's own pins found.

Not checked
-----------

* The new files were read in openroad only (OpenSTA). They hold no command
  that the earlier files did not, and no other timer was tried.
* No multi-mode session that loads all six files at once was run.
* ``make views`` also leaves the session copies of the sign-off SDC
  (``arrivals_*.tsv.sdc``) in the views folder. They are not hand-off files.
* The abutment reads the Liberty models of the views folder and its own chip
  SDCs, not the hand-off SDCs, so it did not change. ``make abutment
  LEVEL=kingsnake_hbe_i3`` on the new views folder ended ``ABUTMENT PASS (8
  sessions)`` with the skew budget of its sign-off run (84 and 327 ps), its
  sessions at four threads each. The block's abutment was not run again.
