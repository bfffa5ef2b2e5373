Hand-off constraints
====================

The hand-off views used to copy the sign-off SDCs of the ``func`` and
``shift`` modes. Both source the sign-off command's helper by its absolute
path and take the reference of every port delay from ``at_mean_arrival clk``,
so an STA without that command could not read them. The views also held a
single SPEF, the SS extraction, for all three corners.

What the hand-off SDC holds
---------------------------

``make views`` now writes one SDC for each mode, ``kingsnake_hbe_func.sdc``
and ``kingsnake_hbe_shift.sdc`` in ``build/views``, which serve every corner.
``scripts/write_handoff_sdc.tcl`` writes the sign-off SDC out again as plain
SDC:

* the clock, uncertainty, case analysis, derates, driving cell, load and port
  budgets are the sign-off SDC's own lines
* every port delay names its reference pin in full
  (``-reference_pin [get_pins {...}]``), and the port groups stand in place
  of the Tcl variables
* the helper's two lines become ``set_propagated_clock [get_clocks clk]``,
  which the helper itself sets once the tree is built
* the first comment line says that the file is generated and by what, and the
  header names the DEF with its MD5, the commit of the run, the reference
  pin, and the mean clock arrival at the registers and at that pin at each
  corner

The script stops on a ``set`` or a continued line that it cannot write out,
and on anything left that is not plain SDC.

Reference pins
--------------

Sign-off reads each mode and corner in a session of its own, and
``at_mean_arrival`` picks the register clock pin nearest that corner's mean,
which is a different register at SS, TT and FF. A file that kept the SS pin
missed the sign-off slacks at the other corners by up to 2.4 ps at TT and
3.6 ps at FF (1,117 of 1,126 slacks more than 1 ps off), because the pin sets
both the arrival that a port delay counts from and the clock path that the
timer credits as common.

``make views`` therefore measures, in one openroad session a mode and
corner (``scripts/clock_arrivals.tcl``), the clock arrival at every register
clock pin as the sign-off SDC's budgets do, midway between early and late,
and ``scripts/pick_reference_pin.py`` takes the pin whose arrival lies
nearest the mean at all three corners at once. From ``make views`` on the
frozen copy of the final layout:

.. list-table::
   :header-rows: 1

   * - Mode
     - Reference pin
     - Largest gap to the mean (ps)
     - Mean at SS, TT, FF (ps)
   * - func
     - ``u_smoother.u_row_codes.read_data[203]$_DFF_P_/CLK``
     - 0.24
     - 268.3, 202.9, 166.3
   * - shift
     - ``u_config.shadow_coefficients[518]$_SDFFE_PP0P_/CLK``
     - 0.14
     - 267.0, 203.3, 167.6

In release 1.0, ``scan_en`` held the SE pin of every clock gate at 1 in
``shift`` mode, a plain timer then passed no clock edge through the gates,
and the gated registers dropped out of the mean. Release 1.0.1 holds the scan
select on the scan flops instead, and the ``shift`` pin is now the ``func``
pin (``runs/shift_handoff.rst``).

The router's own timing session runs the helper's other branch and picked
other pins from the same SDC, so the arrivals are measured in openroad, as
sign-off does.

Check
-----

``scripts/check_handoff_sdc.tcl`` reads the final netlist (``read_verilog``
and ``link_design``, no DEF) and the SPEF of one corner in openroad, reads one
SDC between two marker lines, and writes the worst setup and hold slack of
every port for a rising and a falling edge. ``make check-sdc`` runs it with
the sign-off SDC and with the hand-off SDC of each mode at SS, TT and FF,
twelve fresh sessions, and ``scripts/check_views.py sdc`` compares each pair.
It fails on a warning or error between the markers, a session without its
final line, a port or a slack in only one table, a port group without any
slack, or a difference over 1 ps. It prints one PASS line.
Release 1.0.1 reads the sign-off side with sign-off's own sequential Liberty
files and also fails on an unconstrained scan flop or port
(``runs/shift_handoff.rst``). The figures below are release 1.0's.

