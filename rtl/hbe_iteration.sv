// One smoothing iteration: a horizontal pass, the opposite horizontal pass and the vertical pass.
module hbe_iteration #(
  parameter int  INDEX             = 0,                             // 0 for iteration 1
  parameter int  MAX_WIDTH         = 2000,
  localparam int CODE_ADDRESS_BITS = (MAX_WIDTH <= 512) ? 6 : 8     // {row field, word}
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         sram_rst_n,            // the reset port, not retimed
  input  logic                         scan_en,
  input  logic                         test_mode,
  // active width and coefficients
  input  logic [10:0]                  last_column,
  input  logic [2:0]                   vertical_offset,
  input  logic [10:0]                  vertical_last_slot,
  input  logic [4:0]                   code_offset,
  input  logic [10:0]                  code_last_slot,
  input  logic [639:0]                 coefficients,
  input  logic [9:0]                   override_coefficient,
  // input stream, in the first pass's direction
  input  logic                         in_advance,
  input  logic                         in_valid,
  input  logic                         in_row_start,
  input  logic                         in_row_end,
  input  logic                         in_first_row,
  input  logic                         in_last_row,
  input  logic [1:0]                   in_field,
  input  logic [15:0]                  in_w,
  input  logic [15:0]                  in_q,
  input  logic [6:0]                   in_code,               // {flag, g}
  // u_row_codes
  input  logic                         code_turn,
  input  logic [223:0]                 code_turn_word,
  output logic                         code_request,
  output logic [CODE_ADDRESS_BITS-1:0] code_address,
  input  logic                         code_grant,
  input  logic                         code_read_ready,
  input  logic [223:0]                 code_read_data,
  // output stream, in the second pass's direction
  output logic                         out_advance,
  output logic                         out_valid,
  output logic                         out_row_start,
  output logic                         out_row_end,
  output logic                         out_first_row,
  output logic                         out_last_row,
  output logic [1:0]                   out_field,
  output logic [10:0]                  out_col,
  output logic [15:0]                  out_w,
  output logic [15:0]                  out_q,
  output logic [6:0]                   out_code
);

  localparam bit FIRST_WEST_TO_EAST = (INDEX % 2) == 0;
  localparam bit SECOND_WEST_TO_EAST = !FIRST_WEST_TO_EAST;
  localparam bit NARROW = MAX_WIDTH <= 512;
  localparam int ADDRESS_BITS = NARROW ? 6 : 8;
  localparam int CODE_WORD_BITS = CODE_ADDRESS_BITS - 2;

  // PULSES
  // Every stage of a pixel runs a fixed number of cycles after its advance pulse. Pulses are
  // at least two cycles apart, which is what each two-stage recursion needs.
  logic [7:1] pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse <= '0;
    end else begin
      pulse <= {pulse[6:1], in_advance};
    end
  end

  assign out_advance = pulse[7];

  // FIRST PASS POSITION
  // The first pass fills forward slots upward and downward on alternate rows. The second pass
  // of a row then reads, at each pixel, the slot that the first pass of the next row writes at
  // the same pixel a few cycles later.
  logic        walk_up;
  logic [10:0] first_next_slot;
  logic [10:0] first_slot;
  logic        first_load;
  logic        first_word_end;
  logic        first_valid_1;
  logic        first_valid_2;
  logic        first_valid_3;
  logic        first_store_1;
  logic        first_store_2;
  logic [10:0] first_slot_1;
  logic [10:0] first_slot_2;
  logic [3:0]  first_lane_3;
  logic [15:0] first_w;
  logic [15:0] first_q;

  assign first_load = in_advance && in_valid;
  assign first_slot = in_row_start ? (walk_up ? 11'd0 : last_column) : first_next_slot;
  assign first_word_end = walk_up ? first_slot[2:0] == 3'd7 : first_slot[2:0] == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_up <= 1'b1;
      first_next_slot <= '0;
      first_valid_1 <= 1'b0;
      first_valid_2 <= 1'b0;
      first_valid_3 <= 1'b0;
    end else begin
      if (first_load) begin
        first_next_slot <= walk_up ? first_slot + 11'd1 : first_slot - 11'd1;
        if (in_row_end) begin
          walk_up <= !walk_up;
        end
      end
      if (in_advance) begin
        first_valid_1 <= in_valid;
      end
      if (pulse[1]) begin
        first_valid_2 <= first_valid_1;
      end
      if (pulse[2]) begin
        first_valid_3 <= first_valid_2;
      end
    end
  end

  // The row's last word stays in its collecting register, where the second pass reads it.
  always_ff @(posedge clk) begin
    if (first_load) begin
      first_store_1 <= first_word_end && !in_row_end;
      first_slot_1 <= first_slot;
    end
    if (pulse[1]) begin
      first_store_2 <= first_store_1;
      first_slot_2 <= first_slot_1;
    end
    if (pulse[2]) begin
      first_lane_3 <= first_slot_2[3:0];
    end
  end

  // FIRST PASS
  hbe_horizontal_pass #(
    .WEST_TO_EAST (FIRST_WEST_TO_EAST)
  ) u_first_pass (
    .clk                  (clk),
    .load                 (first_load),
    .start                (pulse[1] && first_valid_1),
    .finish               (pulse[2] && first_valid_2),
    .first                (in_row_start),
    .code                 (in_code),
    .x_w                  (in_w),
    .x_q                  (in_q),
    .coefficients         (coefficients),
    .override_coefficient (override_coefficient),
    // verilator lint_off PINCONNECTEMPTY
    .coefficient_current  (),
    // verilator lint_on PINCONNECTEMPTY
    .y_w                  (first_w),
    .y_q                  (first_q)
  );

  // SECOND PASS POSITION
  // The second pass of a row starts at the advance after the first pass took the row's last
  // pixel, that is W advances after the row began. Its registers describe the pixel that the
  // next advance processes.
  logic        second_busy;
  logic        second_first;
  logic        second_walk_up;          // the first pass of this row walked upward
  logic        second_first_row;
  logic        second_last_row;
  logic [1:0]  second_field;
  logic [10:0] second_column;
  logic [10:0] forward_slot;
  logic [10:0] code_slot;
  logic [10:0] vertical_slot;
  logic [1:0]  forward_index;           // words entered by the reader, up to 2
  logic        vertical_bank;
  logic        second_advance;
  logic        second_last;
  logic        turn;

  assign second_advance = in_advance && second_busy;
  assign second_last = second_column == (SECOND_WEST_TO_EAST ? last_column : 11'd0);
  assign turn = first_load && in_row_end;

  // Forward reader: it walks the row's slots against the writer. Its first two words are
  // still in the collecting registers, and every later word is fetched one word ahead.
  logic                    reader_up;
  logic [2:0]              forward_lane;
  logic [ADDRESS_BITS-1:0] forward_word;
  logic                    forward_word_start;
  logic [1:0]              forward_index_now;
  logic                    forward_collected;
  logic                    forward_take;
  logic                    forward_fetch;
  logic [ADDRESS_BITS-1:0] forward_fetch_address;

  assign reader_up = !second_walk_up;
  assign forward_lane = forward_slot[2:0];
  assign forward_word = forward_slot[ADDRESS_BITS+2:3];
  assign forward_word_start = second_first || (reader_up ? forward_lane == 3'd0 : forward_lane == 3'd7);
  assign forward_index_now = second_first ? 2'd0 :
                             (forward_word_start && forward_index != 2'd2) ? forward_index + 2'd1 :
                             forward_index;
  assign forward_collected = forward_index_now != 2'd2;
  assign forward_take = forward_word_start && forward_index_now == 2'd2;
  assign forward_fetch = forward_word_start && forward_index_now != 2'd0 &&
                         (reader_up ? forward_word != last_column[ADDRESS_BITS+2:3] : forward_word != ADDRESS_BITS'(0));
  assign forward_fetch_address = reader_up ? forward_word + ADDRESS_BITS'(1) : forward_word - ADDRESS_BITS'(1);

  // Vertical state: column c sits at slot c + vertical_offset, which makes the first and last
  // words of a row at least 4 columns long and leaves time to refill a held word.
  logic [2:0]              vertical_lane;
  logic [ADDRESS_BITS-1:0] vertical_word;
  logic                    vertical_word_last;

  assign vertical_lane = vertical_slot[2:0];
  assign vertical_word = vertical_slot[ADDRESS_BITS+2:3];
  assign vertical_word_last = second_last || (SECOND_WEST_TO_EAST ? vertical_lane == 3'd7 : vertical_lane == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_busy <= 1'b0;
      second_first <= 1'b0;
      second_walk_up <= 1'b0;
      second_first_row <= 1'b0;
      second_last_row <= 1'b0;
      second_field <= '0;
      second_column <= '0;
      forward_slot <= '0;
      code_slot <= '0;
      vertical_slot <= '0;
      forward_index <= '0;
      vertical_bank <= 1'b0;
    end else if (in_advance) begin
      if (turn) begin
        second_busy <= 1'b1;
        second_first <= 1'b1;
        second_walk_up <= walk_up;
        second_first_row <= in_first_row;
        second_last_row <= in_last_row;
        second_field <= in_field;
        second_column <= SECOND_WEST_TO_EAST ? 11'd0 : last_column;
        forward_slot <= walk_up ? last_column : 11'd0;
        code_slot <= SECOND_WEST_TO_EAST ? {6'd0, code_offset} : code_last_slot;
        vertical_slot <= SECOND_WEST_TO_EAST ? {8'd0, vertical_offset} : vertical_last_slot;
      end else if (second_busy) begin
        second_busy <= !second_last;
        second_first <= 1'b0;
        second_column <= SECOND_WEST_TO_EAST ? second_column + 11'd1 : second_column - 11'd1;
        forward_slot <= reader_up ? forward_slot + 11'd1 : forward_slot - 11'd1;
        code_slot <= SECOND_WEST_TO_EAST ? code_slot + 11'd1 : code_slot - 11'd1;
        vertical_slot <= SECOND_WEST_TO_EAST ? vertical_slot + 11'd1 : vertical_slot - 11'd1;
      end
      if (second_busy) begin
        forward_index <= forward_index_now;
        if (vertical_word_last) begin
          vertical_bank <= !vertical_bank;
        end
      end
    end
  end

  // SECOND PASS PIPELINE
  logic [7:1]              second_valid;
  logic                    second_first_1;
  logic                    second_first_2;
  logic                    second_first_3;
  logic                    second_first_4;
  logic                    second_first_5;
  logic                    second_first_6;
  logic                    second_last_1;
  logic                    second_last_2;
  logic                    second_last_3;
  logic                    second_last_4;
  logic                    second_last_5;
  logic                    second_last_6;
  logic                    forward_take_1;
  logic                    forward_fetch_1;
  logic [ADDRESS_BITS-1:0] forward_fetch_address_1;
  logic                    forward_collected_1;
  logic                    forward_collected_2;
  logic [3:0]              forward_lane_1;
  logic [3:0]              forward_lane_2;
  logic [3:0]              vertical_place_1;  // {bank, lane}
  logic [3:0]              vertical_place_2;
  logic [3:0]              vertical_place_3;
  logic [3:0]              vertical_place_4;
  logic [3:0]              vertical_place_5;
  logic [3:0]              vertical_place_6;
  logic [3:0]              vertical_place_7;
  logic                    vertical_word_last_1;
  logic                    vertical_word_last_2;
  logic                    vertical_word_last_3;
  logic                    vertical_word_last_4;
  logic                    vertical_word_last_5;
  logic                    vertical_word_last_6;
  logic [ADDRESS_BITS-1:0] vertical_word_1;
  logic [ADDRESS_BITS-1:0] vertical_word_2;
  logic [ADDRESS_BITS-1:0] vertical_word_3;
  logic [ADDRESS_BITS-1:0] vertical_word_4;
  logic [ADDRESS_BITS-1:0] vertical_word_5;
  logic [ADDRESS_BITS-1:0] vertical_word_6;
  logic                    first_row_1;
  logic                    first_row_2;
  logic                    first_row_3;
  logic                    first_row_4;
  logic                    first_row_5;
  logic [6:0]              second_code;
  logic [6:0]              code_2;
  logic [6:0]              code_3;
  logic [6:0]              code_4;
  logic [6:0]              code_5;
  logic [6:0]              code_6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= '0;
    end else begin
      if (in_advance) begin
        second_valid[1] <= second_busy;
      end
      for (int stage = 2; stage <= 7; stage++) begin
        if (pulse[stage-1]) begin
          second_valid[stage] <= second_valid[stage-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (second_advance) begin
      second_first_1 <= second_first;
      second_last_1 <= second_last;
      forward_take_1 <= forward_take;
      forward_fetch_1 <= forward_fetch;
      forward_fetch_address_1 <= forward_fetch_address;
      forward_collected_1 <= forward_collected;
      forward_lane_1 <= forward_slot[3:0];
      vertical_place_1 <= {vertical_bank, vertical_lane};
      vertical_word_last_1 <= vertical_word_last;
      vertical_word_1 <= vertical_word;
      first_row_1 <= second_first_row;
    end
    if (pulse[1]) begin
      second_first_2 <= second_first_1;
      second_last_2 <= second_last_1;
      forward_collected_2 <= forward_collected_1;
      forward_lane_2 <= forward_lane_1;
      vertical_place_2 <= vertical_place_1;
      vertical_word_last_2 <= vertical_word_last_1;
      vertical_word_2 <= vertical_word_1;
      first_row_2 <= first_row_1;
      code_2 <= second_code;
    end
    if (pulse[2]) begin
      second_first_3 <= second_first_2;
      second_last_3 <= second_last_2;
      vertical_place_3 <= vertical_place_2;
      vertical_word_last_3 <= vertical_word_last_2;
      vertical_word_3 <= vertical_word_2;
      first_row_3 <= first_row_2;
      code_3 <= code_2;
    end
    if (pulse[3]) begin
      second_first_4 <= second_first_3;
      second_last_4 <= second_last_3;
      vertical_place_4 <= vertical_place_3;
      vertical_word_last_4 <= vertical_word_last_3;
      vertical_word_4 <= vertical_word_3;
      first_row_4 <= first_row_3;
      code_4 <= code_3;
    end
    if (pulse[4]) begin
      second_first_5 <= second_first_4;
      second_last_5 <= second_last_4;
      vertical_place_5 <= vertical_place_4;
      vertical_word_last_5 <= vertical_word_last_4;
      vertical_word_5 <= vertical_word_4;
      first_row_5 <= first_row_4;
      code_5 <= code_4;
    end
    if (pulse[5]) begin
      second_first_6 <= second_first_5;
      second_last_6 <= second_last_5;
      vertical_place_6 <= vertical_place_5;
      vertical_word_last_6 <= vertical_word_last_5;
      vertical_word_6 <= vertical_word_5;
      code_6 <= code_5;
    end
    if (pulse[6]) begin
      vertical_place_7 <= vertical_place_6;
    end
  end

  // CODES
  hbe_smoother_code_reader #(
    .WEST_TO_EAST (SECOND_WEST_TO_EAST),
    .FROM_TURN    (INDEX == 0),
    .WORD_BITS    (CODE_WORD_BITS)
  ) u_code_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advance         (second_advance),
    .row_first       (second_first),
    .slot            (code_slot),
    .field           (second_field),
    .last_word       (code_last_slot[CODE_WORD_BITS+4:5]),
    .announce        (first_load && in_row_start),
    .announce_field  (in_field),
    .turn            (code_turn),
    .turn_word       (code_turn_word),
    .code            (second_code),
    .request         (code_request),
    .request_address (code_address),
    .grant           (code_grant),
    .read_ready      (code_read_ready),
    .read_data       (code_read_data)
  );

  // FORWARD BUFFER
  logic                    forward_enable;
  logic                    forward_write;
  logic [ADDRESS_BITS-1:0] forward_address;
  logic [255:0]            forward_write_data;
  logic [255:0]            forward_read_data;
  logic [31:0]             forward_value;

  hbe_iteration_forward #(
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_forward_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .collect          (pulse[3] && first_valid_3),
    .collect_lane     (first_lane_3),
    .collect_data     ({first_w, first_q}),
    .store            (pulse[2] && first_valid_2 && first_store_2),
    .store_address    (first_slot_2[ADDRESS_BITS+2:3]),
    .fetch            (pulse[1] && second_valid[1] && forward_fetch_1),
    .fetch_address    (forward_fetch_address_1),
    .take             (pulse[1] && second_valid[1] && forward_take_1),
    .select_collected (forward_collected_2),
    .select_lane      (forward_lane_2),
    .select_data      (forward_value),
    .sram_enable      (forward_enable),
    .sram_write       (forward_write),
    .sram_address     (forward_address),
    .sram_write_data  (forward_write_data),
    .sram_read_data   (forward_read_data)
  );

  // SECOND PASS
  logic [9:0]  second_coefficient;
  logic [15:0] second_w;
  logic [15:0] second_q;

  hbe_horizontal_pass #(
    .WEST_TO_EAST (SECOND_WEST_TO_EAST)
  ) u_second_pass (
    .clk                  (clk),
    .load                 (pulse[2] && second_valid[2]),
    .start                (pulse[3] && second_valid[3]),
    .finish               (pulse[4] && second_valid[4]),
    .first                (second_first_2),
    .code                 (second_code),
    .x_w                  (forward_value[31:16]),
    .x_q                  (forward_value[15:0]),
    .coefficients         (coefficients),
    .override_coefficient (override_coefficient),
    .coefficient_current  (second_coefficient),
    .y_w                  (second_w),
    .y_q                  (second_q)
  );

  // VERTICAL PASS
  // The held word two ahead of the finished one is refilled into the same bank, wrapping
  // into the next row, which has the same words. With 64-word macros the last word can be
  // 63, so the test for the wrap takes one bit more than the address.
  localparam int REFILL_BITS = NARROW ? ADDRESS_BITS + 1 : ADDRESS_BITS;

  logic [ADDRESS_BITS-1:0] vertical_last_word;
  logic [ADDRESS_BITS-1:0] vertical_refill_word;
  logic                    vertical_enable;
  logic                    vertical_write;
  logic [ADDRESS_BITS-1:0] vertical_address;
  logic [255:0]            vertical_write_data;
  logic [255:0]            vertical_read_data;

  assign vertical_last_word = vertical_last_slot[ADDRESS_BITS+2:3];

  always_comb begin
    if (SECOND_WEST_TO_EAST) begin
      vertical_refill_word = (REFILL_BITS'(vertical_word_6) + REFILL_BITS'(2) <= REFILL_BITS'(vertical_last_word)) ?
                             vertical_word_6 + ADDRESS_BITS'(2) :
                             vertical_word_6 + ADDRESS_BITS'(1) - vertical_last_word;
    end else begin
      vertical_refill_word = (vertical_word_6 >= ADDRESS_BITS'(2)) ? vertical_word_6 - ADDRESS_BITS'(2) :
                             vertical_word_6 + vertical_last_word - ADDRESS_BITS'(1);
    end
  end

  hbe_vertical_pass #(
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_vertical_pass (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fetch_state     (pulse[4] && second_valid[4]),
    .state_bank      (vertical_place_4[3]),
    .state_lane      (vertical_place_4[2:0]),
    .coefficient     (second_coefficient),
    .start           (pulse[5] && second_valid[5]),
    .finish          (pulse[6] && second_valid[6]),
    .first_row       (first_row_5),
    .x_w             (second_w),
    .x_q             (second_q),
    .y_w             (out_w),
    .y_q             (out_q),
    .store           (pulse[7] && second_valid[7]),
    .store_bank      (vertical_place_7[3]),
    .store_lane      (vertical_place_7[2:0]),
    .word_done       (pulse[6] && second_valid[6] && vertical_word_last_6),
    .word_bank       (vertical_place_6[3]),
    .write_address   (vertical_word_6),
    .refill_address  (vertical_refill_word),
    .sram_enable     (vertical_enable),
    .sram_write      (vertical_write),
    .sram_address    (vertical_address),
    .sram_write_data (vertical_write_data),
    .sram_read_data  (vertical_read_data)
  );

  // MACROS
  if (NARROW) begin : g_sram
    hbe_sram_64x256 u_forward (
      .clk        (clk),
      .rst_n      (sram_rst_n),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .enable     (forward_enable),
      .write      (forward_write),
      .address    (forward_address),
      .write_data (forward_write_data),
      .read_data  (forward_read_data)
    );

    hbe_sram_64x256 u_vertical (
      .clk        (clk),
      .rst_n      (sram_rst_n),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .enable     (vertical_enable),
      .write      (vertical_write),
      .address    (vertical_address),
      .write_data (vertical_write_data),
      .read_data  (vertical_read_data)
    );
  end else begin : g_sram
    hbe_sram_256x256 u_forward (
      .clk        (clk),
      .rst_n      (sram_rst_n),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .enable     (forward_enable),
      .write      (forward_write),
      .address    (forward_address),
      .write_data (forward_write_data),
      .read_data  (forward_read_data)
    );

    hbe_sram_256x256 u_vertical (
      .clk        (clk),
      .rst_n      (sram_rst_n),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .enable     (vertical_enable),
      .write      (vertical_write),
      .address    (vertical_address),
      .write_data (vertical_write_data),
      .read_data  (vertical_read_data)
    );
  end

  // OUTPUT STREAM
  // Row marks and the column leave with the vertical result. The row's attributes are taken
  // at its first pixel, long before the next row's turn replaces them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (pulse[6]) begin
      out_valid <= second_valid[6];
    end
  end

  always_ff @(posedge clk) begin
    if (pulse[6] && second_valid[6]) begin
      out_row_start <= second_first_6;
      out_row_end <= second_last_6;
      out_code <= code_6;
      if (second_first_6) begin
        out_col <= SECOND_WEST_TO_EAST ? 11'd0 : last_column;
        out_first_row <= second_first_row;
        out_last_row <= second_last_row;
        out_field <= second_field;
      end else begin
        out_col <= SECOND_WEST_TO_EAST ? out_col + 11'd1 : out_col - 11'd1;
      end
    end
  end

endmodule
