// Row and column of one front-end stage, counted from its frame's restart.
module hbe_sequencer_position (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [10:0] width,
  input  logic [12:0] height,
  input  logic        advance,
  input  logic        restart,
  input  logic [10:0] restart_column,
  input  logic [3:0]  restart_row_number,
  output logic        valid,              // the position is a real pixel of the frame
  output logic [12:0] row,
  output logic [10:0] column,
  output logic [3:0]  row_number,         // continuous row number, mod 12
  output logic        first_row,
  output logic        second_row,
  output logic        last_row,
  output logic        next_to_last_row,
  output logic        last_column
);

  // ROW FLAGS
  assign first_row = row == 13'd0;
  assign second_row = row == 13'd1;

  // COUNTER
  // The end-of-row and end-of-frame flags are set one position early, from the new column or
  // row. A restart clears them without looking at the size, since WIDTH is at least 16 and
  // HEIGHT at least 8, and the size may be applied in that same cycle.
  // Positions past the frame's last pixel run on as virtual rows until the next restart.
  // Their row count may wrap after a frame of 8,191 rows, which is harmless because valid
  // is only set again by a restart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      row <= '0;
      column <= '0;
      row_number <= '0;
      last_column <= 1'b0;
      last_row <= 1'b0;
      next_to_last_row <= 1'b0;
    end else if (advance) begin
      if (restart) begin
        valid <= 1'b1;
        row <= '0;
        column <= restart_column;
        row_number <= restart_row_number;
        last_column <= 1'b0;
        last_row <= 1'b0;
        next_to_last_row <= 1'b0;
      end else if (last_column) begin
        valid <= valid && !last_row;
        row <= row + 13'd1;
        column <= '0;
        row_number <= (row_number == 4'd11) ? 4'd0 : row_number + 4'd1;
        last_column <= 1'b0;
        last_row <= {1'b0, row} + 14'd2 == {1'b0, height};
        next_to_last_row <= {1'b0, row} + 14'd3 == {1'b0, height};
      end else begin
        column <= column + 11'd1;
        last_column <= {1'b0, column} + 12'd2 == {1'b0, width};
      end
    end
  end

endmodule
