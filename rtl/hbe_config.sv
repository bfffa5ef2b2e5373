// Configuration registers: shadow and active sets, range clamps and the sticky error.
module hbe_config #(
  parameter int MAX_WIDTH = 2000
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write,
  input  logic [6:0]   address,
  input  logic [15:0]  data,
  input  logic         apply,
  input  logic         error_event,
  output logic [10:0]  width,
  output logic [12:0]  height,
  output logic [8:0]   index_threshold,
  output logic [10:0]  luma_threshold,
  output logic [2:0]   gradient_shift,
  output logic [9:0]   override_coefficient,
  output logic [639:0] coefficients,        // entry g at bits 10g+9 : 10g
  output logic         error
);

  localparam logic [6:0] WIDTH_ADDRESS = 7'd64;
  localparam logic [6:0] HEIGHT_ADDRESS = 7'd65;
  localparam logic [6:0] INDEX_THRESHOLD_ADDRESS = 7'd66;
  localparam logic [6:0] LUMA_THRESHOLD_ADDRESS = 7'd67;
  localparam logic [6:0] GRADIENT_SHIFT_ADDRESS = 7'd68;
  localparam logic [6:0] OVERRIDE_ADDRESS = 7'd69;
  localparam logic [6:0] ERROR_CLEAR_ADDRESS = 7'd70;

  logic [10:0]  shadow_width;
  logic [12:0]  shadow_height;
  logic [8:0]   shadow_index_threshold;
  logic [10:0]  shadow_luma_threshold;
  logic [2:0]   shadow_gradient_shift;
  logic [9:0]   shadow_override;
  logic [639:0] shadow_coefficients;

  logic [9:0]   clamped_coefficient;
  logic [10:0]  clamped_width;
  logic [12:0]  clamped_height;
  logic [8:0]   clamped_index_threshold;
  logic [10:0]  clamped_luma_threshold;
  logic [2:0]   clamped_gradient_shift;
  logic         coefficient_write;
  logic         out_of_range;
  logic         reserved_address;

  // CLAMPS
  assign clamped_coefficient = (data > 16'd1023) ? 10'd1023 : data[9:0];
  assign clamped_width = (data < 16'd16) ? 11'd16 : (data > 16'(MAX_WIDTH)) ? 11'(MAX_WIDTH) : data[10:0];
  assign clamped_height = (data < 16'd8) ? 13'd8 : (data > 16'd8191) ? 13'd8191 : data[12:0];
  assign clamped_index_threshold = (data > 16'd511) ? 9'd511 : data[8:0];
  assign clamped_luma_threshold = (data > 16'd2047) ? 11'd2047 : data[10:0];
  assign clamped_gradient_shift = (data > 16'd5) ? 3'd5 : data[2:0];

  always_comb begin
    case (address)
      WIDTH_ADDRESS:           out_of_range = (data < 16'd16) || (data > 16'(MAX_WIDTH));
      HEIGHT_ADDRESS:          out_of_range = (data < 16'd8) || (data > 16'd8191);
      INDEX_THRESHOLD_ADDRESS: out_of_range = data > 16'd511;
      LUMA_THRESHOLD_ADDRESS:  out_of_range = data > 16'd2047;
      GRADIENT_SHIFT_ADDRESS:  out_of_range = data > 16'd5;
      OVERRIDE_ADDRESS:        out_of_range = data > 16'd1023;
      default:                 out_of_range = !address[6] && (data > 16'd1023);
    endcase
  end

  assign coefficient_write = write && !address[6];
  assign reserved_address = address > ERROR_CLEAR_ADDRESS;

  // SHADOW SET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_width <= 11'(MAX_WIDTH);
      shadow_height <= 13'd8191;
      shadow_index_threshold <= 9'd64;
      shadow_luma_threshold <= 11'd32;
      shadow_gradient_shift <= 3'd3;
      shadow_override <= 10'd0;
    end else if (write) begin
      case (address)
        WIDTH_ADDRESS:           shadow_width <= clamped_width;
        HEIGHT_ADDRESS:          shadow_height <= clamped_height;
        INDEX_THRESHOLD_ADDRESS: shadow_index_threshold <= clamped_index_threshold;
        LUMA_THRESHOLD_ADDRESS:  shadow_luma_threshold <= clamped_luma_threshold;
        GRADIENT_SHIFT_ADDRESS:  shadow_gradient_shift <= clamped_gradient_shift;
        OVERRIDE_ADDRESS:        shadow_override <= clamped_coefficient;
        default:                 ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_coefficients <= '0;
    end else begin
      for (int g = 0; g < 64; g++) begin
        if (coefficient_write && address[5:0] == 6'(g)) begin
          shadow_coefficients[10*g +: 10] <= clamped_coefficient;
        end
      end
    end
  end

  // ACTIVE SET
  // A write in the apply cycle lands in the shadow only, because apply copies the old shadow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width <= 11'(MAX_WIDTH);
      height <= 13'd8191;
      index_threshold <= 9'd64;
      luma_threshold <= 11'd32;
      gradient_shift <= 3'd3;
      override_coefficient <= 10'd0;
      coefficients <= '0;
    end else if (apply) begin
      width <= shadow_width;
      height <= shadow_height;
      index_threshold <= shadow_index_threshold;
      luma_threshold <= shadow_luma_threshold;
      gradient_shift <= shadow_gradient_shift;
      override_coefficient <= shadow_override;
      coefficients <= shadow_coefficients;
    end
  end

  // STICKY ERROR
  // An error event and a clear in one cycle leave the error set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else if (error_event || (write && (out_of_range || reserved_address))) begin
      error <= 1'b1;
    end else if (write && address == ERROR_CLEAR_ADDRESS) begin
      error <= 1'b0;
    end
  end

endmodule
