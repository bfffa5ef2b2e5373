// Unit bench of the periphery modules, one +test= run for each.
`timescale 1ns/1ps

module hbe_periphery_unit_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   checks = 0;
  int   seed = 1;
  string test_name = "port";

  always #0.444 clk = ~clk;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t %s", $time, message);
  endtask

  // PORT: ARBITER AND WRAPPERS
  localparam int CLIENTS = 3;

  logic [CLIENTS-1:0]   request = '0;
  logic [CLIENTS-1:0]   request_write = '0;
  logic [8*CLIENTS-1:0] request_address = '0;
  logic [CLIENTS-1:0]   grant;
  logic [CLIENTS-1:0]   read_ready;
  logic                 sram_enable;
  logic                 sram_write;
  logic [7:0]           sram_address;
  logic                 test_mode = 1'b0;
  logic                 scan_en = 1'b0;
  logic [255:0]         write_data = '0;
  logic [255:0]         wide_data;
  logic [31:0]          narrow_data;

  hbe_port_arbiter #(.CLIENTS(CLIENTS)) u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .grant           (grant),
    .read_ready      (read_ready),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address)
  );

  hbe_sram_256x256 u_wide (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_data),
    .read_data  (wide_data)
  );

  hbe_sram_256x32 u_narrow (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_data[31:0]),
    .read_data  (narrow_data)
  );

  logic [255:0] reference [256];
  logic [255:0] expected [CLIENTS];
  int           grant_cycle [CLIENTS];
  int           cycle = 0;
  bit           read_pending [CLIENTS];
  int           served [CLIENTS];

  always @(posedge clk) cycle <= cycle + 1;

  // Clients follow the contract: a request stays up until its grant pulse and is dropped or
  // replaced at the edge that ends the grant cycle, as is the write word. Client 0 writes
  // every address first and then writes and reads at random, the others only read.
  task automatic run_port(input int cycles, input int load);
    logic [CLIENTS-1:0]   next_request;
    logic [CLIENTS-1:0]   next_write;
    logic [8*CLIENTS-1:0] next_address;
    logic [255:0]         next_data;
    int                   fill = 0;

    for (int i = 0; i < CLIENTS; i++) begin
      read_pending[i] = 1'b0;
      served[i] = 0;
    end
    next_request = '0;
    next_write = '0;
    next_address = '0;
    next_data = '0;
    repeat (cycles) begin
      @(posedge clk);
      #0.05;
      request = next_request;
      request_write = next_write;
      request_address = next_address;
      write_data = next_data;

      #0.05;
      for (int i = 0; i < CLIENTS; i++) begin
        if (read_ready[i]) begin
          checks++;
          if (!read_pending[i]) fail($sformatf("read_ready %0d without a read", i));
          if (cycle != grant_cycle[i] + 2) fail($sformatf("read_ready %0d %0d cycles after grant", i, cycle - grant_cycle[i]));
          if (wide_data !== expected[i]) fail($sformatf("client %0d wide word %h, expected %h", i, wide_data, expected[i]));
          if (narrow_data !== expected[i][31:0]) fail($sformatf("client %0d narrow word %h", i, narrow_data));
          read_pending[i] = 1'b0;
        end
        if (grant[i]) begin
          if (!request[i]) fail($sformatf("grant %0d without request", i));
          grant_cycle[i] = cycle;
          served[i]++;
          if (request_write[i]) begin
            reference[request_address[8*i +: 8]] = write_data;
          end else begin
            expected[i] = reference[request_address[8*i +: 8]];
            read_pending[i] = 1'b1;
          end
        end
      end
      if ($countones(grant) > 1) fail("two grants at once");
      if (sram_enable !== |grant) fail("macro enable apart from grant");

      for (int i = 0; i < CLIENTS; i++) begin
        if (grant[i] || !request[i]) begin
          if (i == 0 && fill < 256) begin
            next_request[0] = 1'b1;
            next_write[0] = 1'b1;
            next_address[7:0] = 8'(fill);
            fill += grant[0];
            next_request[0] = (fill < 256) || ($urandom_range(99) < load);
          end else begin
            next_request[i] = (fill == 256) && ($urandom_range(99) < load);
            next_write[i] = (i == 0) && $urandom_range(1) == 1;
            next_address[8*i +: 8] = 8'($urandom_range(255));
          end
        end
        if (i == 0 && grant[0]) next_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
    for (int i = 0; i < CLIENTS; i++) begin
      $display("client %0d served %0d", i, served[i]);
      if (served[i] == 0) fail($sformatf("client %0d never served", i));
    end
  endtask

  // MACRO MODELS
  // The kit model ORs every write into the old word, so the bench carries its own.

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    case (test_name)
      "port": run_port(4000, 60);
      default: fail({"unknown test ", test_name});
    endcase
    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  logic [255:0] memory [256];
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end
endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  logic [31:0] memory [256];
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end
endmodule
