// Domain-transform smoother: the row code store and ITERATIONS iterations of three passes each.
module hbe_smoother #(
  parameter int ITERATIONS = 2,
  parameter int MAX_WIDTH  = 2000
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sram_rst_n,   // the reset port, not retimed
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         step,
  input  logic [10:0]  width,
  input  logic [639:0] coefficients,
  input  logic [9:0]   override_coefficient,
  // front-end stream, west to east
  input  logic         s_valid,
  input  logic [10:0]  s_col,
  input  logic         s_first_col,
  input  logic         s_last_col,
  input  logic         s_first_row,
  input  logic         s_last_row,
  input  logic [15:0]  s_w,
  input  logic [15:0]  s_q,
  input  logic         s_flag,
  input  logic [5:0]   s_g,
  // normalizer stream
  output logic         o_valid,
  output logic [10:0]  o_col,
  output logic [15:0]  o_w,
  output logic [15:0]  o_q,
  output logic         o_flag,
  output logic         o_first,
  output logic         o_last
);

  localparam int CLIENTS = ITERATIONS + 1;
  localparam bit NARROW = MAX_WIDTH <= 512;
  localparam int CODE_WORD_BITS = NARROW ? 4 : 6;        // word address within a row field
  localparam int CODE_ADDRESS_BITS = CODE_WORD_BITS + 2;

  // GEOMETRY
  // Offsets that keep the first and last word of every row at least half full: 4 of 8
  // columns in u_vertical and 16 of 32 codes in u_row_codes.
  logic [10:0] last_column;
  logic [2:0]  vertical_offset;
  logic [10:0] vertical_last_slot;
  logic [4:0]  code_offset;
  logic [10:0] code_last_slot;

  always_ff @(posedge clk) begin
    last_column <= width - 11'd1;
  end

  // With 64-word macros a 512-column row would end in slot 515 of u_vertical and 527 of its
  // code field, one word past the end. A width that fills its end words therefore starts at
  // offset 0, which keeps every row of 16 to 512 columns inside 64 and 16 words.
  if (NARROW) begin : g_geometry
    always_ff @(posedge clk) begin
      vertical_offset <= (width[2:0] == 3'd0) ? 3'd0 : 3'd4 - {1'b0, width[2:1]};
      vertical_last_slot <= (width[2:0] == 3'd0) ? width - 11'd1 : width + 11'd3 - {9'd0, width[2:1]};
      code_offset <= (width[4:0] == 5'd0) ? 5'd0 : 5'd16 - {1'b0, width[4:1]};
      code_last_slot <= (width[4:0] == 5'd0) ? width - 11'd1 : width + 11'd15 - {7'd0, width[4:1]};
    end
  end else begin : g_geometry
    always_ff @(posedge clk) begin
      vertical_offset <= 3'd4 - {1'b0, width[2:1]};
      vertical_last_slot <= width + 11'd3 - {9'd0, width[2:1]};
      code_offset <= 5'd16 - {1'b0, width[4:1]};
      code_last_slot <= width + 11'd15 - {7'd0, width[4:1]};
    end
  end

  // ROW FIELD
  // Each row's codes own one field of the macro, used again K+1 rows later.
  logic [1:0] row_field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_field <= '0;
    end else if (step && s_valid && s_last_col) begin
      row_field <= (row_field == 2'(ITERATIONS)) ? 2'd0 : row_field + 2'd1;
    end
  end

  // CODE WRITER
  // 32 codes of 7 bits a word. The collecting word is written as it stands: the writer is
  // client 0 and is sampled at the second edge after its request, before the next code lands.
  logic [223:0]                         code_word;
  logic [10:0]                          code_slot;
  logic                                 code_load;
  logic                                 code_turn;
  logic [CLIENTS-1:0]                   code_request;
  logic [CODE_ADDRESS_BITS*CLIENTS-1:0] code_address;
  logic [CLIENTS-1:0]                   code_grant;
  // verilator lint_off UNUSEDSIGNAL
  logic [CLIENTS-1:0]   code_read_ready;     // client 0 only writes
  // verilator lint_on UNUSEDSIGNAL
  logic                         code_enable;
  logic                         code_write;
  logic [CODE_ADDRESS_BITS-1:0] code_sram_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0]         code_read_data;      // bits 255:224 are never written
  // verilator lint_on UNUSEDSIGNAL

  assign code_load = step && s_valid;
  assign code_slot = s_col + {6'd0, code_offset};

  for (genvar lane = 0; lane < 32; lane++) begin : g_code_lane
    always_ff @(posedge clk) begin
      if (code_load && code_slot[4:0] == 5'(lane)) begin
        code_word[7*lane +: 7] <= {s_flag, s_g};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_request[0] <= 1'b0;
      code_turn <= 1'b0;
    end else begin
      code_request[0] <= (code_load && (code_slot[4:0] == 5'd31 || s_last_col)) ||
                         (code_request[0] && !code_grant[0]);
      code_turn <= code_load && s_last_col;
    end
  end

  always_ff @(posedge clk) begin
    if (code_load) begin
      code_address[CODE_ADDRESS_BITS-1:0] <= {row_field, code_slot[CODE_WORD_BITS+4:5]};
    end
  end

  hbe_port_arbiter #(
    .CLIENTS      (CLIENTS),
    .ADDRESS_BITS (CODE_ADDRESS_BITS)
  ) u_row_codes_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (code_request),
    .request_write   (CLIENTS'(1)),
    .request_address (code_address),
    .grant           (code_grant),
    .read_ready      (code_read_ready),
    .sram_enable     (code_enable),
    .sram_write      (code_write),
    .sram_address    (code_sram_address)
  );

  if (NARROW) begin : g_sram
    hbe_sram_64x256 u_row_codes (
      .clk        (clk),
      .rst_n      (sram_rst_n),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .enable     (code_enable),
      .write      (code_write),
      .address    (code_sram_address),
      .write_data ({32'd0, code_word}),
      .read_data  (code_read_data)
    );
  end else begin : g_sram
    hbe_sram_256x256 u_row_codes (
      .clk        (clk),
      .rst_n      (sram_rst_n),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .enable     (code_enable),
      .write      (code_write),
      .address    (code_sram_address),
      .write_data ({32'd0, code_word}),
      .read_data  (code_read_data)
    );
  end

  // ITERATIONS
  logic         stream_advance   [ITERATIONS+1];
  logic         stream_valid     [ITERATIONS+1];
  logic         stream_row_start [ITERATIONS+1];
  logic         stream_row_end   [ITERATIONS+1];
  logic         stream_first_row [ITERATIONS+1];
  logic         stream_last_row  [ITERATIONS+1];
  logic [1:0]   stream_field     [ITERATIONS+1];
  logic [10:0]  stream_col       [ITERATIONS+1];
  logic [15:0]  stream_w         [ITERATIONS+1];
  logic [15:0]  stream_q         [ITERATIONS+1];
  logic [6:0]   stream_code      [ITERATIONS+1];

  assign stream_advance[0] = step;
  assign stream_valid[0] = s_valid;
  assign stream_row_start[0] = s_first_col;
  assign stream_row_end[0] = s_last_col;
  assign stream_first_row[0] = s_first_row;
  assign stream_last_row[0] = s_last_row;
  assign stream_field[0] = row_field;
  assign stream_col[0] = s_col;
  assign stream_w[0] = s_w;
  assign stream_q[0] = s_q;
  assign stream_code[0] = {s_flag, s_g};

  for (genvar k = 0; k < ITERATIONS; k++) begin : g_iteration
    hbe_iteration #(
      .INDEX     (k),
      .MAX_WIDTH (MAX_WIDTH)
    ) u_iteration (
      .clk                  (clk),
      .rst_n                (rst_n),
      .sram_rst_n           (sram_rst_n),
      .scan_en              (scan_en),
      .test_mode            (test_mode),
      .last_column          (last_column),
      .vertical_offset      (vertical_offset),
      .vertical_last_slot   (vertical_last_slot),
      .code_offset          (code_offset),
      .code_last_slot       (code_last_slot),
      .coefficients         (coefficients),
      .override_coefficient (override_coefficient),
      .in_advance           (stream_advance[k]),
      .in_valid             (stream_valid[k]),
      .in_row_start         (stream_row_start[k]),
      .in_row_end           (stream_row_end[k]),
      .in_first_row         (stream_first_row[k]),
      .in_last_row          (stream_last_row[k]),
      .in_field             (stream_field[k]),
      .in_w                 (stream_w[k]),
      .in_q                 (stream_q[k]),
      .in_code              (stream_code[k]),
      .code_turn            (k == 0 ? code_turn : 1'b0),
      .code_turn_word       (code_word),
      .code_request         (code_request[k+1]),
      .code_address         (code_address[CODE_ADDRESS_BITS*(k+1) +: CODE_ADDRESS_BITS]),
      .code_grant           (code_grant[k+1]),
      .code_read_ready      (code_read_ready[k+1]),
      .code_read_data       (code_read_data[223:0]),
      .out_advance          (stream_advance[k+1]),
      .out_valid            (stream_valid[k+1]),
      .out_row_start        (stream_row_start[k+1]),
      .out_row_end          (stream_row_end[k+1]),
      .out_first_row        (stream_first_row[k+1]),
      .out_last_row         (stream_last_row[k+1]),
      .out_field            (stream_field[k+1]),
      .out_col              (stream_col[k+1]),
      .out_w                (stream_w[k+1]),
      .out_q                (stream_q[k+1]),
      .out_code             (stream_code[k+1])
    );
  end

  // NORMALIZER STREAM
  assign o_valid = stream_advance[ITERATIONS] && stream_valid[ITERATIONS];
  assign o_col = stream_col[ITERATIONS];
  assign o_w = stream_w[ITERATIONS];
  assign o_q = stream_q[ITERATIONS];
  assign o_flag = stream_code[ITERATIONS][6];
  assign o_first = stream_row_start[ITERATIONS] && stream_first_row[ITERATIONS];
  assign o_last = stream_row_end[ITERATIONS] && stream_last_row[ITERATIONS];

endmodule
