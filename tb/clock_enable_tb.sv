`timescale 1ns/1ps

// COMPLAINTS
package clock_enable_pkg;

  localparam int SHOWN_ERRORS = 40;

  longint cycle = 0;                         // kept by the bench
  int errors = 0;
  int errors_by_check [string];
  string first_error [string];
  longint open_cycles [string];              // by gate
  longint access_cycles [string];            // by gate
  int tail_used [string];                    // by gate: last change seen after an access, in cycles

  function automatic void complain(string check, string what);
    what = $sformatf("cycle %0d: %s", cycle, what);
    errors++;
    if (errors_by_check.exists(check)) begin
      errors_by_check[check]++;
    end else begin
      errors_by_check[check] = 1;
      first_error[check] = what;
    end
    if (errors <= SHOWN_ERRORS) $error("%s", what);
  endfunction

  function automatic void count(string gate, logic enable, logic access);
    if (!open_cycles.exists(gate)) begin
      open_cycles[gate] = 0;
      access_cycles[gate] = 0;
      tail_used[gate] = -1;
    end
    if (enable === 1'b1) open_cycles[gate]++;
    if (access === 1'b1) access_cycles[gate]++;
  endfunction

  // The path below the bench's dut, which names the gate.
  function automatic string gate_name(string path);
    int start;
    start = 0;
    for (int i = 0; i + 4 < path.len(); i++) begin
      if (path.substr(i, i + 4) == ".dut.") start = i + 5;
    end
    return path.substr(start, path.len() - 1);
  endfunction

endpackage

// GATED REGISTERS OF EACH GROUP
// A group's registers in one vector, for the gated group and for its
// ungated copy alike.
`define CLOCK_ENABLE_CORR_STATE(state, group) \
  always_comb begin \
    for (int b = 0; b < 4; b++) begin \
      state[PRODUCT_BITS/4*b +: PRODUCT_BITS/4] = group.delta_q[b]; \
      for (int c = 0; c < COUNTERS; c++) begin \
        state[PRODUCT_BITS + ACC_WIDTH*(COUNTERS*b + c) +: ACC_WIDTH] = group.preacc[b][c]; \
      end \
    end \
    state[CORR_BITS-1 -: 4*ACC_WIDTH] = group.flush_word; \
  end \
  initial begin \
    if ($bits(group.delta_q[0]) != PRODUCT_BITS/4 || $bits(group.preacc[0][0]) != ACC_WIDTH || \
        $bits(group.flush_word) != 4*ACC_WIDTH) begin \
      clock_enable_pkg::complain("bench", $sformatf("%m: a corr group no longer has %0d registers", CORR_BITS)); \
    end \
  end

`define CLOCK_ENABLE_FLUSH_REGISTERS(group) \
  {group.running, group.slot, group.drain, group.take, group.first, group.stage_valid, group.stage_word[1], \
   group.stage_word[2], group.stage_word[3], group.stage_first, group.read_q, group.sum_q, group.clearing, \
   group.clear_address}

`define CLOCK_ENABLE_GATHER_REGISTERS(group) \
  {group.first_valid, group.second_valid, group.first_codes, group.first_in_range, group.first_bit, \
   group.first_step, group.second_codes, group.second_in_range, group.second_nibble, group.low_word}

