// Halo detector: raw flags, 5 x 5 dilation through the flag macro, and the smoother stream.
module hbe_halo_detector #(
  parameter int MAX_WIDTH = 2000
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        step,
  input  logic [10:0] width,
  input  logic [8:0]  index_threshold,
  input  logic [10:0] luma_threshold,

  input  logic        gradient_valid,
  input  logic [10:0] luma_gradient,
  input  logic [8:0]  index_gradient,
  input  logic [10:0] gradient_column,
  input  logic        gradient_last_column,
  input  logic [1:0]  gradient_field,          // continuous row number mod 4

  input  logic        stream_valid,
  input  logic [10:0] stream_column,
  input  logic [1:0]  stream_field,
  input  logic        stream_first_row,
  input  logic        stream_second_row,
  input  logic        stream_last_row,
  input  logic        stream_next_to_last_row,
  input  logic        stream_last_column,
  input  logic        stream_ahead_valid,
  input  logic [10:0] stream_ahead_column,
  input  logic [7:0]  stream_index,
  input  logic [7:0]  stream_confidence,
  input  logic [5:0]  stream_code,

  output logic        s_valid,
  output logic [10:0] s_col,
  output logic        s_first_col,
  output logic        s_last_col,
  output logic        s_first_row,
  output logic        s_last_row,
  output logic [15:0] s_w,
  output logic [15:0] s_q,
  output logic        s_flag,
  output logic [5:0]  s_g
);

  // Flag macro clients, in priority order.
  localparam int WRITER = 0;
  localparam int MERGE = 1;
  localparam int STREAM = 2;

  // A 512-column row takes the lowest 64 words, so the two top address bits are tied low.
  localparam int ADDRESS_BITS = (MAX_WIDTH <= 512) ? 6 : 8;

  logic        reset_n;
  logic        step_delayed;

  logic        raw_flag;
  logic [4:0]  raw_history;                // bit 0 is the newest column
  logic [2:0]  tag_valid;
  logic [10:0] tag_column [3];
  logic [2:0]  tag_last_column;
  logic [1:0]  tag_field [3];
  logic        center_first_column;
  logic        center_second_column;
  logic        center_last_column;
  logic        center_next_to_last_column;
  logic        column_window;

  logic        column_valid;
  logic        column_flag;
  logic [10:0] column_column;
  logic        column_last;
  logic [1:0]  column_field;

  logic [2:0]              merge_lane;
  logic                    merge_word_start;
  logic                    merge_word_done;
  logic [7:0]              collect_bits;
  logic                    read_wanted;
  logic [ADDRESS_BITS-1:0] read_wanted_address;
  logic                    read_request;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    read_busy;
  logic                    read_issue;
  logic                    old_valid;
  logic                    old_clock;
  logic [31:0]             old_word;
  logic                    staged_pending;
  logic [7:0]              staged_bits;
  logic [1:0]              staged_field;
  logic [ADDRESS_BITS-1:0] staged_address;
  logic                    merge_now;
  logic                    write_clock;
  logic [31:0]             write_data;
  logic                    write_pending;
  logic [ADDRESS_BITS-1:0] write_address;

  logic                    stream_request;
  logic [ADDRESS_BITS-1:0] stream_address;
  logic [3:0]              stream_lane;
  logic [3:0]              field_mask;
  logic                    dilated;

  logic [2:0]              request;
  logic [2:0]              grant;
  logic [2:0]              read_ready;
  logic                    sram_enable;
  logic                    sram_write;
  logic [ADDRESS_BITS-1:0] sram_address;
  logic [31:0]             read_data;

  logic        stage_valid;
  logic [10:0] stage_column;
  logic        stage_first_row;
  logic        stage_last_row;
  logic        stage_last_column;
  logic [11:0] stage_w_high;               // index x confidence[7:4]
  logic [11:0] stage_w_low;                // index x confidence[3:0]
  logic [7:0]  stage_confidence;
  logic [5:0]  stage_code;
  logic        stage_flag;

  // RESET
  // The reset is retimed here, so the reset port only reaches a few flops. The checks
  // below go by the port itself, which is low from the first edge of a reset.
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

  // RAW FLAGS
  // The gradient stage holds pixel p until step p + 1, where its flag enters the history.
  assign raw_flag = gradient_valid && index_gradient >= index_threshold && luma_gradient < luma_threshold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      raw_history <= '0;
      tag_valid <= '0;
    end else if (step) begin
      raw_history <= {raw_history[3:0], raw_flag};
      tag_valid <= {tag_valid[1:0], gradient_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      tag_column[0] <= gradient_column;
      tag_column[1] <= tag_column[0];
      tag_column[2] <= tag_column[1];
      tag_last_column <= {tag_last_column[1:0], gradient_last_column};
      tag_field[0] <= gradient_field;
      tag_field[1] <= tag_field[0];
      tag_field[2] <= tag_field[1];
    end
  end

  // COLUMN DILATION
  // The window is centred two columns back and clipped to the row by the centre's column,
  // so taps that belong to another row or frame are never used.
  assign center_first_column = tag_column[2] == 11'd0;
  assign center_second_column = tag_column[2] == 11'd1;
  assign center_last_column = tag_last_column[2];
  assign center_next_to_last_column = tag_column[2] == width - 11'd2;
  assign column_window = raw_history[2]
                      || (raw_history[3] && !center_first_column)
                      || (raw_history[4] && !center_first_column && !center_second_column)
                      || (raw_history[1] && !center_last_column)
                      || (raw_history[0] && !center_last_column && !center_next_to_last_column);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_valid <= 1'b0;
    end else if (step_delayed) begin
      column_valid <= tag_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (step_delayed) begin
      column_flag <= tag_valid[2] && column_window;
      column_column <= tag_column[2];
      column_last <= tag_last_column[2];
      column_field <= tag_field[2];
    end
  end

  // FLAG WRITER
  // Each word is read, its field of this row replaced and written back. The read goes out
  // at the word's first column and the write once the word is complete and its old value is in.
  assign merge_lane = column_column[2:0];
  assign merge_word_start = step && column_valid && merge_lane == 3'd0;
  assign merge_word_done = step && column_valid && (merge_lane == 3'd7 || column_last);
  assign read_issue = read_wanted && !read_request && !read_busy && !old_valid;
  assign merge_now = staged_pending && old_valid && !write_pending;

  always_ff @(posedge clk) begin
    if (step && column_valid) begin
      collect_bits <= (merge_lane == 3'd0) ? 8'(column_flag) : collect_bits | (8'(column_flag) << merge_lane);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_wanted <= 1'b0;
      read_request <= 1'b0;
      read_busy <= 1'b0;
      old_valid <= 1'b0;
      staged_pending <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      if (merge_word_start) begin
        read_wanted <= 1'b1;
      end else if (read_issue) begin
        read_wanted <= 1'b0;
      end
      if (read_issue) begin
        read_request <= 1'b1;
      end else if (grant[MERGE]) begin
        read_request <= 1'b0;
      end
      if (grant[MERGE]) begin
        read_busy <= 1'b1;
      end else if (read_ready[MERGE]) begin
        read_busy <= 1'b0;
      end
      if (read_ready[MERGE]) begin
        old_valid <= 1'b1;
      end else if (merge_now) begin
        old_valid <= 1'b0;
      end
      if (merge_word_done) begin
        staged_pending <= 1'b1;
      end else if (merge_now) begin
        staged_pending <= 1'b0;
      end
      if (merge_now) begin
        write_pending <= 1'b1;
      end else if (grant[WRITER]) begin
        write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_word_start) begin
      read_wanted_address <= column_column[ADDRESS_BITS+2:3];
    end
    if (read_issue) begin
      read_address <= read_wanted_address;
    end
    if (merge_word_done) begin
      staged_bits <= (merge_lane == 3'd0) ? 8'(column_flag) : collect_bits | (8'(column_flag) << merge_lane);
      staged_field <= column_field;
      staged_address <= column_column[ADDRESS_BITS+2:3];
    end
    if (merge_now) begin
      write_address <= staged_address;
    end
  end

  hbe_clock_gate u_old_gate (
    .clk         (clk),
    .enable      (read_ready[MERGE]),
    .test_enable (scan_en),
    .gated_clock (old_clock)
  );

  always_ff @(posedge old_clock) begin
    old_word <= read_data;
  end

  hbe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (merge_now),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    for (int j = 0; j < 8; j++) begin
      for (int f = 0; f < 4; f++) begin
        write_data[4*j + f] <= (staged_field == 2'(f)) ? staged_bits[j] : old_word[4*j + f];
      end
    end
  end

  // ROW DILATION
  // Field f holds row R + j with j = (f - R) mod 4, taken as rows R, R + 1, R - 2, R - 1.
  // Row R + 2 is the live column flag of this same step.
  hbe_detector_reader #(
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_stream_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .width           (width),
    .ahead_step      (step && stream_ahead_valid),
    .ahead_column    (stream_ahead_column),
    .pop             (step && stream_valid),
    .lane            (stream_lane),
    .request         (stream_request),
    .request_address (stream_address),
    .grant           (grant[STREAM]),
    .read_ready      (read_ready[STREAM]),
    .read_data       (read_data)
  );

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      case (2'(2'(f) - stream_field))
        2'd0:    field_mask[f] = 1'b1;
        2'd1:    field_mask[f] = !stream_last_row;
        2'd2:    field_mask[f] = !stream_first_row && !stream_second_row;
        default: field_mask[f] = !stream_first_row;
      endcase
    end
  end

  assign dilated = |(stream_lane & field_mask)
                || (column_flag && !stream_last_row && !stream_next_to_last_row);

  // FLAG MACRO
  assign request = {stream_request, read_request, write_pending};

  hbe_port_arbiter #(
    .CLIENTS      (3),
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_arbiter (
    .clk             (clk),
    .rst_n           (reset_n),
    .request         (request),
    .request_write   (3'b001),
    .request_address ({stream_address, read_address, write_address}),
    .grant           (grant),
    .read_ready      (read_ready),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address)
  );

  hbe_sram_256x32 u_flags (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (8'(sram_address)),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // STREAM STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else if (step) begin
      stage_valid <= stream_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      stage_column <= stream_column;
      stage_first_row <= stream_first_row;
      stage_last_row <= stream_last_row;
      stage_last_column <= stream_last_column;
      stage_w_high <= stream_index * stream_confidence[7:4];
      stage_w_low <= stream_index * stream_confidence[3:0];
      stage_confidence <= stream_confidence;
      stage_code <= stream_code;
      stage_flag <= stream_valid && dilated;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_valid <= 1'b0;
    end else if (step_delayed) begin
      s_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_delayed) begin
      s_col <= stage_column;
      s_first_col <= stage_column == 11'd0;
      s_last_col <= stage_last_column;
      s_first_row <= stage_first_row;
      s_last_row <= stage_last_row;
      s_w <= {stage_w_high, 4'h0} + {4'h0, stage_w_low};
      s_q <= {stage_confidence, 8'h00};
      s_flag <= stage_flag;
      s_g <= stage_code;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(step && stream_valid && !stream_last_row && !stream_next_to_last_row
                && !(column_valid && column_column == stream_column)))
        else $error("live column flag is not the stream column");
      assert (!(merge_word_start && read_wanted && !read_issue)) else $error("flag read wanted twice");
      assert (!(merge_word_done && staged_pending && !merge_now)) else $error("flag word finished before the last merge");
    end
  end

endmodule
