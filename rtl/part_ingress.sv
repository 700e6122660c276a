// PHY sample pin registers and the decision history across words.
module part_ingress
  import dfea_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // PHY PINS
  input  logic [BITS_PER_PART*UIS_PER_WORD-1:0] phy_dec,
  input  logic [BITS_PER_PART*UIS_PER_WORD-1:0] phy_err,
  input  logic [NIBBLES_PER_PART-1:0]           phy_valid,

  // TO THE CORRELATORS
  output logic [BITS_PER_PART*UIS_PER_WORD-1:0] decision,
  output logic [BITS_PER_PART*UIS_PER_WORD-1:0] error,
  output logic [NIBBLES_PER_PART-1:0]           valid,
  output logic [BITS_PER_PART*TAPS-1:0]         history,        // [TAPS*b + i] is UI 8 - TAPS + i of the previous word
  output logic [NIBBLES_PER_PART-1:0]           history_valid
);

  logic [BITS_PER_PART*UIS_PER_WORD-1:0] phy_dec_q;
  logic [BITS_PER_PART*UIS_PER_WORD-1:0] phy_err_q;
  logic [NIBBLES_PER_PART-1:0]           phy_valid_q;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    phy_dec_q <= phy_dec;
    phy_err_q <= phy_err;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_valid_q <= '0;
    end else begin
      phy_valid_q <= phy_valid;
    end
  end

  // LAST DECISIONS OF EACH BIT
  always_ff @(posedge clk) begin
    for (int b = 0; b < BITS_PER_PART; b++) begin
      history[TAPS*b +: TAPS] <= phy_dec_q[UIS_PER_WORD*b + UIS_PER_WORD - TAPS +: TAPS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= phy_valid_q;
    end
  end

  assign decision = phy_dec_q;
  assign error = phy_err_q;
  assign valid = phy_valid_q;

endmodule
