`timescale 1ns / 1ps

// Bound into the design so that every run prints the count it was built with, which the make
// include compares with the size it asked for.
module hbe_iterations_report #(
  parameter int ITERATIONS = 0
) ();
  initial $display("ITERATIONS design %0d model %0d", ITERATIONS, hbe_model::ITERATIONS);
endmodule

bind kingsnake_hbe hbe_iterations_report #(.ITERATIONS(ITERATIONS)) u_iterations_report ();
