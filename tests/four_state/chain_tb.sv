`timescale 1ns / 1ps

module kingsnake_hbe_chain_tb;
  import hbe_model::*;

  localparam int INSTANCES = 4;
  localparam int WIDTH = 16;
  localparam int HEIGHT = 8;
  localparam int FRAMES = 2;

  // CHAIN
  // Instance k takes west lane k of the chain as its lane 0, through 2k unreset registers.
  logic clk = 1'b0;
  logic rst_n;
  logic [127:0] west_data;
  logic [3:0] west_valid;
  logic [127:0] lane_data [INSTANCES + 1];
  logic [3:0] lane_valid [INSTANCES + 1];
  logic [INSTANCES-1:0] res_valid;
  logic [7:0] res_index [INSTANCES];
  logic [7:0] res_confidence [INSTANCES];
  logic [INSTANCES-1:0] res_flag;
  logic [10:0] res_column [INSTANCES];
  logic [INSTANCES-1:0] res_first;
  logic [INSTANCES-1:0] res_error;

  assign lane_data[0] = west_data;
  assign lane_valid[0] = west_valid;

  for (genvar k = 0; k < INSTANCES; k++) begin : g_instance
    // verilator lint_off PINCONNECTEMPTY
    kingsnake_hbe dut (
      .clk(clk),
      .rst_n(rst_n),
      .lane_in_data(lane_data[k]),
      .lane_in_valid(lane_valid[k]),
      .lane_out_data(lane_data[k + 1]),
      .lane_out_valid(lane_valid[k + 1]),
      .res_valid(res_valid[k]),
      .res_index(res_index[k]),
      .res_confidence(res_confidence[k]),
      .res_flag(res_flag[k]),
      .res_column(res_column[k]),
      .res_first(res_first[k]),
      .res_error(res_error[k]),
      .scan_in(8'h00),
      .scan_out(),
      .scan_en(1'b0),
      .test_mode(1'b0)
    );
    // verilator lint_on PINCONNECTEMPTY
  end

  always #0.444 clk = ~clk;

  // CHECKS
  // No word is sent with an error, so res_error must stay low once a reset has cleared it.
  int reset_cycles = 8;
  int cycle = 0;
  int reset_end = 0;
  int results [INSTANCES];
  logic [INSTANCES-1:0] false_error = '0;
  int faults = 0;

  always @(negedge clk) begin
    cycle++;
    for (int k = 0; k < INSTANCES; k++) begin
      if (cycle >= 2 && $isunknown({res_valid[k], res_error[k]})) begin
        faults++;
        $error("cycle %0d: instance %0d res_valid %b res_error %b", cycle, k, res_valid[k],
               res_error[k]);
      end
      if (cycle >= 2 * k + 3 && $isunknown(lane_valid[k + 1])) begin
        faults++;
        $error("cycle %0d: instance %0d lane_out_valid %b", cycle, k, lane_valid[k + 1]);
      end
      if (reset_end > 0 && cycle > reset_end && res_error[k] !== 1'b0 && !false_error[k]) begin
        faults++;
        false_error[k] = 1'b1;
        $error("cycle %0d: instance %0d res_error %b with no error sent", cycle, k, res_error[k]);
      end
      if (res_valid[k] === 1'b1) begin
        results[k]++;
        if ($isunknown({res_index[k], res_confidence[k], res_flag[k], res_column[k], res_first[k]})) begin
          faults++;
          $error("cycle %0d: instance %0d result %h %h %b %h %b", cycle, k, res_index[k],
                 res_confidence[k], res_flag[k], res_column[k], res_first[k]);
        end
      end
    end
  end

  // STIMULUS
  // During reset the west lanes carry random data with every valid low.
  task automatic next_cycle();
    @(negedge clk);
    west_valid = '0;
    west_data = {$urandom(), $urandom(), $urandom(), $urandom()};
  endtask

  // One word on every west lane, each for its own instance.
  task automatic send(logic [31:0] words [INSTANCES]);
    west_valid = '1;
    for (int k = 0; k < INSTANCES; k++)
      west_data[32 * k +: 32] = words[k];
    next_cycle();
    next_cycle();
  endtask

  task automatic configure(int address, int data);
    logic [31:0] words [INSTANCES];
    for (int k = 0; k < INSTANCES; k++)
      words[k] = config_word(address, data);
    send(words);
  endtask

  initial begin
    logic [31:0] words [INSTANCES];
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    for (int k = 0; k < INSTANCES; k++)
      results[k] = 0;
    rst_n = 1'b0;
    west_valid = '0;
    west_data = '0;
    repeat (reset_cycles) next_cycle();
    rst_n = 1'b1;
    reset_end = cycle;

    configure(ADDRESS_WIDTH, WIDTH);
    configure(ADDRESS_HEIGHT, HEIGHT);
    configure(ADDRESS_OVERRIDE, 700);
    for (int code = 0; code < 64; code += 7)
      configure(code, 64 * (code % 16));
    for (int frame = 0; frame < FRAMES; frame++)
      for (int pixel = 0; pixel < WIDTH * HEIGHT; pixel++) begin
        for (int k = 0; k < INSTANCES; k++)
          words[k] = pixel_word(pixel == 0, $urandom_range(1023), $urandom_range(255),
                                $urandom_range(255));
        send(words);
      end
    repeat (12 * WIDTH * HEIGHT) next_cycle();

    for (int k = 0; k < INSTANCES; k++)
      if (results[k] != FRAMES * WIDTH * HEIGHT) begin
        faults++;
        $error("instance %0d: %0d results, expected %0d", k, results[k], FRAMES * WIDTH * HEIGHT);
      end
    if (faults == 0) $display("FOUR-STATE PASS: chain of %0d after a %0d-cycle reset, %0d cycles",
                              INSTANCES, reset_cycles, cycle);
    else $display("FOUR-STATE FAIL: chain of %0d, %0d unknown, missing or false outputs", INSTANCES,
                  faults);
    $finish;
  end

endmodule
