// Read-ahead lane buffer for the row-dilation reader of the flag macro.
module hbe_detector_reader #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [10:0]             width,

  input  logic                    ahead_step,
  input  logic [10:0]             ahead_column,

  input  logic                    pop,
  output logic [3:0]              lane,

  output logic                    request,
  output logic [ADDRESS_BITS-1:0] request_address,  // from one slot register through one mux
  input  logic                    grant,
  input  logic                    read_ready,
  input  logic [31:0]             read_data
);

  localparam int LANES = 16;   // six lanes of read-ahead and one word in flight

  logic                    reset_n;
  logic [3:0]              write_index;
  logic [3:0]              read_index;
  logic [10:0]             remaining;
  logic [3:0]              word_length;
  logic                    word_start;
  logic [ADDRESS_BITS-1:0] slot_address [2];    // two words can be out at a row end with a short last word
  logic [3:0]              slot_position [2];
  logic [3:0]              slot_length [2];
  logic                    fill_slot;
  logic                    issue_slot;
  logic [1:0]              to_issue;
  logic [1:0]              to_issue_next;
  logic [1:0]              outstanding;
  logic [3:0]              position;    // of the word now being read
  logic [3:0]              length;
  logic [LANES-1:0]        window;
  logic [3:0]              rotated [8];
  logic [LANES-1:0]        load;
  logic [3:0]              buffer [LANES];
  logic [LANES-1:0]        filled;
  logic                    lane_filled;

  // RESET
  // The reset is retimed here, so the reset port only reaches a few flops. The checks
  // below go by the port itself, which is low from the first edge of a reset.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // REQUESTS
  assign word_start = ahead_step && ahead_column[2:0] == 3'd0;
  assign remaining = width - ahead_column;
  assign word_length = (remaining > 11'd8) ? 4'd8 : remaining[3:0];
  assign to_issue_next = to_issue + 2'(word_start) - 2'(grant);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      fill_slot <= 1'b0;
      issue_slot <= 1'b0;
      to_issue <= '0;
      request <= 1'b0;
    end else begin
      if (ahead_step) begin
        write_index <= write_index + 4'd1;
      end
      if (word_start) begin
        fill_slot <= !fill_slot;
      end
      if (grant) begin
        issue_slot <= !issue_slot;
      end
      to_issue <= to_issue_next;
      request <= to_issue_next != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_start) begin
      slot_address[fill_slot] <= ahead_column[ADDRESS_BITS+2:3];
      slot_position[fill_slot] <= write_index;
      slot_length[fill_slot] <= word_length;
    end
  end

  assign request_address = slot_address[issue_slot];

  // LANE LOAD
  function automatic logic [2:0] source_lane(input int i, input logic [2:0] offset);
    return 3'(i) - offset;
  endfunction

  // Reads return in order, two cycles after their grant, so the granted slot is the next
  // to return.
  always_ff @(posedge clk) begin
    if (grant) begin
      position <= slot_position[issue_slot];
      length <= slot_length[issue_slot];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      window[j] <= 4'(4'(j) - position) < length;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rotated[i] = read_data[4*source_lane(i, position[2:0]) +: 4];
    end
    for (int j = 0; j < LANES; j++) begin
      load[j] = read_ready && window[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (load[j]) begin
        buffer[j] <= rotated[j % 8];
      end
    end
  end

  // CONSUMER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_index <= '0;
    end else if (pop) begin
      read_index <= read_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    lane <= buffer[read_index];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filled <= '0;
      outstanding <= '0;
    end else begin
      filled <= (filled | load) & ~(LANES'(pop) << read_index);
      outstanding <= outstanding + 2'(word_start) - 2'(read_ready);
    end
    lane_filled <= filled[read_index];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && !lane_filled)) else $error("flag lane used before its word arrived");
      assert (!(|(load & filled))) else $error("flag word overwrote a lane still in use");
      assert (!(word_start && outstanding == 2'd2 && !read_ready)) else $error("a third flag read before the first returned");
    end
  end

endmodule
