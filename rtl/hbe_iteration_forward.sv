// Forward buffer of one iteration: two collecting words, the fetched word and the client port of u_forward.
module hbe_iteration_forward #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  // first pass
  input  logic                    collect,           // load one lane of a collecting word
  input  logic [3:0]              collect_lane,      // {word parity, lane}
  input  logic [31:0]             collect_data,      // {w, q}
  input  logic                    store,             // write the collecting word of store_address
  input  logic [ADDRESS_BITS-1:0] store_address,
  // second pass
  input  logic                    fetch,             // read one word into the wrapper's read register
  input  logic [ADDRESS_BITS-1:0] fetch_address,
  input  logic                    take,              // load the fetched word
  input  logic                    select_collected,
  input  logic [3:0]              select_lane,       // {word parity, lane}
  output logic [31:0]             select_data,
  // u_forward wrapper
  output logic                    sram_enable,
  output logic                    sram_write,
  output logic [ADDRESS_BITS-1:0] sram_address,
  output logic [255:0]            sram_write_data,
  input  logic [255:0]            sram_read_data
);

  logic [255:0]            collected [2];
  logic [255:0]            fetched;
  logic                    fetched_clock;
  logic [1:0]              request;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [1:0]              grant;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]   read_ready;
  // verilator lint_on UNUSEDSIGNAL

  // COLLECTING WORDS
  // Word parity picks the register, so a row and the next one, which walks the same slots in
  // reverse, meet in the same register at the turn.
  for (genvar word = 0; word < 2; word++) begin : g_collect
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic        lane_clock;
      logic [31:0] lane_value;

      hbe_clock_gate u_gate (
        .clk         (clk),
        .enable      (collect && collect_lane == 4'(8 * word + lane)),
        .test_enable (scan_en),
        .gated_clock (lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        lane_value <= collect_data;
      end

      assign collected[word][32*lane +: 32] = lane_value;
    end
  end

  // FETCHED WORD
  hbe_clock_gate u_fetched_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clock (fetched_clock)
  );

  always_ff @(posedge fetched_clock) begin
    fetched <= sram_read_data;
  end

  // SECOND PASS READ
  always_comb begin
    if (select_collected) begin
      select_data = collected[select_lane[3]][32*select_lane[2:0] +: 32];
    end else begin
      select_data = fetched[32*select_lane[2:0] +: 32];
    end
  end

  // CLIENTS
  // Client 0 writes and never waits, client 1 reads. Each asks at most once per word of the
  // passes, so a request is always dropped at its grant before the next one is set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      request[0] <= store || (request[0] && !grant[0]);
      request[1] <= fetch || (request[1] && !grant[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      write_address <= store_address;
    end
    if (fetch) begin
      read_address <= fetch_address;
    end
  end

  assign sram_write_data = collected[write_address[0]];

  hbe_port_arbiter #(
    .CLIENTS      (2),
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (request),
    .request_write   (2'b01),
    .request_address ({read_address, write_address}),
    .grant           (grant),
    .read_ready      (read_ready),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address)
  );

endmodule
