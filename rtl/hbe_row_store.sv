// Row store: the last rows of pixel data in two macros, one writer and two readers.
module hbe_row_store #(
  parameter int MAX_WIDTH = 2000
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        step,
  input  logic [10:0] width,

  input  logic        gradient_valid,
  input  logic [9:0]  gradient_luma,
  input  logic [7:0]  gradient_index,
  input  logic [7:0]  gradient_confidence,
  input  logic [5:0]  gradient_code,
  input  logic [10:0] gradient_column,
  input  logic        gradient_last_column,
  input  logic        gradient_row_parity,

  input  logic        fetch_valid,
  input  logic [10:0] fetch_column,
  input  logic        fetch_first_row,
  input  logic        fetch_row_parity,
  input  logic        pixel_valid,
  input  logic        pixel_first_row,
  output logic [9:0]  above_luma,
  output logic [7:0]  above_index,

  input  logic        stream_ahead_valid,
  input  logic [10:0] stream_ahead_column,
  input  logic        stream_ahead_row_parity,
  input  logic        stream_valid,
  output logic [7:0]  stream_index,
  output logic [7:0]  stream_confidence,
  output logic [5:0]  stream_code
);

  // Arbiter clients of each macro, in priority order. The writer must stay first: a
  // one-column last word finishes one step after the word before it, so that word's write
  // has to be taken in the cycle after its request.
  localparam int WRITER = 0;
  localparam int ABOVE = 1;
  localparam int STREAM = 2;

  localparam int ADDRESS_BITS = (MAX_WIDTH <= 512) ? 6 : 8;

  logic                    reset_n;
  logic [31:0]             column_word;
  logic [2:0]              gradient_lane;
  logic                    word_done;
  logic [7:0]              collect_enable;
  logic [7:0]              collect_clock;
  logic [31:0]             collect [8];
  logic                    write_clock;
  logic [255:0]            write_data;
  logic                    write_pending;
  logic                    write_macro;
  logic [ADDRESS_BITS-1:0] write_address;

  logic [1:0]              above_request;
  logic [ADDRESS_BITS-1:0] above_address [2];
  logic [17:0]             above_lane;
  logic [1:0]              stream_request;
  logic [ADDRESS_BITS-1:0] stream_address [2];
  logic [21:0]             stream_lane;

  logic [2:0]                request [2];
  logic [3*ADDRESS_BITS-1:0] request_address [2];
  logic [2:0]                grant [2];
  logic [2:0]                read_ready [2];
  logic                      sram_enable [2];
  logic                      sram_write [2];
  logic [ADDRESS_BITS-1:0]   sram_address [2];
  logic [255:0]              read_data [2];

  // RESET
  // The reset is retimed here, so the reset port only reaches a few flops. The checks
  // below go by the port itself, which is low from the first edge of a reset.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // WRITER
  // Columns are collected into a word, which is copied out with its last column at the
  // next step, so the write can wait for its grant while the next word fills.
  assign column_word = {gradient_luma, gradient_index, gradient_confidence, gradient_code};
  assign gradient_lane = gradient_column[2:0];
  assign word_done = step && gradient_valid && (gradient_lane == 3'd7 || gradient_last_column);

  for (genvar j = 0; j < 8; j++) begin : g_collect
    assign collect_enable[j] = step && gradient_valid && gradient_lane == 3'(j);

    hbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (collect_enable[j]),
      .test_enable (scan_en),
      .gated_clock (collect_clock[j])
    );

    logic [31:0] stored;

    always_ff @(posedge collect_clock[j]) begin
      stored <= column_word;
    end

    assign collect[j] = stored;
  end

  hbe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (word_done),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    for (int j = 0; j < 8; j++) begin
      write_data[32*j +: 32] <= (gradient_lane == 3'(j)) ? column_word : collect[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
    end else if (word_done) begin
      write_pending <= 1'b1;
    end else if (grant[write_macro][WRITER]) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      write_macro <= gradient_row_parity;
      write_address <= gradient_column[ADDRESS_BITS+2:3];
    end
  end

  // READER OF THE ROW ABOVE
  hbe_row_store_reader #(
    .LANE_BITS    (18),
    .LANE_LSB     (14),
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_above_reader (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .width             (width),
    .ahead_step        (step && pixel_valid && fetch_valid && !fetch_first_row),
    .ahead_column      (fetch_column),
    .ahead_macro       (!fetch_row_parity),
    .pop               (step && pixel_valid && !pixel_first_row),
    .lane              (above_lane),
    .request           (above_request),
    .request_address_a (above_address[0]),
    .request_address_b (above_address[1]),
    .grant             ({grant[1][ABOVE], grant[0][ABOVE]}),
    .read_ready        ({read_ready[1][ABOVE], read_ready[0][ABOVE]}),
    .read_data_a       (read_data[0]),
    .read_data_b       (read_data[1])
  );

  assign above_luma = above_lane[17:8];
  assign above_index = above_lane[7:0];

  // READER OF THE STREAM ROW
  hbe_row_store_reader #(
    .LANE_BITS    (22),
    .LANE_LSB     (0),
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_stream_reader (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .width             (width),
    .ahead_step        (step && stream_ahead_valid),
    .ahead_column      (stream_ahead_column),
    .ahead_macro       (stream_ahead_row_parity),
    .pop               (step && stream_valid),
    .lane              (stream_lane),
    .request           (stream_request),
    .request_address_a (stream_address[0]),
    .request_address_b (stream_address[1]),
    .grant             ({grant[1][STREAM], grant[0][STREAM]}),
    .read_ready        ({read_ready[1][STREAM], read_ready[0][STREAM]}),
    .read_data_a       (read_data[0]),
    .read_data_b       (read_data[1])
  );

  assign stream_index = stream_lane[21:14];
  assign stream_confidence = stream_lane[13:6];
  assign stream_code = stream_lane[5:0];

  // MACROS
  // Rows of even continuous row number live in u_row_a, odd ones in u_row_b.
  for (genvar m = 0; m < 2; m++) begin : g_port
    assign request[m] = {stream_request[m], above_request[m], write_pending && write_macro == 1'(m)};
    assign request_address[m] = {stream_address[m], above_address[m], write_address};

    hbe_port_arbiter #(
      .CLIENTS      (3),
      .ADDRESS_BITS (ADDRESS_BITS)
    ) u_arbiter (
      .clk             (clk),
      .rst_n           (reset_n),
      .request         (request[m]),
      .request_write   (3'b001),
      .request_address (request_address[m]),
      .grant           (grant[m]),
      .read_ready      (read_ready[m]),
      .sram_enable     (sram_enable[m]),
      .sram_write      (sram_write[m]),
      .sram_address    (sram_address[m])
    );
  end

  // The 512-column derivative has 64-word macros.
  if (MAX_WIDTH <= 512) begin : g_sram
    hbe_sram_64x256 u_row_a (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .enable     (sram_enable[0]),
      .write      (sram_write[0]),
      .address    (sram_address[0]),
      .write_data (write_data),
      .read_data  (read_data[0])
    );

    hbe_sram_64x256 u_row_b (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .enable     (sram_enable[1]),
      .write      (sram_write[1]),
      .address    (sram_address[1]),
      .write_data (write_data),
      .read_data  (read_data[1])
    );
  end else begin : g_sram
    hbe_sram_256x256 u_row_a (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .enable     (sram_enable[0]),
      .write      (sram_write[0]),
      .address    (sram_address[0]),
      .write_data (write_data),
      .read_data  (read_data[0])
    );

    hbe_sram_256x256 u_row_b (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .enable     (sram_enable[1]),
      .write      (sram_write[1]),
      .address    (sram_address[1]),
      .write_data (write_data),
      .read_data  (read_data[1])
    );
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(word_done && write_pending && !grant[write_macro][WRITER]))
        else $error("row store word finished before the last one was written");
    end
  end

endmodule
