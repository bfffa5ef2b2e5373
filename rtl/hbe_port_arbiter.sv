// Fixed-priority arbiter for one single-port SRAM wrapper, lowest client first.
module hbe_port_arbiter #(
  parameter int CLIENTS = 2,
  parameter int ADDRESS_BITS = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [CLIENTS-1:0]              request,
  input  logic [CLIENTS-1:0]              request_write,
  input  logic [ADDRESS_BITS*CLIENTS-1:0] request_address,
  output logic [CLIENTS-1:0]              grant,
  output logic [CLIENTS-1:0]              read_ready,
  output logic                            sram_enable,
  output logic                            sram_write,
  output logic [ADDRESS_BITS-1:0]         sram_address
);

  logic [CLIENTS-1:0]      eligible;
  logic [CLIENTS-1:0]      select;
  logic                    select_any;
  logic                    select_write;
  logic [ADDRESS_BITS-1:0] select_address;
  logic [CLIENTS-1:0]      read_issued;   // the macro sampled this client's read at the last edge

  // PRIORITY
  // A client still sees its request high during its grant cycle, so the granted one is masked.
  assign eligible = request & ~grant;

  always_comb begin
    select_any = 1'b0;
    for (int i = 0; i < CLIENTS; i++) begin
      select[i] = eligible[i] & ~select_any;
      select_any = select_any | eligible[i];
    end
  end

  always_comb begin
    select_write = 1'b0;
    select_address = '0;
    for (int i = 0; i < CLIENTS; i++) begin
      select_write = select_write | (select[i] & request_write[i]);
      select_address = select_address | ({ADDRESS_BITS{select[i]}} & request_address[ADDRESS_BITS*i +: ADDRESS_BITS]);
    end
  end

  // MACRO PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
    end else begin
      sram_enable <= select_any;
    end
  end

  always_ff @(posedge clk) begin
    if (select_any) begin
      sram_write <= select_write;
      sram_address <= select_address;
    end
  end

  // GRANT AND READ RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      read_issued <= '0;
      read_ready <= '0;
    end else begin
      grant <= select;
      read_issued <= grant & {CLIENTS{~sram_write}};
      read_ready <= read_issued;
    end
  end

endmodule
