// Single-port 64 x 256 SRAM with its read word registered beside the macro.
module hbe_sram_64x256 (
  input  logic         clk,
  input  logic         rst_n,       // the reset port, not retimed
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic         macro_enable;
  logic [255:0] macro_data;
  logic         macro_clock;   // edges only in cycles that access the macro
  logic         read_issued;   // the macro sampled a read at the last edge
  logic         read_clock;

  // MACRO
  // Shift mode scrambles every client register, so test_mode holds the chip enable low. So does
  // rst_n from the first cycle of a reset, before the arbiter's retimed reset clears enable.
  assign macro_enable = enable & ~test_mode & rst_n;

  hbe_sram_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .gated_clock (macro_clock)
  );

  fakeram7_64x256 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clock),
    .ce_in   (macro_enable)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    read_issued <= macro_enable & ~write;
  end

  hbe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_data;
  end

endmodule
