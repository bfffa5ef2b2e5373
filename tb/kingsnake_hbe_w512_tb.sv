`timescale 1ns / 1ps

import hbe_model::*;

// The tests are the block's bench class, read from tb/kingsnake_hbe_tb.sv, whose own top module
// is not elaborated here. The model takes the top of the WIDTH range from HBE_MAX_WIDTH, which
// the design file sets to 512.
module kingsnake_hbe_w512_tb;

  // DESIGN
  logic clk;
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
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic scan_en;
  logic test_mode;

  kingsnake_hbe_w512 dut (.*);

  // CLOCK
  real period_ns;

  initial begin
    period_ns = 0.888;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // BENCH
  hbe_bench bench;

  function void apply_inputs();
    rst_n = bench.rst_n;
    lane_in_data = bench.lane_in_data;
    lane_in_valid = bench.lane_in_valid;
    scan_in = bench.scan_in;
    scan_en = bench.scan_en;
    test_mode = bench.test_mode;
  endfunction

  always @(posedge clk)
    if (bench != null && !bench.failed) bench.commit();

  always @(negedge clk)
    if (bench != null && !bench.failed) begin
      bench.next_cycle(lane_out_data, lane_out_valid, res_valid, res_index, res_confidence,
                       res_flag, res_column, res_first, res_error);
      -> bench.checked;
      #(period_ns / 4.0);
      apply_inputs();
    end

  initial begin
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    bench = new(test_name, seed);
    apply_inputs();

    // A model left at its default width would check the results of another design.
    if (hbe_model::MAX_WIDTH != 512)
      bench.fail($sformatf("the model's widest row is %0d columns, the design's 512",
                           hbe_model::MAX_WIDTH));

    bench.run();
  end

endmodule
