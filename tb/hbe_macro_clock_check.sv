`timescale 1ns / 1ps

// The check takes the free clock, the reset and test_mode from the bench top, so that it binds
// to the macro alone and runs unchanged on the RTL and on a flat netlist.
`ifndef HBE_BENCH_TOP
`define HBE_BENCH_TOP kingsnake_hbe_tb
`endif

// MACRO CLOCK
// Each macro takes a rising clock edge in exactly the cycles whose chip enable is high at that
// edge, none in shift mode and none while rst_n is low. The cycle is judged from one sample
// point to the next, an eighth of a period before each free rising edge, where the bench's
// inputs and every register have settled; sampling at the edge itself would race the gate-level
// registers. In shift mode, and in a cycle in which rst_n is low, the chip enable must be 0 and
// the clock must take no edge (ECO1: rst_n holds every chip enable low from the first cycle of
// a reset, after shift mode and at power-up included).
//
// A cycle in which rst_n is low: a cycle ends at a rising clk edge and owns the macro edge at
// that edge, because the gate latches its enable while clk is low before it, so the cycle is
// sampled an eighth of a period before its closing edge and is in reset when rst_n is not 1
// there, which is the rst_n that the closing edge samples.
//
// Every cycle is judged from the moment the bench drives rst_n; only before that may the clock
// and chip enable be unknown. An unknown macro clock or chip enable after that fails. The first
// sample point needs two free rising edges to measure the period, so until it the check judges
// each cycle at its closing free edge instead: rst_n must be low there (a bench starts in
// reset), the chip enable must be 0, and the macro clock must neither rise nor be unknown while
// rst_n is low.
module hbe_macro_clock_check (
  input logic clk,
  input logic ce_in
);

  wire free_clock = `HBE_BENCH_TOP.clk;
  wire test_mode  = `HBE_BENCH_TOP.test_mode;
  wire reset_n    = `HBE_BENCH_TOP.rst_n;

  bit      armed;          // the bench has driven rst_n
  bit      sampling;       // past the first sample point
  bit      window_open;    // the current window started with the check armed
  logic    expected;
  logic    expected_shift;
  bit      expected_reset;
  int      window_edges;
  int      rises;
  realtime last_rise;
  realtime period;
  int      cycles_checked;
  int      edges_checked;
  int      shift_cycles;
  int      reset_cycles;

  initial begin
    armed = 0;
    sampling = 0;
    window_open = 0;
    window_edges = 0;
    rises = 0;
    cycles_checked = 0;
    edges_checked = 0;
    shift_cycles = 0;
    reset_cycles = 0;
    #0 if (!$isunknown(reset_n)) armed = 1;
  end

  always @(reset_n) if (!$isunknown(reset_n)) armed = 1;

  always @(posedge clk) begin
    window_edges++;
    if (armed && !sampling && reset_n !== 1'b1 && clk === 1'b1)
      $error("macro clock took an edge in a cycle with rst_n %b, before the first sample point", reset_n);
  end

  always @(clk)
    if (armed && $isunknown(clk)) $error("macro clock %b after the bench drove rst_n", clk);

  always @(posedge free_clock) begin
    if (rises > 0) period = $realtime - last_rise;
    last_rise = $realtime;
    rises++;
    if (!$isunknown(reset_n)) armed = 1;
    if (armed && rises <= 3) begin
      if (reset_n !== 1'b0)
        $error("rst_n %b at free rising edge %0d, before the first sample point: the bench must start in reset",
               reset_n, rises);
      else if (ce_in !== 1'b0)
        $error("macro chip enable %b in a cycle with rst_n low, before the first sample point", ce_in);
      cycles_checked++;
      reset_cycles++;
    end
    if (rises > 2) begin
      #(period * 7.0 / 8.0);
      if (window_open) begin
        if ($isunknown(clk)) $error("macro clock %b after the bench drove rst_n", clk);
        if (expected_shift === 1'b1 && (expected !== 1'b0 || window_edges != 0))
          $error("macro clock took %0d edges with chip enable %b in a cycle in shift mode",
                 window_edges, expected);
        else if (expected_reset && (expected !== 1'b0 || window_edges != 0))
          $error("macro clock took %0d edges with chip enable %b in a cycle with rst_n low",
                 window_edges, expected);
        else if (expected === 1'b1 && window_edges != 1)
          $error("macro clock took %0d edges in a cycle with chip enable high", window_edges);
        else if (expected === 1'b0 && window_edges != 0)
          $error("macro clock took %0d edges in a cycle with chip enable low", window_edges);
        else if ($isunknown(expected))
          $error("macro chip enable %b after the bench drove rst_n", expected);
        cycles_checked <= cycles_checked + 1;
        edges_checked <= edges_checked + window_edges;
        if (expected_shift === 1'b1) shift_cycles <= shift_cycles + 1;
        if (expected_reset) reset_cycles <= reset_cycles + 1;
      end
      sampling = 1;
      window_open = armed;
      expected = ce_in;
      expected_shift = test_mode;
      expected_reset = reset_n !== 1'b1;
      window_edges = 0;
    end
  end

  // A run with the check passes only where every macro reports cycles and edges.
  final $display("MACRO CHECK clock %m: %0d cycles checked, %0d edges, %0d cycles with rst_n low, %0d cycles in shift mode",
                 cycles_checked, edges_checked, reset_cycles, shift_cycles);

endmodule

// BINDS
// One for every macro that a level uses. A level without one of them leaves its bind unused,
// and the runs count the macros that reported.
bind fakeram7_256x256 hbe_macro_clock_check u_clock_check (.clk, .ce_in);
bind fakeram7_64x256 hbe_macro_clock_check u_clock_check (.clk, .ce_in);
bind fakeram7_256x32 hbe_macro_clock_check u_clock_check (.clk, .ce_in);
