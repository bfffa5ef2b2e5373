Shift-mode hand-off SDC
=======================

Release 1.0 handed off a ``shift`` SDC under which a plain STA left the gated
scan flops, ``scan_in[0]``, ``scan_in[2]`` to ``[7]`` and every ``scan_out``
untimed, and ``make check-sdc`` allowed it. A chip that times scan shift from
that file would not see the scan ports of the block. Sign-off timed them all.

Cause
-----

The kit's clock gate (``ICGx1``) has three arcs from CLK to GCLK. The rising
edge is on an arc without a condition. The falling edge is on two arcs with
the conditions ``ENA + !ENA * SE`` and ``!ENA * !SE``. OpenSTA 3.1.0, which
openroad and sta run here, treats an arc without a condition as the default
arc of its pin pair and disables it whenever the condition of another arc
between the same pins is held true by constants. With ``scan_en`` held at 1,
SE is 1 at every gate, the first condition is true, and the only rising arc
is disabled. No rising edge reaches a gated register.

The smallest failing case is one gate and two flops (a free flop launching
into a flop on GCLK), timed in ``sta`` at SS:

.. list-table::
   :header-rows: 1

   * - Case on the gate's SE
     - ``report_checks -to`` the gated flop
     - ``report_disabled_edges``
   * - none
     - slack 905.04 ps
     - none on the gate
   * - ``set_case_analysis 0``
     - slack 905.04 ps
     - setup and hold checks of ENA and SE only
   * - ``set_case_analysis 1``
     - No paths found
     - ``g CLK GCLK constant SE=1``

The same happens with ENA held at 1. The sign-off command reads sequential
Liberty files without the condition on that falling arc, which is why it
timed the gated flops. The Liberty is the kit's and was not changed here.

Fix
---

Shift mode only needs SE at 1 on the scan flops, whose scan multiplexer it
selects. The hand-off ``shift`` SDC therefore holds the SE pins of the scan
flops at 1 and leaves ``scan_en`` and the clock gates' SE pins free::

  set_case_analysis 1 [get_pins -of_objects [get_cells -filter {ref_name =~ SDFH*}] -filter {lib_pin_name == SE}]

``scan_en`` drives exactly two kinds of pins, 11,330 scan flop SE pins and 121
clock gate SE pins (read from the final netlist), so the scan path is
selected as before. A gate with its SE free keeps its unconditional rising
arc, and its falling edge takes the worse of the two conditional arcs. The
gated flops' setup and hold are checked at the rising edge, so they do not
depend on that choice.

``scripts/scan_case.tcl`` holds the rewrite. ``scripts/write_handoff_sdc.tcl``
applies it to the sign-off SDC, and ``scripts/clock_arrivals.tcl`` applies it
before it measures the register clock arrivals, so the gated registers now
count in the mean of the ``shift`` reference pin. The ``shift`` pin is now the
same as the ``func`` pin (``u_smoother.u_row_codes.read_data[203]$_DFF_P_/CLK``,
mean 268.3 ps at SS, as sign-off's own mean). Release 1.0 had picked
``u_config.shadow_coefficients[518]`` from the ungated registers alone.

The abutment's chip SDC (``tests/abutment/chip_shift.sdc``) holds the scan
select in the same way in its flat run. Its model run keeps the case on the
port, because the Liberty models have no clock gates.

Check
-----

``make check-sdc`` now reads the sign-off SDC with the sequential Liberty files
of sign-off's own run (its copies under ``build/signoff/kingsnake_hbe/liberty``),
so that side times what sign-off times, and the hand-off SDC with the kit's
files, as a chip's STA would. Each session also lists its unconstrained
endpoints with their cell, and ``scripts/check_views.py sdc`` fails on any
scan flop or port among them. A port held by case analysis is written as
held, because the timer reports a slack of 0 for it. ``scan_en`` is held in
the sign-off SDC and free in the hand-off SDC, which the check allows only
while nothing times it. The ``--untimed`` allowance is gone.

On the release layout (``make -o build/stamps/final.done views check-sdc``
with ``HANDOFF_RESULTS``, ``HANDOFF_PARASITICS`` and ``SIGNOFF_OUT`` on the
``build/`` of the 1.0 release run, at commit 6948554)::

  check_views: shift SS: unconstrained endpoints with the sign-off SDC: none
  check_views: shift SS: unconstrained endpoints with the hand-off SDC: 121 on ICGx1_ASAP7_75t_R
  check_views: shift SS: scan_en held in the sign-off SDC, free and untimed in the hand-off SDC
  check_views: shift SS: 1118 slacks of 315 ports, largest difference +0.717 ps at lane_in_data[2] rise hold
  check_views: shift TT: 1118 slacks of 315 ports, largest difference -0.216 ps at lane_out_data[80] rise setup
  check_views: shift FF: 1118 slacks of 315 ports, largest difference -0.233 ps at lane_in_data[11] rise hold
  check_views: PASS, hand-off SDC against sign-off SDC in 6 of 6 modes and corners within 1 ps

.. list-table::
   :header-rows: 1

   * - ``shift`` hand-off SDC
     - Slacks compared (each corner)
     - Unconstrained endpoints
     - Largest difference (ps)
   * - release 1.0 (case on ``scan_en``)
     - 1,058
     - 7,644 scan flop pins, 544 SRAM pins, 8 ports
     - none, the check fails
   * - release 1.0.1 (case on the scan flops)
     - 1,118
     - 121 clock gate SE pins
     - 0.717

The ``func`` cases are unchanged at 1,118 slacks within 0.717 ps. The 121
clock gate SE pins are the only unconstrained endpoints in ``shift``, because
``scan_en`` has no input delay in either SDC.

The same check on the 1.0 hand-off SDCs (``HANDOFF_SDC_DIR`` set to that
run's ``build/views``) failed in all three ``shift`` cases, for example::

  FAIL: shift_SS hand-off SDC: scan_out[0] (port) is unconstrained
  FAIL: shift_SS hand-off SDC: u_detector.old_word[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) is unconstrained
  check_views: FAIL, hand-off SDC against sign-off SDC in 3 of 6 modes and corners within 1 ps

Abutment
--------

``make abutment`` on the same layout passed (``ABUTMENT PASS``), with the same
abutment, port and skew-budget figures as release 1.0. Every scan hop of the
eight chains was timed in both modes, flat and from the models, and the
models agreed with the flat run within 3.2 ps. The chain ends sit on
ungated flops, so the flat run timed these hops under the old chip SDC too
(the same figures, checked at SS). The hop slacks are in
``doc/integration.rst``.

Not checked
-----------

* The hand-off SDC was read in openroad and sta only (OpenSTA 3.1.0). No other
  timer was tried.
* The 121 clock gate SE pins are not timed in ``shift`` mode, in either the
  sign-off or the hand-off SDC, since ``scan_en`` is static there.
