`timescale 1ns / 1ps

module kingsnake_hbe_four_state_tb;
  import hbe_model::*;

  localparam int WIDTH = 16;
  localparam int HEIGHT = 8;
  localparam int FRAMES = 2;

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
    if (faults == 0) $display("FOUR-STATE PASS after %0d cycles", cycle);
    else $display("FOUR-STATE FAIL: %0d unknown or missing outputs", faults);
    $finish;
  end

endmodule
