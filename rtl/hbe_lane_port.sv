// Lane registers: lane 0 staged for the decoder, lanes 1 to 3 passed east.
module hbe_lane_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] lane_in_data,
  input  logic [3:0]   lane_in_valid,
  output logic [127:0] lane_out_data,
  output logic [3:0]   lane_out_valid,
  output logic         lane0_valid,        // decode stage
  output logic [31:0]  lane0_word,
  output logic         lane0_next_valid,   // capture stage, at the decode stage next cycle
  output logic [31:0]  lane0_next_word
);

  logic [95:0] pass_data;
  logic [2:0]  pass_valid;

  // LANE 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane0_next_valid <= 1'b0;
      lane0_valid <= 1'b0;
    end else begin
      lane0_next_valid <= lane_in_valid[0];
      lane0_valid <= lane0_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_in_valid[0]) begin
      lane0_next_word <= lane_in_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (lane0_next_valid) begin
      lane0_word <= lane0_next_word;
    end
  end

  // PASS-THROUGH
  // These registers have no reset and run through a reset, so a neighbour reset alone
  // cannot lose or shift the words of the instances east of it.
  always_ff @(posedge clk) begin
    pass_data <= lane_in_data[127:32];
    pass_valid <= lane_in_valid[3:1];
    lane_out_data[95:0] <= pass_data;
    lane_out_valid[2:0] <= pass_valid;
  end

  assign lane_out_data[127:96] = '0;
  assign lane_out_valid[3] = 1'b0;

endmodule
