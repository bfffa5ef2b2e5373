// Kingsnake-HBE: halo-aware focus-blend engine for one vertical stripe.
module kingsnake_hbe #(
  parameter int ITERATIONS = 2,
  parameter int MAX_WIDTH  = 2000      // 512 for 64-word macros
) (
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

  logic         core_rst_n;
  logic         lane0_valid;
  logic [31:0]  lane0_word;
  logic         lane0_next_valid;
  logic [31:0]  lane0_next_word;

  logic         config_write;
  logic [6:0]   config_address;
  logic [15:0]  config_data;
  logic         config_apply;
  logic         error_event;
  logic [10:0]  width;
  logic [12:0]  height;
  logic [8:0]   index_threshold;
  logic [10:0]  luma_threshold;
  logic [2:0]   gradient_shift;
  logic [9:0]   override_coefficient;
  logic [639:0] coefficients;
  logic         error;

  logic         step;
  logic         pixel_valid;
  logic [9:0]   pixel_luma;
  logic [7:0]   pixel_index;
  logic [7:0]   pixel_confidence;
  logic [10:0]  pixel_column;
  logic         pixel_first_column;
  logic         pixel_first_row;
  logic         pixel_last_column;
  logic [3:0]   pixel_row_number;
  logic         fetch_valid;
  logic [10:0]  fetch_column;
  logic         fetch_first_row;
  logic [3:0]   fetch_row_number;
  logic         stream_valid;
  logic [10:0]  stream_column;
  logic [3:0]   stream_row_number;
  logic         stream_first_row;
  logic         stream_second_row;
  logic         stream_last_row;
  logic         stream_next_to_last_row;
  logic         stream_last_column;
  logic         stream_ahead_valid;
  logic [10:0]  stream_ahead_column;
  logic [3:0]   stream_ahead_row_number;

  logic [9:0]   above_luma;
  logic [7:0]   above_index;
  logic [15:0]  pixel_tag;            // {row number, last column, column}
  logic         gradient_valid;
  logic [9:0]   gradient_luma;
  logic [7:0]   gradient_index;
  logic [7:0]   gradient_confidence;
  logic [10:0]  luma_gradient;
  logic [8:0]   index_gradient;
  logic [5:0]   gradient_code;
  logic [15:0]  gradient_tag;

  logic [7:0]   stream_index;
  logic [7:0]   stream_confidence;
  logic [5:0]   stream_code;

  logic         s_valid;
  logic [10:0]  s_col;
  logic         s_first_col;
  logic         s_last_col;
  logic         s_first_row;
  logic         s_last_row;
  logic [15:0]  s_w;
  logic [15:0]  s_q;
  logic         s_flag;
  logic [5:0]   s_g;

  logic         o_valid;
  logic [10:0]  o_col;
  logic [15:0]  o_w;
  logic [15:0]  o_q;
  logic         o_flag;
  logic         o_first;
  logic         o_last;

  logic         normalized_valid;
  logic [7:0]   normalized_index;
  logic [7:0]   normalized_confidence;
  logic         normalized_flag;
  logic [10:0]  normalized_column;
  logic         normalized_first;
  logic         normalized_last;
  logic         result_last;

  // SCAN
  // The chains are stitched into the netlist after placement, so scan_in has no RTL load.
  assign scan_out = '0;

  // RESET
  // The configuration, smoother and normalizer take rst_n one cycle late, which gives the
  // reset port a full cycle into their register banks. The front-end units retime it
  // themselves. The lane port and result port take it directly, so lane-0 words and
  // res_valid are cut at the first edge that samples it low.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // LANES AND CONFIGURATION
  hbe_lane_port u_lane_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_in_data     (lane_in_data),
    .lane_in_valid    (lane_in_valid),
    .lane_out_data    (lane_out_data),
    .lane_out_valid   (lane_out_valid),
    .lane0_valid      (lane0_valid),
    .lane0_word       (lane0_word),
    .lane0_next_valid (lane0_next_valid),
    .lane0_next_word  (lane0_next_word)
  );

  hbe_config #(
    .MAX_WIDTH (MAX_WIDTH)
  ) u_config (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .write                (config_write),
    .address              (config_address),
    .data                 (config_data),
    .apply                (config_apply),
    .error_event          (error_event),
    .width                (width),
    .height               (height),
    .index_threshold      (index_threshold),
    .luma_threshold       (luma_threshold),
    .gradient_shift       (gradient_shift),
    .override_coefficient (override_coefficient),
    .coefficients         (coefficients),
    .error                (error)
  );

  hbe_sequencer u_sequencer (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .lane0_valid             (lane0_valid),
    .lane0_word              (lane0_word),
    .lane0_next_valid        (lane0_next_valid),
    .lane0_next_word         (lane0_next_word),
    .width                   (width),
    .height                  (height),
    .result_last             (result_last),
    .config_write            (config_write),
    .config_address          (config_address),
    .config_data             (config_data),
    .config_apply            (config_apply),
    .error_event             (error_event),
    .step                    (step),
    .pixel_valid             (pixel_valid),
    .pixel_luma              (pixel_luma),
    .pixel_index             (pixel_index),
    .pixel_confidence        (pixel_confidence),
    .pixel_column            (pixel_column),
    .pixel_first_column      (pixel_first_column),
    .pixel_first_row         (pixel_first_row),
    .pixel_last_column       (pixel_last_column),
    .pixel_row_number        (pixel_row_number),
    .fetch_valid             (fetch_valid),
    .fetch_column            (fetch_column),
    .fetch_first_row         (fetch_first_row),
    .fetch_row_number        (fetch_row_number),
    .stream_valid            (stream_valid),
    .stream_column           (stream_column),
    .stream_row_number       (stream_row_number),
    .stream_first_row        (stream_first_row),
    .stream_second_row       (stream_second_row),
    .stream_last_row         (stream_last_row),
    .stream_next_to_last_row (stream_next_to_last_row),
    .stream_last_column      (stream_last_column),
    .stream_ahead_valid      (stream_ahead_valid),
    .stream_ahead_column     (stream_ahead_column),
    .stream_ahead_row_number (stream_ahead_row_number)
  );

  // FRONT END
  assign pixel_tag = {pixel_row_number, pixel_last_column, pixel_column};

  hbe_gradient #(
    .TAG_BITS (16)
  ) u_gradient (
    .clk                 (clk),
    .rst_n               (rst_n),
    .step                (step),
    .gradient_shift      (gradient_shift),
    .pixel_valid         (pixel_valid),
    .pixel_luma          (pixel_luma),
    .pixel_index         (pixel_index),
    .pixel_confidence    (pixel_confidence),
    .pixel_first_row     (pixel_first_row),
    .pixel_first_column  (pixel_first_column),
    .pixel_tag           (pixel_tag),
    .above_luma          (above_luma),
    .above_index         (above_index),
    .gradient_valid      (gradient_valid),
    .gradient_luma       (gradient_luma),
    .gradient_index      (gradient_index),
    .gradient_confidence (gradient_confidence),
    .luma_gradient       (luma_gradient),
    .index_gradient      (index_gradient),
    .gradient_code       (gradient_code),
    .gradient_tag        (gradient_tag)
  );

  hbe_row_store #(
    .MAX_WIDTH (MAX_WIDTH)
  ) u_row_store (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .step                    (step),
    .width                   (width),
    .gradient_valid          (gradient_valid),
    .gradient_luma           (gradient_luma),
    .gradient_index          (gradient_index),
    .gradient_confidence     (gradient_confidence),
    .gradient_code           (gradient_code),
    .gradient_column         (gradient_tag[10:0]),
    .gradient_last_column    (gradient_tag[11]),
    .gradient_row_parity     (gradient_tag[12]),
    .fetch_valid             (fetch_valid),
    .fetch_column            (fetch_column),
    .fetch_first_row         (fetch_first_row),
    .fetch_row_parity        (fetch_row_number[0]),
    .pixel_valid             (pixel_valid),
    .pixel_first_row         (pixel_first_row),
    .above_luma              (above_luma),
    .above_index             (above_index),
    .stream_ahead_valid      (stream_ahead_valid),
    .stream_ahead_column     (stream_ahead_column),
    .stream_ahead_row_parity (stream_ahead_row_number[0]),
    .stream_valid            (stream_valid),
    .stream_index            (stream_index),
    .stream_confidence       (stream_confidence),
    .stream_code             (stream_code)
  );

  hbe_halo_detector #(
    .MAX_WIDTH (MAX_WIDTH)
  ) u_detector (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .step                    (step),
    .width                   (width),
    .index_threshold         (index_threshold),
    .luma_threshold          (luma_threshold),
    .gradient_valid          (gradient_valid),
    .luma_gradient           (luma_gradient),
    .index_gradient          (index_gradient),
    .gradient_column         (gradient_tag[10:0]),
    .gradient_last_column    (gradient_tag[11]),
    .gradient_field          (gradient_tag[13:12]),
    .stream_valid            (stream_valid),
    .stream_column           (stream_column),
    .stream_field            (stream_row_number[1:0]),
    .stream_first_row        (stream_first_row),
    .stream_second_row       (stream_second_row),
    .stream_last_row         (stream_last_row),
    .stream_next_to_last_row (stream_next_to_last_row),
    .stream_last_column      (stream_last_column),
    .stream_ahead_valid      (stream_ahead_valid),
    .stream_ahead_column     (stream_ahead_column),
    .stream_index            (stream_index),
    .stream_confidence       (stream_confidence),
    .stream_code             (stream_code),
    .s_valid                 (s_valid),
    .s_col                   (s_col),
    .s_first_col             (s_first_col),
    .s_last_col              (s_last_col),
    .s_first_row             (s_first_row),
    .s_last_row              (s_last_row),
    .s_w                     (s_w),
    .s_q                     (s_q),
    .s_flag                  (s_flag),
    .s_g                     (s_g)
  );

  // SMOOTHER AND RESULTS
  hbe_smoother #(
    .ITERATIONS (ITERATIONS),
    .MAX_WIDTH  (MAX_WIDTH)
  ) u_smoother (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .sram_rst_n           (rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .step                 (step),
    .width                (width),
    .coefficients         (coefficients),
    .override_coefficient (override_coefficient),
    .s_valid              (s_valid),
    .s_col                (s_col),
    .s_first_col          (s_first_col),
    .s_last_col           (s_last_col),
    .s_first_row          (s_first_row),
    .s_last_row           (s_last_row),
    .s_w                  (s_w),
    .s_q                  (s_q),
    .s_flag               (s_flag),
    .s_g                  (s_g),
    .o_valid              (o_valid),
    .o_col                (o_col),
    .o_w                  (o_w),
    .o_q                  (o_q),
    .o_flag               (o_flag),
    .o_first              (o_first),
    .o_last               (o_last)
  );

  hbe_normalizer u_normalizer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (o_valid),
    .in_w           (o_w),
    .in_q           (o_q),
    .in_flag        (o_flag),
    .in_column      (o_col),
    .in_first       (o_first),
    .in_last        (o_last),
    .out_valid      (normalized_valid),
    .out_index      (normalized_index),
    .out_confidence (normalized_confidence),
    .out_flag       (normalized_flag),
    .out_column     (normalized_column),
    .out_first      (normalized_first),
    .out_last       (normalized_last)
  );

  hbe_result_port u_result_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (normalized_valid),
    .in_index       (normalized_index),
    .in_confidence  (normalized_confidence),
    .in_flag        (normalized_flag),
    .in_column      (normalized_column),
    .in_first       (normalized_first),
    .in_last        (normalized_last),
    .error          (error),
    .res_valid      (res_valid),
    .res_index      (res_index),
    .res_confidence (res_confidence),
    .res_flag       (res_flag),
    .res_column     (res_column),
    .res_first      (res_first),
    .res_error      (res_error),
    .result_last    (result_last)
  );

endmodule