``make check-sdc`` on the frozen copies (Makefile variables below)::

  check_views: func SS: 1126 slacks of 315 ports, largest difference +0.717 ps at lane_in_data[2] rise hold
  check_views: func TT: 1126 slacks of 315 ports, largest difference +0.214 ps at lane_in_data[106] fall setup
  check_views: func FF: 1126 slacks of 315 ports, largest difference -0.233 ps at lane_in_data[11] rise hold
  check_views: shift SS: 1068 slacks of 315 ports, largest difference +0.027 ps at lane_out_data[15] fall hold
  check_views: shift TT: 1068 slacks of 315 ports, largest difference +0.146 ps at lane_in_data[103] rise setup
  check_views: shift FF: 1068 slacks of 315 ports, largest difference -0.977 ps at lane_in_data[106] fall setup
  check_views: PASS, hand-off SDC against sign-off SDC in 6 of 6 modes and corners within 1 ps

The largest difference, 0.977 ps in ``shift`` mode at FF, is close to the
bar. It comes from the common clock path that the timer credits between the
reference pin and the capturing register, which differs with the pin, not
from the arrival gap of 0.14 ps.

Some ports have no slack with either SDC, and the check only sees that both
agree:

* ``lane_out_data[96]`` to ``[127]`` and ``lane_out_valid[3]``, in both
  modes, which are tied, as sign-off also reports
* in ``shift`` mode in release 1.0, ``scan_in[0]``, ``scan_in[2]`` to ``[7]``
  and every ``scan_out``, behind the gated scan flops above, which release
  1.0.1 times (``runs/shift_handoff.rst``)

Release 1.0 listed ``scan_out[*]`` as untimed in ``shift`` mode
(``--untimed``). Release 1.0.1 dropped that allowance.

We also read the ``func`` FF hand-off SDC once in ``sta`` (OpenSTA 3.1.0) on
the netlist and the SPEF, with no message. Its worst slacks of
``lane_in_data[7]`` (setup 238.15, hold 27.88 ps) and ``lane_out_data[56]``
(234.12, 99.15 ps) equal the check's table. No other file was read in
``sta``.

Failing cases
-------------

Each was a copy of the hand-off SDC with one change, timed at SS against
the sign-off SDC. They were run on the earlier form of one file a corner,
with the same check:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - lane and scan inputs ``-max 503`` instead of 505
     - ``largest difference +2.001 ps at lane_in_data[59] rise setup``,
       then FAIL lines such as ``lane_in_data[0] fall setup: hand-off
       103.573 ps, sign-off 101.573 ps (+2.000)``
   * - ``res_spare`` added to ``get_ports res_*``
     - every slack equal, and
       ``FAIL: ... hand-off SDC: [WARNING STA-0366] port 'res_spare' not found.``
   * - reference pin ``lane_value[99]`` instead of ``lane_value[9]``
     - the session stops on the error, and the compare reports
       ``... does not show one read_sdc``

Each ended ``check_views: FAIL`` with exit status 1. A change of exactly 1 ps
sits on the tolerance and is not a reliable failing case.

SPEF
----

``kingsnake_hbe_ss.spef``, ``kingsnake_hbe_tt.spef`` and
``kingsnake_hbe_ff.spef`` are copies of sign-off's extraction for each corner
and replace ``kingsnake_hbe.spef``. The three files are byte for byte the
same (MD5 ``a538c94972101eaf15f9a75fb333fce7``), because ASAP7 has one RC
rule set and sign-off extracts once.

Runs
----

Everything above ran on a frozen copy of the signed-off layout, kept in
``build/ref`` (``6_final.*`` of the flow and sign-off's ``parasitics``)::

  make -o build/stamps/final.done views check-sdc VIEWS=build/ref/views \
      VIEW_CHECK=build/ref/views_check HANDOFF_RESULTS=build/ref \
      HANDOFF_PARASITICS=build/ref/parasitics

with the outputs beside the copy. The six arrival sessions took about a
minute each, and the twelve sessions of the check about 8 minutes. The
release run of ``make signoff`` runs both targets on ``build/`` from a fresh
clone.
