// Test clock multiplexer at the root of a clock domain.
module clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,   // static in every mode
  output logic clk_out
);

  assign clk_out = test_mode ? test_clk : func_clk;

endmodule
