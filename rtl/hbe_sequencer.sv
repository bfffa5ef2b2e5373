// Lane-0 decode, frame tracking, step issue and the stage positions of the front end.
module hbe_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lane0_valid,
  input  logic [31:0] lane0_word,
  input  logic        lane0_next_valid,
  input  logic [31:0] lane0_next_word,

  input  logic [10:0] width,
  input  logic [12:0] height,
  input  logic        result_last,

  output logic        config_write,
  output logic [6:0]  config_address,
  output logic [15:0] config_data,
  output logic        config_apply,
  output logic        error_event,

  output logic        step,

  output logic        pixel_valid,
  output logic [9:0]  pixel_luma,
  output logic [7:0]  pixel_index,
  output logic [7:0]  pixel_confidence,
  output logic [10:0] pixel_column,
  output logic        pixel_first_column,
  output logic        pixel_first_row,
  output logic        pixel_last_column,
  output logic [3:0]  pixel_row_number,

  output logic        fetch_valid,            // six pixels ahead of the pixel stage
  output logic [10:0] fetch_column,
  output logic        fetch_first_row,
  output logic [3:0]  fetch_row_number,

  output logic        stream_valid,
  output logic [10:0] stream_column,
  output logic [3:0]  stream_row_number,
  output logic        stream_first_row,
  output logic        stream_second_row,
  output logic        stream_last_row,
  output logic        stream_next_to_last_row,
  output logic        stream_last_column,

  output logic        stream_ahead_valid,     // six steps ahead of the stream stage
  output logic [10:0] stream_ahead_column,
  output logic [3:0]  stream_ahead_row_number
);

  logic        reset_n;
  logic        previous_valid;
  logic        word_taken;
  logic        word_is_pixel;
  logic        word_is_config;
  logic        next_is_pixel;
  logic        receiving;
  logic [1:0]  frames_in_flight;
  logic        frame_start;
  logic        pixel_accept;
  logic        drop_error;
  logic        start_error;
  logic        internal_step;
  logic        step_now;

  logic [12:0] next_row;
  logic [10:0] next_column;
  logic        next_last_column;
  logic        next_last_row;
  logic        next_ahead_column;      // WIDTH - 2
  logic        next_last_pixel;
  logic [3:0]  row_number;
  logic [3:0]  frame_row_number;
  logic [3:0]  start_row_number;
  logic        stream_restart;
  logic        stream_ahead_restart;

  logic [12:0] unused_fetch_row;
  logic        unused_fetch_second_row;
  logic        unused_fetch_last_row;
  logic        unused_fetch_next_to_last_row;
  logic        unused_fetch_last_column;
  logic [12:0] unused_stream_row;
  logic [12:0] unused_ahead_row;
  logic        unused_ahead_first_row;
  logic        unused_ahead_second_row;
  logic        unused_ahead_last_row;
  logic        unused_ahead_next_to_last_row;
  logic        unused_ahead_last_column;

  // RESET
  // The reset is retimed here, so the reset port only reaches a few flops. The checks
  // below go by the port itself, which is low from the first edge of a reset.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // DECODE
  // A word one cycle after another valid cycle is dropped, whether or not that one was kept.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= lane0_valid;
    end
  end

  assign word_taken = lane0_valid && !previous_valid;
  assign word_is_pixel = word_taken && !lane0_word[31];
  assign word_is_config = word_taken && lane0_word[31];
  assign next_is_pixel = lane0_next_valid && !lane0_next_word[31];

  assign frame_start = word_is_pixel && !receiving && lane0_word[30];
  assign pixel_accept = word_is_pixel && (receiving || lane0_word[30]);
  assign drop_error = (lane0_valid && previous_valid) || (word_is_pixel && !receiving && !lane0_word[30]);
  assign start_error = word_is_pixel && receiving && lane0_word[30];

  // STEPS
  // An internal step is held back while the decode or the lookahead register holds a pixel,
  // so that no internal step lands one cycle before a pixel step.
  assign internal_step = !receiving && frames_in_flight != 2'd0 && !step
                      && !(lane0_valid && !lane0_word[31]) && !next_is_pixel;
  assign step_now = pixel_accept || internal_step;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= 1'b0;
    end else begin
      step <= step_now;
    end
  end

  // CONFIGURATION AND ERRORS
  // Writes, errors and apply leave together one cycle after decode, so they keep lane order.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_write <= 1'b0;
      config_apply <= 1'b0;
      error_event <= 1'b0;
    end else begin
      config_write <= word_is_config;
      config_apply <= frame_start && frames_in_flight == 2'd0;
      error_event <= drop_error || start_error;
    end
  end

  always_ff @(posedge clk) begin
    if (word_is_config) begin
      config_address <= lane0_word[30:24];
      config_data <= lane0_word[15:0];
    end
  end

  // FRAMES IN FLIGHT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frames_in_flight <= '0;
    end else if (frame_start && !result_last) begin
      frames_in_flight <= frames_in_flight + 2'd1;
    end else if (result_last && !frame_start) begin
      frames_in_flight <= frames_in_flight - 2'd1;
    end
  end

  // PIXEL POSITION
  // The column and row flags of the next pixel are set one pixel early. The frame start
  // clears them without the size, which may be applied in that cycle.
  assign next_last_pixel = next_last_column && next_last_row;
  assign start_row_number = (row_number == 4'd11) ? 4'd0 : row_number + 4'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      receiving <= 1'b0;
      next_row <= '0;
      next_column <= '0;
      next_last_column <= 1'b0;
      next_last_row <= 1'b0;
      next_ahead_column <= 1'b0;
      row_number <= '0;
      frame_row_number <= '0;
    end else if (frame_start) begin
      receiving <= 1'b1;
      next_row <= '0;
      next_column <= 11'd1;
      next_last_column <= 1'b0;
      next_last_row <= 1'b0;
      next_ahead_column <= 1'b0;
      row_number <= start_row_number;
      frame_row_number <= start_row_number;
    end else if (pixel_accept) begin
      if (next_last_pixel) begin
        receiving <= 1'b0;
      end
      if (next_last_column) begin
        next_row <= next_row + 13'd1;
        next_column <= '0;
        next_last_column <= 1'b0;
        next_last_row <= {1'b0, next_row} + 14'd2 == {1'b0, height};
        next_ahead_column <= 1'b0;
      end else begin
        next_column <= next_column + 11'd1;
        next_last_column <= {1'b0, next_column} + 12'd2 == {1'b0, width};
        next_ahead_column <= {1'b0, next_column} + 12'd3 == {1'b0, width};
      end
      if (next_column == 11'd0) begin
        row_number <= start_row_number;
      end
    end
  end

  // PIXEL STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= pixel_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_accept) begin
      pixel_luma <= lane0_word[25:16];
      pixel_index <= lane0_word[15:8];
      pixel_confidence <= lane0_word[7:0];
      pixel_column <= frame_start ? 11'd0 : next_column;
      pixel_first_column <= frame_start || next_column == 11'd0;
      pixel_first_row <= frame_start || next_row == 13'd0;
      pixel_last_column <= !frame_start && next_last_column;
      pixel_row_number <= (frame_start || next_column == 11'd0) ? start_row_number : row_number;
    end
  end

  // FETCH POSITION
  hbe_sequencer_position u_fetch_position (
    .clk                (clk),
    .rst_n              (reset_n),
    .width              (width),
    .height             (height),
    .advance            (pixel_accept),
    .restart            (frame_start),
    .restart_column     (11'd6),
    .restart_row_number (start_row_number),
    .valid              (fetch_valid),
    .row                (unused_fetch_row),
    .column             (fetch_column),
    .row_number         (fetch_row_number),
    .first_row          (fetch_first_row),
    .second_row         (unused_fetch_second_row),
    .last_row           (unused_fetch_last_row),
    .next_to_last_row   (unused_fetch_next_to_last_row),
    .last_column        (unused_fetch_last_column)
  );

  // STREAM POSITIONS
  // The stream stage is at row 0 column 0 in the step of pixel (2, 4) of its frame, which is
  // when the live column flag of (2, 0) is ready. Its read-ahead runs six steps earlier.
  assign stream_restart = pixel_accept && !frame_start && next_row == 13'd2 && next_column == 11'd4;
  assign stream_ahead_restart = pixel_accept && !frame_start && next_row == 13'd1 && next_ahead_column;

  hbe_sequencer_position u_stream_position (
    .clk                (clk),
    .rst_n              (reset_n),
    .width              (width),
    .height             (height),
    .advance            (step_now),
    .restart            (stream_restart),
    .restart_column     (11'd0),
    .restart_row_number (frame_row_number),
    .valid              (stream_valid),
    .row                (unused_stream_row),
    .column             (stream_column),
    .row_number         (stream_row_number),
    .first_row          (stream_first_row),
    .second_row         (stream_second_row),
    .last_row           (stream_last_row),
    .next_to_last_row   (stream_next_to_last_row),
    .last_column        (stream_last_column)
  );

  hbe_sequencer_position u_stream_ahead_position (
    .clk                (clk),
    .rst_n              (reset_n),
    .width              (width),
    .height             (height),
    .advance            (step_now),
    .restart            (stream_ahead_restart),
    .restart_column     (11'd0),
    .restart_row_number (frame_row_number),
    .valid              (stream_ahead_valid),
    .row                (unused_ahead_row),
    .column             (stream_ahead_column),
    .row_number         (stream_ahead_row_number),
    .first_row          (unused_ahead_first_row),
    .second_row         (unused_ahead_second_row),
    .last_row           (unused_ahead_last_row),
    .next_to_last_row   (unused_ahead_next_to_last_row),
    .last_column        (unused_ahead_last_column)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(step && step_now)) else $error("two steps in consecutive cycles");
      assert (!(frame_start && frames_in_flight == 2'd2)) else $error("a third frame started with two in flight");
    end
  end

endmodule
