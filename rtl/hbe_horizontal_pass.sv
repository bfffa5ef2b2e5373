// One horizontal recursion along a row, on the w and q channels.
module hbe_horizontal_pass #(
  parameter bit WEST_TO_EAST = 1'b1
) (
  input  logic         clk,
  input  logic         load,                   // code and x of one pixel
  input  logic         start,                  // load delayed by one cycle
  input  logic         finish,                 // load delayed by two cycles
  input  logic         first,                  // first pixel of the row: y = x
  input  logic [6:0]   code,
  input  logic [15:0]  x_w,
  input  logic [15:0]  x_q,
  input  logic [639:0] coefficients,
  input  logic [9:0]   override_coefficient,
  output logic [9:0]   coefficient_current,    // a(r, c) of the last loaded pixel
  output logic [15:0]  y_w,
  output logic [15:0]  y_q
);

  logic [9:0]  coefficient_lookup;
  logic [9:0]  coefficient_previous;
  logic [9:0]  coefficient_link;
  logic [15:0] x_w_stage;
  logic [15:0] x_q_stage;
  logic        first_stage;

  // LOOKUP
  hbe_smoother_coefficient u_lookup (
    .coefficients         (coefficients),
    .override_coefficient (override_coefficient),
    .code                 (code),
    .coefficient          (coefficient_lookup)
  );

  always_ff @(posedge clk) begin
    if (load) begin
      coefficient_current <= coefficient_lookup;
      coefficient_previous <= coefficient_current;
      x_w_stage <= x_w;
      x_q_stage <= x_q;
      first_stage <= first;
    end
  end

  // A step east to west into column c crosses the link of column c+1, which is the previous
  // pixel along this pass.
  assign coefficient_link = WEST_TO_EAST ? coefficient_current : coefficient_previous;

  // RECURSION
  hbe_blend_step u_step_w (
    .clk          (clk),
    .start        (start),
    .finish       (finish),
    .pass_through (first_stage),
    .x            (x_w_stage),
    .p            (y_w),
    .coefficient  (coefficient_link),
    .y            (y_w)
  );

  hbe_blend_step u_step_q (
    .clk          (clk),
    .start        (start),
    .finish       (finish),
    .pass_through (first_stage),
    .x            (x_q_stage),
    .p            (y_q),
    .coefficient  (coefficient_link),
    .y            (y_q)
  );

endmodule
