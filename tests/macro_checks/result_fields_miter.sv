// Result port beside a copy whose fields load another way, compared where the fields have a meaning.
module hbe_result_fields_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic [7:0]  in_index,
  input logic [7:0]  in_confidence,
  input logic        in_flag,
  input logic [10:0] in_column,
  input logic        in_first,
  input logic        in_last,
  input logic        error
);

  logic [31:0] design_port;              // {valid, index, confidence, flag, column, first, error, last}
  logic [31:0] other_port;

  hbe_result_port u_design (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_index       (in_index),
    .in_confidence  (in_confidence),
    .in_flag        (in_flag),
    .in_column      (in_column),
    .in_first       (in_first),
    .in_last        (in_last),
    .error          (error),
    .res_valid      (design_port[31]),
    .res_index      (design_port[30:23]),
    .res_confidence (design_port[22:15]),
    .res_flag       (design_port[14]),
    .res_column     (design_port[13:3]),
    .res_first      (design_port[2]),
    .res_error      (design_port[1]),
    .result_last    (design_port[0])
  );

  hbe_result_port_other u_other (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_index       (in_index),
    .in_confidence  (in_confidence),
    .in_flag        (in_flag),
    .in_column      (in_column),
    .in_first       (in_first),
    .in_last        (in_last),
    .error          (error),
    .res_valid      (other_port[31]),
    .res_index      (other_port[30:23]),
    .res_confidence (other_port[22:15]),
    .res_flag       (other_port[14]),
    .res_column     (other_port[13:3]),
    .res_first      (other_port[2]),
    .res_error      (other_port[1]),
    .result_last    (other_port[0])
  );

  // START
  // Both copies start from any state in a reset cycle, as the block does.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // PORT
  // res_valid, res_error and result_last always agree. The fields must agree only while
  // res_valid is high, because the interface gives them no meaning otherwise.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assert (design_port[31] == other_port[31]);
      assert (design_port[1:0] == other_port[1:0]);
      if (design_port[31]) begin
        assert (design_port[30:2] == other_port[30:2]);
      end
    end
  end

endmodule
