// Vertical recursion of one iteration with its read-modify-write of the column state in u_vertical.
module hbe_vertical_pass #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  // state of the pixel above
  input  logic                    fetch_state,      // take one column's state from a held word
  input  logic                    state_bank,
  input  logic [2:0]              state_lane,
  input  logic [9:0]              coefficient,      // a(r, c)
  // recursion
  input  logic                    start,
  input  logic                    finish,
  input  logic                    first_row,        // y = x
  input  logic [15:0]             x_w,
  input  logic [15:0]             x_q,
  output logic [15:0]             y_w,
  output logic [15:0]             y_q,
  // new state
  input  logic                    store,            // put y into its held word
  input  logic                    store_bank,
  input  logic [2:0]              store_lane,
  input  logic                    word_done,        // the held word of word_bank is complete
  input  logic                    word_bank,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [ADDRESS_BITS-1:0] refill_address,   // the word two ahead, which reuses word_bank
  // u_vertical wrapper
  output logic                    sram_enable,
  output logic                    sram_write,
  output logic [ADDRESS_BITS-1:0] sram_address,
  output logic [255:0]            sram_write_data,
  input  logic [255:0]            sram_read_data
);

  logic [255:0]            held [2];
  logic [15:0]             p_w;
  logic [15:0]             p_q;
  logic [9:0]              coefficient_stage;
  logic [1:0]              request;
  logic [ADDRESS_BITS-1:0] write_word;
  logic [ADDRESS_BITS-1:0] read_word;
  logic                    pending_bank;
  logic [1:0]              grant;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]   read_ready;
  // verilator lint_on UNUSEDSIGNAL
  logic         refill;

  // HELD WORDS
  // Each lane loads either the refilled word or its own new state. A refill lands about a word
  // after the write of the same bank, well before the pass enters that bank again.
  assign refill = read_ready[1];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic        lane_store;
      logic        lane_refill;
      logic        lane_clock;
      logic [31:0] lane_value;

      assign lane_store = store && store_bank == bank && store_lane == lane;
      assign lane_refill = refill && pending_bank == bank;

      hbe_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_store || lane_refill),
        .test_enable (scan_en),
        .gated_clock (lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        lane_value <= lane_refill ? sram_read_data[32*lane +: 32] : {y_w, y_q};
      end

      assign held[bank][32*lane +: 32] = lane_value;
    end
  end

  // STATE ABOVE
  always_ff @(posedge clk) begin
    if (fetch_state) begin
      {p_w, p_q} <= held[state_bank][32*state_lane +: 32];
      coefficient_stage <= coefficient;
    end
  end

  // RECURSION
  hbe_blend_step u_step_w (
    .clk          (clk),
    .start        (start),
    .finish       (finish),
    .pass_through (first_row),
    .x            (x_w),
    .p            (p_w),
    .coefficient  (coefficient_stage),
    .y            (y_w)
  );

  hbe_blend_step u_step_q (
    .clk          (clk),
    .start        (start),
    .finish       (finish),
    .pass_through (first_row),
    .x            (x_q),
    .p            (p_q),
    .coefficient  (coefficient_stage),
    .y            (y_q)
  );

  // CLIENTS
  // Both requests go up one cycle before the word's last lane is stored, so the write, which
  // has priority, is sampled one edge after that lane loads. The read follows the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      request[0] <= word_done || (request[0] && !grant[0]);
      request[1] <= word_done || (request[1] && !grant[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      write_word <= write_address;
      read_word <= refill_address;
      pending_bank <= word_bank;
    end
  end

  assign sram_write_data = held[pending_bank];

  hbe_port_arbiter #(
    .CLIENTS      (2),
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (request),
    .request_write   (2'b01),
    .request_address ({read_word, write_word}),
    .grant           (grant),
    .read_ready      (read_ready),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address)
  );

endmodule
