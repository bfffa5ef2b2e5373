`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;

  // DESIGN
  logic         clk = 1'b0;
  logic         rst_n;
  logic [127:0] lane_in_data;
  logic [3:0]   lane_in_valid;
  logic [127:0] lane_out_data;
  logic [3:0]   lane_out_valid;
  logic         res_valid;
  logic [7:0]   res_index;
  logic [7:0]   res_confidence;
  logic         res_flag;
  logic [10:0]  res_column;
  logic         res_first;
  logic         res_error;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         scan_en;
  logic         test_mode;

  `HBE_LEVEL dut (.*);

  always #5 clk = ~clk;

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;
  int cycles;
  int failures;
  logic [MAX_LENGTH-1:0] sent [CHAINS];   // bit k was shifted in k cycles ago
  logic [31:0] random_state = 32'h1d872b41;

  function automatic logic next_bit();
    random_state = {random_state[30:0], random_state[31] ^ random_state[21] ^ random_state[1] ^ random_state[0]};
    return random_state[0];
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1 || length[chain] >= MAX_LENGTH) begin
        $fatal(1, "scan_shift: give +length%0d=N, the flops of chain %0d", chain, chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = 2 * longest + 16;

    // SHIFT MODE
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    lane_in_data = '0;
    lane_in_valid = '0;
    scan_in = '0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) sent[chain] = 'x;

    // Every chain inverts once for each flop, since SDFH has QN alone. A chain of L flops
    // shows the bit shifted in L cycles ago, inverted if L is odd.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[chain][length[chain] - 1] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            failures++;
            if (failures <= 10) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        sent[chain] = {sent[chain][MAX_LENGTH-2:0], next_bit()};
        scan_in[chain] = sent[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, checked for %0d cycles", chain, length[chain], cycles - length[chain]);
    end
    if (failures != 0) begin
      $error("scan_shift: %0d mismatches", failures);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
