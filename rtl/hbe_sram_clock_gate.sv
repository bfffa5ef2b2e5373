// Clock gate in front of an SRAM macro's clock pin.
module hbe_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clock
);

  // The test enable is tied low rather than taken from scan_en, so the macro clocks stay off
  // through shift and capture, where enable is held low by test_mode.
  ICGx8DC_ASAP7_75t_SL u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clock)
  );

endmodule
