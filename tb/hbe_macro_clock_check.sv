`timescale 1ns / 1ps

// The check takes the free clock, the reset and test_mode from the bench top, so that it binds
// to the macro alone and runs unchanged on the RTL and on a flat netlist.
`ifndef HBE_BENCH_TOP
`define HBE_BENCH_TOP kingsnake_hbe_tb
`endif

// MACRO CLOCK
// Each macro takes a rising clock edge in exactly the cycles whose chip enable is high at that
// edge, and none in shift mode. The cycle is judged from one sample point to the next, an eighth
// of a period before each free rising edge, where the bench's inputs and every register have
// settled; sampling at the edge itself would race the gate-level registers. The check starts at
// the first sample point with the bench's reset released, because the arbiter clears the chip
// enables only during reset and the gate output can be unknown until then. An unknown macro
// clock or chip enable after that fails. In shift mode the chip enable must be low and the clock
// must take no edge.
//
// Shift mode overwrites the enable registers with scan content, and the interface asks for a
// reset after it, as after power-up. So the one cycle that follows the last shift cycle, when
// reset is low at its start, is not judged: its chip enable is the scan content, which is
// unknown in a four-state netlist run, and its edge is the first edge of the reset, which clears
// the enable. The cycle after it is judged again, so an enable that the reset does not clear
// still fails. The count of such cycles is reported.
module hbe_macro_clock_check (
  input logic clk,
  input logic ce_in
);

  wire free_clock = `HBE_BENCH_TOP.clk;
  wire test_mode  = `HBE_BENCH_TOP.test_mode;

  bit      armed;
  logic    expected;
  logic    expected_shift;
  int      window_edges;
  int      rises;
  realtime last_rise;
  realtime period;
  int      cycles_checked;
  int      edges_checked;
  int      shift_cycles;
  bit      after_shift;
  int      after_shift_cycles;

  initial begin
    armed = 0;
    window_edges = 0;
    rises = 0;
    cycles_checked = 0;
    edges_checked = 0;
    shift_cycles = 0;
    after_shift = 0;
    after_shift_cycles = 0;
  end

  always @(posedge clk) window_edges++;

  always @(clk)
    if (armed && !after_shift && $isunknown(clk)) $error("macro clock %b after reset", clk);

  always @(posedge free_clock) begin
    if (rises > 0) period = $realtime - last_rise;
    last_rise = $realtime;
    rises++;
    if (rises > 2) begin
      #(period * 7.0 / 8.0);
      if (armed && after_shift) begin
        after_shift_cycles <= after_shift_cycles + 1;
      end else if (armed) begin
        if ($isunknown(clk)) $error("macro clock %b after reset", clk);
        if (expected_shift === 1'b1 && (expected !== 1'b0 || window_edges != 0))
          $error("macro clock took %0d edges with chip enable %b in a cycle in shift mode",
                 window_edges, expected);
        else if (expected === 1'b1 && window_edges != 1)
          $error("macro clock took %0d edges in a cycle with chip enable high", window_edges);
        else if (expected === 1'b0 && window_edges != 0)
          $error("macro clock took %0d edges in a cycle with chip enable low", window_edges);
        else if ($isunknown(expected))
          $error("macro chip enable %b after reset", expected);
        cycles_checked <= cycles_checked + 1;
        edges_checked <= edges_checked + window_edges;
        if (expected_shift === 1'b1) shift_cycles <= shift_cycles + 1;
      end
      if (`HBE_BENCH_TOP.rst_n === 1'b1) armed = 1;
      after_shift = expected_shift === 1'b1 && test_mode === 1'b0 && `HBE_BENCH_TOP.rst_n === 1'b0;
      expected = ce_in;
      expected_shift = test_mode;
      window_edges = 0;
    end
  end

  // A run with the check passes only where every macro reports cycles and edges.
  final $display("MACRO CHECK clock %m: %0d cycles checked, %0d edges, %0d cycles after shift mode not judged, %0d cycles in shift mode",
                 cycles_checked, edges_checked, after_shift_cycles, shift_cycles);

endmodule

// BINDS
bind fakeram7_256x256 hbe_macro_clock_check u_clock_check (.clk, .ce_in);
bind fakeram7_256x32 hbe_macro_clock_check u_clock_check (.clk, .ce_in);
