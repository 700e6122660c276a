// IEEE 1149.1 test access port with the BIST control and status registers.
module tap_ctrl
  import dfea_pkg::*;
(
  input  logic             tck,
  input  logic             trst_n,
  input  logic             tms,
  input  logic             tdi,
  output logic             tdo,

  // BIST, CORE DOMAIN
  output logic             bist_run,
  input  logic             bist_active,
  input  logic             bist_done,
  input  logic [PARTS*NIBBLES_PER_PART-1:0] bist_fail  // bank b of partition p at 5p + b; stable while bist_done is high
);

  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam int FLAGS = PARTS * NIBBLES_PER_PART;
  localparam int STATUS_BITS = 3 + PARTS + FLAGS;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE = 4'hC,
    SELECT_DR = 4'h7,
    CAPTURE_DR = 4'h6,
    SHIFT_DR = 4'h2,
    EXIT1_DR = 4'h1,
    PAUSE_DR = 4'h3,
    EXIT2_DR = 4'h0,
    UPDATE_DR = 4'h5,
    SELECT_IR = 4'h4,
    CAPTURE_IR = 4'hE,
    SHIFT_IR = 4'hA,
    EXIT1_IR = 4'h9,
    PAUSE_IR = 4'hB,
    EXIT2_IR = 4'h8,
    UPDATE_IR = 4'hD
  } tap_state_t;

  tap_state_t             state;
  tap_state_t             state_next;
  logic [3:0]             ir_shift;
  logic [3:0]             instruction;
  logic [STATUS_BITS-1:0] dr_shift;
  logic                   active_sync;
  logic                   done_sync;
  logic [FLAGS-1:0]       fail_valid;
  logic [PARTS-1:0]       part_fail;

  // STATUS SYNCHRONIZERS
  sync_bit u_sync_active (.clk(tck), .d(bist_active), .q(active_sync));
  sync_bit u_sync_done (.clk(tck), .d(bist_done), .q(done_sync));

  // The fail bits are taken only while the synchronized done is high.
  assign fail_valid = bist_fail & {FLAGS{done_sync}};

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      part_fail[p] = |fail_valid[NIBBLES_PER_PART*p +: NIBBLES_PER_PART];
    end
  end

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION SHIFT REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // DATA SHIFT REGISTER
  // BYPASS and BIST_CTRL use bit 0 alone, BIST_STATUS all bits.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (instruction == IR_BIST_STATUS) begin
        dr_shift <= {fail_valid, part_fail, |fail_valid, done_sync, active_sync};
      end else if (instruction == IR_BIST_CTRL) begin
        dr_shift <= {{(STATUS_BITS-1){1'b0}}, bist_run};
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (instruction == IR_BIST_STATUS) begin
        dr_shift <= {tdi, dr_shift[STATUS_BITS-1:1]};
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // UPDATE AND TDO, FALLING EDGE
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_BYPASS;
      bist_run <= 1'b0;
      tdo <= 1'b0;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_BYPASS;
        bist_run <= 1'b0;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end else if (state == UPDATE_DR && instruction == IR_BIST_CTRL) begin
        bist_run <= dr_shift[0];
      end

      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= dr_shift[0];
      end else begin
        tdo <= 1'b0;
      end
    end
  end

endmodule
