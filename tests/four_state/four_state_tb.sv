`timescale 1ns / 1ps

module kingsnake_hbe_four_state_tb;
  import hbe_model::*;

  localparam int WIDTH = 16;
  localparam int HEIGHT = 8;
  localparam int FRAMES = 2;
`ifdef HBE_ITERATIONS
  localparam int MACROS = 3 + 1 + 2 * `HBE_ITERATIONS;   // rows, row codes, flags, two per iteration
`else
  localparam int MACROS = 3 + 1 + 2 * 2;
`endif

  // DESIGN
  logic clk = 1'b0;
  logic rst_n;
  logic [127:0] lane_in_data;
  logic [3:0] lane_in_valid;
  logic [127:0] lane_out_data;
  logic [3:0] lane_out_valid;
  logic res_valid;
  logic [7:0] res_index;
  logic [7:0] res_confidence;
  logic res_flag;
  logic [10:0] res_column;
  logic res_first;
  logic res_error;
  logic [7:0] scan_out;

  `HBE_LEVEL dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_in_data(lane_in_data),
    .lane_in_valid(lane_in_valid),
    .lane_out_data(lane_out_data),
    .lane_out_valid(lane_out_valid),
    .res_valid(res_valid),
    .res_index(res_index),
    .res_confidence(res_confidence),
    .res_flag(res_flag),
    .res_column(res_column),
    .res_first(res_first),
    .res_error(res_error),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  always #0.444 clk = ~clk;

  // CHECKS
  // Sampled at the falling edge: the control outputs from the first edge of reset on, the
  // pass-through valids once two edges have seen known inputs, and every result field.
  int cycle = 0;
  int results = 0;
  int faults = 0;
  int macros_reset_checked = 0;   // SRAM macros whose power-up reset hbe_four_state_macro_check judged

  always @(negedge clk) begin
    cycle++;
    if (cycle >= 2 && $isunknown({res_valid, res_error})) begin
      faults++;
      $error("cycle %0d: res_valid %b res_error %b", cycle, res_valid, res_error);
    end
    if (cycle >= 3 && $isunknown(lane_out_valid)) begin
      faults++;
      $error("cycle %0d: lane_out_valid %b", cycle, lane_out_valid);
    end
    if (res_valid === 1'b1) begin
      results++;
      if ($isunknown({res_index, res_confidence, res_flag, res_column, res_first})) begin
        faults++;
        $error("cycle %0d: result %h %h %b %h %b", cycle, res_index, res_confidence, res_flag,
               res_column, res_first);
      end
    end
  end

  // STIMULUS
  task automatic next_cycle();
    @(negedge clk);
    lane_in_valid[0] = 1'b0;
    for (int lane = 1; lane < 4; lane++) begin
      lane_in_data[32 * lane +: 32] = $urandom();
      lane_in_valid[lane] = !lane_in_valid[lane] && $urandom_range(1);
    end
  endtask

  task automatic send(logic [31:0] word);
    lane_in_valid[0] = 1'b1;
    lane_in_data[31:0] = word;
    next_cycle();
    next_cycle();
  endtask

  initial begin
    rst_n = 1'b0;
    lane_in_data = '0;
    lane_in_valid = '0;
    repeat (8) next_cycle();
    rst_n = 1'b1;

    send(config_word(ADDRESS_WIDTH, WIDTH));
    send(config_word(ADDRESS_HEIGHT, HEIGHT));
    send(config_word(ADDRESS_OVERRIDE, 700));
    for (int code = 0; code < 64; code += 7)
      send(config_word(code, 64 * (code % 16)));
    for (int frame = 0; frame < FRAMES; frame++)
      for (int pixel = 0; pixel < WIDTH * HEIGHT; pixel++)
        send(pixel_word(pixel == 0, $urandom_range(1023), $urandom_range(255),
                        $urandom_range(255)));
    repeat (12 * WIDTH * HEIGHT) next_cycle();

    if (results != FRAMES * WIDTH * HEIGHT) begin
      faults++;
      $error("%0d results, expected %0d", results, FRAMES * WIDTH * HEIGHT);
    end
    if (macros_reset_checked != MACROS) begin
      faults++;
      $error("%0d SRAM macros judged in the power-up reset, expected %0d", macros_reset_checked, MACROS);
    end
    if (faults == 0) $display("FOUR-STATE PASS after %0d cycles", cycle);
    else $display("FOUR-STATE FAIL: %0d unknown or missing outputs", faults);
    $finish;
  end

endmodule

// SRAM MACROS IN THE POWER-UP RESET (ECO1)
// No SRAM macro may take a clock edge, show an unknown clock or have a chip enable other than 0
// from the first cycle in which rst_n is low until rst_n rises, whatever the unknown or random
// start left in the enable registers. A cycle ends at a rising clk edge and owns the macro edge
// at it, since the gate latches its enable while clk is low; the bench drives rst_n low from
// time 0 and changes it only at a falling edge, so rst_n at a rising edge is its cycle's. The
// clock and the chip enable are judged at every change while rst_n is low, and the chip enable
// again at each closing edge. Each macro then counts itself in the bench, which wants every
// macro there.
module hbe_four_state_macro_check (
  input logic clk,
  input logic ce_in
);

  wire free_clock = kingsnake_hbe_four_state_tb.clk;
  wire reset_n    = kingsnake_hbe_four_state_tb.rst_n;

  bit done;
  int reset_cycles;

  initial begin
    done = 0;
    reset_cycles = 0;
  end

  task automatic fault(string what);
    kingsnake_hbe_four_state_tb.faults++;
    $error("%s in the power-up reset, cycle %0d", what, reset_cycles);
  endtask

  // Changes at time 0 are the start settling and are judged at the first closing edge.
  always @(clk)
    if ($realtime > 0 && !done && reset_n === 1'b0 && clk !== 1'b0) fault($sformatf("SRAM macro clock %b", clk));

  always @(ce_in)
    if ($realtime > 0 && !done && reset_n === 1'b0 && ce_in !== 1'b0) fault($sformatf("SRAM chip enable %b", ce_in));

  always @(posedge free_clock)
    if (!done && reset_n === 1'b0) begin
      reset_cycles++;
      if (ce_in !== 1'b0) fault($sformatf("SRAM chip enable %b", ce_in));
      if (clk !== 1'b0 && clk !== 1'b1) fault($sformatf("SRAM macro clock %b", clk));
    end else if (!done && reset_cycles > 0) begin
      done = 1;
      kingsnake_hbe_four_state_tb.macros_reset_checked++;
      $display("FOUR-STATE macro %m: %0d cycles of the power-up reset judged", reset_cycles);
    end

endmodule

// One for every macro that a level uses. The bench counts the macros that judged themselves.
bind fakeram7_256x256 hbe_four_state_macro_check u_four_state_check (.clk, .ce_in);
bind fakeram7_64x256 hbe_four_state_macro_check u_four_state_check (.clk, .ce_in);
bind fakeram7_256x32 hbe_four_state_macro_check u_four_state_check (.clk, .ce_in);
