// Read-ahead lane buffer of one row-store reader, fed from both row macros.
module hbe_row_store_reader #(
  parameter int LANE_BITS    = 18,
  parameter int LANE_LSB     = 14,   // position of the kept field in each 32-bit column slot
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [10:0]             width,

  input  logic                    ahead_step,         // a real column six steps ahead of the consumer
  input  logic [10:0]             ahead_column,
  input  logic                    ahead_macro,        // 0 for u_row_a, 1 for u_row_b

  input  logic                    pop,
  output logic [LANE_BITS-1:0]    lane,

  output logic [1:0]              request,
  output logic [ADDRESS_BITS-1:0] request_address_a,
  output logic [ADDRESS_BITS-1:0] request_address_b,
  input  logic [1:0]              grant,
  input  logic [1:0]              read_ready,
  input  logic [255:0]            read_data_a,
  input  logic [255:0]            read_data_b
);

  localparam int LANES = 16;   // six lanes of read-ahead and one word in flight

  logic                 reset_n;
  logic [3:0]           write_index;
  logic [3:0]           read_index;
  logic [10:0]          remaining;
  logic [3:0]           word_length;
  logic                 word_start;
  logic [3:0]           position [2];       // buffer lane of each macro's outstanding word
  logic [3:0]           length [2];
  logic [LANES-1:0]     window [2];         // buffer lanes of that word, set the cycle after
  logic [LANE_BITS-1:0] field [2][8];
  logic [LANE_BITS-1:0] rotated [2][8];
  logic [LANES-1:0]     load;
  logic [LANES-1:0]     from_b;
  logic [LANES-1:0]     lane_clock;
  logic [LANE_BITS-1:0] buffer [LANES];
  logic [LANES-1:0]     filled;             // for the checks only
  logic                 lane_filled;
  logic [1:0]           waiting;

  // RESET
  // The reset is retimed here, so the reset port only reaches a few flops. The checks
  // below go by the port itself, which is low from the first edge of a reset.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // REQUESTS
  // Each word is asked for when the read-ahead enters it, so it is due six steps later.
  // A short last word only takes its own columns, to leave the next row's lanes alone.
  assign word_start = ahead_step && ahead_column[2:0] == 3'd0;
  assign remaining = width - ahead_column;
  assign word_length = (remaining > 11'd8) ? 4'd8 : remaining[3:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
    end else if (ahead_step) begin
      write_index <= write_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (word_start && ahead_macro == m[0]) begin
          request[m] <= 1'b1;
        end else if (grant[m]) begin
          request[m] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_start && !ahead_macro) begin
      request_address_a <= ahead_column[ADDRESS_BITS+2:3];
      position[0] <= write_index;
      length[0] <= word_length;
    end
    if (word_start && ahead_macro) begin
      request_address_b <= ahead_column[ADDRESS_BITS+2:3];
      position[1] <= write_index;
      length[1] <= word_length;
    end
  end

  // LANE LOAD
  function automatic logic [2:0] source_lane(input int i, input logic [2:0] offset);
    return 3'(i) - offset;
  endfunction

  // The window is ready two cycles before the word can return.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      for (int j = 0; j < LANES; j++) begin
        window[m][j] <= 4'(4'(j) - position[m]) < length[m];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      field[0][i] = read_data_a[32*i + LANE_LSB +: LANE_BITS];
      field[1][i] = read_data_b[32*i + LANE_LSB +: LANE_BITS];
    end
    for (int m = 0; m < 2; m++) begin
      for (int i = 0; i < 8; i++) begin
        rotated[m][i] = field[m][source_lane(i, position[m][2:0])];
      end
    end
    for (int j = 0; j < LANES; j++) begin
      from_b[j] = read_ready[1] && window[1][j];
      load[j] = from_b[j] || (read_ready[0] && window[0][j]);
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    hbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[j]),
      .test_enable (scan_en),
      .gated_clock (lane_clock[j])
    );

    logic [LANE_BITS-1:0] stored;

    always_ff @(posedge lane_clock[j]) begin
      stored <= from_b[j] ? rotated[1][j % 8] : rotated[0][j % 8];
    end

    assign buffer[j] = stored;
  end

  // CONSUMER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_index <= '0;
    end else if (pop) begin
      read_index <= read_index + 4'd1;
    end
  end

  // The lane is registered off the buffer, so a word must be in one cycle before its step.
  always_ff @(posedge clk) begin
    lane <= buffer[read_index];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filled <= '0;
      waiting <= '0;
    end else begin
      filled <= (filled | load) & ~(LANES'(pop) << read_index);
      waiting <= (waiting | grant) & ~read_ready;
    end
    lane_filled <= filled[read_index];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && !lane_filled)) else $error("row store lane used before its word arrived");
      assert (!(|(load & filled))) else $error("row store word overwrote a lane still in use");
      assert (!(word_start && (request[ahead_macro] || waiting[ahead_macro])))
        else $error("row store read asked again before the last one returned");
    end
  end

endmodule
