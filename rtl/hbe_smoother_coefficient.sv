// Coefficient of one pixel code: the override where the pixel is flagged, else the table entry of g.
module hbe_smoother_coefficient (
  input  logic [639:0] coefficients,
  input  logic [9:0]   override_coefficient,
  input  logic [6:0]   code,              // {flag, g}
  output logic [9:0]   coefficient
);

  assign coefficient = code[6] ? override_coefficient : coefficients[10*code[5:0] +: 10];

endmodule
