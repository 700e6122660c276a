`timescale 1ns/1ps

module dfea_part_tb;

  import dfea_pkg::*;
  import dfea_model_pkg::*;

  localparam int PART_BITS = BITS_PER_PART;
  localparam int WORD_BITS = UIS_PER_WORD * PART_BITS;
  localparam int IDLE_AFTER_WINDOW = 40;     // cycles from a window's end to win_idle, at most
  localparam int BIST_SLACK = 16;
  localparam realtime WATCHDOG_NS = 100_000.0;

  // CLOCK AND RESET
  real period_ns = 0.952;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  // PORTS
  logic [WORD_BITS-1:0] phy_dec = '0;
  logic [WORD_BITS-1:0] phy_err = '0;
  logic [NIBBLES_PER_PART-1:0] phy_valid = '0;
  logic [CODE_BITS*PART_BITS-1:0] phy_code;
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

  // BENCH STATE
  dfea_model model;
  string test_name = "workload";
  int seed = 1;
  bit verbose = 1'b0;
  string fault_bank = "u_bank_2.u_ram";
  string bist_runs = "clean";                // test bist_list: BANK.BIT.STUCK faults of each run
  logic [CODE_BITS*PART_BITS-1:0] start_code;
  int errors = 0;
  longint cycle = 0;
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // RANDOM NUMBERS
  // A bench-owned generator keeps the stimulus equal in every simulator for one seed.
  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [WORD_BITS-1:0] random_word();
    logic [WORD_BITS-1:0] word;
    for (int i = 0; i < WORD_BITS; i += 32) word[i +: 32] = random32();
    return word;
  endfunction

  function automatic logic [UIS_PER_WORD*BITS-1:0] widen(logic [WORD_BITS-1:0] word);
    logic [UIS_PER_WORD*BITS-1:0] wide;
    wide = '0;
    wide[WORD_BITS-1:0] = word;
    return wide;
  endfunction

  function automatic logic [CODE_BITS*PART_BITS-1:0] model_codes();
    logic [CODE_BITS*PART_BITS-1:0] codes;
    for (int b = 0; b < PART_BITS; b++) codes[CODE_BITS*b +: CODE_BITS] = model.codes[b];
    return codes;
  endfunction

  // PHY STIMULUS
  typedef enum int {PHY_QUIET, PHY_BURST, PHY_GAPS, PHY_HELD} phy_mode_t;
  phy_mode_t phy_mode = PHY_QUIET;
  int gap_percent = 30;

  always @(negedge core_clk) begin
    if (phy_mode != PHY_HELD) begin
      phy_dec = random_word();
      phy_err = random_word();
    end
    case (phy_mode)
      PHY_QUIET: phy_valid = '0;
      PHY_BURST: phy_valid = '1;
      PHY_GAPS: begin
        for (int n = 0; n < NIBBLES_PER_PART; n++) phy_valid[n] = random_range(0, 99) >= gap_percent;
      end
      default: ;
    endcase
  end

  // MONITOR STATE
  bit reset_seen = 1'b0;
  bit reset_previous = 1'b0;
  bit reset_sampled = 1'b0;
  longint release_edge = 0;
  bit window_live = 1'b0;
  longint window_opened = 0;
  longint window_last = 0;
  logic [STEP_WIDTH-1:0] window_step_held = '0;
  bit window_banks_held = 1'b0;             // test_mode was high when the window opened
  bit [2:0] open_history = '0;
  longint idle_not_before = 0;
  longint idle_deadline = 0;
  longint idle_trigger = 0;
  bit request_previous = 1'b0;
  longint response_due [$];
  gather_t response_data [$];
  bit response_counts [$];
  int response_bit [$];
  int response_step [$];
  bit count_lost = 1'b0;
  int lost_uis = 0;
  gather_t last_response = '0;
  bit update_pending = 1'b0;
  bit pending_all = 1'b0;
  int pending_bit = 0;
  logic [2*CODES-1:0] pending_op = '0;
  code_set_t pending_value = '0;
  bit bist_level = 1'b0;
  longint bist_started = 0;
  longint bist_dropped = 0;
  bit bist_done_seen = 1'b0;
  bit bist_late = 1'b0;
  longint bist_done_edge = 0;
  bit bist_pin_reported = 1'b0;
  part_flags_t bist_expected = '0;
  part_flags_t bist_flags = '0;
  part_flags_t runs_expected [$];           // one entry for each run started
  part_flags_t runs_flagged [$];            // one entry for each run that gave its flags
  int windows_closed = 0;
  int responses_checked = 0;

  // MONITOR
  // Inputs are driven on the falling edge and everything is sampled here on
  // the rising edge. Expectations for an output at edge n are settled at n - 1.
  // The partition registers its reset, so it acts one edge after it is sampled
  // and the inputs sampled at that edge are dropped.
  always @(posedge core_clk) begin
    bit reset_acts;
    cycle++;
    reset_acts = reset_sampled;
    reset_sampled = !core_rst_n;
    if (reset_seen) check_outputs();
    if (reset_acts) begin
      reset_seen = 1'b1;
      reset_previous = 1'b1;
      model.reset();
      window_live = 1'b0;
      open_history = '0;
      request_previous = 1'b0;
      response_due.delete();
      response_data.delete();
      response_counts.delete();
      response_bit.delete();
      response_step.delete();
      update_pending = 1'b0;
      bist_level = 1'b0;
      bist_done_seen = 1'b0;
      idle_deadline = 0;
      idle_not_before = cycle + 1 + CLEAR_CYCLES;
    end else if (reset_seen) begin
      if (reset_previous) begin
        release_edge = cycle;
        idle_not_before = cycle + CLEAR_CYCLES;
        set_idle_deadline(cycle, CLEAR_CYCLES + 40);
      end
      reset_previous = 1'b0;
      take_inputs();
    end
  end

  function automatic void set_idle_deadline(longint trigger, int allowance);
    idle_trigger = trigger;
    idle_deadline = trigger + allowance;
  endfunction

  function automatic void check_outputs();
    if ($isunknown({win_idle, gth_rsp_valid, bist_done, bist_fail})) fail("control output unknown after reset");
    if (phy_code !== model_codes()) begin
      for (int b = 0; b < PART_BITS; b++) begin
        if (phy_code[CODE_BITS*b +: CODE_BITS] !== model.codes[b]) begin
          fail($sformatf("phy_code of bit %0d is %h, model %h", b, phy_code[CODE_BITS*b +: CODE_BITS],
                         model.codes[b]));
          model.codes[b] = phy_code[CODE_BITS*b +: CODE_BITS];
        end
      end
    end

    if (reset_previous) begin
      if (gth_rsp_valid !== 1'b0) fail("gth_rsp_valid high after reset");
      if (win_idle !== 1'b0) fail("win_idle high after reset");
      if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("BIST outputs not zero after reset");
      return;
    end

    // gather responses
    if (response_due.size() > 0 && response_due[0] == cycle) begin
      if (gth_rsp_valid !== 1'b1) begin
        fail($sformatf("no gather response for bit %0d step %0d", response_bit[0], response_step[0]));
      end else if (gth_rsp_data !== response_data[0]) begin
        fail($sformatf("gather bit %0d step %0d: got %h, model %h", response_bit[0], response_step[0],
                       gth_rsp_data, response_data[0]));
      end
      if (count_lost && response_counts[0]) begin
        lost_uis += model.presented_uis(response_bit[0], response_step[0]) -
                    int'(gth_rsp_data[COUNTER_WIDTH*CNT_UIS +: COUNTER_WIDTH]);
      end
      last_response = gth_rsp_data;
      responses_checked++;
      void'(response_due.pop_front());
      void'(response_data.pop_front());
      void'(response_counts.pop_front());
      void'(response_bit.pop_front());
      void'(response_step.pop_front());
    end else if (gth_rsp_valid !== 1'b0) begin
      fail("gather response without a served request");
    end

    // win_idle
    if (win_idle === 1'b1) begin
      if (cycle < idle_not_before) fail("win_idle high before the banks can have been cleared");
      if (open_history[1]) fail("win_idle high two cycles into a window");
      if (bist_level && cycle > bist_started + 1) fail("win_idle high while BIST runs");
      if (cycle >= idle_trigger + 3) idle_deadline = 0;
    end else if (idle_deadline != 0 && cycle > idle_deadline) begin
      fail("win_idle did not rise in time");
      idle_deadline = 0;
    end

    // BIST
    if (bist_level) begin
      if (bist_done === 1'b1 && !bist_done_seen) begin
        bist_done_seen = 1'b1;
        bist_done_edge = cycle;
        if (cycle < bist_started + MARCH_CYCLES + CLEAR_CYCLES) begin
          fail($sformatf("bist_done after %0d cycles", cycle - bist_started));
        end
      end else if (bist_done_seen && bist_done !== 1'b1) begin
        fail("bist_done fell before bist_run");
      end else if (!bist_done_seen && !bist_late && cycle > bist_started + MARCH_CYCLES + CLEAR_CYCLES + BIST_SLACK) begin
        fail("bist_done late");
        bist_late = 1'b1;
      end
    end else if (cycle > bist_dropped + 4 && bist_done !== 1'b0) begin
      fail("bist_done high without BIST");
    end
    check_bist_fail();
  endfunction

  // bist_fail carries bank n in cycle n of bist_done and is low at every other edge.
  function automatic void check_bist_fail();
    longint flag_cycle;
    logic expected;
    flag_cycle = bist_done_seen ? cycle - bist_done_edge : -1;
    expected = bist_fail_pin(bist_expected, flag_cycle);
    if (flag_cycle >= 0 && flag_cycle < FLAG_CYCLES) begin
      bist_flags[flag_cycle] = bist_fail;
      if (bist_fail !== expected) begin
        fail($sformatf("bist_fail is %b for u_bank_%0d, expected %b", bist_fail, flag_cycle, expected));
      end
      if (flag_cycle == FLAG_CYCLES - 1) runs_flagged.push_back(bist_flags);
    end else if (bist_fail !== 1'b0 && !bist_pin_reported) begin
      fail("bist_fail high outside the first five cycles of bist_done");
      bist_pin_reported = 1'b1;
    end
  endfunction

  function automatic part_flags_t planted_flags();
    part_flags_t flags;
    for (int n = 0; n < NIBBLES_PER_PART; n++) flags[n] = fakeram_fault_pkg::hits($sformatf("dut.u_bank_%0d.u_ram", n));
    return flags;
  endfunction

  function automatic void take_inputs();
    // updates reach phy_code one edge after they are sampled
    if (update_pending) model.update(pending_all, pending_bit, pending_op, pending_value);
    update_pending = upd_valid;
    pending_all = upd_all;
    pending_bit = upd_bit;
    pending_op = upd_op;
    pending_value = upd_value;

    // gather requests
    if (verbose && gth_req_valid) begin
      $display("cycle %0d: request bit %0d step %0d codes %b win_idle %b previous %b", cycle, gth_req_bit, gth_req_step,
               gth_req_codes, win_idle, request_previous);
    end
    if (verbose && (win_open != open_history[0])) $display("cycle %0d: win_open %b step %0d", cycle, win_open, win_step);
    if (gth_req_valid) begin
      if (win_idle === 1'b1 && !request_previous) begin
        response_due.push_back(cycle + GATHER_LATENCY);
        response_bit.push_back(gth_req_bit);
        response_step.push_back(gth_req_step);
        response_counts.push_back(!gth_req_codes && gth_req_bit < PART_BITS);
        if (gth_req_bit >= PART_BITS) response_data.push_back('0);
        else if (gth_req_codes) response_data.push_back(model.code_word(gth_req_bit));
        else response_data.push_back(model.counter_word(gth_req_bit, gth_req_step));
      end
    end
    request_previous = gth_req_valid;

    // windows and words
    open_history = {open_history[1:0], win_open};
    if (win_open && !window_live) begin
      if (win_idle !== 1'b1) fail("bench opened a window while win_idle was low");
      model.open_window(win_step);
      window_live = 1'b1;
      window_opened = cycle;
      window_step_held = win_step;
      window_banks_held = test_mode;
      idle_deadline = 0;
    end
    if (win_open && win_step !== window_step_held) fail("bench changed win_step in a window");
    model.present(widen(phy_dec), widen(phy_err), NIBBLES'(phy_valid), win_open);
    if (!win_open && window_live) begin
      model.close_window(!window_banks_held);
      window_live = 1'b0;
      window_last = cycle - 1;
      windows_closed++;
      set_idle_deadline(window_last, IDLE_AFTER_WINDOW);
    end

    // BIST
    if (bist_run && !bist_level) begin
      bist_level = 1'b1;
      bist_started = cycle;
      bist_done_seen = 1'b0;
      bist_late = 1'b0;
      bist_pin_reported = 1'b0;
      bist_expected = planted_flags();
      runs_expected.push_back(bist_expected);
      bist_flags = '0;
      idle_deadline = 0;
      model.clear_banks();
    end else if (!bist_run && bist_level) begin
      bist_level = 1'b0;
      bist_dropped = cycle;
      set_idle_deadline(cycle - 1, bist_done_seen ? 3 : CLEAR_CYCLES + IDLE_AFTER_WINDOW);
    end
  endfunction

  // OUTPUTS CHANGE ON THE RISING EDGE ONLY
  logic [CODE_BITS*PART_BITS+GATHER_WIDTH+3:0] output_snapshot;

  function automatic logic [CODE_BITS*PART_BITS+GATHER_WIDTH+3:0] outputs_now();
    return {phy_code, gth_rsp_data, gth_rsp_valid, win_idle, bist_done, bist_fail};
  endfunction

  always @(posedge core_clk) begin
    #(period_ns / 10.0);
    output_snapshot = outputs_now();
  end

  always @(negedge core_clk) begin
    #(period_ns / 10.0);
    if (reset_seen && cycle > 2 && outputs_now() !== output_snapshot) begin
      fail("an output changed away from the rising clock edge");
    end
  end

  // DRIVER TASKS
  // Tasks start and end at a falling edge. What they drive there is sampled
  // at edge cycle + 1, and win_idle read there is its value at that edge.
  longint window_allowed = 0;
  longint request_allowed = 0;
  longint codes_allowed = 0;

  task automatic tick(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_idle(int limit = 4000);
    int waited;
    waited = 0;
    while (win_idle !== 1'b1) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail("timed out waiting for win_idle");
        return;
      end
    end
  endtask

  task automatic open_window(int step);
    while (cycle < window_allowed) tick();
    wait_idle();
    win_open = 1'b1;
    win_step = STEP_WIDTH'(step);
  endtask

  task automatic close_window();
    win_open = 1'b0;
    win_step = STEP_WIDTH'(random32());
    window_allowed = cycle + 3;
    request_allowed = cycle + 3;
  endtask

  task automatic run_window(int step, int length);
    open_window(step);
    tick(length);
    close_window();
  endtask

  task automatic request(int local_bit, int step, bit codes);
    gth_req_valid = 1'b1;
    gth_req_bit = 5'(local_bit);
    gth_req_step = STEP_WIDTH'(step);
    gth_req_codes = codes;
    tick();
    gth_req_valid = 1'b0;
    gth_req_bit = 5'(random32());
    gth_req_step = STEP_WIDTH'(random32());
    gth_req_codes = random32() % 2;
  endtask

  task automatic gather(int local_bit, int step, bit codes = 1'b0);
    while (cycle < request_allowed || (codes && cycle < codes_allowed)) tick();
    wait_idle();
    request(local_bit, step, codes);
    request_allowed = cycle + 1;
    if (window_allowed < cycle + GATHER_LATENCY + 2) window_allowed = cycle + GATHER_LATENCY + 2;
  endtask

  task automatic gather_all(int step);
    for (int b = 0; b < PART_BITS; b++) gather(b, step);
  endtask

  task automatic drain_responses();
    int waited;
    waited = 0;
    while (response_due.size() > 0 && waited < 20) begin
      tick();
      waited++;
    end
  endtask

  task automatic update(bit all, int local_bit, logic [2*CODES-1:0] ops, code_set_t values);
    upd_valid = 1'b1;
    upd_all = all;
    upd_bit = 5'(local_bit);
    upd_op = ops;
    upd_value = values;
    tick();
    upd_valid = 1'b0;
    upd_all = random32() % 2;
    upd_bit = 5'(random32());
    upd_op = 12'(random32());
    upd_value = {random32(), random32()};
    codes_allowed = cycle + 3;
  endtask

  function automatic code_set_t random_codes();
    return {random32(), random32()};
  endfunction

  task automatic reset_partition(int length);
    core_rst_n = 1'b0;
    win_open = 1'b0;
    bist_run = 1'b0;
    tick(length);
    core_rst_n = 1'b1;
    window_allowed = cycle + 3;
  endtask

  // A finished run holds bist_run until the five flags are out, as the top
  // does: the fall is sampled hold + 1 edges after bist_done rises.
  task automatic run_bist(int abort_after = 0, int hold = -1);
    wait_idle();
    bist_run = 1'b1;
    if (abort_after > 0) begin
      tick(abort_after);
    end else begin
      for (int waited = 0; bist_done !== 1'b1 && waited < MARCH_CYCLES + CLEAR_CYCLES + 3 * BIST_SLACK; waited++) tick();
      tick(hold >= 0 ? hold : random_range(FLAG_CYCLES - 1, 20));
    end
    bist_run = 1'b0;
    tick(3);
    wait_idle(CLEAR_CYCLES + 100);
  endtask

  // PATTERN WORDS
  // Sign patterns that push counters 0 to 5 all one way.
  typedef enum int {SIGN_UP, SIGN_DOWN, SIGN_OFFSET_UP} sign_t;

  function automatic void sign_word(sign_t sign, output logic [7:0] dec, output logic [7:0] err);
    case (sign)
      SIGN_UP: begin dec = 8'hFF; err = 8'hFF; end
      SIGN_DOWN: begin dec = 8'hFF; err = 8'h00; end
      default: begin dec = 8'h00; err = 8'hFF; end
    endcase
  endfunction

  task automatic drive_signs(sign_t sign);
    for (int b = 0; b < PART_BITS; b++) begin
      sign_word(sign, phy_dec[8*b +: 8], phy_err[8*b +: 8]);
    end
    phy_valid = '1;
  endtask

  task automatic signed_window(int step, int length, sign_t sign);
    phy_mode = PHY_HELD;
    drive_signs(sign);
    open_window(step);
    drive_signs(sign);
    tick(length);
    close_window();
  endtask

  // RUNS
  task automatic start(int reset_length = 8);
    phy_mode = PHY_QUIET;
    reset_partition(reset_length);
    tick(2);
    wait_idle(CLEAR_CYCLES + 100);
  endtask

  task automatic test_workload();
    int steps [$];
    start();
    phy_mode = PHY_BURST;
    count_lost = 1'b1;
    for (int round = 0; round < 5; round++) begin
      steps.delete();
      while (steps.size() < 6) begin
        int step;
        bit used;
        step = random_range(0, STEPS - 1);
        used = 1'b0;
        foreach (steps[j]) used |= (steps[j] == step);
        if (!used) steps.push_back(step);
      end
      fork
        begin
          foreach (steps[i]) run_window(steps[i], (round == 4 && i == 0) ? 2000 : random_range(16, 400));
        end
        begin
          for (int k = 0; k < 40; k++) begin
            tick(random_range(5, 30));
            update(random32() % 4 == 0, random_range(0, PART_BITS - 1), 12'(random32()), random_codes());
          end
        end
      join
      foreach (steps[i]) gather_all(steps[i]);
    end
    drain_responses();
    $display("FIGURE lost_uis %0d", lost_uis);
    if (lost_uis != 0) fail($sformatf("%0d UIs lost in the workload", lost_uis));
  endtask

  // A read of 16 UIs, a gap, then another read. Tap products must not reach back over the gap.
  task automatic test_gaps();
    start();
    phy_mode = PHY_HELD;
    for (int trial = 0; trial < 6; trial++) begin
      int step;
      step = trial;
      phy_valid = '0;
      phy_dec = random_word();
      phy_err = random_word();
      open_window(step);
      for (int phase = 0; phase < 4; phase++) begin
        for (int w = 0; w < 2; w++) begin
          phy_dec = random_word();
          phy_err = random_word();
          phy_valid = '1;
          tick();
        end
        for (int w = 0; w < 10; w++) begin
          phy_dec = random_word();
          phy_err = random_word();
          phy_valid = '0;
          tick();
        end
      end
      close_window();
      gather_all(step);
    end

    // per-nibble gaps of every density, windows that start on, after and before valid words
    for (int trial = 0; trial < 10; trial++) begin
      int step;
      step = 8 + trial;
      gap_percent = 10 * trial;
      phy_mode = PHY_GAPS;
      run_window(step, random_range(20, 200));
      phy_mode = (trial % 2 == 0) ? PHY_BURST : PHY_QUIET;
      tick(random_range(1, 3));
      gather_all(step);
    end

    // single idle cycles between words
    phy_mode = PHY_HELD;
    open_window(20);
    for (int w = 0; w < 64; w++) begin
      phy_dec = random_word();
      phy_err = random_word();
      phy_valid = (w % 2 == 0) ? '1 : 5'(random32());
      tick();
    end
    close_window();
    gather_all(20);

    // a window with no valid word restarts its step to zero
    phy_mode = PHY_BURST;
    run_window(21, 50);
    gather_all(21);
    phy_mode = PHY_QUIET;
    run_window(21, 50);
    gather_all(21);
    drain_responses();
  endtask

  task automatic test_hazards();
    int lengths [7] = '{1, 2, 5, 15, 16, 17, 40};
    int pairs [11] = '{1, 2, 3, 8, 15, 16, 17, 31, 32, 33, 100};
    start();

    // window end at each slot of a free-running or window-relative frame, gather at once
    phy_mode = PHY_BURST;
    for (int slot = 0; slot < 16; slot++) begin
      foreach (lengths[i]) begin
        int step;
        step = (slot * 7 + i) % STEPS;
        while (cycle < window_allowed) tick();
        wait_idle();
        while ((cycle + lengths[i]) % 16 != slot) tick();
        run_window(step, lengths[i]);
        tick(3);
        wait_idle();
        gather(random_range(0, PART_BITS - 1), step);
        gather(random_range(0, PART_BITS - 1), step);
      end
    end
    for (int step = 0; step < STEPS; step += 5) gather_all(step);

    // two windows on one step with opposite signs, back to back
    foreach (pairs[i]) begin
      signed_window(30, pairs[i], (i % 2 == 0) ? SIGN_UP : SIGN_DOWN);
      signed_window(30, pairs[i] + (i % 3), (i % 2 == 0) ? SIGN_DOWN : SIGN_OFFSET_UP);
      gather_all(30);
    end

    // carry through the read-add-write: 5 then 3 error-high UIs in separate flushes
    phy_mode = PHY_HELD;
    phy_valid = '1;
    phy_err = '0;
    phy_dec = random_word();
    open_window(31);
    for (int b = 0; b < PART_BITS; b++) phy_err[8*b +: 8] = 8'b0001_1111;
    tick();
    phy_err = '0;
    tick(30);
    for (int b = 0; b < PART_BITS; b++) phy_err[8*b +: 8] = 8'b0000_0111;
    tick();
    phy_err = '0;
    close_window();
    gather_all(31);
    drain_responses();
  endtask

  task automatic test_codes();
    start();
    phy_mode = PHY_BURST;

    // loads and read-back
    for (int b = 0; b < PART_BITS; b++) begin
      update(1'b0, b, 12'hFFF, random_codes());
      if (random32() % 2 == 0) tick();
    end
    for (int b = 0; b < PART_BITS; b++) gather(b, 0, 1'b1);

    // saturation at 0 and 63, stepping outward
    update(1'b1, 0, 12'hFFF, '0);
    repeat (3) update(1'b1, 0, 12'hAAA, random_codes());
    update(1'b1, 0, 12'hFFF, {CODES{6'd63}});
    repeat (3) update(1'b1, 0, 12'h555, random_codes());
    for (int b = 0; b < PART_BITS; b += 3) gather(b, 0, 1'b1);
    update(1'b0, 7, 12'hFFF, {6'd0, 6'd63, 6'd0, 6'd63, 6'd0, 6'd63});
    repeat (2) update(1'b0, 7, 12'b10_01_10_01_10_01, random_codes());
    update(1'b0, 7, 12'b01_10_01_10_01_10, random_codes());
    gather(7, 0, 1'b1);

    // bits above 19 change nothing
    for (int b = PART_BITS; b < 32; b++) update(1'b0, b, 12'(random32()), random_codes());
    gather(19, 0, 1'b1);

    // an update every cycle, with windows running
    fork
      run_window(3, 300);
      for (int k = 0; k < 300; k++) update(random32() % 8 == 0, random_range(0, 31), 12'(random32()), random_codes());
    join
    for (int b = 0; b < PART_BITS; b++) gather(b, 0, 1'b1);
    gather_all(3);
    drain_responses();
  endtask

  task automatic test_gather();
    start();
    phy_mode = PHY_BURST;
    for (int step = 0; step < 4; step++) run_window(step, random_range(30, 90));

    // one request in two cycles: the second of two adjacent requests gets nothing
    for (int k = 0; k < 10; k++) begin
      wait_idle();
      while (cycle < request_allowed) tick();
      request(random_range(0, PART_BITS - 1), random_range(0, 3), random32() % 2);
      request(random_range(0, PART_BITS - 1), random_range(0, 3), random32() % 2);
      request_allowed = cycle + 1;
      tick(random_range(0, 3));
    end

    // requests inside a window are not served
    open_window(5);
    tick(5);
    for (int k = 0; k < 8; k++) begin
      request(random_range(0, PART_BITS - 1), random_range(0, 7), random32() % 2);
      tick(random_range(1, 3));
    end
    tick(5);
    close_window();

    // local bits above 19, codes and never-written steps
    for (int b = PART_BITS; b < 32; b++) gather(b, random_range(0, STEPS - 1), random32() % 2);
    for (int step = 0; step < STEPS; step++) gather(random_range(0, PART_BITS - 1), step);
    for (int step = 0; step < 6; step++) gather_all(step);
    drain_responses();
  endtask

  task automatic test_bist();
    bit stuck;
    start();
    phy_mode = PHY_BURST;
    run_window(2, 100);
    run_window(9, 100);
    gather_all(2);

    run_bist();
    gather_all(2);
    gather_all(9);

    // a stuck bit in every bank, once no read is in flight
    drain_responses();
    stuck = random32() % 2;
    fakeram_fault_pkg::add("", random_range(0, BANK_DATA_WIDTH - 1), stuck);
    run_bist();
    fakeram_fault_pkg::clear();

    // the other stuck value in one bank
    fakeram_fault_pkg::add(fault_bank, 63, !stuck);
    run_bist();
    fakeram_fault_pkg::clear();

    // A failing run stopped early, then normal use. The clean run after it
    // must start with every flag clear.
    run_window(2, 100);
    fakeram_fault_pkg::add("u_bank_0.u_ram", 17, 1);
    fakeram_fault_pkg::add("u_bank_3.u_ram", 40, 0);
    run_bist(1000);
    fakeram_fault_pkg::clear();
    gather_all(2);
    run_window(4, 150);
    gather_all(4);
    run_bist();
    run_window(4, 60);
    gather_all(4);

    // Stuck-at-1 bits planted during down (r1, w0) are read wrong by the
    // last element, up (r0), alone, which must still flag their banks.
    fork
      run_bist();
      begin
        wait (bist_level);
        while (cycle < bist_started + LATE_FAULT) tick();
        fakeram_fault_pkg::add("u_bank_1.u_ram", 11, 1'b1);
        fakeram_fault_pkg::add("u_bank_4.u_ram", 50, 1'b1);
        bist_expected |= planted_flags();
        runs_expected[runs_expected.size() - 1] = bist_expected;
      end
    join
    fakeram_fault_pkg::clear();

    // test_mode raised between windows holds every bank through the next one
    run_window(12, 90);
    gather_all(12);
    drain_responses();
    test_mode = 1'b1;
    tick(random_range(1, 20));
    run_window(12, 150);
    tick(3);
    wait_idle();
    tick(random_range(1, 20));
    test_mode = 1'b0;
    gather_all(12);
    drain_responses();
  endtask

  // BIST runs in turn, each with the faults that bist_runs lists for it.
  task automatic test_bist_list();
    fakeram_fault_pkg::runs_t runs;
    start();
    runs = fakeram_fault_pkg::split_runs(bist_runs);
    foreach (runs[r]) begin
      fakeram_fault_pkg::clear();
      if (runs[r] != "clean" && !fakeram_fault_pkg::add_list(runs[r], 1, NIBBLES_PER_PART)) begin
        fail($sformatf("no fault list in %s", runs[r]));
      end
      run_bist(0, r == 0 ? FLAG_CYCLES - 1 : -1);
    end
    fakeram_fault_pkg::clear();
    if (runs_flagged.size() != runs.size()) fail($sformatf("%0d of %0d runs gave their flags", runs_flagged.size(), runs.size()));
  endtask

  task automatic test_reset();
    start(4);
    phy_mode = PHY_BURST;
    run_window(5, 120);
    gather_all(5);

    // Reset in mid-window with traffic on every port. The update sampled with
    // the first high core_rst_n meets the registered reset and is dropped, and
    // the one after it is the first access after the reset.
    open_window(6);
    tick(50);
    core_rst_n = 1'b0;
    win_open = 1'b0;
    upd_valid = 1'b1;
    upd_op = 12'hFFF;
    gth_req_valid = 1'b1;
    tick(4);
    core_rst_n = 1'b1;
    update(1'b0, 3, 12'hFFF, {6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6});
    gth_req_valid = 1'b1;
    update(1'b0, 4, 12'hFFF, {6'd6, 6'd5, 6'd4, 6'd3, 6'd2, 6'd1});
    gth_req_valid = 1'b0;
    tick(3);
    wait_idle(CLEAR_CYCLES + 100);
    gather(3, 0, 1'b1);
    gather(4, 0, 1'b1);
    gather_all(5);
    gather_all(6);
    run_window(6, 77);
    gather_all(6);

    // reset again in the middle of the bank clear
    run_window(7, 40);
    reset_partition(5);
    tick(100);
    reset_partition(4);
    wait_idle(CLEAR_CYCLES + 100);
    gather_all(7);

    // reset during a failing BIST, then a clean BIST
    run_window(8, 40);
    wait_idle();
    fakeram_fault_pkg::add("u_bank_1.u_ram", 9, 0);
    fakeram_fault_pkg::add("u_bank_4.u_ram", 33, 1);
    bist_run = 1'b1;
    tick(700);
    reset_partition(6);
    fakeram_fault_pkg::clear();
    wait_idle(CLEAR_CYCLES + 100);
    gather_all(8);
    run_bist();
    run_window(8, 64);
    gather_all(8);
    drain_responses();
  endtask

  // Counters at their limits from one-signed data.
  task automatic test_saturate();
    int lengths [3] = '{8200, 4096, 4095};
    start();
    phy_mode = PHY_HELD;
    foreach (lengths[i]) begin
      for (int b = 0; b < PART_BITS; b++) begin
        sign_t sign;
        sign = sign_t'((b + i) % 3);
        sign_word(sign, phy_dec[8*b +: 8], phy_err[8*b +: 8]);
      end
      phy_valid = '1;
      open_window(i);
      tick(lengths[i]);
      close_window();
      gather_all(i);
    end
    drain_responses();
  endtask

  task automatic test_random_start();
    if (start_code === '0) fail("random start: phy_code is all zero before the first clock edge");
    start(4);
    for (int step = 0; step < STEPS; step++) gather_all(step);
    for (int b = 0; b < PART_BITS; b++) gather(b, 0, 1'b1);
    phy_mode = PHY_BURST;
    for (int step = 0; step < 3; step++) run_window(step, random_range(20, 200));
    for (int step = 0; step < 3; step++) gather_all(step);
    run_bist();
    gather_all(1);
    drain_responses();
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    model = new(PART_BITS);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("fault_bank=%s", fault_bank));
    void'($value$plusargs("bist_runs=%s", bist_runs));
    rng_state = rng_state ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    $display("dfea_part_tb: test %s seed %0d period %0.3f ns UIS_PER_CYCLE %0d", test_name, seed, period_ns,
             UIS_PER_CYCLE);
    #(period_ns / 4.0);
    start_code = phy_code;
    @(negedge core_clk);
    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "hazards": test_hazards();
      "codes": test_codes();
      "gather": test_gather();
      "bist": test_bist();
      "bist_list": test_bist_list();
      "reset": test_reset();
      "saturate": test_saturate();
      "random_start": test_random_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    tick(10);
    if (response_due.size() != 0) fail("gather responses still expected at the end");
    if (idle_deadline != 0) fail("win_idle still expected at the end");
    $display("dfea_part_tb: %0d windows, %0d gather responses checked, %0d errors", windows_closed,
             responses_checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
