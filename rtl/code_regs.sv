// Tap, reference-level and offset codes of the partition's bits.
module code_regs
  import dfea_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // UPDATE PINS
  input  logic                               upd_valid,
  input  logic                               upd_all,
  input  logic [4:0]                         upd_bit,
  input  logic [2*CODES-1:0]                 upd_op,
  input  logic [CODE_BITS-1:0]               upd_value,

  // CODE PINS
  output logic [BITS_PER_PART*CODE_BITS-1:0] phy_code
);

  typedef logic [CODE_WIDTH-1:0] code_t;

  logic                 upd_valid_q;
  logic                 upd_all_q;
  logic [4:0]           upd_bit_q;
  logic [2*CODES-1:0]   upd_op_q;
  logic [CODE_BITS-1:0] upd_value_q;

  function automatic code_t next_code(input code_t code, input logic [1:0] op, input code_t value);
    case (op)
      UPD_INC: return (code == '1) ? code : code + 1'b1;
      UPD_DEC: return (code == '0) ? code : code - 1'b1;
      UPD_LOAD: return value;
      default: return code;
    endcase
  endfunction

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid_q <= 1'b0;
    end else begin
      upd_valid_q <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    upd_all_q <= upd_all;
    upd_bit_q <= upd_bit;
    upd_op_q <= upd_op;
    upd_value_q <= upd_value;
  end

  // CODES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_code <= {(BITS_PER_PART*CODES){CODE_RESET}};
    end else if (upd_valid_q) begin
      for (int b = 0; b < BITS_PER_PART; b++) begin
        if (upd_all_q || upd_bit_q == 5'(b)) begin
          for (int c = 0; c < CODES; c++) begin
            phy_code[CODE_BITS*b + CODE_WIDTH*c +: CODE_WIDTH] <= next_code(
                phy_code[CODE_BITS*b + CODE_WIDTH*c +: CODE_WIDTH], upd_op_q[2*c +: 2],
                upd_value_q[CODE_WIDTH*c +: CODE_WIDTH]);
          end
        end
      end
    end
  end

endmodule
