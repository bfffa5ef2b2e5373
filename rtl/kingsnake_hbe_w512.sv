// Kingsnake-HBE for stripes of at most 512 columns, built with 64-word macros.
module kingsnake_hbe_w512 (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] lane_in_data,
  input  logic [3:0]   lane_in_valid,
  output logic [127:0] lane_out_data,
  output logic [3:0]   lane_out_valid,

  output logic         res_valid,
  output logic [7:0]   res_index,
  output logic [7:0]   res_confidence,
  output logic         res_flag,
  output logic [10:0]  res_column,
  output logic         res_first,
  output logic         res_error,

  input  logic [7:0]   scan_in,        // stitched after placement
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  kingsnake_hbe #(
    .MAX_WIDTH (512)
  ) u_hbe (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_in_data   (lane_in_data),
    .lane_in_valid  (lane_in_valid),
    .lane_out_data  (lane_out_data),
    .lane_out_valid (lane_out_valid),
    .res_valid      (res_valid),
    .res_index      (res_index),
    .res_confidence (res_confidence),
    .res_flag       (res_flag),
    .res_column     (res_column),
    .res_first      (res_first),
    .res_error      (res_error),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

endmodule
