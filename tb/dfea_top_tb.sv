`timescale 1ns/1ps

module dfea_top_tb;

  import dfea_pkg::*;
  import dfea_model_pkg::*;

  localparam int WORD_BITS = UIS_PER_WORD * BITS;
  localparam int CODE_VECTOR = CODE_BITS * BITS;
  localparam real PCLK_NS = 10.0;
  localparam real TCK_NS = 10.0;
  localparam real PCLK_PHASE_NS = 0.31;
  localparam real TCK_PHASE_NS = 0.73;
  localparam real CORE_RESET_NS = 40.0;
  localparam real APB_RESET_NS = 40.0;
  localparam real TAP_RESET_NS = 20.0;
  localparam int FLUSH_CYCLES = 40;          // window end to command end, at most
  localparam int READY_SLACK = 200;          // bank clear to core ready, at most
  localparam int APB_TIMEOUT = 400;          // pclk cycles
  localparam int CODE_RING = 256;
  localparam int BIST_STOP_DELAY = 800;      // core cycles from run set to the status read before the stop
  localparam int DONE_MARGIN = 100;          // core cycles between the last read before done and its earliest rise
  localparam real STATUS_CAPTURE_NS = 150.0; // from the start of a BIST_STATUS read to its Capture-DR, at most
  localparam realtime WATCHDOG_NS = 400_000.0;

  // CLOCKS AND RESETS
  real period_ns = 0.952;
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  bit tck_running = 1'b0;
  logic core_rst_n = 1'b1;                   // asserted just after time 0, so that the edge is seen
  logic presetn = 1'b1;
  logic trst_n = 1'b1;

  // PORTS
  logic [WORD_BITS-1:0] phy_dec = '0;
  logic [WORD_BITS-1:0] phy_err = '0;
  logic [NIBBLES-1:0] phy_valid = '0;
  logic [CODE_VECTOR-1:0] phy_code;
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

  // BENCH STATE
  dfea_model model;
  dfea_settings settings;
  string test_name = "workload";
  string fault_bank = "u_bank_2.u_ram";
  string bist_runs = "clean";                // test mbist_list: PART.BANK.BIT.STUCK faults of each run
  bank_flags_t runs_expected [$];           // one entry for each BIST run waited for
  bist_status_t runs_status [$];            // BIST_STATUS read with done set
  int seed = 1;
  bit verbose = 1'b0;
  int errors = 0;
  longint cycle = 0;
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;
  logic [CODE_VECTOR-1:0] start_code;
  bit apb_core_busy = 1'b0;                  // a core access is in flight
  bit apb_aborted = 1'b0;
  realtime apb_access_time = 0;
  bit bist_requested = 1'b0;
  realtime run_set_time = 0;                 // end of the scan that last set run
  longint cycle_of_last_accept = 0;
  realtime window_open_time = 0;
  int read_targets [3] = '{0, 50, 99};
  logic [11:0] reset_list [6] = '{REG_WIN_LEN, REG_SETTLE, REG_DEAD_BAND, REG_SWEEP, REG_CNT_SEL, REG_CODE_SEL};

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // tck stops low whenever tck_running is cleared
  initial begin
    #(TCK_PHASE_NS);
    forever begin
      #(TCK_NS / 2.0);
      if (tck_running || tck) tck = ~tck;
    end
  end

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    if (verbose) $display("%0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // RANDOM NUMBERS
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

  function automatic logic [CODE_VECTOR-1:0] model_codes();
    logic [CODE_VECTOR-1:0] codes;
    for (int b = 0; b < BITS; b++) codes[CODE_BITS*b +: CODE_BITS] = model.codes[b];
    return codes;
  endfunction

  function automatic code_set_t code_of(logic [CODE_VECTOR-1:0] codes, int b);
    return codes[CODE_BITS*b +: CODE_BITS];
  endfunction

  // COMMANDS
  typedef enum int {ACT_WINDOW, ACT_PASS, ACT_SWEEP} activity_kind_t;

  class activity_t;
    activity_kind_t kind;
    int step;
    int length;
    int settle;
    int dead_band;
    int sweep_last;
    int sweep_code;
    int sweep_base;
    int sweep_stride;
    int sweep_next;
    bit timed;
    bit from_apb;
    bit retired;
    longint accepted;
    longint last_window_end;
  endclass

  class response_t;
    logic [1:0] status;
    activity_t activity;
  endclass

  activity_t activities [$];
  response_t responses [$];
  bit refuse_commands = 1'b0;                // BIST holds the banks
  int accepted_count = 0;
  int responses_taken = 0;
  int held_most = 0;
  longint last_response_edge = 0;
  longint response_due = 0;

  // PHY STIMULUS
  // PHY_SWEEP draws each error sign from the code that the lane has seen
  // SETTLE cycles earlier, as a slicer would after the code settles.
  typedef enum int {PHY_QUIET, PHY_BURST, PHY_GAPS, PHY_READS, PHY_SWEEP, PHY_HELD} phy_mode_t;
  phy_mode_t phy_mode = PHY_QUIET;
  int gap_percent = 30;
  int sweep_phy_code = 5;
  logic [CODE_VECTOR-1:0] code_ring [CODE_RING];
  int read_phase = 0;

  always @(negedge core_clk) begin
    case (phy_mode)
      PHY_QUIET: begin
        phy_dec = random_word();
        phy_err = random_word();
        phy_valid = '0;
      end
      PHY_BURST: begin
        phy_dec = random_word();
        phy_err = random_word();
        phy_valid = '1;
      end
      PHY_GAPS: begin
        phy_dec = random_word();
        phy_err = random_word();
        for (int n = 0; n < NIBBLES; n++) phy_valid[n] = random_range(0, 99) >= gap_percent;
      end
      PHY_READS: begin
        phy_dec = random_word();
        phy_err = random_word();
        phy_valid = (read_phase < 2) ? '1 : '0;
        read_phase = (read_phase + 1) % 12;
      end
      PHY_SWEEP: drive_sweep_words();
      default: ;
    endcase
  end

  function automatic void drive_sweep_words();
    logic [CODE_VECTOR-1:0] seen;
    int delay;
    delay = (settings.settle_cycles() > 0) ? settings.settle_cycles() : 1;
    seen = code_ring[(cycle + 1 + CODE_RING - delay) % CODE_RING];
    phy_dec = random_word();
    for (int b = 0; b < BITS; b++) begin
      logic [5:0] code;
      logic [31:0] draw;
      code = seen[CODE_BITS*b + CODE_WIDTH*sweep_phy_code +: CODE_WIDTH];
      for (int u = 0; u < UIS_PER_WORD; u++) begin
        if (u % 5 == 0) draw = random32();
        phy_err[8*b + u] = draw[6*(u % 5) +: 6] < code;
      end
    end
    phy_valid = (gap_percent > 0) ? NIBBLES'({random32(), random32()}) | NIBBLES'({random32(), random32()}) : '1;
  endfunction

  // CORE MONITOR STATE
  bit core_seen = 1'b0;                      // core_rst_n has been sampled low
  bit core_in_reset = 1'b0;
  int reset_edges = 0;
  longint core_release = 0;
  longint ready_not_before = 0;
  longint ready_deadline = 0;
  bit core_ready = 1'b0;
  logic [CODE_VECTOR-1:0] code_previous;
  longint last_code_change = 0;
  bit window_live = 1'b0;
  longint window_opened = 0;
  int window_length = 0;
  int window_step = 0;
  int windows_seen = 0;
  activity_t window_activity;
  longint last_window_open = 0;
  longint last_window_end = 0;
  bit hold_response = 1'b0;
  logic [1:0] held_status = '0;
  activity_t pass_tracked;
  longint pass_change [BITS];
  int code_latency_most = -1;
  int pass_cycles_most = -1;
  int timed_passes = 0;
  int lost_uis = 0;

  // CORE MONITOR
  // In scan mode tck clocks the core, and the scan run checks the ports itself.
  always @(posedge core_clk) begin
    cycle++;
    code_ring[cycle % CODE_RING] = phy_code;
    if (test_mode !== 1'b1) monitor_core();
  end

  function automatic void monitor_core();
    if (!core_rst_n) begin
      core_reset_edge();
    end else if (core_seen) begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        core_release = cycle;
        ready_not_before = cycle + CLEAR_CYCLES;
        ready_deadline = cycle + CLEAR_CYCLES + READY_SLACK;
        reset_edges = 0;
      end
      monitor_ready();
      monitor_codes();
      monitor_window();
      monitor_responses();
      monitor_requests();
    end
  endfunction

  function automatic void core_reset_edge();
    if (reset_edges > 0 && mc_req_ready === 1'b1) fail("mc_req_ready high during core_rst_n");
    reset_edges++;
    core_seen = 1'b1;
    core_in_reset = 1'b1;
    core_ready = 1'b0;
    model.reset();
    activities.delete();
    responses.delete();
    window_live = 1'b0;
    hold_response = 1'b0;
    pass_tracked = null;
    response_due = 0;
    code_previous = phy_code;
    last_code_change = cycle;
  endfunction

  function automatic void monitor_ready();
    if ($isunknown({mc_req_ready, mc_rsp_valid, mc_win_open})) fail("memory-controller output unknown after reset");
    if (mc_req_ready === 1'b1) begin
      if (cycle < ready_not_before) fail("mc_req_ready high before the banks can have been cleared");
      if (!core_ready) note("core ready");
      core_ready = 1'b1;
      ready_deadline = 0;
    end else if (ready_deadline != 0 && cycle > ready_deadline && !refuse_commands) begin
      fail("mc_req_ready did not rise after core_rst_n");
      ready_deadline = 0;
    end
  endfunction

  function automatic void monitor_codes();
    if (phy_code === code_previous) return;
    if ($isunknown(phy_code)) fail("phy_code unknown after reset");
    last_code_change = cycle - 1;
    if (window_live) fail("phy_code changed inside a window");
    if (pass_tracked != null) begin
      for (int b = 0; b < BITS; b++) begin
        if (code_of(phy_code, b) !== code_of(code_previous, b)) begin
          if (pass_change[b] >= 0) fail($sformatf("bit %0d changed twice in one pass", b));
          pass_change[b] = cycle - 1;
        end
      end
    end
    code_previous = phy_code;
  endfunction

  function automatic void monitor_window();
    if (mc_win_open && !window_live) open_window_event();
    model.present(phy_dec, phy_err, phy_valid, mc_win_open);
    if (!mc_win_open && window_live) close_window_event();
  endfunction

  function automatic void open_window_event();
    activity_t head;
    while (activities.size() > 0 && activities[0].kind == ACT_PASS) retire_pass(activities[0]);
    window_live = 1'b1;
    window_opened = cycle;
    last_window_open = cycle;
    window_open_time = $realtime;
    windows_seen++;
    if (activities.size() == 0) begin
      fail("mc_win_open rose with no window command");
      window_activity = null;
      window_length = 0;
      window_step = 0;
      model.open_window(0);
      return;
    end
    head = activities[0];
    window_activity = head;
    window_length = head.length;
    if (cycle < last_code_change + head.settle + 1) begin
      fail($sformatf("window opened %0d cycles after the last phy_code change, SETTLE is %0d",
                     cycle - last_code_change, head.settle));
    end
    if (head.kind == ACT_WINDOW) begin
      window_step = head.step;
    end else begin
      int value;
      window_step = head.sweep_next;
      value = sweep_value(head.sweep_base, head.sweep_stride, head.sweep_next);
      if (head.sweep_code < CODES) begin
        model.sweep_load(head.sweep_code, value);
        for (int b = 0; b < BITS; b++) begin
          if (phy_code[CODE_BITS*b + CODE_WIDTH*head.sweep_code +: CODE_WIDTH] !== CODE_WIDTH'(value)) begin
            fail($sformatf("sweep step %0d: code %0d of bit %0d is %0d, expected %0d", window_step, head.sweep_code,
                           b, phy_code[CODE_BITS*b + CODE_WIDTH*head.sweep_code +: CODE_WIDTH], value));
            break;
          end
        end
      end
    end
    note($sformatf("window opens at step %0d for %0d cycles", window_step, window_length));
    model.open_window(window_step);
  endfunction

  function automatic void close_window_event();
    int length;
    length = int'(cycle - window_opened);
    window_live = 1'b0;
    last_window_end = cycle - 1;
    model.close_window();
    if (length != window_length) fail($sformatf("window at step %0d lasted %0d cycles, expected %0d", window_step,
                                                length, window_length));
    if (window_activity == null) return;
    window_activity.last_window_end = cycle - 1;
    if (window_activity.kind == ACT_SWEEP && window_activity.sweep_next < window_activity.sweep_last) begin
      window_activity.sweep_next++;
      return;
    end
    window_activity.retired = 1'b1;
    if (activities.size() > 0 && activities[0] == window_activity) void'(activities.pop_front());
    if (responses.size() > 0 && responses[0].activity == window_activity && !hold_response) begin
      response_due = cycle - 1 + FLUSH_CYCLES + 1;
    end
  endfunction

  function automatic void retire_pass(activity_t pass);
    code_set_t prior [BITS];
    for (int b = 0; b < BITS; b++) prior[b] = model.codes[b];
    model.pass(pass.step, pass.dead_band);
    pass.retired = 1'b1;
    if (activities.size() > 0 && activities[0] == pass) void'(activities.pop_front());
    if (pass_tracked == pass) begin
      longint start;
      int latency_most;
      int last_change;
      start = pass.accepted + PASS_START;
      latency_most = -1;
      last_change = -1;
      for (int b = 0; b < BITS; b++) begin
        int k;
        k = pass_request(b);
        if (model.codes[b] === prior[b]) begin
          if (pass_change[b] >= 0) fail($sformatf("pass changed bit %0d, whose codes should hold", b));
        end else if (pass_change[b] < 0) begin
          fail($sformatf("pass left bit %0d unchanged", b));
        end else begin
          int latency;
          latency = int'(pass_change[b] - (start + k + PASS_READ));
          if (latency != CODE_LATENCY) begin
            fail($sformatf("bit %0d (request %0d) changed %0d edges after its counter read, expected %0d", b, k,
                           latency, CODE_LATENCY));
          end
          if (latency > latency_most) latency_most = latency;
          if (int'(pass_change[b] - start) > last_change) last_change = int'(pass_change[b] - start);
        end
      end
      code_latency_most = latency_most;
      pass_cycles_most = last_change;
      timed_passes++;
      note($sformatf("timed pass: code latency %0d, pass cycles %0d", latency_most, last_change));
      pass_tracked = null;
    end
    check_codes("after a pass");
  endfunction

  function automatic void check_codes(string where);
    if (phy_code === model_codes()) return;
    for (int b = 0; b < BITS; b++) begin
      if (code_of(phy_code, b) !== model.codes[b]) begin
        fail($sformatf("%s: codes of bit %0d are %h, model %h", where, b, code_of(phy_code, b), model.codes[b]));
        model.codes[b] = code_of(phy_code, b);
      end
    end
  endfunction

  function automatic void monitor_responses();
    if (hold_response && (mc_rsp_valid !== 1'b1 || mc_rsp_status !== held_status)) begin
      fail("mc_rsp_valid or mc_rsp_status changed before the response was taken");
    end
    hold_response = 1'b0;
    if (response_due != 0 && cycle > response_due && mc_rsp_valid !== 1'b1) begin
      fail("window command did not end within 40 cycles of its last window cycle");
      response_due = 0;
    end
    if (mc_rsp_valid !== 1'b1) return;
    if ($isunknown(mc_rsp_status)) fail("mc_rsp_status unknown");
    if (responses.size() == 0) begin
      fail("mc_rsp_valid with no command outstanding");
      return;
    end
    if (mc_rsp_status !== responses[0].status) begin
      fail($sformatf("response status %0d, expected %0d", mc_rsp_status, responses[0].status));
    end
    if (mc_rsp_ready) begin
      response_t done;
      done = responses.pop_front();
      responses_taken++;
      last_response_edge = cycle;
      response_due = 0;
      if (done.activity != null && !done.activity.retired) begin
        if (done.activity.kind == ACT_PASS) begin
          while (activities.size() > 0 && activities[0] != done.activity && activities[0].kind == ACT_PASS) begin
            retire_pass(activities[0]);
          end
          retire_pass(done.activity);
        end else begin
          fail("window command ended before its windows");
        end
      end
    end else begin
      hold_response = 1'b1;
      held_status = mc_rsp_status;
    end
  endfunction

  function automatic bit engine_idle();
    return activities.size() == 0 && responses.size() == 0 && core_ready && !refuse_commands && !apb_core_busy &&
           cycle > last_response_edge + 2 && !bist_requested;
  endfunction

  function automatic activity_t new_activity(logic [1:0] op, int step);
    activity_t activity;
    activity = new();
    activity.kind = (op == OP_WINDOW) ? ACT_WINDOW : (op == OP_PASS) ? ACT_PASS : ACT_SWEEP;
    activity.step = step;
    activity.length = settings.window_length();
    activity.settle = settings.settle_cycles();
    activity.dead_band = settings.dead_band_value();
    activity.sweep_last = settings.sweep_last();
    activity.sweep_code = settings.sweep_code();
    activity.sweep_base = settings.sweep_base();
    activity.sweep_stride = settings.sweep_stride();
    activity.sweep_next = 0;
    activity.retired = 1'b0;
    activity.accepted = cycle;
    activity.timed = 1'b0;
    activity.from_apb = 1'b0;
    return activity;
  endfunction

  function automatic void monitor_requests();
    int held;
    if (mc_req_valid !== 1'b1 || mc_req_ready !== 1'b1) return;
    begin
      response_t response;
      response = new();
      accepted_count++;
      cycle_of_last_accept = cycle;
      if (mc_req_op == OP_RESERVED || refuse_commands) begin
        response.status = STATUS_REFUSED;
        response.activity = null;
      end else begin
        activity_t activity;
        activity = new_activity(mc_req_op, mc_req_step);
        activity.timed = activity.kind == ACT_PASS && engine_idle();
        if (activity.timed) begin
          pass_tracked = activity;
          foreach (pass_change[b]) pass_change[b] = -1;
        end
        response.status = STATUS_DONE;
        response.activity = activity;
        activities.push_back(activity);
      end
      responses.push_back(response);
      note($sformatf("accepted op %0d step %0d", mc_req_op, mc_req_step));
    end
    held = accepted_count - responses_taken;
    if (held > held_most) held_most = held;
    if (held > 6) fail($sformatf("%0d commands accepted without a response", held));
  endfunction

  // OUTPUTS ON THE CORE CLOCK CHANGE ON ITS RISING EDGE ONLY
  logic [CODE_VECTOR+4:0] core_snapshot;
  logic core_reset_snapshot;

  function automatic logic [CODE_VECTOR+4:0] core_outputs();
    return {phy_code, mc_req_ready, mc_rsp_valid, mc_rsp_status, mc_win_open};
  endfunction

  always @(posedge core_clk) begin
    #(period_ns / 10.0);
    core_snapshot = core_outputs();
    core_reset_snapshot = core_rst_n;
  end

  always @(negedge core_clk) begin
    #(period_ns / 10.0);
    if (core_seen && core_rst_n && core_reset_snapshot && core_outputs() !== core_snapshot) begin
      fail("a core-clock output changed away from the rising edge");
    end
  end

  always @(jtag_tdo) begin
    if (trst_n === 1'b1 && tck_running && tck !== 1'b0) fail("jtag_tdo changed on a rising tck edge");
  end

  // DRIVER TASKS ON THE CORE CLOCK
  task automatic tick(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic mc_send(logic [1:0] op, int step);
    int prior;
    int waited;
    prior = accepted_count;
    mc_req_valid = 1'b1;
    mc_req_op = op;
    mc_req_step = STEP_WIDTH'(step);
    waited = 0;
    while (accepted_count == prior) begin
      tick();
      waited++;
      if (waited > 20000) begin
        fail("memory-controller request never accepted");
        break;
      end
    end
    mc_req_valid = 1'b0;
    mc_req_op = 2'(random32());
    mc_req_step = STEP_WIDTH'(random32());
  endtask

  task automatic wait_commands(int limit = 60000);
    int waited;
    waited = 0;
    while (responses.size() > 0 || activities.size() > 0 || window_live) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("commands did not end: %0d responses and %0d activities left", responses.size(),
                       activities.size()));
        return;
      end
    end
    tick(3);
  endtask

  task automatic wait_ready(int limit = 4000);
    int waited;
    waited = 0;
    while (mc_req_ready !== 1'b1) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail("core did not become ready");
        return;
      end
    end
  endtask

  // APB
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data_in, output logic [31:0] data_out,
                              output bit error);
    int waited;
    apb_aborted = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data_in;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_access_time = $realtime + PCLK_NS / 2.0;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) break;
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB transfer to %h did not end", address));
        apb_aborted = 1'b1;
        break;
      end
    end
    data_out = apb_prdata;
    error = apb_pslverr;
    if (apb_aborted) error = 1'b1;
    else if ($isunknown({apb_pslverr, (write ? 32'h0 : apb_prdata)})) fail("APB response unknown");
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'(random32());
    apb_pwdata = random32();
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output bit error);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit error);
    apb_transfer(1'b0, address, 32'h0, data, error);
  endtask

  // Settings and plain registers: the model knows the answer.
  task automatic write_setting(logic [11:0] address, logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error) fail($sformatf("write of %h gave pslverr", address));
    else settings.write(address, data);
  endtask

  task automatic check_register(logic [11:0] address);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error) fail($sformatf("read of %h gave pslverr", address));
    else if ((data & (address == REG_ID ? 32'hFFFF_FFFF : dfea_settings::mask(address))) !== settings.read(address)) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, settings.read(address)));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    apb_read(REG_STATUS, status, error);
    if (error) fail("STATUS read gave pslverr");
  endtask

  task automatic wait_not_busy(int limit = 3000);
    logic [31:0] status;
    for (int k = 0; k < limit; k++) begin
      read_status(status);
      if (status[STATUS_BIT_BUSY] === 1'b0 && status[STATUS_BIT_READY] === 1'b1) begin
        retire_apb_passes();
        return;
      end
    end
    fail("STATUS stayed busy");
  endtask

  function automatic void retire_apb_passes();
    while (activities.size() > 0 && activities[0].kind == ACT_PASS && activities[0].from_apb) retire_pass(activities[0]);
  endfunction

  // A core access that the engine should serve.
  task automatic read_counters(int b, int step, bit all_registers = 1'b1, bit count_lost = 1'b0);
    logic [31:0] data;
    bit error;
    logic [11:0] address;
    gather_t expected;
    write_setting(REG_CNT_SEL, {19'h0, 5'(step), 8'(b)});
    expected = model.counter_word(b, step);
    for (int r = all_registers ? 0 : 3; r < 4; r++) begin
      address = REG_CNT01 + 12'(4 * r);
      apb_core_busy = 1'b1;
      apb_read(address, data, error);
      apb_core_busy = 1'b0;
      if (error) fail($sformatf("counter read of bit %0d step %0d gave pslverr", b, step));
      else if (data !== counter_register(expected, address)) begin
        fail($sformatf("bit %0d step %0d register %h reads %h, model %h", b, step, address, data,
                       counter_register(expected, address)));
      end
      if (!error && count_lost && address == REG_CNT67) lost_uis += model.presented_uis(b, step) - int'(data[15:0]);
    end
  endtask

  task automatic read_codes(int b);
    logic [31:0] data;
    bit error;
    write_setting(REG_CODE_SEL, 32'(b));
    apb_core_busy = 1'b1;
    apb_read(REG_CODE_TAP, data, error);
    if (error) fail($sformatf("CODE_TAP read of bit %0d gave pslverr", b));
    else if (data !== tap_register(model.codes[b])) begin
      fail($sformatf("CODE_TAP of bit %0d reads %h, model %h", b, data, tap_register(model.codes[b])));
    end
    apb_read(REG_CODE_ROF, data, error);
    apb_core_busy = 1'b0;
    if (error) fail($sformatf("CODE_ROF read of bit %0d gave pslverr", b));
    else if (data !== rof_register(model.codes[b])) begin
      fail($sformatf("CODE_ROF of bit %0d reads %h, model %h", b, data, rof_register(model.codes[b])));
    end
  endtask

  // One bit of every nibble, at a different place in each nibble.
  task automatic read_every_nibble(int step, bit all_registers);
    for (int n = 0; n < NIBBLES; n++) read_counters(4 * n + n % 4, step, all_registers);
  endtask

  task automatic write_codes(int b, code_set_t codes);
    bit error;
    write_setting(REG_CODE_SEL, 32'(b));
    apb_core_busy = 1'b1;
    apb_write(REG_CODE_TAP, tap_register(codes), error);
    if (error) fail($sformatf("CODE_TAP write of bit %0d gave pslverr", b));
    else for (int c = 0; c < TAPS; c++) model.load_code(b, c, codes[CODE_WIDTH*c +: CODE_WIDTH]);
    apb_write(REG_CODE_ROF, rof_register(codes), error);
    apb_core_busy = 1'b0;
    if (error) fail($sformatf("CODE_ROF write of bit %0d gave pslverr", b));
    else for (int c = TAPS; c < CODES; c++) model.load_code(b, c, codes[CODE_WIDTH*c +: CODE_WIDTH]);
  endtask

  // The command can start before the write ends in the pclk domain, so it is
  // expected from the start of the transfer and withdrawn if refused.
  task automatic apb_command(logic [1:0] op, int step, bit expect_error = 1'b0);
    bit error;
    activity_t activity;
    activity = null;
    if (!expect_error && op != OP_RESERVED) begin
      activity = new_activity(op, step);
      activity.from_apb = 1'b1;
      activities.push_back(activity);
    end
    apb_core_busy = 1'b1;
    apb_write(REG_CMD, {19'h0, 5'(step), 6'h0, op}, error);
    apb_core_busy = 1'b0;
    if (error != expect_error) fail($sformatf("CMD op %0d gave pslverr %b, expected %b", op, error, expect_error));
    if (error && activity != null) begin
      foreach (activities[i]) begin
        if (activities[i] == activity) begin
          activities.delete(i);
          break;
        end
      end
    end
  endtask

  task automatic expect_core_refused(logic [11:0] address, string why);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (!error) fail($sformatf("core read of %h %s ended without pslverr", address, why));
  endtask

  // TAP
  typedef logic [63:0] dr_t;
  localparam logic [7:0] STATUS_MARKER = 8'b0110_1001;

  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_idle(int count = 1);
    bit unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_logic_reset();
    bit unused;
    tck_running = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_idle();
  endtask

  // From Run-Test/Idle back to Run-Test/Idle.
  task automatic tap_shift_ir(logic [3:0] instruction, output logic [3:0] captured);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_shift_dr(dr_t value, int length, output dr_t captured);
    bit tdo;
    captured = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured !== IR_CAPTURE) fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  // BIST_STATUS with the instruction already loaded. A marker shifted in
  // behind the status must come out right after its 51 bits, which checks
  // the register's length.
  task automatic shift_status(output bist_status_t status);
    dr_t captured;
    tap_shift_dr({{56{1'b1}}, STATUS_MARKER}, BIST_STATUS_WIDTH + 8, captured);
    status = captured[BIST_STATUS_WIDTH-1:0];
    if (captured[BIST_STATUS_WIDTH +: 8] !== STATUS_MARKER) begin
      fail($sformatf("BIST_STATUS is not %0d bits long: the marker came out as %b", BIST_STATUS_WIDTH,
                     captured[BIST_STATUS_WIDTH +: 8]));
    end
  endtask

  task automatic bist_status(output bist_status_t status);
    tap_instruction(IR_BIST_STATUS);
    shift_status(status);
  endtask

  function automatic string status_text(bist_status_t status);
    return $sformatf("active %b, done %b, fail %b, partitions %b, banks %s", status[0], status[1], status[2],
                     status[BIST_STATUS_PART +: PARTS], flag_names(status[BIST_STATUS_BANK +: BANKS], PARTS));
  endfunction

  task automatic expect_status(bist_status_t expected, string where);
    bist_status_t status;
    bist_status(status);
    if (status !== expected) fail($sformatf("BIST_STATUS %s reads %s (%b), expected %s", where, status_text(status),
                                            status, status_text(expected)));
  endtask

  task automatic bist_set_run(bit run, bit expect_run);
    dr_t captured;
    tap_instruction(IR_BIST_CTRL);
    tap_shift_dr({63'h0, run}, 1, captured);
    if (captured[0] !== expect_run) fail($sformatf("BIST_CTRL captured %b, expected %b", captured[0], expect_run));
    bist_requested = run;
    if (run) run_set_time = $realtime;
  endtask

  // Polls until done. Every read before it must show no fail bit, and the
  // read with done must give exactly the planted banks.
  task automatic bist_wait_done(bank_flags_t expected, output bist_status_t status, input int limit = 200);
    bit early_reported;
    early_reported = 1'b0;
    runs_expected.push_back(expected);
    for (int k = 0; k < limit; k++) begin
      bist_status(status);
      if (status[1] === 1'b1) begin
        runs_status.push_back(status);
        if (status !== status_word(1'b1, 1'b1, expected)) begin
          fail($sformatf("BIST_STATUS at the end of the run reads %s (%b), expected %s", status_text(status), status,
                         status_text(status_word(1'b1, 1'b1, expected))));
        end
        return;
      end
      if (status[BIST_STATUS_WIDTH-1:1] !== '0 && !early_reported) begin
        fail($sformatf("BIST_STATUS before done reads %s (%b)", status_text(status), status));
        early_reported = 1'b1;
      end
    end
    fail("BIST did not finish");
  endtask

  function automatic bank_flags_t planted_flags();
    bank_flags_t flags;
    for (int p = 0; p < PARTS; p++) begin
      for (int n = 0; n < NIBBLES_PER_PART; n++) begin
        flags[NIBBLES_PER_PART*p + n] = fakeram_fault_pkg::hits($sformatf("dut.u_part_%0d.u_bank_%0d.u_ram", p, n));
      end
    end
    return flags;
  endfunction

  // One run from run set to run cleared. Status is read in mid-run, after
  // the March has read every word once, and again just before done can
  // rise, when every partition holds its flags but has not given them.
  task automatic run_mbist();
    bank_flags_t expected;
    bist_status_t status;
    realtime late_read;
    expected = planted_flags();
    bist_set_run(1'b1, 1'b0);
    refuse_commands = 1'b1;
    tick(BIST_STOP_DELAY);
    expect_status(status_word(1'b1, 1'b0, '0), "in mid-run");
    late_read = run_set_time + (MARCH_CYCLES + CLEAR_CYCLES - DONE_MARGIN) * period_ns - STATUS_CAPTURE_NS;
    if (late_read > $realtime) #(late_read - $realtime);
    expect_status(status_word(1'b1, 1'b0, '0), "just before done can rise");
    bist_wait_done(expected, status);
    tick(BIST_STOP_DELAY);
    expect_status(status_word(1'b1, 1'b1, expected), "read again with done set");
    bist_set_run(1'b0, 1'b1);
    expect_status('0, "after run fell");
    tick(20);
    refuse_commands = 1'b0;
    model.clear_banks();
    wait_not_busy();
  endtask

  // TIMED APB READ
  // Waits for the pclk falling edge that starts a transfer whose access
  // phase is sampled at the first pclk rising edge at or after the given time.
  function automatic realtime pclk_rise_after(realtime when);
    realtime first;
    longint k;
    first = PCLK_PHASE_NS + PCLK_NS / 2.0;
    if (when <= first) return first;
    k = longint'((when - first) / PCLK_NS);
    if (first + k * PCLK_NS < when) k++;
    return first + k * PCLK_NS;
  endfunction

  task automatic apb_read_at(realtime when, logic [11:0] address, output logic [31:0] data, output bit error);
    realtime access;
    access = pclk_rise_after(when);
    if (access - 1.5 * PCLK_NS - 0.01 > $realtime) #(access - 1.5 * PCLK_NS - 0.01 - $realtime);
    apb_read(address, data, error);
  endtask

  // Starts an APB read and an MC command so that the read's access phase
  // falls in the core cycle that ends at edge accept + offset. Core falling
  // edges lie on whole periods from time 0.
  task automatic aimed_read(logic [1:0] op, int step, int offset, logic [11:0] address, output bit refused);
    realtime access;
    realtime issue;
    realtime lead;
    lead = (offset + 1.5) * period_ns;
    if (lead < 1.6 * PCLK_NS) lead = 1.6 * PCLK_NS;
    access = pclk_rise_after($realtime + lead);
    issue = $ceil((access - (offset + 0.5) * period_ns) / period_ns) * period_ns;
    fork
      begin
        logic [31:0] value;
        apb_read_at(access, address, value, refused);
      end
      begin
        #(issue - period_ns / 2.0 - $realtime);
        @(negedge core_clk);
        mc_send(op, step);
      end
    join
  endtask

  // RESETS
  task automatic core_reset(real length_ns = CORE_RESET_NS);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset(real length_ns = APB_RESET_NS);
    presetn = 1'b0;
    settings.reset();
    #(length_ns);
    presetn = 1'b1;
  endtask

  task automatic tap_reset(real length_ns = TAP_RESET_NS);
    trst_n = 1'b0;
    bist_requested = 1'b0;
    #(length_ns);
    jtag_tms = 1'b1;
    trst_n = 1'b1;
  endtask

  // First use after power-up: tck is stopped while trst_n is low, and the
  // TAP must follow TMS from the first tck edge after its release.
  task automatic power_up(real core_ns = 100.0, real apb_ns = 60.0, real tap_ns = 30.0);
    bit tdo;
    logic [3:0] captured;
    bist_status_t status;
    fork
      begin
        #(core_ns);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        #(apb_ns);
        presetn = 1'b1;
      end
      begin
        #(tap_ns);
        jtag_tms = 1'b1;
        trst_n = 1'b1;
      end
    join
    tick(2);
    wait_ready();

    // instruction load from the first tck edge
    #(3.0);
    jtag_tms = 1'b0;
    tck_running = 1'b1;
    @(posedge tck);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, IR_BIST_STATUS[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== IR_CAPTURE) fail($sformatf("first instruction load captured %b, expected 0001", captured));
    shift_status(status);
    if (status !== '0) fail($sformatf("BIST_STATUS after the first instruction load reads %b", status));
    tck_running = 1'b0;
  endtask

  // RUNS
  task automatic test_workload();
    int window_steps [6] = '{0, 1, 2, 3, 4, 5};
    write_setting(REG_DEAD_BAND, 32'h0);
    phy_mode = PHY_BURST;
    tick(20);
    foreach (window_steps[i]) mc_send(OP_WINDOW, window_steps[i]);
    wait_commands();
    mc_send(OP_PASS, 5);
    wait_commands();
    for (int b = 0; b < BITS; b++) read_counters(b, 5, b % 10 == 3, 1'b1);
    for (int b = 0; b < BITS; b += 17) read_counters(b, 0, 1'b1, 1'b1);
    for (int b = 0; b < BITS; b += 23) read_codes(b);
    if (timed_passes == 0) fail("the workload pass was not timed");
    $display("FIGURE lost_uis %0d", lost_uis);
    $display("FIGURE update_pass_cycles %0d", pass_cycles_most);
    $display("FIGURE code_latency_cycles %0d", code_latency_most);
    if (lost_uis != 0) fail($sformatf("%0d UIs lost in the workload", lost_uis));
  endtask

  task automatic test_sweep();
    // offset sweep with gaps, the PHY's error signs following the code
    write_setting(REG_SETTLE, 32'd24);
    write_setting(REG_WIN_LEN, 32'd48);
    write_setting(REG_SWEEP, {2'b0, 6'd1, 2'b0, 6'd10, 5'b0, 3'd5, 3'b0, 5'd31});
    sweep_phy_code = 5;
    gap_percent = 0;
    phy_mode = PHY_SWEEP;
    tick(30);
    mc_send(OP_SWEEP, 0);
    wait_commands();
    for (int step = 0; step < STEPS; step += 3) read_counters(random_range(0, BITS - 1), step, 1'b1);
    read_counters(0, 31, 1'b1);
    read_counters(BITS - 1, 16, 1'b1);

    // a read of 16 UIs, 10 idle cycles, another read
    phy_mode = PHY_READS;
    write_setting(REG_WIN_LEN, 32'd60);
    mc_send(OP_WINDOW, 7);
    wait_commands();
    phy_mode = PHY_GAPS;
    gap_percent = 40;
    mc_send(OP_WINDOW, 8);
    wait_commands();
    for (int b = 0; b < BITS; b += 7) begin
      read_counters(b, 7, 1'b1);
      read_counters(b, 8, 1'b0);
    end

    // loads clipped at 63, a sweep that loads nothing, and back-to-back windows
    gap_percent = 10;
    phy_mode = PHY_SWEEP;
    sweep_phy_code = 0;
    write_setting(REG_SWEEP, {2'b0, 6'd5, 2'b0, 6'd50, 5'b0, 3'd0, 3'b0, 5'd4});
    mc_send(OP_SWEEP, 0);
    wait_commands();
    write_setting(REG_SWEEP, {2'b0, 6'd1, 2'b0, 6'd0, 5'b0, 3'd6, 3'b0, 5'd2});
    mc_send(OP_SWEEP, 0);
    phy_mode = PHY_BURST;
    mc_send(OP_WINDOW, 20);
    mc_send(OP_WINDOW, 21);
    mc_send(OP_PASS, 20);
    mc_send(OP_WINDOW, 22);
    wait_commands();
    for (int b = 0; b < BITS; b += 13) begin
      read_counters(b, 2, 1'b1);
      read_counters(b, 4, 1'b0);
      read_counters(b, 21, 1'b1);
      read_counters(b, 22, 1'b0);
    end
    check_codes("after the sweeps");

    // Counters at their limits from one-signed data. Each nibble has bits
    // that saturate at +32767 and at -32768, and counters 6 and 7 stay below 65535.
    phy_mode = PHY_HELD;
    for (int b = 0; b < BITS; b++) begin
      case (b % 4)
        0: begin phy_dec[8*b +: 8] = 8'hFF; phy_err[8*b +: 8] = 8'hFF; end
        2: begin phy_dec[8*b +: 8] = 8'h00; phy_err[8*b +: 8] = 8'hFF; end
        default: begin phy_dec[8*b +: 8] = 8'hFF; phy_err[8*b +: 8] = 8'h00; end
      endcase
    end
    phy_valid = '1;
    write_setting(REG_WIN_LEN, 32'd4100);
    mc_send(OP_WINDOW, 25);
    wait_commands();
    read_every_nibble(25, 1'b1);
  endtask

  task automatic test_apb();
    logic [11:0] unmapped [8] = '{12'h01C, 12'h034, 12'h038, 12'h03C, 12'h04C, 12'h050, 12'h100, 12'hFFC};
    logic [11:0] settings_list [6] = '{REG_WIN_LEN, REG_SETTLE, REG_DEAD_BAND, REG_SWEEP, REG_CNT_SEL, REG_CODE_SEL};
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    int offset;

    // reset values, then every register written and read
    check_register(REG_ID);
    foreach (settings_list[i]) check_register(settings_list[i]);
    read_status(status);
    if (status[3:0] !== 4'b0001) fail($sformatf("STATUS after reset reads %h", status));
    for (int k = 0; k < 3; k++) begin
      foreach (settings_list[i]) write_setting(settings_list[i], random32());
      foreach (settings_list[i]) check_register(settings_list[i]);
    end
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, error);
      if (!error) fail($sformatf("read of unmapped %h without pslverr", unmapped[i]));
      apb_write(unmapped[i], random32(), error);
      if (!error) fail($sformatf("write of unmapped %h without pslverr", unmapped[i]));
    end
    foreach (settings_list[i]) check_register(settings_list[i]);
    write_setting(REG_WIN_LEN, 32'd100);
    write_setting(REG_SETTLE, 32'd40);
    write_setting(REG_DEAD_BAND, 32'd8);
    write_setting(REG_SWEEP, 32'h0200_041F);

    // codes through APB
    for (int k = 0; k < 6; k++) read_codes(random_range(0, BITS - 1));
    for (int k = 0; k < 6; k++) begin
      int b;
      b = random_range(0, BITS - 1);
      write_codes(b, {random32(), random32()});
      read_codes(b);
    end
    check_codes("after APB code writes");

    // bits above 159
    write_setting(REG_CNT_SEL, {19'h0, 5'd3, 8'd160});
    expect_core_refused(REG_CNT01, "of bit 160");
    write_setting(REG_CNT_SEL, {19'h0, 5'd0, 8'd255});
    expect_core_refused(REG_CNT67, "of bit 255");
    write_setting(REG_CODE_SEL, 32'd200);
    expect_core_refused(REG_CODE_TAP, "of bit 200");
    apb_write(REG_CODE_ROF, 32'h0, error);
    if (!error) fail("CODE_ROF write of bit 200 ended without pslverr");

    // commands through APB; a settings write just ahead takes effect
    phy_mode = PHY_BURST;
    write_setting(REG_WIN_LEN, 32'd0);
    apb_command(OP_WINDOW, 9);
    wait_not_busy();
    write_setting(REG_WIN_LEN, 32'd77);
    apb_command(OP_WINDOW, 10);
    read_status(status);
    if (status[STATUS_BIT_BUSY] !== 1'b1) fail("STATUS not busy during an APB window");
    expect_core_refused(REG_CNT23, "during an APB window");
    wait_not_busy();
    read_counters(3, 9);
    read_counters(150, 10);
    apb_command(OP_RESERVED, 0);
    wait_not_busy();
    read_status(status);
    if (status[STATUS_BIT_REFUSED] !== 1'b1) fail("STATUS does not show the refused APB command");
    apb_command(OP_PASS, 10);
    wait_not_busy();
    read_status(status);
    if (status[STATUS_BIT_REFUSED] !== 1'b0) fail("STATUS still shows a refused APB command");
    for (int k = 0; k < 4; k++) read_codes(random_range(0, BITS - 1));

    // Counter reads in the first, a middle and the last cycle of a window
    // and in the middle of a pass. The offset from acceptance to the window
    // is measured first.
    write_setting(REG_WIN_LEN, 32'd100);
    write_setting(REG_CNT_SEL, {19'h0, 5'd11, 8'd7});
    mc_send(OP_WINDOW, 11);
    wait_commands();
    mc_send(OP_WINDOW, 11);
    wait_commands();
    offset = int'(last_window_open) - int'(cycle_of_last_accept);
    foreach (read_targets[i]) begin
      int landed;
      bit refused;
      aimed_read(OP_WINDOW, 12 + i, offset + read_targets[i], REG_CNT67, refused);
      if (!refused) fail($sformatf("counter read %0d cycles into a window ended without pslverr", read_targets[i]));
      wait_commands();
      landed = int'($ceil((apb_access_time - window_open_time) / period_ns));
      note($sformatf("counter read landed in window cycle %0d", landed));
      if (landed != read_targets[i]) begin
        fail($sformatf("counter read aimed at window cycle %0d landed in cycle %0d", read_targets[i], landed));
      end
      for (int b = i; b < BITS; b += 9) read_counters(b, 12 + i, 1'b0, 1'b1);
    end
    begin
      bit refused;
      aimed_read(OP_PASS, 12, PASS_START + 80, REG_CNT01, refused);
      if (!refused) fail("counter read during a pass ended without pslverr");
    end
    wait_commands();
    for (int b = 0; b < BITS; b += 11) read_codes(b);
    if (lost_uis != 0) fail($sformatf("%0d UIs lost around refused counter reads", lost_uis));

    // An MC command that meets a counter read in flight either waits for it
    // or makes it end with pslverr. Both leave the counters intact.
    mc_send(OP_WINDOW, 16);
    wait_commands();
    write_setting(REG_CNT_SEL, {19'h0, 5'd16, 8'd50});
    for (int d = 0; d < 40; d += 3) begin
      logic [31:0] value;
      bit refused;
      gather_t expected;
      expected = model.counter_word(50, 16);
      fork
        begin
          apb_core_busy = 1'b1;
          apb_read(REG_CNT45, value, refused);
          apb_core_busy = 1'b0;
        end
        begin
          @(negedge pclk);
          @(negedge pclk);
          #(PCLK_NS / 2.0 + d * period_ns);
          @(negedge core_clk);
          mc_send(OP_WINDOW, 17);
        end
      join
      if (!refused && value !== counter_register(expected, REG_CNT45)) begin
        fail($sformatf("counter read met by a command %0d cycles in reads %h, model %h", d, value,
                       counter_register(expected, REG_CNT45)));
      end
      wait_commands();
    end
    for (int b = 0; b < BITS; b += 29) read_counters(b, 17, 1'b1, 1'b1);

    // codes at 0 and 63 stepping outward in a pass
    for (int b = 0; b < BITS; b += 4) write_codes(b, (b % 8 == 0) ? {CODES{6'd63}} : {CODES{6'd0}});
    phy_mode = PHY_HELD;
    for (int b = 0; b < BITS; b++) begin
      phy_dec[8*b +: 8] = 8'hFF;
      phy_err[8*b +: 8] = (b % 8 == 0) ? 8'hFF : 8'h00;
    end
    phy_valid = '1;
    mc_send(OP_WINDOW, 30);
    mc_send(OP_PASS, 30);
    wait_commands();
    for (int b = 0; b < BITS; b += 4) read_codes(b);
    check_codes("after the outward pass");
  endtask

  task automatic test_mbist();
    bist_status_t status;
    logic [31:0] apb_status;
    int part;

    // data in the banks, then a passing run
    phy_mode = PHY_BURST;
    write_setting(REG_WIN_LEN, 32'd64);
    mc_send(OP_WINDOW, 3);
    wait_commands();
    read_counters(45, 3);
    tap_logic_reset();
    bist_set_run(1'b1, 1'b0);
    expect_status(status_word(1'b1, 1'b0, '0), "after run was set");
    refuse_commands = 1'b1;
    read_status(apb_status);
    if (apb_status[STATUS_BIT_BIST] !== 1'b1 || apb_status[STATUS_BIT_BUSY] !== 1'b1) fail("STATUS does not show BIST");
    mc_send(OP_WINDOW, 4);
    mc_send(OP_PASS, 3);
    expect_core_refused(REG_CNT01, "during BIST");
    bist_wait_done('0, status);
    wait_commands();
    bist_set_run(1'b0, 1'b1);
    expect_status('0, "after run fell");
    tick(20);
    refuse_commands = 1'b0;
    model.clear_banks();
    wait_not_busy();
    read_counters(45, 3);
    read_counters(100, 3, 1'b0);

    // a stuck bit in one bank of one partition
    part = random_range(0, PARTS - 1);
    fakeram_fault_pkg::add($sformatf("u_part_%0d.%s", part, fault_bank), random_range(0, BANK_DATA_WIDTH - 1),
                           random32() % 2);
    bist_set_run(1'b1, 1'b0);
    refuse_commands = 1'b1;
    bist_wait_done(planted_flags(), status);
    fakeram_fault_pkg::clear();
    bist_set_run(1'b0, 1'b1);
    tick(20);
    refuse_commands = 1'b0;
    wait_not_busy();

    // a BIST request waits for a running window
    write_setting(REG_WIN_LEN, 32'd600);
    mc_send(OP_WINDOW, 6);
    tap_logic_reset();
    bist_set_run(1'b1, 1'b0);
    wait_commands();
    refuse_commands = 1'b1;
    bist_wait_done('0, status);
    bist_set_run(1'b0, 1'b1);
    tick(20);
    refuse_commands = 1'b0;
    model.clear_banks();
    wait_not_busy();
    read_counters(64, 6);

    // a BIST request during the bank clear after core_rst_n waits for it
    mc_send(OP_WINDOW, 7);
    wait_commands();
    core_reset();
    bist_set_run(1'b1, 1'b0);
    refuse_commands = 1'b1;
    bist_wait_done('0, status);
    bist_set_run(1'b0, 1'b1);
    tick(20);
    refuse_commands = 1'b0;
    wait_not_busy();
    read_counters(13, 7);
    mc_send(OP_WINDOW, 7);
    wait_commands();
    read_counters(13, 7);

    // Run set to 0 in mid-March stops BIST and clears every bank. The stop
    // is placed where the March has left all ones in the upper addresses,
    // and the banks of two partitions have failed by then.
    mc_send(OP_WINDOW, 30);
    wait_commands();
    fakeram_fault_pkg::add("u_part_2.u_bank_4.u_ram", 3, 1);
    fakeram_fault_pkg::add("u_part_5.u_bank_0.u_ram", 60, 0);
    bist_set_run(1'b1, 1'b0);
    refuse_commands = 1'b1;
    tick(BIST_STOP_DELAY);
    expect_status(status_word(1'b1, 1'b0, '0), "in mid-run");
    bist_set_run(1'b0, 1'b1);
    fakeram_fault_pkg::clear();
    tick(20);
    refuse_commands = 1'b0;
    model.clear_banks();
    wait_not_busy();
    expect_status('0, "after a stopped run");
    read_every_nibble(30, 1'b0);

    // the next run starts with every flag clear
    run_mbist();

    // Stuck-at-1 bits planted during down (r1, w0) are read wrong by the
    // last element, up (r0), alone. One bank of every partition must still
    // be flagged.
    bist_set_run(1'b1, 1'b0);
    refuse_commands = 1'b1;
    tick(LATE_FAULT);
    for (int p = 0; p < PARTS; p++) begin
      fakeram_fault_pkg::add($sformatf("u_part_%0d.u_bank_%0d.u_ram", p, (p + 2) % NIBBLES_PER_PART), 8 * p, 1'b1);
    end
    bist_wait_done(planted_flags(), status);
    fakeram_fault_pkg::clear();
    bist_set_run(1'b0, 1'b1);
    tick(20);
    refuse_commands = 1'b0;
    model.clear_banks();
    wait_not_busy();
  endtask

  // BIST runs in turn, each with the faults that bist_runs lists for it.
  task automatic test_mbist_list();
    fakeram_fault_pkg::runs_t runs;
    runs = fakeram_fault_pkg::split_runs(bist_runs);
    tap_logic_reset();
    foreach (runs[r]) begin
      fakeram_fault_pkg::clear();
      if (runs[r] != "clean" && !fakeram_fault_pkg::add_list(runs[r], PARTS, NIBBLES_PER_PART)) begin
        fail($sformatf("no fault list in %s", runs[r]));
      end
      run_mbist();
    end
    fakeram_fault_pkg::clear();
    if (runs_status.size() != runs.size()) fail($sformatf("%0d of %0d runs reached done", runs_status.size(), runs.size()));
  endtask

  task automatic test_mc();
    int steps [$];
    // reserved op, then every op with the response held back
    mc_send(OP_RESERVED, 0);
    wait_commands();
    write_setting(REG_WIN_LEN, 32'd30);
    write_setting(REG_SWEEP, {2'b0, 6'd3, 2'b0, 6'd20, 5'b0, 3'd2, 3'b0, 5'd2});
    write_setting(REG_SETTLE, 32'd5);
    phy_mode = PHY_BURST;
    tick(40);
    mc_rsp_ready = 1'b0;
    mc_req_valid = 1'b1;
    for (int k = 0; k < 12; k++) begin
      int prior;
      int waited;
      prior = accepted_count;
      mc_req_op = (k % 4 == 3) ? OP_PASS : (k == 5) ? OP_SWEEP : (k == 9) ? OP_RESERVED : OP_WINDOW;
      mc_req_step = STEP_WIDTH'(k);
      waited = 0;
      while (accepted_count == prior && waited < 400) begin
        tick();
        waited++;
      end
      if (accepted_count == prior) break;
    end
    mc_req_valid = 1'b0;
    $display("dfea_top_tb: %0d commands accepted with every response held back", accepted_count - responses_taken);
    if (accepted_count - responses_taken >= 12) fail("no back-pressure with every response held back");
    fork
      mc_send(OP_WINDOW, 31);
      for (int k = 0; k < 200; k++) begin
        tick();
        mc_rsp_ready = (random32() % 4 == 0);
      end
    join
    mc_rsp_ready = 1'b1;
    wait_commands();
    for (int b = 0; b < BITS; b += 19) begin
      read_counters(b, 0, 1'b0);
      read_counters(b, 31, 1'b1);
    end
    check_codes("after held responses");

    // queue full with ready toggling
    for (int k = 0; k < 10; k++) steps.push_back(random_range(0, STEPS - 1));
    fork
      foreach (steps[i]) mc_send((i % 5 == 4) ? OP_PASS : OP_WINDOW, steps[i]);
      for (int k = 0; k < 2000; k++) begin
        tick();
        mc_rsp_ready = random32() % 3 != 0;
      end
    join
    mc_rsp_ready = 1'b1;
    wait_commands();
    check_codes("after a full queue");

    // ready stays low through core_rst_n and the bank clear, with a request held
    mc_send(OP_WINDOW, 8);
    fork
      begin
        tick(20);
        core_reset();
      end
      begin
        tick(25);
        mc_send(OP_WINDOW, 9);
      end
    join
    if (cycle_of_last_accept < core_release + CLEAR_CYCLES) fail("command accepted before the banks were clear");
    wait_commands();
    read_counters(77, 9);
    note($sformatf("most commands held: %0d", held_most));
  endtask

  // One counter read, with core_rst_n or presetn asserted a given time after its access phase.
  task automatic read_under_reset(bit core, realtime delay);
    logic [31:0] data;
    bit error;
    gather_t prior;
    prior = model.counter_word(33, 2);
    fork
      begin
        apb_core_busy = 1'b1;
        apb_read(REG_CNT45, data, error);
        apb_core_busy = 1'b0;
      end
      begin
        @(negedge pclk);
        @(negedge pclk);
        #(PCLK_NS / 2.0 + delay);
        if (core) core_reset();
        else apb_reset();
      end
    join
    if (core && !error && data !== counter_register(prior, REG_CNT45)) begin
      fail($sformatf("counter read cut by core_rst_n returned %h without pslverr", data));
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    bit error;
    realtime read_time;

    // DEAD_BAND written just ahead of core_rst_n alone is still used afterwards
    phy_mode = PHY_BURST;
    write_setting(REG_WIN_LEN, 32'd300);
    write_setting(REG_DEAD_BAND, 32'd45);
    core_reset();
    tick(2);
    wait_ready();
    mc_send(OP_WINDOW, 1);
    mc_send(OP_PASS, 1);
    wait_commands();
    check_codes("pass after core_rst_n");

    // core_rst_n in mid-window, then an MC request and a core read in the first cycle after it
    write_setting(REG_CNT_SEL, {19'h0, 5'd1, 8'd3});
    mc_send(OP_WINDOW, 2);
    tick(200);
    fork
      core_reset();
      begin
        #(CORE_RESET_NS - 0.2);
        mc_req_valid = 1'b1;
        mc_req_op = OP_WINDOW;
        mc_req_step = 5'd2;
      end
    join
    fork
      begin
        int prior;
        prior = accepted_count;
        while (accepted_count == prior) tick();
        mc_req_valid = 1'b0;
      end
      expect_core_refused(REG_CNT01, "just after core_rst_n");
    join
    if (cycle_of_last_accept < core_release + CLEAR_CYCLES) fail("command accepted before the core was ready");
    wait_commands();
    for (int b = 0; b < BITS; b += 31) begin
      read_counters(b, 1, 1'b0);
      read_counters(b, 2, 1'b1);
    end
    for (int b = 0; b < BITS; b += 37) read_codes(b);

    // core_rst_n at each core cycle of a counter read, then normal use
    write_setting(REG_CNT_SEL, {19'h0, 5'd2, 8'd33});
    apb_core_busy = 1'b1;
    read_time = $realtime;
    apb_read(REG_CNT45, data, error);
    apb_core_busy = 1'b0;
    read_time = $realtime - read_time;
    $display("dfea_top_tb: a counter read takes %0.1f ns from its setup phase", read_time);
    for (int d = 0; d * period_ns < read_time + 2 * period_ns; d += 1 + d / 12) begin
      read_under_reset(1'b1, d * period_ns);
      wait_ready();
    end
    mc_send(OP_WINDOW, 2);
    wait_commands();
    read_counters(33, 2);
    check_codes("after core resets");

    // core_rst_n clears every bank
    mc_send(OP_WINDOW, 6);
    wait_commands();
    core_reset();
    tick(2);
    wait_ready();
    read_every_nibble(6, 1'b0);
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    bit error;
    logic [31:0] status;
    realtime read_time;

    // presetn alone while a window runs: the window keeps its settings and ends
    phy_mode = PHY_BURST;
    write_setting(REG_WIN_LEN, 32'd400);
    write_setting(REG_SETTLE, 32'd3);
    mc_send(OP_WINDOW, 4);
    while (!window_live) tick();
    tick(60);
    apb_reset();
    wait_commands();
    read_counters(90, 4);
    foreach (reset_list[i]) check_register(reset_list[i]);

    // the core now uses the reset settings again
    mc_send(OP_WINDOW, 5);
    wait_commands();

    // a write in the first pclk cycle after presetn either takes effect or is refused
    write_setting(REG_WIN_LEN, 32'd20);
    presetn = 1'b0;
    settings.reset();
    #(APB_RESET_NS);
    @(posedge pclk);
    #(1.0);
    presetn = 1'b1;
    apb_write(REG_WIN_LEN, 32'd50, error);
    if (!error) settings.write(REG_WIN_LEN, 32'd50);
    check_register(REG_WIN_LEN);
    tick(40);
    mc_send(OP_WINDOW, 6);
    wait_commands();

    // presetn at steps through a counter read; a late reply must not answer the next read
    mc_send(OP_WINDOW, 2);
    wait_commands();
    write_setting(REG_CNT_SEL, {19'h0, 5'd2, 8'd33});
    apb_core_busy = 1'b1;
    read_time = $realtime;
    apb_read(REG_CNT45, data, error);
    apb_core_busy = 1'b0;
    read_time = $realtime - read_time;
    if (error) fail("counter read before the presetn steps gave pslverr");
    for (int d = 0; d * 2.5 < read_time + PCLK_NS; d++) begin
      read_under_reset(1'b0, d * 2.5);
      tick(10);
      read_counters(34, 4, 1'b1);
      read_counters(33, 2, 1'b0);
      write_setting(REG_CNT_SEL, {19'h0, 5'd2, 8'd33});
    end
    read_status(status);
    if (status[STATUS_BIT_READY] !== 1'b1) fail("STATUS not ready after presetn");
  endtask

  task automatic test_reset_tap();
    dr_t shifted;
    bit tdo;
    logic [3:0] captured;

    phy_mode = PHY_BURST;
    write_setting(REG_WIN_LEN, 32'd50);
    mc_send(OP_WINDOW, 8);
    wait_commands();

    // trst_n alone in mid-BIST stops it and clears the banks
    tap_logic_reset();
    bist_set_run(1'b1, 1'b0);
    refuse_commands = 1'b1;
    for (int k = 0; k < 100; k++) tick();
    tck_running = 1'b0;
    tap_reset();
    tick(40);
    refuse_commands = 1'b0;
    model.clear_banks();
    wait_not_busy();
    read_counters(8, 8);

    // the TAP follows TMS from the first tck edge after trst_n
    jtag_tms = 1'b0;
    tck_running = 1'b1;
    @(posedge tck);
    tap_shift_ir(IR_BIST_CTRL, captured);
    if (captured !== IR_CAPTURE) fail($sformatf("instruction load after trst_n captured %b", captured));
    expect_status('0, "after trst_n");

    // trst_n with tck running, then commands as usual
    tap_reset();
    tap_logic_reset();
    tap_shift_dr('1, 4, shifted);
    captured = shifted[3:0];
    if (captured !== 4'b1110) fail($sformatf("BYPASS after trst_n shifted %b", captured));

    // Test-Logic-Reset reached through TMS also selects BYPASS
    tap_instruction(IR_BIST_STATUS);
    tap_logic_reset();
    tap_shift_dr('1, 4, shifted);
    captured = shifted[3:0];
    if (captured !== 4'b1110) fail($sformatf("BYPASS after Test-Logic-Reset shifted %b", captured));
    mc_send(OP_WINDOW, 8);
    mc_send(OP_PASS, 8);
    wait_commands();
    read_counters(8, 8);
  endtask

  task automatic test_reset_min();
    write_setting(REG_WIN_LEN, 32'd40);
    phy_mode = PHY_BURST;

    // each reset alone at its minimum length
    core_reset(CORE_RESET_NS);
    tick(2);
    wait_ready();
    mc_send(OP_WINDOW, 1);
    wait_commands();
    read_counters(5, 1);
    apb_reset(APB_RESET_NS);
    check_register(REG_WIN_LEN);
    write_setting(REG_WIN_LEN, 32'd40);
    tck_running = 1'b1;
    tap_reset(TAP_RESET_NS);
    tap_logic_reset();
    expect_status('0, "after trst_n");

    // all three together
    fork
      core_reset(CORE_RESET_NS);
      apb_reset(APB_RESET_NS);
      tap_reset(TAP_RESET_NS);
    join
    tick(2);
    wait_ready();
    foreach (reset_list[i]) check_register(reset_list[i]);
    mc_send(OP_WINDOW, 1);
    mc_send(OP_PASS, 1);
    wait_commands();
    read_counters(120, 1);
    tap_logic_reset();
    expect_status('0, "after all resets");
  endtask

  // SCAN MODE
  // test_mode is high from time 0 and tck is the only clock, so every port
  // is driven on its falling edge and sampled on its rising edge.
  task automatic test_scan_clock();
    logic [CODE_VECTOR-1:0] reset_codes;
    int waited;
    int length;
    for (int b = 0; b < BITS; b++) reset_codes[CODE_BITS*b +: CODE_BITS] = {CODES{CODE_RESET}};
    tck_running = 1'b1;
    repeat (8) @(negedge tck);
    if (phy_code !== reset_codes) fail("phy_code not at its reset value with core_rst_n low in scan mode");
    core_rst_n = 1'b1;
    presetn = 1'b1;
    jtag_tms = 1'b1;
    trst_n = 1'b1;

    // ready once the banks are clear and the settings have arrived
    waited = 0;
    while (mc_req_ready !== 1'b1 && waited < CLEAR_CYCLES + READY_SLACK) begin
      @(posedge tck);
      waited++;
    end
    if (mc_req_ready !== 1'b1) fail("mc_req_ready did not rise in scan mode");
    else if (waited < CLEAR_CYCLES) fail($sformatf("mc_req_ready rose %0d tck cycles after reset", waited));

    // APB on tck
    for (int k = 0; k < 2; k++) begin
      logic [11:0] address;
      address = (k == 0) ? REG_ID : REG_STATUS;
      @(negedge tck);
      apb_psel = 1'b1;
      apb_pwrite = 1'b0;
      apb_paddr = address;
      @(negedge tck);
      apb_penable = 1'b1;
      waited = 0;
      do begin
        @(posedge tck);
        waited++;
      end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
      if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
        fail($sformatf("APB read of %h in scan mode did not end cleanly", address));
      end else if (k == 0 && apb_prdata !== ID_VALUE) begin
        fail($sformatf("ID reads %h in scan mode", apb_prdata));
      end else if (k == 1 && apb_prdata[3:0] !== 4'b0001) begin
        fail($sformatf("STATUS reads %h in scan mode", apb_prdata));
      end
      @(negedge tck);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end

    // one window command, WIN_LEN at its reset value
    @(negedge tck);
    mc_req_valid = 1'b1;
    mc_req_op = OP_WINDOW;
    mc_req_step = 5'd3;
    do @(posedge tck); while (mc_req_ready !== 1'b1);
    @(negedge tck);
    mc_req_valid = 1'b0;
    waited = 0;
    while (mc_win_open !== 1'b1 && waited < 100) begin
      @(posedge tck);
      waited++;
    end
    length = 0;
    while (mc_win_open === 1'b1 && length < 1000) begin
      @(posedge tck);
      length++;
    end
    if (length != settings.window_length()) fail($sformatf("window in scan mode lasted %0d tck cycles", length));
    waited = 0;
    while (mc_rsp_valid !== 1'b1 && waited <= FLUSH_CYCLES) begin
      @(posedge tck);
      waited++;
    end
    if (mc_rsp_valid !== 1'b1 || mc_rsp_status !== STATUS_DONE) fail("no done response to a window in scan mode");
    @(negedge tck);
    tck_running = 1'b0;
  endtask

  task automatic test_random_start();
    if (start_code === '0) fail("random start: phy_code is all zero before the first clock edge");
    check_codes("after a random start");
    for (int step = 0; step < STEPS; step += 5) read_counters(random_range(0, BITS - 1), step, 1'b1);
    write_setting(REG_WIN_LEN, 32'd80);
    phy_mode = PHY_BURST;
    mc_send(OP_WINDOW, 0);
    mc_send(OP_PASS, 0);
    wait_commands();
    read_counters(21, 0);
    read_codes(21);
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    model = new(BITS);
    settings = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault_bank=%s", fault_bank));
    void'($value$plusargs("bist_runs=%s", bist_runs));
    verbose = $test$plusargs("verbose");
    rng_state = rng_state ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    $display("dfea_top_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    test_mode = (test_name == "test_mode");
    #(period_ns / 8.0);
    start_code = phy_code;
    code_previous = phy_code;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    if (!test_mode) power_up();
    case (test_name)
      "workload": test_workload();
      "sweep": test_sweep();
      "apb": test_apb();
      "mbist": test_mbist();
      "mbist_list": test_mbist_list();
      "mc": test_mc();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_tap": test_reset_tap();
      "reset_min": test_reset_min();
      "random_start": test_random_start();
      "test_mode": test_scan_clock();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_commands();
    $display("dfea_top_tb: %0d windows, %0d commands, %0d timed passes, %0d errors", windows_seen, accepted_count,
             timed_passes, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
