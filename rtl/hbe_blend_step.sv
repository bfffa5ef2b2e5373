// One recursion step y = x + ((a (p - x) + 512) >>> 10) on one channel, over two register stages.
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

  logic signed [16:0] difference;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [26:0] product;
  // verilator lint_on UNUSEDSIGNAL
  logic [16:0]        product_stage;   // product bits 25:9
  logic [15:0]        x_stage;
  logic               pass_stage;
  logic [15:0]        sum;

  // STAGE 1
  // |p - x| < 2^16 and a < 2^10, so the product fits 27 signed bits.
  assign difference = $signed({1'b0, p}) - $signed({1'b0, x});
  assign product = difference * $signed({1'b0, coefficient});

  always_ff @(posedge clk) begin
    if (start) begin
      product_stage <= product[25:9];
      x_stage <= x;
      pass_stage <= pass_through;
    end
  end

  // STAGE 2
  // Adding 512 before the shift is the same as adding product bit 9 after it. The result lies
  // between p and x, so 16-bit arithmetic is exact and the product's sign bit is not needed.
  assign sum = x_stage + product_stage[16:1] + {15'd0, product_stage[0]};

  always_ff @(posedge clk) begin
    if (finish) begin
      y <= pass_stage ? x_stage : sum;
    end
  end

endmodule
