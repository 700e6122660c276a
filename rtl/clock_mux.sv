// Test clock multiplexer at the root of a clock domain.
module clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,   // static in every mode
  output logic clk_out
);

  // The branches are kept apart, so that synthesis builds no consensus term, through which the clock
  // that test_mode deselects would still reach the output. The inverted select is kept too, so that each
  // clock passes one AND gate and the OR gate.
  (* keep *) logic test_mode_n;
  (* keep *) logic test_branch;
  (* keep *) logic func_branch;

  assign test_mode_n = ~test_mode;
  assign test_branch = test_clk & test_mode;
  assign func_branch = func_clk & test_mode_n;
  assign clk_out = test_branch | func_branch;

endmodule
