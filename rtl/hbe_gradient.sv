// Luma and index gradients of each pixel and its gradient code.
module hbe_gradient #(
  parameter int TAG_BITS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                step,
  input  logic [2:0]          gradient_shift,

  input  logic                pixel_valid,
  input  logic [9:0]          pixel_luma,
  input  logic [7:0]          pixel_index,
  input  logic [7:0]          pixel_confidence,
  input  logic                pixel_first_row,
  input  logic                pixel_first_column,
  input  logic [TAG_BITS-1:0] pixel_tag,
  input  logic [9:0]          above_luma,         // pixel above, from the row store
  input  logic [7:0]          above_index,

  output logic                gradient_valid,     // holds from two cycles after a step to the next step
  output logic [9:0]          gradient_luma,
  output logic [7:0]          gradient_index,
  output logic [7:0]          gradient_confidence,
  output logic [10:0]         luma_gradient,
  output logic [8:0]          index_gradient,
  output logic [5:0]          gradient_code,
  output logic [TAG_BITS-1:0] gradient_tag
);

  logic                reset_n;
  logic                step_delayed;
  logic [9:0]          left_luma;
  logic [7:0]          left_index;
  logic [9:0]          west_luma;
  logic [7:0]          west_index;
  logic [9:0]          north_luma;
  logic [7:0]          north_index;

  logic                difference_valid;
  logic [9:0]          luma_west_difference;
  logic [9:0]          luma_north_difference;
  logic [7:0]          index_west_difference;
  logic [7:0]          index_north_difference;
  logic [9:0]          difference_luma;
  logic [7:0]          difference_index;
  logic [7:0]          difference_confidence;
  logic [TAG_BITS-1:0] difference_tag;

  logic [10:0]         luma_sum;
  logic [8:0]          index_sum;
  logic [10:0]         shifted_sum;

  function automatic logic [9:0] absolute_luma(input logic [9:0] a, input logic [9:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  function automatic logic [7:0] absolute_index(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // RESET
  // The reset is retimed here, so the reset port only reaches a few flops.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_delayed <= 1'b0;
    end else begin
      step_delayed <= step;
    end
  end

  // NEIGHBOURS
  // Outside the frame the pixel itself stands in, so that difference is zero.
  always_ff @(posedge clk) begin
    if (step && pixel_valid) begin
      left_luma <= pixel_luma;
      left_index <= pixel_index;
    end
  end

  assign west_luma = pixel_first_column ? pixel_luma : left_luma;
  assign west_index = pixel_first_column ? pixel_index : left_index;
  assign north_luma = pixel_first_row ? pixel_luma : above_luma;
  assign north_index = pixel_first_row ? pixel_index : above_index;

  // ABSOLUTE DIFFERENCES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      difference_valid <= 1'b0;
    end else if (step) begin
      difference_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      luma_west_difference <= absolute_luma(pixel_luma, west_luma);
      luma_north_difference <= absolute_luma(pixel_luma, north_luma);
      index_west_difference <= absolute_index(pixel_index, west_index);
      index_north_difference <= absolute_index(pixel_index, north_index);
      difference_luma <= pixel_luma;
      difference_index <= pixel_index;
      difference_confidence <= pixel_confidence;
      difference_tag <= pixel_tag;
    end
  end

  // SUMS AND CODE
  assign luma_sum = {1'b0, luma_west_difference} + {1'b0, luma_north_difference};
  assign index_sum = {1'b0, index_west_difference} + {1'b0, index_north_difference};
  assign shifted_sum = luma_sum >> gradient_shift;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gradient_valid <= 1'b0;
    end else if (step_delayed) begin
      gradient_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_delayed) begin
      luma_gradient <= luma_sum;
      index_gradient <= index_sum;
      gradient_code <= (shifted_sum > 11'd63) ? 6'd63 : shifted_sum[5:0];
      gradient_luma <= difference_luma;
      gradient_index <= difference_index;
      gradient_confidence <= difference_confidence;
      gradient_tag <= difference_tag;
    end
  end

endmodule
