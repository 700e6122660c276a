// Clock gate with a test enable, on the kit's integrated clock gate.
module clock_gate (
  input  logic clk,
  input  logic enable,        // latched while clk is low
  input  logic test_enable,   // scan_en: passes the clock in shift
  output logic gated_clk
);

  ICGx2_ASAP7_75t_SL u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
