`timescale 1ns / 1ps

// Behavioural SRAM macros that overwrite on write and read the old word, as the macros do.
// The kit's models OR the written word into the old one, which keeps unknown bits unknown.
module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);
  reg [255:0] memory [0:255];

  always @(posedge clk)
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else
      rd_out <= 'x;
endmodule

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [31:0] wd_in,
  input clk,
  input ce_in
);
  reg [31:0] memory [0:255];

  always @(posedge clk)
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else
      rd_out <= 'x;
endmodule

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input [5:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);
  reg [255:0] memory [0:63];

  always @(posedge clk)
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else
      rd_out <= 'x;
endmodule
