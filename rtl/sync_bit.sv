// Two-flop synchronizer for one bit from another clock domain.
module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  // Neither flop has a reset. The output follows the input two edges after
  // the clock runs, and no reader acts on it sooner after a reset.
  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
