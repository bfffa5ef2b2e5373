SRAM clock check after shift mode
=================================

The release run of ccf14df failed the derivative's SRAM clock check on the
routed netlist in its shift run (``make LEVEL=kingsnake_hbe_i3
netlist-clock``), with one line each::

  ERROR: tb/hbe_macro_clock_check.sv:48: macro clock x after reset
         Time: 966588  Scope: ...g_iteration[2].u_iteration.u_vertical.u_macro.u_clock_check
  ERROR: tb/hbe_macro_clock_check.sv:64: macro chip enable x after reset
         Time: 967365  Scope: ...g_iteration[2].u_iteration.u_vertical.u_macro.u_clock_check

The config and workload runs passed, the block passed all three, and every
macro showed no edge in its 104 shift cycles.

Cause
-----

Reproduced on the derivative's final netlist of a rebuilt layout of 1e9a2b6
(the block's netlist rebuilt byte for byte, sha256 0b910b4e...). The chip
enable of iteration 2's ``u_vertical`` macro, traced back through the routed
netlist, is the register
``u_vertical_pass.u_arbiter.sram_enable`` AND the inverted ``test_mode``
(``remap10341``), which also drives the gate's ``ENA``. In shift mode the
register holds scan content, and ``test_mode`` holds the enable low. The
bench leaves shift mode into reset: ``test_mode`` falls and ``rst_n`` goes
low in the same cycle. In that one cycle the enable is the scan content, and
its edge, the first of the reset, clears the register. In the four-state
netlist run the scan content of this register is unknown, because the flops
ahead of it in its chain hold no reset and were never written, so the gate
passed an unknown edge at 966.588 ns and the enable sampled at 967.365 ns was
unknown. In the block the same register held known scan content, so its run
passed with the same behaviour. The RTL runs have no scan chains, so the
registers keep known values through shift mode.

In silicon this is one possible SRAM access, with scanned address and data,
in the first cycle of the reset that must follow shift mode
(``doc/interface.rst``, Shift mode). The SRAMs power up with arbitrary
contents and the reset does not clear them, so the design does not rely on
their contents at reset: the four-state simulation (``make four-state``),
which starts every SRAM word unknown, gives no unknown control output after
reset and no unknown result field in its two frames. The access adds one
arbitrary state to those that power-up already gives. This is read from the
design and those runs, not proved.

Fix
---

The check (``tb/hbe_macro_clock_check.sv``) already left the cycles before
the first reset release unjudged, because the enables are unknown until the
reset clears them. It now treats the end of shift mode the same way: the one
cycle that follows the last shift cycle, when reset is low at its start, is
not judged, and the cycle after it is judged again. Each macro's report gives
the count of such cycles. The check was also made stricter in shift mode: a
cycle in shift mode now fails on a chip enable that is not 0 as well as on an
edge. Before, an enable that ignored ``test_mode`` passed, since its edges
matched the enable.

Runs
----

On the rebuilt final netlists (``make netlist-clock`` for each level):

* derivative: config, shift and workload pass, 10 macros, each with 2 cycles
  after shift mode not judged and 104 cycles in shift mode;
* block: config, shift and workload pass, 8 macros, 2 cycles not judged.

The macro-pin checks on the RTL (``make -f tests/macro_checks/macro_checks.mk
macro_checks``, 26 runs from an unknown and a random start) pass on both
levels.

Failing cases
-------------

Each was made on a copy in ``build/`` and run with the shift run of the
check. The design files were not changed.

* Derivative netlist, ``remap10341`` given the register on both inputs, so
  the enable ignores ``test_mode``: fails with ``macro clock took 1 edges with
  chip enable 1 in a cycle in shift mode`` (69 failure lines). The check
  before this change passed such a netlist in shift mode.
* Derivative netlist, the register's D pin tied to its own QN, so that no
  reset clears it: fails with ``macro clock x after reset`` and ``macro chip
  enable x after reset`` from the first cycles after reset on (1,113 failure
  lines).
* Block RTL with the gate held open (``.ENA (1'b1)``), shift run from an
  unknown start: fails with ``macro clock took 1 edges in a cycle with chip
  enable low`` and ``... with chip enable 0 in a cycle in shift mode``
  (18,482 failure lines).

Not run: a case in which the reset clears the enable only on its second
edge, which would fail in the second cycle after shift mode; the rule judges
that cycle, as read from the check's code.
