// Normalizer: divides the smoothed channels into the 4.4 index and rounds the confidence.
module hbe_normalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_w,
  input  logic [15:0] in_q,
  input  logic        in_flag,
  input  logic [10:0] in_column,
  input  logic        in_first,
  input  logic        in_last,
  output logic        out_valid,
  output logic [7:0]  out_index,
  output logic [7:0]  out_confidence,
  output logic        out_flag,
  output logic [10:0] out_column,
  output logic        out_first,
  output logic        out_last
);

  localparam int STAGES = 6;   // input, dividend, then four stages of two quotient bits

  typedef struct packed {
    logic        flag;
    logic [10:0] column;
    logic        first;
    logic        last;
  } pixel_t;

  typedef struct packed {
    pixel_t      pixel;
    logic [23:0] remainder;
    logic [15:0] divisor;
    logic [17:0] triple_divisor;   // 3 x divisor, at most 196,605
    logic [7:0]  quotient;
    logic        saturate;
    logic        zero;
    logic [7:0]  confidence;
  } division_t;

  // One radix-4 step for quotient bits `position` + 1 and `position`. The remainder is below
  // divisor << (position + 2), so the 18-bit slice from `position` up is below 4 x divisor. The
  // slice is compared with 1, 2 and 3 x divisor in parallel, and the largest multiple that fits
  // gives the digit and leaves a slice below the divisor. A saturated pixel or a zero divisor
  // breaks the bound, but its index is overridden at the output.
  function automatic division_t divide_step(input division_t current, input logic [2:0] position);
    division_t   next;
    logic [17:0] slice;
    logic [18:0] less_one;
    logic [18:0] less_two;
    logic [18:0] less_three;
    logic [1:0]  digit;

    next = current;
    slice = current.remainder[{2'b00, position} +: 18];
    less_one = {1'b0, slice} - {3'b000, current.divisor};
    less_two = {1'b0, slice} - {2'b00, current.divisor, 1'b0};
    less_three = {1'b0, slice} - {1'b0, current.triple_divisor};

    digit[1] = !less_two[18];
    digit[0] = !less_three[18] || (!less_one[18] && less_two[18]);
    next.quotient[position +: 2] = digit;

    case (digit)
      2'd3: next.remainder[{2'b00, position} +: 18] = less_three[17:0];
      2'd2: next.remainder[{2'b00, position} +: 18] = less_two[17:0];
      2'd1: next.remainder[{2'b00, position} +: 18] = less_one[17:0];
      default: next.remainder[{2'b00, position} +: 18] = slice;
    endcase
    return next;
  endfunction

  logic [STAGES-1:0] valid;
  pixel_t            input_pixel;
  logic [15:0]       input_w;
  logic [15:0]       input_q;
  logic [24:0]       dividend;
  logic [8:0]        rounded_confidence;
  division_t         first_division;
  division_t         stage [2:STAGES-1];
  division_t         stage_next [2:STAGES-1];

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (in_valid) begin
      input_w <= in_w;
      input_q <= in_q;
      input_pixel <= '{flag: in_flag, column: in_column, first: in_first, last: in_last};
    end
  end

  // DIVIDEND AND SATURATION
  // w x 256 + (q >> 1) takes 25 bits for any 16-bit input. A quotient of 256 or more is
  // saturated here, so the remainder below fits 24 bits.
  assign dividend = {1'b0, input_w, 8'h00} + {10'b0, input_q[15:1]};
  assign rounded_confidence = {1'b0, input_q[15:8]} + {8'd0, input_q[7]};

  always_comb begin
    first_division.pixel = input_pixel;
    first_division.remainder = dividend[23:0];
    first_division.divisor = input_q;
    first_division.triple_divisor = {2'b00, input_q} + {1'b0, input_q, 1'b0};
    first_division.quotient = '0;
    first_division.saturate = dividend[24:8] >= {1'b0, input_q};
    first_division.zero = input_q == 16'd0;
    first_division.confidence = rounded_confidence[8] ? 8'd255 : rounded_confidence[7:0];
  end

  // QUOTIENT BITS
  always_comb begin
    for (int s = 2; s < STAGES; s++) begin
      stage_next[s] = divide_step(stage[s], 3'(10 - 2 * s));
    end
  end

  // All stages load in this one block. The loop index makes the whole array the target of the
  // loop, so a second always_ff writing stage[2] would give the array two writers.
  always_ff @(posedge clk) begin
    if (valid[0]) begin
      stage[2] <= first_division;
    end
    for (int s = 3; s < STAGES; s++) begin
      if (valid[s - 2]) begin
        stage[s] <= stage_next[s - 1];
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (valid[STAGES-2]) begin
      out_index <= stage_next[STAGES-1].zero ? 8'd0 : stage_next[STAGES-1].saturate ? 8'd255 : stage_next[STAGES-1].quotient;
      out_confidence <= stage_next[STAGES-1].confidence;
      out_flag <= stage_next[STAGES-1].pixel.flag;
      out_column <= stage_next[STAGES-1].pixel.column;
      out_first <= stage_next[STAGES-1].pixel.first;
      out_last <= stage_next[STAGES-1].pixel.last;
    end
  end

  assign out_valid = valid[STAGES-1];

endmodule
