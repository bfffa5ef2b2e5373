// Simulation model of the kit's 64 x 256 single-port SRAM macro.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] memory [0:63];

  // A write replaces the whole word and the read port returns the word as it was before the
  // edge. Without ce_in the read port is unknown.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
