`timescale 1ns/1ps

module code_step_tb;

  import dfea_pkg::*;

  localparam realtime CORE_NS = 0.909;
  localparam realtime WATCHDOG_NS = 20_000.0;
  localparam int SHOWN_ERRORS = 20;
  localparam int CODE_MAX = 2 ** CODE_WIDTH - 1;
  localparam int WALK_PAUSE = 3;              // idle cycles between two bits' walks

  typedef logic [CODE_WIDTH-1:0] code_t;

  logic core_clk = 1'b0;
  always #(CORE_NS / 2.0) core_clk = ~core_clk;

  longint cycle = 0;
  always @(posedge core_clk) cycle++;

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  // PARTITION
  logic core_rst_n = 1'b1;
  logic [UIS_PER_WORD*BITS_PER_PART-1:0] phy_dec = '0;
  logic [UIS_PER_WORD*BITS_PER_PART-1:0] phy_err = '0;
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

  // EXPECTED CODES
  code_t expected [BITS_PER_PART][CODES];
  string cause [BITS_PER_PART][CODES];        // last change of the expected code
  bit differs [BITS_PER_PART][CODES];
  bit known = 1'b0;                           // set once a reset has acted
  int errors = 0;

  function automatic void complain(string what);
    errors++;
    if (errors <= SHOWN_ERRORS) $error("cycle %0d: %s", cycle, what);
  endfunction

  // COVERAGE
  logic [CODE_MAX:0] up_from [BITS_PER_PART][CODES];
  logic [CODE_MAX:0] down_from [BITS_PER_PART][CODES];
  bit up_after_load [BITS_PER_PART][CODES];
  bit down_after_load [BITS_PER_PART][CODES];
  bit loaded_last [BITS_PER_PART][CODES];
  int updates = 0;
  int all_updates = 0;
  int outside_updates = 0;

  initial begin
    foreach (up_from[b, c]) begin
      up_from[b][c] = '0;
      down_from[b][c] = '0;
      up_after_load[b][c] = 1'b0;
      down_after_load[b][c] = 1'b0;
      loaded_last[b][c] = 1'b0;
    end
  end

  function automatic void apply(bit all, int target, logic [2*CODES-1:0] op, logic [CODE_BITS-1:0] value);
    updates++;
    if (all) all_updates++;
    else if (target >= BITS_PER_PART) outside_updates++;
    for (int b = 0; b < BITS_PER_PART; b++) begin
      if (!all && target != b) begin
        for (int c = 0; c < CODES; c++) loaded_last[b][c] = 1'b0;
        continue;
      end
      for (int c = 0; c < CODES; c++) begin
        int code;
        code = int'(expected[b][c]);
        case (op[2*c +: 2])
          UPD_INC: begin
            up_from[b][c][code] = 1'b1;
            if (loaded_last[b][c]) up_after_load[b][c] = 1'b1;
            cause[b][c] = $sformatf("a step up from %0d", code);
            expected[b][c] = code_t'(code == CODE_MAX ? CODE_MAX : code + 1);
          end
          UPD_DEC: begin
            down_from[b][c][code] = 1'b1;
            if (loaded_last[b][c]) down_after_load[b][c] = 1'b1;
            cause[b][c] = $sformatf("a step down from %0d", code);
            expected[b][c] = code_t'(code == 0 ? 0 : code - 1);
          end
          UPD_LOAD: begin
            expected[b][c] = value[CODE_WIDTH*c +: CODE_WIDTH];
            cause[b][c] = $sformatf("a load of %0d", expected[b][c]);
          end
          default: ;
        endcase
        loaded_last[b][c] = op[2*c +: 2] == UPD_LOAD;
      end
    end
  endfunction

  // An update sampled at edge t shows at phy_code from edge t + 1. A reset
  // sampled low at edge t sets every code to 32 at edge t + 1 and drops the
  // update sampled with it. The bench sends no update at the edge that
  // samples the release, whose outcome the interface leaves open.
  bit reset_sampled = 1'b0;
  bit update_sampled = 1'b0;
  logic sampled_all;
  logic [4:0] sampled_bit;
  logic [2*CODES-1:0] sampled_op;
  logic [CODE_BITS-1:0] sampled_value;

  always @(posedge core_clk) begin
    if (reset_sampled) begin
      foreach (expected[b, c]) begin
        expected[b][c] = CODE_RESET;
        cause[b][c] = "reset";
        loaded_last[b][c] = 1'b0;
      end
      known = 1'b1;
    end else if (update_sampled) begin
      apply(sampled_all, int'(sampled_bit), sampled_op, sampled_value);
    end else begin
      foreach (loaded_last[b, c]) loaded_last[b][c] = 1'b0;
    end
    reset_sampled = core_rst_n !== 1'b1;
    update_sampled = !reset_sampled && upd_valid === 1'b1;
    sampled_all = upd_all;
    sampled_bit = upd_bit;
    sampled_op = upd_op;
    sampled_value = upd_value;
  end

  // CHECK
  // A code is reported when it starts to differ, then again only after it
  // has matched in between.
  always @(negedge core_clk) begin
    if (known) begin
      foreach (expected[b, c]) begin
        code_t shown;
        shown = phy_code[CODE_BITS*b + CODE_WIDTH*c +: CODE_WIDTH];
        if (shown !== expected[b][c]) begin
          if (!differs[b][c]) begin
            complain($sformatf("bit %0d code %0d reads %0d, expected %0d after %s", b, c, shown, expected[b][c],
                               cause[b][c]));
          end
          differs[b][c] = 1'b1;
        end else begin
          differs[b][c] = 1'b0;
        end
      end
    end
  end

  // STIMULUS
  // Between updates the other pins carry noise, which the partition must
  // ignore while upd_valid is low.
  task automatic quiet();
    upd_valid = 1'b0;
    upd_all = random32() % 2;
    upd_bit = 5'(random32());
    upd_op = 12'(random32());
    upd_value = {random32(), random32()};
  endtask

  task automatic update(bit all, int target, logic [2*CODES-1:0] op, logic [CODE_BITS-1:0] value);
    upd_valid = 1'b1;
    upd_all = all;
    upd_bit = 5'(target);
    upd_op = op;
    upd_value = value;
    tick();
  endtask

  task automatic reset_partition(int length);
    quiet();
    core_rst_n = 1'b0;
    tick(length);
    core_rst_n = 1'b1;
    tick(2);
  endtask

  // WALK OF ONE BIT
  // Every code runs the same list from 0 to 63 and back, then loads with a
  // step at once after each. Code c starts c updates late, so the six codes
  // of one update take different operations.
  localparam int NOISE = -1;                  // value field left random
  localparam int MIDDLE_LOW = -2;             // 2 to 61, stepped up after its load
  localparam int MIDDLE_HIGH = -3;            // 2 to 61, stepped down after its load

  typedef struct {
    logic [1:0] op;
    int value;
  } action_t;

  action_t walk [$];

  function automatic void add(logic [1:0] op, int value = NOISE, int count = 1);
    repeat (count) walk.push_back('{op, value});
  endfunction

  function automatic void build_walk();
    add(UPD_LOAD, 0);
    add(UPD_DEC);
    add(UPD_INC, NOISE, CODE_MAX + 1);
    add(UPD_DEC, NOISE, CODE_MAX + 1);
    add(UPD_LOAD, MIDDLE_LOW);
    add(UPD_INC);
    add(UPD_LOAD, CODE_MAX);
    add(UPD_INC);
    add(UPD_LOAD, CODE_MAX - 1);
    add(UPD_INC);
    add(UPD_LOAD, 1);
    add(UPD_DEC);
    add(UPD_LOAD, MIDDLE_HIGH);
    add(UPD_DEC);
    add(UPD_HOLD);
  endfunction

  function automatic code_t value_of(int value, int b, int c);
    case (value)
      MIDDLE_LOW: return code_t'(2 + (7 * b + 11 * c) % 60);
      MIDDLE_HIGH: return code_t'(61 - (5 * b + 13 * c) % 60);
      default: return code_t'(value);
    endcase
  endfunction

  task automatic walk_bit(int b);
    for (int k = 0; k < walk.size() + CODES - 1; k++) begin
      logic [2*CODES-1:0] op;
      logic [CODE_BITS-1:0] value;
      value = {random32(), random32()};
      for (int c = 0; c < CODES; c++) begin
        op[2*c +: 2] = UPD_HOLD;
        if (k - c >= 0 && k - c < walk.size()) begin
          action_t action;
          action = walk[k - c];
          op[2*c +: 2] = action.op;
          if (action.value != NOISE) value[CODE_WIDTH*c +: CODE_WIDTH] = value_of(action.value, b, c);
        end
      end
      update(1'b0, b, op, value);
    end
    quiet();
    tick(WALK_PAUSE);
  endtask

  // RESULT
  task automatic finish();
    foreach (up_from[b, c]) begin
      if (up_from[b][c] !== '1) complain($sformatf("bench: bit %0d code %0d not stepped up from every value", b, c));
      if (down_from[b][c] !== '1) complain($sformatf("bench: bit %0d code %0d not stepped down from every value", b, c));
      if (!up_after_load[b][c] || !down_after_load[b][c]) begin
        complain($sformatf("bench: bit %0d code %0d lacks a step in each direction right after a load", b, c));
      end
    end
    if (all_updates == 0 || outside_updates == 0) complain("bench: no update for all bits or for a bit above 19");
    if (errors > SHOWN_ERRORS) $display("%0d more errors not shown", errors - SHOWN_ERRORS);
    $display("dfea_part: %0d cycles, %0d updates, %0d errors", cycle, updates, errors);
    if (errors == 0) $display("CODE STEP PASS");
    else $display("CODE STEP FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    complain("bench: watchdog");
    finish();
  end

  // RUN
  initial begin
    build_walk();
    reset_partition(8);
    tick(4);

    // every step of every code, bit by bit
    for (int b = 0; b < BITS_PER_PART; b++) walk_bit(b);
    $display("%0d: walks done", cycle);

    // all bits at once, then bits above 19
    repeat (8) update(1'b1, int'(random32() % 32), 12'(random32()), {random32(), random32()});
    for (int b = BITS_PER_PART; b < 32; b++) update(1'b0, b, 12'(random32()), {random32(), random32()});
    quiet();
    tick(WALK_PAUSE);

    // mixed traffic with gaps
    repeat (200) begin
      if (random32() % 4 == 0) begin
        quiet();
        tick();
      end else begin
        update(random32() % 16 == 0, int'(random32() % 24), 12'(random32()), {random32(), random32()});
      end
    end
    quiet();
    tick(WALK_PAUSE);

    // reset after traffic
    reset_partition(6);
    tick(4);
    finish();
  end

endmodule
