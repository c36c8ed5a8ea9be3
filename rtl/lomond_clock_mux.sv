// Test clock select in front of a functional clock tree.
module lomond_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk
);

  // The kit has no two-input mux cell, so synthesis builds the select from AND-OR gates.
  assign clk = test_mode ? clk_test : clk_func;

endmodule