`define CLOCK_ENABLE_STATE(state, registers) \
  assign state = registers; \
  initial begin \
    if ($bits(registers) != $bits(state)) begin \
      clock_enable_pkg::complain("bench", $sformatf("%m: a group no longer has %0d registers", $bits(state))); \
    end \
  end

// LATE CLOSE
// The gate may stay open TAIL cycles after the last access of its group.
// The longest wait from an access to a change of the group's registers is
// kept, from the ungated copy's changes, which come one edge late.
module clock_enable_close #(
  parameter int TAIL = 0
) (
  input logic clk,
  input logic armed,
  input logic enable,
  input logic access,
  input logic changed
);

  longint since = 0;
  longint since_before = 0;
  string gate;

  initial gate = clock_enable_pkg::gate_name($sformatf("%m"));

  always @(posedge clk) begin
    if (armed === 1'b1 && changed === 1'b1 && clock_enable_pkg::tail_used.exists(gate) &&
        since_before > clock_enable_pkg::tail_used[gate]) begin
      clock_enable_pkg::tail_used[gate] = int'(since_before);
    end
    if (armed !== 1'b1 || access === 1'b1) begin
      since = 0;
    end else begin
      since++;
    end
    since_before = since;
    if (armed === 1'b1) begin
      clock_enable_pkg::count(gate, enable, access);
      if (enable !== 1'b0 && enable !== 1'b1) begin
        clock_enable_pkg::complain("unknown", $sformatf("%s: enable is %b", gate, enable));
      end else if (enable && since > TAIL) begin
        clock_enable_pkg::complain("close", $sformatf("%s: gate open %0d cycles after the last access, %0d allowed",
                                                      gate, since, TAIL));
      end
    end
  end

endmodule

// HELD WITH THE GATE CLOSED
// The group must read as its ungated copy at every edge. Where only a valid
// bit makes the value count, the copy is compared while it is set.
module clock_enable_held #(
  parameter int BITS = 1
) (
  input logic            clk,
  input logic            armed,
  input logic            enable,
  input logic            valid,
  input logic [BITS-1:0] gated,
  input logic [BITS-1:0] ungated,
  output logic           changed             // the copy loaded a new value at the edge before
);

  logic            enable_before = 1'b1;
  logic [BITS-1:0] gated_before;
  logic [BITS-1:0] gated_last;

  always @(posedge clk) gated_last <= gated;

  assign changed = ungated !== gated_last;
  bit              diverged = 1'b0;
  string           gate;

  initial gate = clock_enable_pkg::gate_name($sformatf("%m"));

  always @(posedge clk) begin
    if (armed === 1'b1) begin
      if (valid === 1'b1 && gated !== ungated) begin
        if (!diverged) begin
          int differ;
          differ = 0;
          for (int i = 0; i < BITS; i++) differ += int'(gated[i] !== ungated[i]);
          clock_enable_pkg::complain("held", $sformatf(
              "%s: registers held a value with the gate closed (%0d bits differ from the ungated copy, enable %b)",
              gate, differ, enable_before));
        end
        diverged = 1'b1;
      end
      if (gated !== gated_before && enable_before !== 1'b1) begin
        clock_enable_pkg::complain("held", $sformatf("%s: registers changed with the gate closed", gate));
      end
    end
    enable_before = enable;
    gated_before = gated;
  end

endmodule

// BANK ACCESSES
// A functional read is an access only if its word is taken at the next
// edge. Writes, the clear and every BIST cycle count as accesses.
module clock_enable_bank (
  input logic clk,
  input logic armed,
  input logic enable,
  input logic writes,
  input logic bist,
  input logic read_taken
);

  logic  read_before = 1'b0;
  string gate;

  initial gate = clock_enable_pkg::gate_name($sformatf("%m"));

  always @(posedge clk) begin
    if (armed === 1'b1) begin
      clock_enable_pkg::count(gate, enable, writes || bist || read_taken);
      if (enable !== 1'b0 && enable !== 1'b1) begin
        clock_enable_pkg::complain("unknown", $sformatf("%s: enable is %b", gate, enable));
      end
      if (read_before && read_taken !== 1'b1) begin
        clock_enable_pkg::complain("bank", $sformatf("%s: bank enabled for a read that nothing takes", gate));
      end
      if (read_taken === 1'b1 && !read_before) begin
        clock_enable_pkg::complain("bank", $sformatf("%s: read word taken with the bank closed the cycle before",
                                                     gate));
      end
    end
    read_before = armed === 1'b1 && enable === 1'b1 && writes !== 1'b1 && bist !== 1'b1;
  end

endmodule

// PARTITION GATES
// Bound into every dfea_part. Each group of the partition is run a second
// time in an ungated copy on the same inputs.
module clock_enable_part_check
  import dfea_pkg::*;
#(
  parameter int ACC_WIDTH = 9
) (
  input logic                          clk,
  input logic                          rst_n,
  input logic                          check_enable,
  input logic [159:0]                  decision,
  input logic [159:0]                  error,
  input logic [4:0]                    valid,
  input logic [79:0]                   history,
  input logic [4:0]                    history_valid,
  input logic                          window_open,
  input logic                          accumulate,
  input logic                          frame_start,
  input logic                          clear_start,
  input logic [STEP_WIDTH-1:0]         window_step,
  input logic [4:0]                    flush_busy,
  input logic [39:0]                   take,
  input logic [5*4*ACC_WIDTH-1:0]      flush_word,
  input logic [4:0]                    gather_read,
  input logic [BANK_ADDR_WIDTH-1:0]    gather_address,
  input logic [5*BANK_DATA_WIDTH-1:0]  read_data,
  input logic                          bank_free,
  input logic [719:0]                  phy_code,
  input logic                          gth_req_valid,
  input logic [4:0]                    gth_req_bit,
  input logic [STEP_WIDTH-1:0]         gth_req_step,
  input logic                          gth_req_codes,
  input logic                          bist_select
);

  localparam int PRODUCT_BITS = 4 * COUNTERS * ($clog2(UIS_PER_CYCLE + 1) + 1);
  localparam int CORR_BITS = PRODUCT_BITS + 36 * ACC_WIDTH;
  localparam int FLUSH_BITS = 177;
  localparam int GATHER_BITS = 83;

  wire armed = check_enable === 1'b1;

  // GATES
  wire [4:0] corr_gate = {u_corr_4.u_clock_gate.enable, u_corr_3.u_clock_gate.enable, u_corr_2.u_clock_gate.enable,
                          u_corr_1.u_clock_gate.enable, u_corr_0.u_clock_gate.enable};
  wire [4:0] flush_gate = {u_flush_4.u_clock_gate.enable, u_flush_3.u_clock_gate.enable,
                           u_flush_2.u_clock_gate.enable, u_flush_1.u_clock_gate.enable,
                           u_flush_0.u_clock_gate.enable};
  wire [4:0] bank_gate = {u_bank_4.u_clock_gate.enable, u_bank_3.u_clock_gate.enable, u_bank_2.u_clock_gate.enable,
                          u_bank_1.u_clock_gate.enable, u_bank_0.u_clock_gate.enable};
  wire gather_gate = u_gather.u_clock_gate.enable;

  // GATED GROUPS
  logic [CORR_BITS-1:0] corr_state_0, corr_state_1, corr_state_2, corr_state_3, corr_state_4;
  logic [FLUSH_BITS-1:0] flush_state [5];
  logic [GATHER_BITS-1:0] gather_state;

  `CLOCK_ENABLE_CORR_STATE(corr_state_0, u_corr_0)
  `CLOCK_ENABLE_CORR_STATE(corr_state_1, u_corr_1)
  `CLOCK_ENABLE_CORR_STATE(corr_state_2, u_corr_2)
  `CLOCK_ENABLE_CORR_STATE(corr_state_3, u_corr_3)
  `CLOCK_ENABLE_CORR_STATE(corr_state_4, u_corr_4)
  `CLOCK_ENABLE_STATE(flush_state[0], `CLOCK_ENABLE_FLUSH_REGISTERS(u_flush_0))
  `CLOCK_ENABLE_STATE(flush_state[1], `CLOCK_ENABLE_FLUSH_REGISTERS(u_flush_1))
  `CLOCK_ENABLE_STATE(flush_state[2], `CLOCK_ENABLE_FLUSH_REGISTERS(u_flush_2))
  `CLOCK_ENABLE_STATE(flush_state[3], `CLOCK_ENABLE_FLUSH_REGISTERS(u_flush_3))
  `CLOCK_ENABLE_STATE(flush_state[4], `CLOCK_ENABLE_FLUSH_REGISTERS(u_flush_4))
  `CLOCK_ENABLE_STATE(gather_state, `CLOCK_ENABLE_GATHER_REGISTERS(u_gather))

  wire [CORR_BITS-1:0] corr_state [5] = '{corr_state_0, corr_state_1, corr_state_2, corr_state_3, corr_state_4};

  // BANK USE
  // A flush read is taken into the adder unless it is the word's first flush
  // of the window. The gather takes the low word in its first stage and the
  // high word in its second.
  wire [4:0] flush_writes = {
    u_flush_4.clearing || u_flush_4.stage_valid[3], u_flush_3.clearing || u_flush_3.stage_valid[3],
    u_flush_2.clearing || u_flush_2.stage_valid[3], u_flush_1.clearing || u_flush_1.stage_valid[3],
    u_flush_0.clearing || u_flush_0.stage_valid[3]};
  wire [4:0] flush_taken = {
    u_flush_4.stage_valid[1] && !u_flush_4.stage_first[1], u_flush_3.stage_valid[1] && !u_flush_3.stage_first[1],
    u_flush_2.stage_valid[1] && !u_flush_2.stage_first[1], u_flush_1.stage_valid[1] && !u_flush_1.stage_first[1],
    u_flush_0.stage_valid[1] && !u_flush_0.stage_first[1]};
  logic [4:0] gather_taken;

  always_comb begin
    for (int n = 0; n < 5; n++) begin
      gather_taken[n] = (u_gather.first_valid && !u_gather.first_codes && u_gather.first_in_range &&
                         u_gather.first_bit[4:2] == 3'(n)) ||
                        (u_gather.second_valid && !u_gather.second_codes && u_gather.second_in_range &&
                         u_gather.second_nibble == 3'(n));
    end
  end

  // ACCESSES
  // The corr groups count while the window is open and accumulate in the run
  // state. The flush groups work from a frame or clear start while any unit
  // is busy. The gather stages work from a sampled request until the second
  // stage has passed it on.
  wire corr_access = !rst_n || window_open || accumulate;
  wire flush_access = !rst_n || frame_start || clear_start || (|flush_busy);
  wire gather_access = !rst_n || u_gather.gth_req_valid_q || u_gather.first_valid || u_gather.second_valid;

  // UNGATED COPIES
  for (genvar n = 0; n < 5; n++) begin : g_nibble
    logic [4*ACC_WIDTH-1:0] copy_flush_word;
    logic [7:0]             copy_take;
    logic                   copy_busy;
    logic                   copy_ce;
    logic                   copy_we;
    logic [7:0]             copy_address;
    logic [63:0]            copy_write_data;
    logic [CORR_BITS-1:0]   corr_copy;
    logic [FLUSH_BITS-1:0]  flush_copy;

    corr_nibble #(.ACC_WIDTH(ACC_WIDTH)) u_corr_copy (
      .clk           (clk),
      .clock_enable  (1'b1),
      .test_enable   (1'b1),
      .check_enable  (1'b0),
      .decision      (decision[32*n +: 32]),
      .error         (error[32*n +: 32]),
      .valid         (valid[n]),
      .history       (history[16*n +: 16]),
      .history_valid (history_valid[n]),
      .count_enable  (window_open),
      .accumulate    (accumulate),
      .take          (take[8*n +: 8]),
      .flush_word    (copy_flush_word)
    );

    flush_ctrl #(.ACC_WIDTH(ACC_WIDTH)) u_flush_copy (
      .clk             (clk),
      .clock_enable    (1'b1),
      .test_enable     (1'b1),
      .rst_n           (rst_n),
      .check_enable    (1'b0),
      .frame_start     (frame_start),
      .window_open     (window_open),
      .step            (window_step),
      .clear_start     (clear_start),
      .busy            (copy_busy),
      .take            (copy_take),
      .flush_word      (flush_word[4*ACC_WIDTH*n +: 4*ACC_WIDTH]),
      .gather_read     (gather_read[n]),
      .gather_address  (gather_address),
      .read_data       (read_data[BANK_DATA_WIDTH*n +: BANK_DATA_WIDTH]),
      .bank_ce         (copy_ce),
      .bank_we         (copy_we),
      .bank_address    (copy_address),
      .bank_write_data (copy_write_data)
    );

    `CLOCK_ENABLE_CORR_STATE(corr_copy, u_corr_copy)
    `CLOCK_ENABLE_STATE(flush_copy, `CLOCK_ENABLE_FLUSH_REGISTERS(u_flush_copy))

    clock_enable_close #(.TAIL(1)) u_corr_close (
      .clk    (clk),
      .armed  (armed),
      .enable (corr_gate[n]),
      .access (corr_access),
      .changed (u_corr_held.changed)
    );

    clock_enable_held #(.BITS(CORR_BITS)) u_corr_held (
      .clk     (clk),
      .armed   (armed),
      .enable  (corr_gate[n]),
      .valid   (1'b1),
      .gated   (corr_state[n]),
      .ungated (corr_copy),
      .changed ()
    );

    clock_enable_close #(.TAIL(4)) u_flush_close (
      .clk    (clk),
      .armed  (armed),
      .enable (flush_gate[n]),
      .access (flush_access),
      .changed (u_flush_held.changed)
    );

    clock_enable_held #(.BITS(FLUSH_BITS)) u_flush_held (
      .clk     (clk),
      .armed   (armed),
      .enable  (flush_gate[n]),
      .valid   (1'b1),
      .gated   (flush_state[n]),
      .ungated (flush_copy),
      .changed ()
    );

    clock_enable_bank u_bank_close (
      .clk        (clk),
      .armed      (armed),
      .enable     (bank_gate[n]),
      .writes     (flush_writes[n]),
      .bist       (bist_select),
      .read_taken (flush_taken[n] || gather_taken[n])
    );
  end

  logic                    copy_rsp_valid;
  logic [GATHER_WIDTH-1:0] copy_rsp_data;
  logic [4:0]              copy_bank_read;
  logic [7:0]              copy_bank_address;
  logic [GATHER_BITS-1:0]  gather_copy;

  gather_port u_gather_copy (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b1),
    .check_enable  (1'b0),
    .gth_req_valid (gth_req_valid),
    .gth_req_bit   (gth_req_bit),
    .gth_req_step  (gth_req_step),
    .gth_req_codes (gth_req_codes),
    .gth_rsp_valid (copy_rsp_valid),
    .gth_rsp_data  (copy_rsp_data),
    .bank_free     (bank_free),
    .read_data     (read_data),
    .codes         (phy_code),
    .bank_read     (copy_bank_read),
    .bank_address  (copy_bank_address)
  );

  `CLOCK_ENABLE_STATE(gather_copy, `CLOCK_ENABLE_GATHER_REGISTERS(u_gather_copy))

  clock_enable_close #(.TAIL(0)) u_gather_close (
    .clk    (clk),
    .armed  (armed),
    .enable (gather_gate),
    .access (gather_access),
    .changed (u_gather_held.changed)
  );

  clock_enable_held #(.BITS(GATHER_BITS)) u_gather_held (
    .clk     (clk),
    .armed   (armed),
    .enable  (gather_gate),
    .valid   (1'b1),
    .gated   (gather_state),
    .ungated (gather_copy),
    .changed ()
  );

endmodule

bind dfea_part clock_enable_part_check #(.ACC_WIDTH(ACC_WIDTH)) u_enable_check (
  .clk            (core_clk),
  .rst_n          (rst_n),
  .check_enable   (check_enable),
  .decision       (decision),
  .error          (error),
  .valid          (valid),
  .history        (history),
  .history_valid  (history_valid),
  .window_open    (window_open),
  .accumulate     (accumulate),
  .frame_start    (frame_start),
  .clear_start    (clear_start),
  .window_step    (window_step),
  .flush_busy     (flush_busy),
  .take           (take),
  .flush_word     (flush_word),
  .gather_read    (gather_read),
  .gather_address (gather_address),
  .read_data      (read_data),
  .bank_free      (bank_free),
  .phy_code       (phy_code),
  .gth_req_valid  (gth_req_valid),
  .gth_req_bit    (gth_req_bit),
  .gth_req_step   (gth_req_step),
  .gth_req_codes  (gth_req_codes),
  .bist_select    (bist_select)
);

`ifdef DFEA_TOP
// TOP GATES
// Bound into dfea_top. The crossbar and update unit run a second time in
// ungated copies. Their data stages count only beside their valid bits, so
// they are compared while those are set. The output word is compared always.
module clock_enable_top_check
  import dfea_pkg::*;
(
  input logic                                 clk,
  input logic                                 rst_n,
  input logic [PARTS-1:0]                     part_rst_n,
  input logic [PARTS-1:0]                     req_valid,
  input logic [4:0]                           req_bit,
  input logic [STEP_WIDTH-1:0]                req_step,
  input logic                                 req_codes,
  input logic                                 req_access,
  input logic [2:0]                           req_part,
  input logic [PARTS-1:0]                     gth_rsp_valid,
  input logic [PARTS-1:0][GATHER_WIDTH-1:0]   gth_rsp_data,
  input logic                                 gather_valid,
  input logic [GATHER_WIDTH-1:0]              gather_data,
  input logic [14:0]                          pass_dead_band,
  input logic                                 direct_valid,
  input logic                                 direct_all,
  input logic [2:0]                           direct_part,
  input logic [4:0]                           direct_bit,
  input logic [2*CODES-1:0]                   direct_op,
  input logic [CODE_BITS-1:0]                 direct_value
);

  localparam int RETURN_BITS = 1 + 5 + 2 * CODES + CODE_BITS;
  localparam int TAG_BITS = 1 + 3 + 5;

  // Armed once the core has been in reset and every partition is out of it.
  bit reset_seen = 1'b0;
  always @(posedge clk) if (rst_n === 1'b0) reset_seen <= 1'b1;
  wire armed = reset_seen && rst_n === 1'b1 && part_rst_n === '1;

  // UNGATED COPIES
  logic [PARTS-1:0]                   copy_req_valid;
  logic [PARTS-1:0][4:0]              copy_req_bit;
  logic [PARTS-1:0][STEP_WIDTH-1:0]   copy_req_step;
  logic [PARTS-1:0]                   copy_req_codes;
  logic                               copy_gather_valid;
  logic [GATHER_WIDTH-1:0]            copy_gather_data;
  logic                               copy_access_valid;
  logic [PARTS-1:0]                   copy_upd_valid;
  logic [PARTS-1:0]                   copy_upd_all;
  logic [PARTS-1:0][4:0]              copy_upd_bit;
  logic [PARTS-1:0][2*CODES-1:0]      copy_upd_op;
  logic [PARTS-1:0][CODE_BITS-1:0]    copy_upd_value;
  logic                               copy_busy;
  logic                               copy_landing;

  gather_xbar u_xbar_copy (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b1),
    .part_rst_n    (part_rst_n),
    .req_valid     (req_valid),
    .req_bit       (req_bit),
    .req_step      (req_step),
    .req_codes     (req_codes),
    .gth_req_valid (copy_req_valid),
    .gth_req_bit   (copy_req_bit),
    .gth_req_step  (copy_req_step),
    .gth_req_codes (copy_req_codes),
    .gth_rsp_valid (gth_rsp_valid),
    .gth_rsp_data  (gth_rsp_data),
    .gather_valid  (copy_gather_valid),
    .gather_data   (copy_gather_data)
  );

  update_unit u_update_copy (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b1),
    .part_rst_n        (part_rst_n),
    .dead_band         (pass_dead_band),
    .tag_valid         (|req_valid),
    .tag_access        (req_access),
    .tag_part          (req_part),
    .tag_bit           (req_bit),
    .gather_valid      (gather_valid),
    .gather_data       (gather_data),
    .access_data_valid (copy_access_valid),
    .direct_valid      (direct_valid),
    .direct_all        (direct_all),
    .direct_part       (direct_part),
    .direct_bit        (direct_bit),
    .direct_op         (direct_op),
    .direct_value      (direct_value),
    .upd_valid         (copy_upd_valid),
    .upd_all           (copy_upd_all),
    .upd_bit           (copy_upd_bit),
    .upd_op            (copy_upd_op),
    .upd_value         (copy_upd_value),
    .busy              (copy_busy),
    .landing_next      (copy_landing)
  );

  // CROSSBAR DATA STAGES AND UPDATE RETURN STAGES
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    wire stage_gate = u_gather_xbar.gen_part[p].u_clock_gate.enable;
    wire stage1_valid = u_gather_xbar.gen_part[p].stage1_valid;
    wire stage2_valid = u_gather_xbar.gen_part[p].stage2_valid_q;
    wire return_gate = u_update_unit.gen_part[p].u_clock_gate.enable;
    wire return_valid = u_update_unit.gen_part[p].valid_q;
    wire [RETURN_BITS-1:0] return_state = {u_update_unit.gen_part[p].all_q, u_update_unit.gen_part[p].bit_q,
                                           u_update_unit.gen_part[p].op_q, u_update_unit.gen_part[p].value_q};
    wire [RETURN_BITS-1:0] return_copy = {u_update_copy.gen_part[p].all_q, u_update_copy.gen_part[p].bit_q,
                                          u_update_copy.gen_part[p].op_q, u_update_copy.gen_part[p].value_q};

    clock_enable_close #(.TAIL(0)) u_stage_close (
      .clk    (clk),
      .armed  (armed),
      .enable (stage_gate),
      .access (gth_rsp_valid[p] || stage1_valid),
      .changed (1'b0)
    );

    clock_enable_held #(.BITS(GATHER_WIDTH)) u_stage1_held (
      .clk     (clk),
      .armed   (armed),
      .enable  (stage_gate),
      .valid   (stage1_valid),
      .gated   (u_gather_xbar.gen_part[p].stage1_data),
      .ungated (u_xbar_copy.gen_part[p].stage1_data),
      .changed ()
    );

    clock_enable_held #(.BITS(GATHER_WIDTH)) u_stage2_held (
      .clk     (clk),
      .armed   (armed),
      .enable  (stage_gate),
      .valid   (stage2_valid),
      .gated   (u_gather_xbar.gen_part[p].stage2_data_q),
      .ungated (u_xbar_copy.gen_part[p].stage2_data_q),
      .changed ()
    );

    clock_enable_close #(.TAIL(0)) u_return_close (
      .clk    (clk),
      .armed  (armed),
      .enable (return_gate),
      .access (u_update_unit.out_valid[p]),
      .changed (1'b0)
    );

    clock_enable_held #(.BITS(RETURN_BITS)) u_return_held (
      .clk     (clk),
      .armed   (armed),
      .enable  (return_gate),
      .valid   (return_valid),
      .gated   (return_state),
      .ungated (return_copy),
      .changed ()
    );
  end

  // CROSSBAR OUTPUT WORD
  // The word is cleared at the edge after the last response, one cycle of tail.
  wire word_gate = u_gather_xbar.u_clock_gate.enable;
  wire [PARTS-1:0] stage2_valid;

  for (genvar p = 0; p < PARTS; p++) begin : g_stage2
    assign stage2_valid[p] = u_gather_xbar.gen_part[p].stage2_valid_q;
  end

  clock_enable_close #(.TAIL(1)) u_word_close (
    .clk    (clk),
    .armed  (armed),
    .enable (word_gate),
    .access (!rst_n || (|stage2_valid)),
    .changed (u_word_held.changed)
  );

  clock_enable_held #(.BITS(GATHER_WIDTH)) u_word_held (
    .clk     (clk),
    .armed   (armed),
    .enable  (word_gate),
    .valid   (1'b1),
    .gated   (gather_data),
    .ungated (copy_gather_data),
    .changed ()
  );

  // UPDATE UNIT
  // The tag line counts stage by stage with its valid bits, the step
  // registers with step_valid and the bus registers with a bus valid bit.
  wire update_gate = u_update_unit.u_clock_gate.enable;
  wire update_access = (|req_valid) || (|u_update_unit.tag_valid_pipe) || u_update_unit.step_valid || direct_valid;

  clock_enable_close #(.TAIL(0)) u_update_close (
    .clk    (clk),
    .armed  (armed),
    .enable (update_gate),
    .access (update_access),
    .changed (1'b0)
  );

  for (genvar s = 0; s < 8; s++) begin : g_tag
    clock_enable_held #(.BITS(TAG_BITS)) u_tag_held (
      .clk     (clk),
      .armed   (armed),
      .enable  (update_gate),
      .valid   (u_update_unit.tag_valid_pipe[s]),
      .gated   ({u_update_unit.tag_access_pipe[s], u_update_unit.tag_part_pipe[s], u_update_unit.tag_bit_pipe[s]}),
      .ungated ({u_update_copy.tag_access_pipe[s], u_update_copy.tag_part_pipe[s], u_update_copy.tag_bit_pipe[s]}),
      .changed ()
    );
  end

  clock_enable_held #(.BITS(2 * CODES + 8)) u_step_held (
    .clk     (clk),
    .armed   (armed),
    .enable  (update_gate),
    .valid   (u_update_unit.step_valid),
    .gated   ({u_update_unit.step_op_q, u_update_unit.step_part, u_update_unit.step_bit}),
    .ungated ({u_update_copy.step_op_q, u_update_copy.step_part, u_update_copy.step_bit}),
    .changed ()
  );

  clock_enable_held #(.BITS(RETURN_BITS)) u_bus_held (
    .clk     (clk),
    .armed   (armed),
    .enable  (update_gate),
    .valid   (|u_update_unit.out_valid),
    .gated   ({u_update_unit.out_all, u_update_unit.out_bit, u_update_unit.out_op, u_update_unit.out_value}),
    .ungated ({u_update_copy.out_all, u_update_copy.out_bit, u_update_copy.out_op, u_update_copy.out_value}),
    .changed ()
  );

