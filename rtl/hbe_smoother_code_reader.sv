// Code reader of one second pass: the word in use, the next word and its client port on u_row_codes.
module hbe_smoother_code_reader #(
  parameter bit WEST_TO_EAST = 1'b0,
  parameter bit FROM_TURN    = 1'b0,         // a row's first word comes from the code writer
  parameter int WORD_BITS    = 6             // word address within a row field
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // second pass position
  input  logic                 advance,          // one pixel of the second pass
  input  logic                 row_first,
  input  logic [10:0]          slot,             // column plus the code offset
  input  logic [1:0]           field,
  input  logic [WORD_BITS-1:0] last_word,
  // next row
  input  logic                 announce,         // the first pass began a row
  input  logic [1:0]           announce_field,
  input  logic                 turn,             // the code writer ended a row
  input  logic [223:0]         turn_word,
  output logic [6:0]           code,
  // u_row_codes client
  output logic                 request,
  output logic [WORD_BITS+1:0] request_address,
  input  logic                 grant,
  input  logic                 read_ready,
  input  logic [223:0]         read_data
);

  logic [223:0]         current;
  logic [223:0]         next;
  logic                 next_busy;  // next holds, or is about to hold, a word not yet used
  logic                 pending;   // a row was announced before next was free
  logic [1:0]           pending_field;
  logic [4:0]           lane;
  logic [WORD_BITS-1:0] word;
  logic                 word_start;
  logic                 row_last;
  logic                 enter;
  logic                 fetch_in_row;
  logic                 fetch_first;
  logic                 next_load;
  logic                 current_clock;
  logic                 next_clock;

  // POSITION
  assign lane = slot[4:0];
  assign word = slot[WORD_BITS+4:5];
  assign word_start = row_first || (WEST_TO_EAST ? lane == 5'd0 : lane == 5'd31);
  assign row_last = WEST_TO_EAST ? word == last_word : word == WORD_BITS'(0);
  assign enter = advance && word_start;

  // FETCH ORDER
  // Inside a row the next word is fetched when the pass enters a word. The first word of a
  // row is fetched once the pass has entered the last word of the row before, or at the
  // announcement if the reader is idle by then.
  assign fetch_in_row = enter && !row_last;
  assign fetch_first = !FROM_TURN && (pending || announce) && (!next_busy || enter) && !fetch_in_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_busy <= 1'b0;
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (fetch_in_row || fetch_first || (FROM_TURN && turn)) begin
        next_busy <= 1'b1;
      end else if (enter) begin
        next_busy <= 1'b0;
      end
      pending <= (pending || announce) && !fetch_first;
      request <= fetch_in_row || fetch_first || (request && !grant);
    end
  end

  always_ff @(posedge clk) begin
    if (announce) begin
      pending_field <= announce_field;
    end
    if (fetch_in_row) begin
      request_address <= {field, WEST_TO_EAST ? word + WORD_BITS'(1) : word - WORD_BITS'(1)};
    end else if (fetch_first) begin
      request_address <= {announce ? announce_field : pending_field, WEST_TO_EAST ? WORD_BITS'(0) : last_word};
    end
  end

  // WORDS
  assign next_load = read_ready || (FROM_TURN && turn);

  hbe_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clock (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next <= (FROM_TURN && turn) ? turn_word : read_data;
  end

  hbe_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (enter),
    .test_enable (scan_en),
    .gated_clock (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current <= next;
  end

  // CODE
  always_ff @(posedge clk) begin
    if (advance) begin
      code <= word_start ? next[7*lane +: 7] : current[7*lane +: 7];
    end
  end

endmodule
