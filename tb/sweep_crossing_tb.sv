`timescale 1ns/1ps

module sweep_crossing_tb;

  import dfea_pkg::*;

  localparam realtime CORE_NS = 0.909;
  localparam realtime PCLK_NS = 10.0;
  localparam realtime PCLK_PHASE_NS = 0.37;
  localparam realtime WATCHDOG_NS = 800_000.0;
  localparam int WORD_BITS = UIS_PER_WORD * BITS;
  localparam int SHOWN_ERRORS = 20;
  localparam int APB_TIMEOUT = 400;          // pclk cycles
  localparam int ANSWER_TIMEOUT = 20_000;    // core cycles
  localparam int WIN_LEN = 2;
  localparam int SETTLE = 4;
  localparam int RESET_WIN_LEN = 256;
  localparam int MAX_WINDOWS = 32;
  localparam int QUIET_PCLKS = 12;           // a settings transfer takes about six

  // OFFSETS
  // A sweep is accepted FIRST_OFFSET to LAST_OFFSET core cycles after the
  // edge that completes the SWEEP write. The range starts before the write's
  // setup phase and ends after its transfer to the core.
  localparam int FIRST_OFFSET = -30;
  localparam int LAST_OFFSET = 70;
  localparam int OFFSETS = LAST_OFFSET - FIRST_OFFSET + 1;
  localparam int PASSES = 3;
  localparam int PHASES = 4;                 // quarters of the core period
  localparam int CMD_GAPS = 4;               // idle pclk cycles between the SWEEP and CMD writes

  // A sweep is accepted RESET_FIRST to RESET_LAST core cycles after presetn
  // falls, until the reset settings have reached the core. The steps are
  // fine up to RESET_FINE_LAST, where the APB side loads the reset values
  // into its held copy.
  localparam realtime APB_RESET_NS = 45.0;
  localparam int RESET_FIRST = -12;
  localparam int RESET_FINE_LAST = 24;
  localparam int RESET_FINE_STEP = 3;
  localparam int RESET_LAST = 124;
  localparam int RESET_STEP = 20;
  localparam realtime RESET_PHASE_STEP_NS = 3.1;

  // APB REGISTERS
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_WIN_LEN = 12'h008;
  localparam logic [11:0] REG_SETTLE = 12'h00C;
  localparam logic [11:0] REG_SWEEP = 12'h014;
  localparam logic [11:0] REG_CMD = 12'h018;

  // SWEEP VALUES
  // The two values differ in every field, so a sweep that mixes fields of
  // both matches neither.
  typedef struct packed {
    logic [5:0] stride;
    logic [5:0] base;
    logic [2:0] code;
    logic [4:0] last;
  } sweep_t;

  localparam sweep_t SWEEP_SHORT = '{stride: 6'd3, base: 6'd10, code: 3'd5, last: 5'd1};
  localparam sweep_t SWEEP_LONG = '{stride: 6'd9, base: 6'd40, code: 3'd4, last: 5'd3};
  localparam sweep_t SWEEP_RESET = '{stride: 6'd2, base: 6'd0, code: 3'd4, last: 5'd31};
  localparam int WATCHED = 3;
  localparam int WATCHED_BIT [WATCHED] = '{0, 77, 159};

  function automatic logic [31:0] sweep_word(sweep_t value);
    return {2'b00, value.stride, 2'b00, value.base, 5'd0, value.code, 3'd0, value.last};
  endfunction

  function automatic int sweep_code_value(sweep_t value, int s);
    int code;
    code = int'(value.base) + s * int'(value.stride);
    return code > 63 ? 63 : code;
  endfunction

  // CLOCKS
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  always #(CORE_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // PORTS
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

  // ERRORS
  // Complaints are printed rather than raised one by one, so that every
  // simulator runs to the result line.
  int errors = 0;
  string first_error = "";
  longint cycle = 0;

  function automatic void complain(string what);
    errors++;
    if (errors == 1) first_error = what;
    if (errors <= SHOWN_ERRORS) $display("ERROR: cycle %0d: %s", cycle, what);
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  // MONITOR
  realtime core_edge = 0.0;                  // last rising core edge
  realtime core_period = CORE_NS;            // as the simulator rounds it
  realtime write_end = 0.0;                  // edge that completed the SWEEP write
  realtime crossing_end = 0.0;               // first capture of the core after it
  realtime accept_time = 0.0;
  int accepted = 0;
  int answered = 0;
  int refused = 0;
  int windows = 0;
  bit window_last = 1'b0;
  int window_length [MAX_WINDOWS];
  logic [CODE_BITS-1:0] window_codes [MAX_WINDOWS][WATCHED];

  // The capture flag of the core end of the crossing marks the cycle at
  // which the written value reaches the core. It is used to classify the
  // trials only, never to judge them.
  always @(posedge core_clk) begin
    cycle++;
    if (cycle > 1) core_period = $realtime - core_edge;
    core_edge = $realtime;

    if (mc_req_valid === 1'b1 && mc_req_ready === 1'b1) begin
      accepted++;
      accept_time = $realtime;
    end
    if (mc_rsp_valid === 1'b1 && mc_rsp_ready === 1'b1) begin
      answered++;
      if (mc_rsp_status !== STATUS_DONE) refused++;
    end
    if (dut.u_apb_core_link.capture === 1'b1 && $realtime > write_end && crossing_end < write_end) begin
      crossing_end = $realtime;
    end

    if (mc_win_open === 1'b1) begin
      if (!window_last) begin
        if (windows < MAX_WINDOWS) begin
          for (int w = 0; w < WATCHED; w++) window_codes[windows][w] = phy_code[CODE_BITS*WATCHED_BIT[w] +: CODE_BITS];
          window_length[windows] = 0;
        end
        windows++;
      end
      if (windows <= MAX_WINDOWS) window_length[windows - 1]++;
    end
    window_last = mc_win_open === 1'b1;
  end

  // APB
  // A transfer leaves the bus driven after its last edge. The caller
  // follows it at once with another transfer or with apb_idle, which drops
  // the select before the next rising edge.
  realtime apb_end = 0.0;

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
      if (waited > APB_TIMEOUT) begin
        complain($sformatf("bench: APB transfer to %h did not end", address));
        break;
      end
    end
    apb_end = $realtime;
    read_data = apb_prdata;
    slave_error = apb_pslverr === 1'b1;
  endtask

  task automatic apb_idle(int cycles = 1);
    repeat (cycles) begin
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit slave_error;
    apb_transfer(1'b1, address, data, unused, slave_error);
    apb_idle();
    if (slave_error) complain($sformatf("APB write of %h to %h ended with pslverr", data, address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    apb_transfer(1'b0, address, 32'h0, data, slave_error);
    apb_idle();
    if (slave_error) complain($sformatf("APB read of %h ended with pslverr", address));
  endtask

  task automatic wait_engine_idle();
    logic [31:0] status;
    for (int k = 0; k < APB_TIMEOUT; k++) begin
      apb_read(REG_STATUS, status);
      if (status[0] === 1'b1 && status[1] === 1'b0) return;
    end
    complain("bench: STATUS stayed busy");
  endtask

  // MEMORY CONTROLLER
  // The sweep is raised at the falling core edge before the target time, so
  // that the accepting edge falls within half a core cycle of it.
  task automatic mc_sweep_at(realtime target);
    realtime delay;
    int previous;
    previous = accepted;
    delay = target - CORE_NS - $realtime;
    if (delay > 0.0) #(delay);
    @(negedge core_clk);
    mc_req_valid = 1'b1;
    mc_req_op = OP_SWEEP;
    mc_req_step = '0;
    for (int waited = 0; accepted == previous; waited++) begin
      tick();
      if (waited > ANSWER_TIMEOUT) begin
        complain("bench: sweep not accepted");
        break;
      end
    end
    mc_req_valid = 1'b0;
  endtask

  task automatic wait_answers();
    for (int waited = 0; answered < accepted; waited++) begin
      tick();
      if (waited > ANSWER_TIMEOUT) begin
        complain($sformatf("%0d of %0d sweeps not answered", accepted - answered, accepted));
        answered = accepted;
        return;
      end
    end
  endtask

  // JUDGEMENT
  // A sweep must run LAST + 1 windows of WIN_LEN cycles and load min(63,
  // BASE + s * STRIDE) into code CODE of every bit before window s, all from
  // one set of settings.
  function automatic bit codes_match(sweep_t value, int count);
    for (int s = 0; s < count && s < MAX_WINDOWS; s++) begin
      for (int w = 0; w < WATCHED; w++) begin
        if (window_codes[s][w][CODE_WIDTH*value.code +: CODE_WIDTH] !== CODE_WIDTH'(sweep_code_value(value, s))) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit lengths_match(int length);
    for (int s = 0; s < windows && s < MAX_WINDOWS; s++) begin
      if (window_length[s] != length) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit sweep_matches(sweep_t value, int length);
    return windows == int'(value.last) + 1 && codes_match(value, windows) && lengths_match(length);
  endfunction

  function automatic string mixed(string where, sweep_t last_from, sweep_t fields_from);
    return $sformatf("%s: sweep took LAST %0d of SWEEP %08h with CODE %0d, BASE %0d, STRIDE %0d of SWEEP %08h", where,
                     last_from.last, sweep_word(last_from), fields_from.code, fields_from.base, fields_from.stride,
                     sweep_word(fields_from));
  endfunction

  // Returns 1 if the sweep took the later settings.
  function automatic bit judge(string where, sweep_t earlier, sweep_t later, bit later_required,
                               int later_length = WIN_LEN);
    int first_two;
    first_two = windows < 2 ? windows : 2;
    if (sweep_matches(later, later_length)) return 1'b1;
    if (sweep_matches(earlier, WIN_LEN)) begin
      if (later_required) begin
        complain($sformatf("%s: sweep ran with SWEEP %08h, written before the later %08h", where, sweep_word(earlier),
                           sweep_word(later)));
      end
      return 1'b0;
    end
    if (windows == int'(later.last) + 1 && windows > 0 && codes_match(earlier, first_two)) begin
      complain(mixed(where, later, earlier));
    end else if (windows == int'(earlier.last) + 1 && windows > 0 && codes_match(later, first_two)) begin
      complain(mixed(where, earlier, later));
    end else begin
      complain($sformatf("%s: sweep ran %0d windows (the first of %0d cycles), matching neither SWEEP %08h nor %08h",
                         where, windows, window_length[0], sweep_word(earlier), sweep_word(later)));
    end
    return 1'b0;
  endfunction

  // COVERAGE
  int offset_trials [OFFSETS];
  int crossing_phase [PHASES];
  int crossing_trials = 0;
  int before_trials = 0;
  int after_trials = 0;
  int took_earlier = 0;
  int took_later = 0;
  int cmd_trials = 0;
  int reset_trials = 0;
  int reset_took_earlier = 0;

  // TRIALS
  task automatic start_trial();
    windows = 0;
  endtask

  task automatic write_settings(sweep_t value);
    apb_write(REG_WIN_LEN, WIN_LEN);
    apb_write(REG_SETTLE, SETTLE);
    apb_write(REG_SWEEP, sweep_word(value));
    repeat (QUIET_PCLKS) @(negedge pclk);
  endtask

  task automatic mc_trial(int planned, sweep_t earlier, sweep_t later);
    realtime planned_end;
    int offset;
    int phase;
    bit crossing;
    string where;

    start_trial();
    @(negedge pclk);
    planned_end = $realtime + 3.5 * PCLK_NS;
    write_end = planned_end;
    crossing_end = 0.0;
    fork
      begin
        @(negedge pclk);
        apb_write(REG_SWEEP, sweep_word(later));
      end
      mc_sweep_at(planned_end + planned * CORE_NS);
      begin
        #(planned_end - $realtime);
        phase = int'($floor(($realtime - core_edge) / core_period * PHASES)) % PHASES;
      end
    join
    if (apb_end < planned_end - 0.01 || apb_end > planned_end + 0.01) complain("bench: SWEEP write ended off plan");
    wait_answers();
    repeat (QUIET_PCLKS) @(negedge pclk);

    offset = int'((accept_time - write_end) / core_period);
    crossing = accept_time > write_end && accept_time <= crossing_end;
    where = $sformatf("offset %0d, phase %0d of %0d", offset, phase, PHASES);
    if (offset >= FIRST_OFFSET && offset <= LAST_OFFSET) offset_trials[offset - FIRST_OFFSET]++;
    if (accept_time <= write_end) before_trials++;
    else if (crossing) begin
      crossing_trials++;
      crossing_phase[phase]++;
    end else after_trials++;

    if (judge(where, earlier, later, accept_time > write_end)) took_later++;
    else took_earlier++;
  endtask

  // The SWEEP write and a CMD sweep from the same APB master, the CMD write
  // GAP idle cycles after it. The CMD is a core access, which must see the
  // write completed before it.
  task automatic cmd_trial(int gap, sweep_t earlier, sweep_t later);
    logic [31:0] unused;
    bit slave_error;

    start_trial();
    apb_transfer(1'b1, REG_SWEEP, sweep_word(later), unused, slave_error);
    if (slave_error) complain("SWEEP write before a CMD ended with pslverr");
    if (gap > 0) apb_idle(gap);
    apb_transfer(1'b1, REG_CMD, {19'd0, 5'd0, 6'd0, OP_SWEEP}, unused, slave_error);
    apb_idle();
    if (slave_error) complain($sformatf("CMD sweep %0d cycles after the SWEEP write ended with pslverr", gap));
    repeat (2) @(negedge pclk);
    wait_engine_idle();
    repeat (QUIET_PCLKS) @(negedge pclk);
    void'(judge($sformatf("CMD %0d cycles after the write", gap), earlier, later, 1'b1));
    cmd_trials++;
  endtask

  // A sweep accepted around presetn. The reset values are no write, so
  // either the earlier settings or the reset ones are right, each as a whole.
  task automatic reset_trial(int planned, sweep_t earlier);
    realtime reset_time;

    write_settings(earlier);
    start_trial();
    @(negedge pclk);
    reset_time = 0.2 + RESET_PHASE_STEP_NS * reset_trials;
    reset_time = $realtime + 0.5 * PCLK_NS + reset_time - PCLK_NS * $floor(reset_time / PCLK_NS);
    fork
      begin
        #(reset_time - $realtime);
        presetn = 1'b0;
        #(APB_RESET_NS);
        presetn = 1'b1;
      end
      mc_sweep_at(reset_time + planned * CORE_NS);
    join
    wait_answers();
    repeat (QUIET_PCLKS) @(negedge pclk);
    if (!judge($sformatf("accepted %0d cycles after presetn fell", planned), earlier, SWEEP_RESET, 1'b0,
               RESET_WIN_LEN)) begin
      reset_took_earlier++;
    end
    reset_trials++;
  endtask

  // RESULT
  task automatic finish();
    string missing;
    missing = "";
    for (int k = 0; k < OFFSETS; k++) begin
      if (offset_trials[k] == 0) missing = {missing, $sformatf(" %0d", FIRST_OFFSET + k)};
    end
    if (missing != "") complain({"bench: no sweep accepted at offset", missing});
    for (int p = 0; p < PHASES; p++) begin
      if (crossing_phase[p] == 0) complain($sformatf("bench: no sweep accepted while the write crossed at phase %0d", p));
    end
    if (took_earlier == 0 || took_later == 0) complain("bench: the sweeps did not take both values");
    if (reset_took_earlier == 0 || reset_took_earlier == reset_trials) begin
      complain("bench: the sweeps around presetn did not take both settings");
    end

    $display("offsets %0d to %0d: %0d sweeps accepted before the write ended, %0d while it crossed, %0d after",
             FIRST_OFFSET, LAST_OFFSET, before_trials, crossing_trials, after_trials);
    $display("while it crossed, by phase: %0d %0d %0d %0d", crossing_phase[0], crossing_phase[1], crossing_phase[2],
             crossing_phase[3]);
    $display("sweeps with the earlier value %0d, with the later %0d, CMD sweeps %0d, refused %0d", took_earlier,
             took_later, cmd_trials, refused);
    $display("sweeps around presetn %0d, %0d with the earlier settings", reset_trials, reset_took_earlier);
    if (errors > SHOWN_ERRORS) $display("%0d more errors not shown", errors - SHOWN_ERRORS);
    $display("dfea_top: %0d cycles, %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("SWEEP CROSSING PASS");
      $finish;
    end else begin
      $display("SWEEP CROSSING FAIL %0d errors, first: %s", errors, first_error);
      $fatal(0);
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    complain("bench: watchdog");
    finish();
  end

  // RUN
  initial begin
    sweep_t earlier;
    sweep_t later;

    for (int k = 0; k < OFFSETS; k++) offset_trials[k] = 0;
    for (int p = 0; p < PHASES; p++) crossing_phase[p] = 0;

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
        complain("core never ready");
        break;
      end
    end

    // settings
    write_settings(SWEEP_SHORT);
    earlier = SWEEP_SHORT;
    later = SWEEP_LONG;

    // memory-controller sweeps around the SWEEP write
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        mc_trial(offset, earlier, later);
        {earlier, later} = {later, earlier};
      end
      $display("%0d: pass %0d done", cycle, pass);
    end

    // CMD sweeps right after the SWEEP write
    for (int gap = 0; gap < CMD_GAPS; gap++) begin
      repeat (2) begin
        cmd_trial(gap, earlier, later);
        {earlier, later} = {later, earlier};
      end
    end

    // memory-controller sweeps around presetn
    for (int offset = RESET_FIRST; offset <= RESET_LAST;
         offset += offset < RESET_FINE_LAST ? RESET_FINE_STEP : RESET_STEP) begin
      reset_trial(offset, earlier);
      {earlier, later} = {later, earlier};
    end
    $display("%0d: presetn trials done", cycle);

    if (refused != 0) complain($sformatf("%0d sweeps refused", refused));
    finish();
  end

endmodule