endmodule

bind dfea_top clock_enable_top_check u_enable_check (
  .clk            (clk_core),
  .rst_n          (rst_core_n),
  .part_rst_n     (part_rst_n),
  .req_valid      (req_valid),
  .req_bit        (req_bit),
  .req_step       (req_step),
  .req_codes      (req_codes),
  .req_access     (req_access),
  .req_part       (req_part),
  .gth_rsp_valid  (gth_rsp_valid),
  .gth_rsp_data   (gth_rsp_data),
  .gather_valid   (gather_valid),
  .gather_data    (gather_data),
  .pass_dead_band (pass_dead_band),
  .direct_valid   (direct_valid),
  .direct_all     (direct_all),
  .direct_part    (direct_part),
  .direct_bit     (direct_bit),
  .direct_op      (direct_op),
  .direct_value   (direct_value)
);
`endif

// BENCH
module clock_enable_tb;

  import dfea_pkg::*;

  localparam realtime CORE_NS = 0.909;
  localparam int CLEAR_CYCLES = 256;
  localparam int BIST_CYCLES = 2560 + 256;
  localparam realtime WATCHDOG_NS = 400_000.0;

  logic core_clk = 1'b0;
  always #(CORE_NS / 2.0) core_clk = ~core_clk;

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle++;
    clock_enable_pkg::cycle = cycle;
  end

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic void bench_error(string what);
    clock_enable_pkg::complain("bench", what);
  endfunction

`ifdef DFEA_TOP
  localparam string LEVEL = "dfea_top";
  localparam int WORD_BITS = UIS_PER_WORD * BITS;
  localparam int GATES = 18 + PARTS * 16;
  localparam realtime PCLK_NS = 10.0;
  localparam realtime PCLK_PHASE_NS = 0.31;
  localparam realtime TCK_NS = 10.0;
  localparam realtime TCK_PHASE_NS = 0.73;

  // APB REGISTERS
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_WIN_LEN = 12'h008;
  localparam logic [11:0] REG_SETTLE = 12'h00C;
  localparam logic [11:0] REG_DEAD_BAND = 12'h010;
  localparam logic [11:0] REG_SWEEP = 12'h014;
  localparam logic [11:0] REG_CMD = 12'h018;
  localparam logic [11:0] REG_CNT_SEL = 12'h020;
  localparam logic [11:0] REG_CNT01 = 12'h024;
  localparam logic [11:0] REG_CODE_SEL = 12'h040;
  localparam logic [11:0] REG_CODE_TAP = 12'h044;
  localparam logic [11:0] REG_CODE_ROF = 12'h048;

  logic pclk = 1'b0;
  logic tck = 1'b0;
  bit tck_running = 1'b0;
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;

  logic [WORD_BITS-1:0] phy_dec = '0;
  logic [WORD_BITS-1:0] phy_err = '0;
  logic [NIBBLES-1:0] phy_valid = '0;
  logic [CODE_BITS*BITS-1:0] phy_code;
  logic mc_req_valid = 1'b0;
  logic mc_req_ready;
  logic [1:0] mc_req_op = '0;
  logic [STEP_WIDTH-1:0] mc_req_step = '0;
  logic mc_rsp_valid;
  logic mc_rsp_ready = 1'b1;
  logic [1:0] mc_rsp_status;
  logic mc_win_open;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  dfea_top dut (.*);

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    #(TCK_PHASE_NS);
    forever begin
      #(TCK_NS / 2.0);
      if (tck_running || tck) tck = ~tck;
    end
  end

  // PHY WORDS
  bit phy_burst = 1'b0;

  always @(negedge core_clk) begin
    for (int i = 0; i < WORD_BITS; i += 32) begin
      phy_dec[i +: 32] = random32();
      phy_err[i +: 32] = random32();
    end
    for (int n = 0; n < NIBBLES; n++) phy_valid[n] = phy_burst && (random32() % 8 != 0);
  end

  // MEMORY CONTROLLER
  int accepted = 0;
  int answered = 0;
  int refused = 0;

  always @(posedge core_clk) begin
    if (mc_req_valid === 1'b1 && mc_req_ready === 1'b1) accepted++;
    if (mc_rsp_valid === 1'b1 && mc_rsp_ready === 1'b1) begin
      answered++;
      if (mc_rsp_status !== 2'd0) refused++;
    end
  end

  task automatic mc_command(logic [1:0] op, int step);
    int previous;
    previous = accepted;
    mc_req_valid = 1'b1;
    mc_req_op = op;
    mc_req_step = STEP_WIDTH'(step);
    for (int waited = 0; accepted == previous; waited++) begin
      tick();
      if (waited > 20000) begin
        bench_error("memory-controller command not accepted");
        break;
      end
    end
    mc_req_valid = 1'b0;
  endtask

  task automatic wait_answers(int limit = 60000);
    for (int waited = 0; answered < accepted; waited++) begin
      tick();
      if (waited > limit) begin
        bench_error($sformatf("%0d of %0d commands not answered", accepted - answered, accepted));
        return;
      end
    end
  endtask

  // APB
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output bit slave_error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int waited = 0; ; waited++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      if (waited > 400) begin
        bench_error($sformatf("APB transfer to %h did not end", address));
        break;
      end
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit slave_error;
    apb_transfer(1'b1, address, data, unused, slave_error);
    if (slave_error) bench_error($sformatf("APB write of %h ended with pslverr", address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    apb_transfer(1'b0, address, 32'h0, data, slave_error);
    if (slave_error) bench_error($sformatf("APB read of %h ended with pslverr", address));
  endtask

  task automatic wait_engine_idle(int limit = 4000);
    logic [31:0] status;
    for (int k = 0; k < limit; k++) begin
      apb_read(REG_STATUS, status);
      if (status[0] === 1'b1 && status[1] === 1'b0) return;
    end
    bench_error("STATUS stayed busy");
  endtask

  // TAP
  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR and back.
  task automatic tap_shift(bit instruction, logic [63:0] value, int length, output logic [63:0] captured);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    captured = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic bist_run(bit run);
    logic [63:0] captured;
    tap_shift(1'b1, 64'b1000, 4, captured);
    tap_shift(1'b0, 64'(run), 1, captured);
  endtask

  task automatic bist_wait_done();
    logic [63:0] status;
    tap_shift(1'b1, 64'b1001, 4, status);
    for (int k = 0; k < 100; k++) begin
      tap_shift(1'b0, '0, 51, status);
      if (status[1] === 1'b1) begin
        if (status[2] !== 1'b0) bench_error($sformatf("BIST reports a failing bank: %b", status[50:0]));
        return;
      end
    end
    bench_error("BIST did not finish");
  endtask

  // RUN
  initial begin
    logic [31:0] data;
    bit unused;

    // power-up
    #(CORE_NS / 8.0);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #100.0;
    presetn = 1'b1;
    trst_n = 1'b1;
    tick();
    core_rst_n = 1'b1;
    for (int waited = 0; mc_req_ready !== 1'b1; waited++) begin
      tick();
      if (waited > 4000) begin
        bench_error("core never ready");
        break;
      end
    end
    tck_running = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    // settings
    apb_write(REG_WIN_LEN, 32'd64);
    apb_write(REG_SETTLE, 32'd8);
    apb_write(REG_DEAD_BAND, 32'd0);
    apb_write(REG_SWEEP, {2'b0, 6'd3, 2'b0, 6'd20, 5'b0, 3'd5, 3'b0, 5'd1});
    $display("%0d: settings written", cycle);

    // windows and a pass from the memory controller
    phy_burst = 1'b1;
    mc_command(OP_WINDOW, 2);
    mc_command(OP_WINDOW, 5);
    wait_answers();
    tick(random_range(20, 60));
    mc_command(OP_PASS, 5);
    wait_answers();
    $display("%0d: windows and pass done", cycle);
    tick(100);

    // core accesses: counters, codes, a command
    apb_write(REG_CNT_SEL, {19'h0, 5'd5, 8'd37});
    for (int r = 0; r < 4; r++) apb_read(REG_CNT01 + 12'(4 * r), data);
    apb_write(REG_CODE_SEL, 32'd90);
    apb_write(REG_CODE_TAP, 32'h0041_0820);
    apb_read(REG_CODE_ROF, data);
    apb_read(REG_CODE_TAP, data);
    if (data[23:0] !== 24'h41_0820) bench_error($sformatf("CODE_TAP of bit 90 reads %h", data));
    apb_write(REG_CMD, {19'h0, 5'd6, 6'h0, OP_WINDOW});
    wait_engine_idle();
    $display("%0d: core accesses done", cycle);

    // sweep
    mc_command(OP_SWEEP, 0);
    wait_answers();
    $display("%0d: sweep done", cycle);
    phy_burst = 1'b0;
    tick(200);

    // BIST to the end, then one stopped in the March
    bist_run(1'b1);
    bist_wait_done();
    bist_run(1'b0);
    wait_engine_idle();
    bist_run(1'b1);
    tick(900);
    bist_run(1'b0);
    tck_running = 1'b0;
    wait_engine_idle();
    $display("%0d: BIST done", cycle);

    // core reset inside a window, then a window and a pass
    phy_burst = 1'b1;
    mc_command(OP_WINDOW, 7);
    for (int waited = 0; mc_win_open !== 1'b1 && waited < 2000; waited++) tick();
    tick(20);
    core_rst_n = 1'b0;
    #50.0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int waited = 0; mc_req_ready !== 1'b1; waited++) begin
      tick();
      if (waited > 4000) begin
        bench_error("core not ready after its reset");
        break;
      end
    end
    accepted = answered;
    mc_command(OP_WINDOW, 8);
    mc_command(OP_PASS, 8);
    wait_answers();
    phy_burst = 1'b0;
    $display("%0d: reset done", cycle);

    // idle
    tick(300);
    if (refused != 0) bench_error($sformatf("%0d commands refused", refused));
    finish();
  end

`else
  localparam string LEVEL = "dfea_part";
  localparam int WORD_BITS = UIS_PER_WORD * BITS_PER_PART;
  localparam int GATES = 16;

  logic core_rst_n = 1'b1;
  logic [WORD_BITS-1:0] phy_dec = '0;
  logic [WORD_BITS-1:0] phy_err = '0;
  logic [NIBBLES_PER_PART-1:0] phy_valid = '0;
  logic [CODE_BITS*BITS_PER_PART-1:0] phy_code;
  logic win_open = 1'b0;
  logic [STEP_WIDTH-1:0] win_step = '0;
  logic win_idle;
  logic gth_req_valid = 1'b0;
  logic [4:0] gth_req_bit = '0;
  logic [STEP_WIDTH-1:0] gth_req_step = '0;
  logic gth_req_codes = 1'b0;
  logic gth_rsp_valid;
  logic [GATHER_WIDTH-1:0] gth_rsp_data;
  logic upd_valid = 1'b0;
  logic upd_all = 1'b0;
  logic [4:0] upd_bit = '0;
  logic [2*CODES-1:0] upd_op = '0;
  logic [CODE_BITS-1:0] upd_value = '0;
  logic bist_run = 1'b0;
  logic bist_done;
  logic bist_fail;
  logic [SCAN_CHAINS_PER_PART-1:0] scan_in = '0;
  logic [SCAN_CHAINS_PER_PART-1:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  dfea_part dut (.*);

  // PHY WORDS
  // In a burst each nibble's word is valid in about seven cycles of eight.
  bit phy_burst = 1'b0;

  always @(negedge core_clk) begin
    for (int i = 0; i < WORD_BITS; i += 32) begin
      phy_dec[i +: 32] = random32();
      phy_err[i +: 32] = random32();
    end
    for (int n = 0; n < NIBBLES_PER_PART; n++) phy_valid[n] = phy_burst && (random32() % 8 != 0);
  end

  task automatic wait_idle(int limit = 4000);
    for (int waited = 0; win_idle !== 1'b1; waited++) begin
      tick();
      if (waited > limit) begin
        bench_error("win_idle never rose");
        return;
      end
    end
  endtask

  // The window and BIST pins fall with the reset, as the top drives them.
  task automatic reset_partition(int length);
    core_rst_n = 1'b0;
    win_open = 1'b0;
    bist_run = 1'b0;
    tick(length);
    core_rst_n = 1'b1;
    tick(2);
  endtask

  task automatic window(int step, int length);
    wait_idle();
    win_open = 1'b1;
    win_step = STEP_WIDTH'(step);
    tick(length);
    win_open = 1'b0;
    win_step = STEP_WIDTH'(random32());
    tick(2);
  endtask

  // One request in two cycles, while the partition is idle.
  task automatic gather(int local_bit, int step, bit codes);
    wait_idle();
    gth_req_valid = 1'b1;
    gth_req_bit = 5'(local_bit);
    gth_req_step = STEP_WIDTH'(step);
    gth_req_codes = codes;
    tick();
    gth_req_valid = 1'b0;
    gth_req_bit = 5'(random32());
    gth_req_step = STEP_WIDTH'(random32());
    tick();
  endtask

  task automatic update(bit all, int local_bit);
    upd_valid = 1'b1;
    upd_all = all;
    upd_bit = 5'(local_bit);
    upd_op = 12'(random32());
    upd_value = {random32(), random32()};
    tick();
    upd_valid = 1'b0;
    upd_op = 12'(random32());
  endtask

  task automatic run_bist(int stop_after);
    wait_idle();
    bist_run = 1'b1;
    if (stop_after > 0) begin
      tick(stop_after);
    end else begin
      for (int waited = 0; bist_done !== 1'b1; waited++) begin
        tick();
        if (waited > BIST_CYCLES + 200) begin
          bench_error("bist_done never rose");
          break;
        end
      end
      tick(8);
    end
    bist_run = 1'b0;
    tick(2);
    wait_idle(CLEAR_CYCLES + 100);
  endtask

  // RUN
  initial begin
    reset_partition(8);
    wait_idle(CLEAR_CYCLES + 100);
    $display("%0d: banks cleared", cycle);

    // windows of several lengths, updates between and during them
    phy_burst = 1'b1;
    window(3, 40);
    window(7, 1);
    fork
      window(9, 300);
      repeat (12) begin
        tick(random_range(5, 20));
        update(random32() % 4 == 0, random_range(0, 19));
      end
    join
    window(3, 17);
    window(12, 16);
    window(12, 2);
    phy_burst = 1'b0;
    window(20, 5);
    phy_burst = 1'b1;
    $display("%0d: windows done", cycle);

    // gathers: counters of every bit, codes, a bit out of range
    for (int b = 0; b < BITS_PER_PART; b++) gather(b, b % 2 ? 9 : 3, 1'b0);
    for (int b = 0; b < BITS_PER_PART; b += 3) gather(b, 0, 1'b1);
    gather(25, 9, 1'b0);
    tick(random_range(3, 30));
    gather(6, 12, 1'b0);
    $display("%0d: gathers done", cycle);

    // BIST to the end, then one stopped in the March
    run_bist(0);
    run_bist(700);
    $display("%0d: BIST runs done", cycle);

    // reset within a window
    window(4, 30);
    wait_idle();
    win_open = 1'b1;
    tick(25);
    reset_partition(6);
    wait_idle(CLEAR_CYCLES + 100);

    // A window opened during the bank clear, against the interface's rule,
    // to run the corr gates' tail with products left in the copy.
    reset_partition(6);
    tick(20);
    win_open = 1'b1;
    tick(12);
    win_open = 1'b0;
    wait_idle(CLEAR_CYCLES + 100);
    $display("%0d: resets done", cycle);

    window(1, 24);
    gather(5, 1, 1'b0);
    phy_burst = 1'b0;
    tick(100);
    finish();
  end
`endif

  // RESULT
  function automatic void finish();
    int gates_seen;
    gates_seen = 0;
    foreach (clock_enable_pkg::open_cycles[gate]) begin
      gates_seen++;
      if (clock_enable_pkg::tail_used[gate] >= 0) begin
        $display("%s: open %0d cycles, accessed %0d, last change %0d cycles after an access", gate,
                 clock_enable_pkg::open_cycles[gate], clock_enable_pkg::access_cycles[gate],
                 clock_enable_pkg::tail_used[gate]);
      end else begin
        $display("%s: open %0d cycles, accessed %0d", gate, clock_enable_pkg::open_cycles[gate],
                 clock_enable_pkg::access_cycles[gate]);
      end
      if (clock_enable_pkg::open_cycles[gate] == 0) bench_error($sformatf("%s never opened", gate));
      if (clock_enable_pkg::access_cycles[gate] == 0) bench_error($sformatf("%s never accessed", gate));
    end
    if (gates_seen != GATES) bench_error($sformatf("%0d of %0d gates checked", gates_seen, GATES));
    foreach (clock_enable_pkg::errors_by_check[check]) begin
      $display("check %s: %0d errors, first at %s", check, clock_enable_pkg::errors_by_check[check],
               clock_enable_pkg::first_error[check]);
    end
    if (clock_enable_pkg::errors > clock_enable_pkg::SHOWN_ERRORS) begin
      $display("%0d more errors not shown", clock_enable_pkg::errors - clock_enable_pkg::SHOWN_ERRORS);
    end
    $display("%s: %0d cycles, %0d errors", LEVEL, cycle, clock_enable_pkg::errors);
    if (clock_enable_pkg::errors == 0) $display("CLOCK ENABLE PASS");
    else $display("CLOCK ENABLE FAIL %0d errors", clock_enable_pkg::errors);
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    bench_error("watchdog");
    finish();
  end

endmodule
