// Result port: registered outputs toward the south edge.
module hbe_result_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_index,
  input  logic [7:0]  in_confidence,
  input  logic        in_flag,
  input  logic [10:0] in_column,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        error,
  output logic        res_valid,
  output logic [7:0]  res_index,
  output logic [7:0]  res_confidence,
  output logic        res_flag,
  output logic [10:0] res_column,
  output logic        res_first,
  output logic        res_error,
  output logic        result_last   // res_valid shows a frame's last result
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      result_last <= 1'b0;
      res_error <= 1'b0;
    end else begin
      res_valid <= in_valid;
      result_last <= in_valid && in_last;
      res_error <= error;
    end
  end

  // RESULT
  // The fields hold between results, so the port only moves when a result is sent.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      res_index <= in_index;
      res_confidence <= in_confidence;
      res_flag <= in_flag;
      res_column <= in_column;
      res_first <= in_first;
    end
  end

endmodule
