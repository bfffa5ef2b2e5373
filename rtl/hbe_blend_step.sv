// One recursion step y = (a p + (1024 - a) x + 512) >> 10 on one channel, over two register stages.
module hbe_blend_step (
  input  logic        clk,
  input  logic        start,          // stage 1 loads
  input  logic        finish,         // stage 2 loads, one cycle after start
  input  logic        pass_through,   // y = x
  input  logic [15:0] x,
  input  logic [15:0] p,
  input  logic [9:0]  coefficient,
  output logic [15:0] y
);

  // The sum is below 2^26, so no word of the tree carries out of bit 25.
  localparam int WIDTH = 26;

  typedef logic [WIDTH-1:0] word_t;

  word_t       rows [12];
  word_t       level_1 [8];
  word_t       level_2 [6];
  word_t       level_3 [4];
  // verilator lint_off UNUSEDSIGNAL
  word_t       level_4 [3];
  // verilator lint_on UNUSEDSIGNAL
  // Bits outside these ranges are always 0, or never carry into bit 10.
  logic [24:1] first_stage;
  logic [24:1] second_stage;
  logic [25:8] third_stage;
  logic [15:0] x_stage;
  logic        pass_stage;
  word_t       stage_words [3];
  word_t       level_5 [2];
  word_t       half_sum;
  logic [24:2] carry_generate [6];
  // verilator lint_off UNUSEDSIGNAL
  logic [24:2] carry_propagate [6];
  word_t       total;
  // verilator lint_on UNUSEDSIGNAL

  // COUNTERS
  // A row of 3:2 counters over three words. Where an input bit is always 0 the counter
  // reduces to a 2:2 counter, and the carry word moves up one column.
  function automatic word_t counter_sum(input word_t first, input word_t second, input word_t third);
    return first ^ second ^ third;
  endfunction

  function automatic word_t counter_carry(input word_t first, input word_t second, input word_t third);
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // PARTIAL PRODUCTS
  // Row i takes p where coefficient bit i is set and x where it is clear, so the ten rows add up
  // to a p + (1023 - a) x. A row of x and the rounding constant complete the sum, and the loop's
  // p meets only a multiplexer ahead of the counters.
  for (genvar i = 0; i < 10; i++) begin : g_row
    assign rows[i] = WIDTH'(coefficient[i] ? p : x) << i;
  end
  assign rows[10] = WIDTH'(x);
  assign rows[11] = WIDTH'(512);

  // STAGE 1
  // Four levels of counters take the twelve rows to three words in carry-save form. The fifth
  // level is left to stage 2, which has time for it.
  assign level_1[0] = counter_sum(rows[0], rows[1], rows[2]);
  assign level_1[1] = counter_carry(rows[0], rows[1], rows[2]);
  assign level_1[2] = counter_sum(rows[3], rows[4], rows[5]);
  assign level_1[3] = counter_carry(rows[3], rows[4], rows[5]);
  assign level_1[4] = counter_sum(rows[6], rows[7], rows[8]);
  assign level_1[5] = counter_carry(rows[6], rows[7], rows[8]);
  assign level_1[6] = counter_sum(rows[9], rows[10], rows[11]);
  assign level_1[7] = counter_carry(rows[9], rows[10], rows[11]);

  assign level_2[0] = counter_sum(level_1[0], level_1[1], level_1[2]);
  assign level_2[1] = counter_carry(level_1[0], level_1[1], level_1[2]);
  assign level_2[2] = counter_sum(level_1[3], level_1[4], level_1[5]);
  assign level_2[3] = counter_carry(level_1[3], level_1[4], level_1[5]);
  assign level_2[4] = level_1[6];
  assign level_2[5] = level_1[7];

  assign level_3[0] = counter_sum(level_2[0], level_2[1], level_2[2]);
  assign level_3[1] = counter_carry(level_2[0], level_2[1], level_2[2]);
  assign level_3[2] = counter_sum(level_2[3], level_2[4], level_2[5]);
  assign level_3[3] = counter_carry(level_2[3], level_2[4], level_2[5]);

  assign level_4[0] = counter_sum(level_3[0], level_3[1], level_3[2]);
  assign level_4[1] = counter_carry(level_3[0], level_3[1], level_3[2]);
  assign level_4[2] = level_3[3];

  always_ff @(posedge clk) begin
    if (start) begin
      first_stage <= level_4[0][24:1];
      second_stage <= level_4[1][24:1];
      third_stage <= level_4[2][25:8];
      x_stage <= x;
      pass_stage <= pass_through;
    end
  end

  // STAGE 2
  assign stage_words[0] = WIDTH'({first_stage, 1'b0});
  assign stage_words[1] = WIDTH'({second_stage, 1'b0});
  assign stage_words[2] = {third_stage, 8'd0};

  assign level_5[0] = counter_sum(stage_words[0], stage_words[1], stage_words[2]);
  assign level_5[1] = counter_carry(stage_words[0], stage_words[1], stage_words[2]);

  // Kogge-Stone carries from bit 2 up, since the carry word has nothing below. Each merge is
  // kept as written, because synthesis otherwise rebuilt the add as a slower adder that failed
  // after the clock tree. Only bits 25:10 of the total are used.
  assign half_sum = level_5[0] ^ level_5[1];
  assign carry_generate[0] = level_5[0][24:2] & level_5[1][24:2];
  assign carry_propagate[0] = half_sum[24:2];

  for (genvar level = 0; level < 5; level++) begin : g_prefix
    for (genvar i = 2; i < WIDTH - 1; i++) begin : g_bit
      if (i - 2 >= 2 ** level) begin : g_merge
        (* keep *) logic merged;
        assign merged = carry_generate[level][i] | (carry_propagate[level][i] & carry_generate[level][i - 2 ** level]);
        assign carry_generate[level + 1][i] = merged;
        assign carry_propagate[level + 1][i] = carry_propagate[level][i] & carry_propagate[level][i - 2 ** level];
      end else begin : g_pass
        assign carry_generate[level + 1][i] = carry_generate[level][i];
        assign carry_propagate[level + 1][i] = carry_propagate[level][i];
      end
    end
  end

  assign total = half_sum ^ {carry_generate[5], 3'b000};

  always_ff @(posedge clk) begin
    if (finish) begin
      y <= pass_stage ? x_stage : total[25:10];
    end
  end

endmodule
