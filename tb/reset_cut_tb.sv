`timescale 1ns/1ps

module reset_cut_tb;

  import dfea_pkg::*;

  localparam realtime CORE_NS = 0.909;
  localparam realtime PCLK_NS = 10.0;
  localparam realtime TCK_NS = 10.0;
  localparam realtime PCLK_PHASE_NS = 0.37;
  localparam realtime TCK_PHASE_NS = 0.73;
  localparam realtime WATCHDOG_NS = 2_000_000.0;
  localparam int WORD_BITS = UIS_PER_WORD * BITS;
  localparam int SHOWN_ERRORS = 20;
  localparam int APB_TIMEOUT = 400;          // pclk cycles
  localparam int READY_TIMEOUT = 4000;       // core cycles
  localparam int ANSWER_TIMEOUT = 20_000;    // core cycles
  localparam int QUIET_CYCLES = 120;         // core cycles watched for a late response

  // APB REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_WIN_LEN = 12'h008;
  localparam logic [11:0] REG_SETTLE = 12'h00C;
  localparam logic [11:0] REG_DEAD_BAND = 12'h010;
  localparam logic [11:0] REG_SWEEP = 12'h014;
  localparam logic [11:0] REG_CNT_SEL = 12'h020;
  localparam logic [11:0] REG_CNT45 = 12'h02C;
  localparam logic [11:0] REG_CNT67 = 12'h030;
  localparam logic [11:0] REG_CODE_SEL = 12'h040;
  localparam logic [11:0] REG_CODE_TAP = 12'h044;
  localparam logic [11:0] REG_CODE_ROF = 12'h048;

  // RESET VALUES
  localparam logic [31:0] RESET_WIN_LEN = 32'h0000_0100;
  localparam logic [31:0] RESET_SETTLE = 32'h0000_0010;
  localparam logic [31:0] RESET_DEAD_BAND = 32'h0000_0010;
  localparam logic [31:0] RESET_SWEEP = 32'h0200_041F;

  // HANDSHAKE TRIALS
  localparam int PHASES = 13;
  localparam realtime FIRST_PHASE_NS = 0.001;  // before the core edge
  localparam realtime LAST_PHASE_NS = 0.900;
  localparam realtime RAISE_NS = 0.005;        // after the edge before
  localparam realtime CORE_RESET_NS = 40.0;
  localparam int SHORT_WINDOW = 3;
  localparam int LONG_WINDOW = 200;
  localparam int OPEN_CYCLES = 20;             // window cycles before the reset falls

  // READ TRIALS
  // Offsets are from the pclk edge that samples the setup phase. The last
  // one is at least READ_MARGIN_NS past the end of an uncut read.
  localparam int FIRST_OFFSET = -4;
  localparam int MIN_LAST_OFFSET = 80;
  localparam int READ_MARGIN_NS = 20;
  localparam realtime READ_RESET_NS = 50.0;
  localparam logic [23:0] TAP_VALUE = 24'h0A5A5A;
  localparam logic [11:0] ROF_VALUE = 12'hA65;
  localparam int COUNT_BIT = 37;
  localparam int COUNT_STEP = 5;
  localparam int COUNT_WINDOW = 3;
  localparam int BUSY_WINDOW = 4000;         // keeps a command running through a refused read

  // APB RESET TRIALS
  localparam int APB_PHASES = 10;
  localparam realtime FIRST_APB_PHASE_NS = 0.5;
  localparam realtime LAST_APB_PHASE_NS = 9.5;
  localparam realtime APB_RESET_NS = 45.0;
  localparam logic [31:0] CUT_WIN_LEN = 32'h0000_0007;

  // BIST TRIALS
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam int STATUS_WIDTH = 51;
  localparam int BIST_PHASES = 10;
  localparam realtime FIRST_BIST_PHASE_NS = 0.5;
  localparam realtime LAST_BIST_PHASE_NS = 19.5;
  localparam int BIST_POLLS = 40;
  localparam int FAULT_PART = 2;
  localparam int FAULT_BANK = 4;

  // CLOCKS
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  always #(CORE_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    #(TCK_PHASE_NS);
    forever #(TCK_NS / 2.0) tck = ~tck;
  end

  // PORTS
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;
  logic [WORD_BITS-1:0] phy_dec = '1;
  logic [WORD_BITS-1:0] phy_err = {BITS{8'h07}};
  logic [NIBBLES-1:0] phy_valid = '1;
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
  int errors = 0;
  string first_error = "";

  function automatic void complain(string what);
    errors++;
    if (errors == 1) first_error = what;
    if (errors <= SHOWN_ERRORS) $error("%s", what);
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  // CORE MONITOR
  // From a fall of core_rst_n until mc_req_ready is high again after the
  // release, no core edge may hand over a command, take a response or count
  // a word.
  realtime core_fall = -1.0;
  realtime core_rise = -1.0;
  bit core_watch = 1'b0;
  int core_edges_checked = 0;
  int handovers = 0;
  realtime handover_time = 0.0;
  int responses = 0;
  realtime response_time = 0.0;
  logic [1:0] response_status = '0;
  int open_cycles = 0;                       // of the window now open
  int window_length = 0;                     // of the last window closed
  realtime window_open_time = 0.0;
  realtime window_close_time = 0.0;
  bit window_last = 1'b0;

  bit armed = 1'b0;                          // after power-up

  always @(negedge core_rst_n) begin
    core_fall = $realtime;
    core_watch = armed;
  end

  always @(posedge core_rst_n) core_rise = $realtime;

  always @(posedge core_clk) begin
    if (core_watch && $realtime > core_fall) begin
      if (core_rst_n === 1'b1 && core_rise > core_fall && mc_req_ready === 1'b1) begin
        core_watch = 1'b0;
      end else begin
        core_edges_checked++;
        if (mc_req_valid === 1'b1 && mc_req_ready === 1'b1) begin
          complain($sformatf("command handed over at a core edge %0.3f ns after core_rst_n fell", $realtime - core_fall));
        end
        if (mc_rsp_valid === 1'b1 && mc_rsp_ready === 1'b1) begin
          complain($sformatf("response taken at a core edge %0.3f ns after core_rst_n fell", $realtime - core_fall));
        end
        if (mc_win_open !== 1'b0) begin
          complain($sformatf("mc_win_open %b at a core edge %0.3f ns after core_rst_n fell", mc_win_open,
                             $realtime - core_fall));
        end
      end
    end

    if (mc_req_valid === 1'b1 && mc_req_ready === 1'b1) begin
      handovers++;
      handover_time = $realtime;
    end
    if (mc_rsp_valid === 1'b1 && mc_rsp_ready === 1'b1) begin
      responses++;
      response_time = $realtime;
      response_status = mc_rsp_status;
    end
    if (mc_win_open === 1'b1) begin
      if (!window_last) begin
        open_cycles = 0;
        window_open_time = $realtime;
      end
      open_cycles++;
    end else if (window_last) begin
      window_length = open_cycles;
      window_close_time = $realtime;
    end
    window_last = mc_win_open === 1'b1;
  end

  // APB MONITOR
  // From a fall of presetn until its release, no pclk edge may end a transfer.
  realtime apb_fall = -1.0;
  realtime apb_rise = -1.0;
  int apb_edges_checked = 0;
  int apb_late_ends = 0;

  always @(negedge presetn) if (armed) apb_fall = $realtime;

  always @(posedge presetn) apb_rise = $realtime;

  always @(posedge pclk) begin
    if (apb_fall >= 0.0 && $realtime > apb_fall && apb_rise < apb_fall) begin
      apb_edges_checked++;
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready !== 1'b0) begin
        apb_late_ends++;
        complain($sformatf("APB transfer to %h ended (pready %b) at a pclk edge %0.3f ns after presetn fell", apb_paddr,
                           apb_pready, $realtime - apb_fall));
      end
    end
  end

  // APB MASTER
  // A transfer leaves the bus driven after its last edge. The caller drops
  // the select with apb_idle or starts the next setup phase at once.
  realtime setup_edge = 0.0;                 // pclk edge that samples the setup phase
  realtime transfer_end = 0.0;

  task automatic apb_setup(bit write, logic [11:0] address, logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    setup_edge = $realtime + PCLK_NS / 2.0;
  endtask

  task automatic apb_access(output logic [31:0] read_data, output bit slave_error, output bit ended);
    @(negedge pclk);
    apb_penable = 1'b1;
    ended = 1'b0;
    read_data = 'x;
    slave_error = 1'b0;
    for (int waited = 0; waited <= APB_TIMEOUT; waited++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        ended = 1'b1;
        break;
      end
    end
    transfer_end = $realtime;
    if (ended) begin
      read_data = apb_prdata;
      slave_error = apb_pslverr === 1'b1;
    end
  endtask

  task automatic apb_idle(int cycles = 1);
    repeat (cycles) begin
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output bit slave_error);
    bit ended;
    apb_setup(write, address, data);
    apb_access(read_data, slave_error, ended);
    apb_idle();
    if (!ended) complain($sformatf("bench: APB transfer to %h did not end", address));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit slave_error;
    apb_transfer(1'b1, address, data, unused, slave_error);
    if (slave_error) complain($sformatf("APB write of %h to %h ended with pslverr", data, address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit slave_error;
    apb_transfer(1'b0, address, 32'h0, data, slave_error);
    if (slave_error) complain($sformatf("APB read of %h ended with pslverr", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string where);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      complain($sformatf("%s: register %h reads %h, expected %h", where, address, data & mask, expected & mask));
    end
  endtask

  // Core ready and idle as STATUS shows it, so that a core access is served.
  task automatic wait_engine_idle(string where);
    logic [31:0] status;
    for (int k = 0; k < APB_TIMEOUT; k++) begin
      apb_read(REG_STATUS, status);
      if (status[0] === 1'b1 && status[1] === 1'b0) return;
    end
    complain($sformatf("%s: STATUS stayed not ready or busy (%h)", where, status));
  endtask

  // MEMORY CONTROLLER
  task automatic wait_ready(string where);
    for (int waited = 0; mc_req_ready !== 1'b1; waited++) begin
      tick();
      if (waited > READY_TIMEOUT) begin
        complain($sformatf("%s: mc_req_ready stayed low", where));
        return;
      end
    end
  endtask

  task automatic mc_send(logic [1:0] op, int step, string where);
    int previous;
    previous = handovers;
    @(negedge core_clk);
    mc_req_valid = 1'b1;
    mc_req_op = op;
    mc_req_step = STEP_WIDTH'(step);
    for (int waited = 0; handovers == previous; waited++) begin
      tick();
      if (waited > ANSWER_TIMEOUT) begin
        complain($sformatf("%s: command not accepted", where));
        break;
      end
    end
    mc_req_valid = 1'b0;
  endtask

  task automatic wait_responses(int count, string where);
    for (int waited = 0; responses < count; waited++) begin
      tick();
      if (waited > ANSWER_TIMEOUT) begin
        complain($sformatf("%s: %0d responses missing", where, count - responses));
        return;
      end
    end
  endtask

  // A window command with the controller taking its response at once.
  task automatic run_window(int step, string where);
    int expected;
    mc_rsp_ready = 1'b1;
    expected = responses + 1;
    mc_send(OP_WINDOW, step, where);
    wait_responses(expected, where);
    if (response_status !== STATUS_DONE) complain($sformatf("%s: window ended with status %0d", where, response_status));
  endtask

  task automatic core_reset_pulse(realtime length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  // HANDSHAKE AT A CORE RESET
  // A first command is either waiting with its response held by
  // mc_rsp_ready or has its window open. RAISE_NS after edge E - 1 the
  // controller offers a second command and takes responses, and core_rst_n
  // falls PHASE before edge E. The second command is held through the reset
  // and must be served once after it.
  int handshake_trials = 0;
  int handshake_edges = 0;
  int phases_checked = 0;

  task automatic handshake_trial(bit open_window, realtime phase);
    string where;
    realtime edge_before;
    realtime previous_edge;
    realtime fall_time;
    int first_edges;
    int accepted_before;
    int responses_before;

    where = $sformatf("%s, core_rst_n %0.3f ns before a core edge", open_window ? "window open" : "response held",
                      phase);
    wait_ready({where, ", before the trial"});
    apb_write(REG_WIN_LEN, open_window ? LONG_WINDOW : SHORT_WINDOW);
    apb_write(REG_SETTLE, 32'h0);
    wait_engine_idle(where);

    if (open_window) begin
      mc_rsp_ready = 1'b1;
      mc_send(OP_WINDOW, 1, where);
      for (int waited = 0; !(mc_win_open === 1'b1 && open_cycles >= OPEN_CYCLES); waited++) begin
        tick();
        if (waited > ANSWER_TIMEOUT) begin
          complain($sformatf("%s: window did not open", where));
          break;
        end
      end
    end else begin
      mc_rsp_ready = 1'b0;
      mc_send(OP_WINDOW, 1, where);
      for (int waited = 0; mc_rsp_valid !== 1'b1; waited++) begin
        tick();
        if (waited > ANSWER_TIMEOUT) begin
          complain($sformatf("%s: response did not show", where));
          break;
        end
      end
      tick(2);
    end
    if (mc_req_ready !== 1'b1) complain($sformatf("%s: mc_req_ready low before the reset", where));

    // The half period is rounded to 1 ps, so edge E is placed by the measured period.
    @(posedge core_clk);
    previous_edge = $realtime;
    @(posedge core_clk);
    edge_before = $realtime;
    #(RAISE_NS);
    mc_req_valid = 1'b1;
    mc_req_op = OP_WINDOW;
    mc_req_step = STEP_WIDTH'(2);
    mc_rsp_ready = 1'b1;
    accepted_before = handovers;
    responses_before = responses;
    first_edges = core_edges_checked;
    fall_time = edge_before + (edge_before - previous_edge) - phase;
    #(fall_time - $realtime);
    core_reset_pulse(CORE_RESET_NS);

    // the held command after the release
    for (int waited = 0; handovers == accepted_before; waited++) begin
      tick();
      if (waited > READY_TIMEOUT) begin
        complain($sformatf("%s: held command not accepted after the release", where));
        break;
      end
    end
    mc_req_valid = 1'b0;
    if (responses != responses_before) begin
      complain($sformatf("%s: %0d responses before the held command was accepted", where, responses - responses_before));
    end
    responses_before = responses;
    wait_responses(responses_before + 1, where);
    tick(QUIET_CYCLES);
    if (responses != responses_before + 1) begin
      complain($sformatf("%s: %0d responses to the held command", where, responses - responses_before));
    end else begin
      if (response_status !== STATUS_DONE) complain($sformatf("%s: held command ended with status %0d", where,
                                                              response_status));
      if (!(window_open_time > handover_time && window_close_time >= window_open_time &&
            response_time >= window_close_time)) begin
        complain($sformatf("%s: response at %0.3f ns is not behind the held command's window", where, response_time));
      end else if (window_length != (open_window ? LONG_WINDOW : SHORT_WINDOW)) begin
        complain($sformatf("%s: held command's window was %0d cycles long", where, window_length));
      end
    end
    handshake_edges += core_edges_checked - first_edges;
    if (core_edges_checked - first_edges < int'($floor(CORE_RESET_NS / CORE_NS))) begin
      complain($sformatf("bench: %s: only %0d core edges checked", where, core_edges_checked - first_edges));
    end
    handshake_trials++;
  endtask

  task automatic handshake_trials_run();
    realtime phase;
    int first_errors;
    first_errors = errors;
    for (int variant = 0; variant < 2; variant++) begin
      for (int k = 0; k < PHASES; k++) begin
        phase = FIRST_PHASE_NS + (LAST_PHASE_NS - FIRST_PHASE_NS) * k / (PHASES - 1);
        handshake_trial(variant == 1, phase);
        if (variant == 0) phases_checked++;
      end
    end
    $display("handshake: %0d trials, %0d phases from %0.3f to %0.3f ns before a core edge, %0d core edges checked, %0d errors",
             handshake_trials, phases_checked, FIRST_PHASE_NS, LAST_PHASE_NS, handshake_edges, errors - first_errors);
  endtask

  // CORE READS CUT BY A CORE RESET
  int read_length_ns = 0;                    // of an uncut CODE_TAP read, from the setup edge

  task automatic load_codes(string where);
    wait_engine_idle(where);
    apb_write(REG_CODE_SEL, 32'h0);
    apb_write(REG_CODE_TAP, {8'h0, TAP_VALUE});
    apb_write(REG_CODE_ROF, {20'h0, ROF_VALUE});
  endtask

  task automatic load_counters(string where);
    wait_engine_idle(where);
    run_window(COUNT_STEP, where);
    wait_engine_idle(where);
  endtask

  // Counters of every bit after one window of COUNT_WINDOW words, all
  // decisions 1 and error signs 1 in UIs 0 to 2: every product is +1 three
  // times and -1 five times.
  function automatic logic [31:0] counter_model(logic [11:0] address);
    logic [15:0] product;
    product = 16'(-2 * COUNT_WINDOW);
    if (address == REG_CNT67) return {16'(3 * COUNT_WINDOW), 16'(UIS_PER_CYCLE * COUNT_WINDOW)};
    return {product, product};
  endfunction

  // One read cut at OFFSET ns from its setup edge.
  task automatic cut_read(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, int offset, bit refused_only,
                          string name, output bit slave_error, output bit ok_old);
    logic [31:0] data;
    bit ended;
    realtime fall_time;
    apb_setup(1'b0, address, 32'h0);
    fall_time = setup_edge + offset;
    fork
      begin
        #(fall_time - $realtime);
        core_reset_pulse(READ_RESET_NS);
      end
      begin
        apb_access(data, slave_error, ended);
        apb_idle();
      end
    join
    ok_old = 1'b0;
    if (!ended) begin
      complain($sformatf("%s read cut at %0d ns did not end", name, offset));
    end else if (!slave_error && refused_only) begin
      complain($sformatf("refused %s read cut at %0d ns ended OKAY with %h", name, offset, data));
    end else if (!slave_error && (data & mask) !== (expected & mask)) begin
      complain($sformatf("%s read cut at %0d ns ended OKAY with %h, not %h", name, offset, data & mask,
                         expected & mask));
    end else if (!slave_error) begin
      ok_old = 1'b1;
    end
  endtask

  task automatic cut_reads(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string name,
                           bit refused_only = 1'b0);
    int last_offset;
    int tried;
    int slave_errors;
    int ok_old_count;
    int first_errors;
    bit slave_error;
    bit ok_old;
    string where;
    first_errors = errors;
    last_offset = read_length_ns + READ_MARGIN_NS;
    if (last_offset < MIN_LAST_OFFSET) last_offset = MIN_LAST_OFFSET;
    tried = 0;
    slave_errors = 0;
    ok_old_count = 0;
    for (int offset = FIRST_OFFSET; offset <= last_offset; offset++) begin
      where = $sformatf("%s at %0d ns", name, offset);
      if (refused_only) begin
        wait_engine_idle(where);
        run_busy(where);
      end else if (address == REG_CNT45 || address == REG_CNT67) load_counters(where);
      else wait_engine_idle(where);
      cut_read(address, mask, expected, offset, refused_only, name, slave_error, ok_old);
      tried++;
      if (slave_error) slave_errors++;
      if (ok_old) ok_old_count++;
      mc_req_valid = 1'b0;
      wait_ready(where);
      if (!refused_only && !(address == REG_CNT45 || address == REG_CNT67)) load_codes(where);
    end
    $display("%s: offsets %0d to %0d ns, %0d reads cut, %0d pslverr, %0d OKAY with the old value, %0d other, %0d errors",
             name, FIRST_OFFSET, last_offset, tried, slave_errors, ok_old_count, tried - slave_errors - ok_old_count,
             errors - first_errors);
  endtask

  // A long window keeps a command running, so a core access is refused.
  task automatic run_busy(string where);
    logic [31:0] status;
    mc_rsp_ready = 1'b1;
    mc_send(OP_WINDOW, 3, where);
    for (int k = 0; k < APB_TIMEOUT; k++) begin
      apb_read(REG_STATUS, status);
      if (status[1] === 1'b1) return;
    end
    complain($sformatf("%s: STATUS never showed busy", where));
  endtask

  // REFUSED AFTER THE ROUND TRIP
  // A command accepted around a read's setup edge, before STATUS shows the
  // engine busy, makes the core refuse the access after its round trip. The
  // command is raised so that it is accepted LEAD core cycles after the
  // setup edge, and is withdrawn if core_rst_n falls first.
  localparam int FIRST_LEAD = -4;
  localparam int LAST_LEAD = 80;
  int refusal_lead = FIRST_LEAD - 1;         // first lead that gave a refusal after the round trip
  realtime command_time = 0.0;               // handover of the raced command
  bit command_taken = 1'b0;

  task automatic raced_command(int lead);
    int previous;
    command_taken = 1'b0;
    #(setup_edge + lead * CORE_NS - CORE_NS - $realtime);
    @(negedge core_clk);
    if (core_rst_n !== 1'b1) return;
    previous = handovers;
    mc_req_valid = 1'b1;
    mc_req_op = OP_WINDOW;
    mc_req_step = STEP_WIDTH'(4);
    while (handovers == previous && core_rst_n === 1'b1) @(negedge core_clk);
    mc_req_valid = 1'b0;
    command_taken = handovers != previous;
    command_time = handover_time;
  endtask

  task automatic find_refusal();
    logic [31:0] data;
    bit slave_error;
    bit ended;
    int expected;
    string leads;
    leads = "";
    for (int lead = FIRST_LEAD; lead <= LAST_LEAD; lead++) begin
      wait_engine_idle("refusal search");
      mc_rsp_ready = 1'b1;
      expected = responses + 1;
      apb_setup(1'b0, REG_CODE_TAP, 32'h0);
      fork
        raced_command(lead);
        begin
          apb_access(data, slave_error, ended);
          apb_idle();
        end
      join
      wait_responses(expected, "refusal search");
      if (ended && slave_error && transfer_end > setup_edge + PCLK_NS + 0.5) begin
        if (refusal_lead < FIRST_LEAD) refusal_lead = lead;
        leads = {leads, $sformatf(" %0d", lead)};
      end
    end
    if (refusal_lead < FIRST_LEAD) begin
      complain($sformatf("bench: no command accepted %0d to %0d cycles after a read's setup edge refused it after the round trip",
                         FIRST_LEAD, LAST_LEAD));
    end
    $display("refused after the round trip with the command accepted at cycles%s", leads);
  endtask

  task automatic cut_refused_reads(int last_offset, string name = "refused CODE_TAP");
    logic [31:0] data;
    bit slave_error;
    bit ended;
    realtime fall_time;
    int tried;
    int refused;
    int served;
    int slave_errors;
    int first_errors;
    string where;
    tried = 0;
    refused = 0;
    served = 0;
    slave_errors = 0;
    first_errors = errors;
    for (int offset = FIRST_OFFSET; offset <= last_offset; offset++) begin
      where = $sformatf("%s read at %0d ns", name, offset);
      wait_engine_idle(where);
      mc_rsp_ready = 1'b1;
      apb_setup(1'b0, REG_CODE_TAP, 32'h0);
      fall_time = setup_edge + offset;
      fork
        raced_command(refusal_lead);
        begin
          #(fall_time - $realtime);
          core_reset_pulse(READ_RESET_NS);
        end
        begin
          apb_access(data, slave_error, ended);
          apb_idle();
        end
      join
      tried++;
      if (slave_error) slave_errors++;
      if (!ended) begin
        complain($sformatf("%s did not end", where));
      end else if (command_taken && command_time < fall_time) begin
        refused++;
        if (!slave_error) complain($sformatf("%s ended OKAY with %h", where, data));
      end else begin
        served++;
        if (!slave_error && data[23:0] !== TAP_VALUE) complain($sformatf("%s, command not taken, ended OKAY with %h", where, data));
      end
      wait_ready(where);
      load_codes(where);
    end
    $display("%s: offsets %0d to %0d ns, %0d reads cut, %0d after the command was taken, %0d pslverr, %0d errors",
             name, FIRST_OFFSET, last_offset, tried, refused, slave_errors, errors - first_errors);
  endtask

  // LATE RESET AT ONE REGISTER
  // A register on a slow branch of the reset tree, or one that resolves the
  // fall close to an edge the other way, takes core_rst_n one core edge after
  // the rest. The chosen register is forced to its value at the fall and
  // released just after the first core edge, so that it takes the reset at
  // the second while the registers around it took it at the first.
  typedef enum int {
    LATE_NONE,
    LATE_ARMED,
    LATE_ACC_VALID,
    LATE_ACC_DONE
  } late_t;

  localparam realtime LATE_RELEASE_NS = 0.05;  // after the core edge

  late_t late_register = LATE_NONE;
  string late_name = "";
  logic late_value = 1'b0;
  int late_held_high = 0;                    // cuts at which the held register was 1
  bit late_traced = 1'b0;

  function automatic logic late_present();
    case (late_register)
      LATE_ARMED: return dut.u_apb_core_link.armed;
      LATE_ACC_VALID: return dut.u_apb_core_link.acc_valid;
      LATE_ACC_DONE: return dut.u_sweep_seq.acc_done;
      default: return 1'bx;
    endcase
  endfunction

  function automatic string late_path(late_t register);
    case (register)
      LATE_ARMED: return "u_apb_core_link.armed";
      LATE_ACC_VALID: return "u_apb_core_link.acc_valid";
      LATE_ACC_DONE: return "u_sweep_seq.acc_done";
      default: return "none";
    endcase
  endfunction

  task automatic late_force();
    case (late_register)
      LATE_ARMED: force dut.u_apb_core_link.armed = late_value;
      LATE_ACC_VALID: force dut.u_apb_core_link.acc_valid = late_value;
      LATE_ACC_DONE: force dut.u_sweep_seq.acc_done = late_value;
      default: ;
    endcase
  endtask

  task automatic late_release();
    case (late_register)
      LATE_ARMED: release dut.u_apb_core_link.armed;
      LATE_ACC_VALID: release dut.u_apb_core_link.acc_valid;
      LATE_ACC_DONE: release dut.u_sweep_seq.acc_done;
      default: ;
    endcase
  endtask

  task automatic late_trace(string step);
    $display("trace %s, %s at %0.3f ns: rst_n %b, state %0d, armed %b, acc_valid %b, acc_done %b, acc_refused %b, capture %b, link_ack %b, link_rsp_data %h, link_rsp_refused %b",
             late_name, step, $realtime, dut.u_apb_core_link.rst_n, dut.u_apb_core_link.state,
             dut.u_apb_core_link.armed, dut.u_apb_core_link.acc_valid, dut.u_sweep_seq.acc_done,
             dut.u_sweep_seq.acc_refused, dut.u_apb_core_link.capture, dut.u_apb_core_link.link_ack,
             dut.u_apb_core_link.link_rsp_data, dut.u_apb_core_link.link_rsp_refused);
  endtask

  // One trace for each sweep, at the first cut that holds the register high
  // with a reply in flight: acknowledged for armed, or still being served.
  task automatic late_hold();
    bit trace;
    late_value = late_present();
    late_force();
    if (late_value === 1'b1) late_held_high++;
    trace = !late_traced && late_value === 1'b1 &&
            (late_register == LATE_ARMED ? dut.u_apb_core_link.link_ack === 1'b1 : dut.u_apb_core_link.state != 0);
    late_traced |= trace;
    if (trace) late_trace("fall");

    @(posedge dut.u_clk_rst.clk_core);
    #(LATE_RELEASE_NS);
    if (trace) late_trace("edge 1");
    if (late_present() !== late_value) complain($sformatf("bench: %s: held register %b after the first core edge, not %b",
                                                          late_name, late_present(), late_value));
    if (dut.u_apb_core_link.state != 0 || dut.u_apb_core_link.link_ack !== 1'b0) begin
      complain($sformatf("bench: %s: the crossing's state did not take the reset at the first core edge", late_name));
    end
    late_release();

    @(posedge dut.u_clk_rst.clk_core);
    #(LATE_RELEASE_NS);
    if (trace) late_trace("edge 2");
    if (late_present() !== 1'b0) complain($sformatf("bench: %s: held register %b after the second core edge", late_name,
                                                    late_present()));
  endtask

  always @(negedge core_rst_n) if (armed && late_register != LATE_NONE) late_hold();

  task automatic late_cut_reads(late_t register, logic [11:0] address, logic [31:0] mask, logic [31:0] expected,
                                string name);
    late_register = register;
    late_name = name;
    late_held_high = 0;
    late_traced = 1'b0;
    cut_reads(address, mask, expected, name);
    late_register = LATE_NONE;
    $display("%s: %s held late, high at %0d cuts", name, late_path(register), late_held_high);
  endtask

  task automatic late_cut_refused_reads(late_t register, int last_offset, string name);
    late_register = register;
    late_name = name;
    late_held_high = 0;
    late_traced = 1'b0;
    cut_refused_reads(last_offset, name);
    late_register = LATE_NONE;
    $display("%s: %s held late, high at %0d cuts", name, late_path(register), late_held_high);
  endtask

  task automatic read_trials_run();
    logic [31:0] data;
    bit slave_error;
    bit ended;

    wait_ready("read trials");
    apb_write(REG_WIN_LEN, COUNT_WINDOW);
    apb_write(REG_SETTLE, 32'h0);
    load_codes("read trials");
    expect_register(REG_CODE_TAP, 32'h00FF_FFFF, {8'h0, TAP_VALUE}, "CODE_TAP read back");
    expect_register(REG_CODE_ROF, 32'h0000_0FFF, {20'h0, ROF_VALUE}, "CODE_ROF read back");

    // length of an uncut read
    apb_setup(1'b0, REG_CODE_TAP, 32'h0);
    apb_access(data, slave_error, ended);
    apb_idle();
    read_length_ns = int'($ceil(transfer_end - setup_edge));
    if (!ended || slave_error) complain("bench: uncut CODE_TAP read failed");
    $display("uncut CODE_TAP read: %0d ns from the setup edge to its end", read_length_ns);

    cut_reads(REG_CODE_TAP, 32'h00FF_FFFF, {8'h0, TAP_VALUE}, "CODE_TAP");
    cut_reads(REG_CODE_ROF, 32'h0000_0FFF, {20'h0, ROF_VALUE}, "CODE_ROF");

    apb_write(REG_CNT_SEL, {19'h0, 5'(COUNT_STEP), 8'(COUNT_BIT)});
    load_counters("counter read back");
    expect_register(REG_CNT67, '1, counter_model(REG_CNT67), "CNT67 after a window");
    expect_register(REG_CNT45, '1, counter_model(REG_CNT45), "CNT45 after a window");
    cut_reads(REG_CNT67, '1, counter_model(REG_CNT67), "CNT67");
    cut_reads(REG_CNT45, '1, counter_model(REG_CNT45), "CNT45");

    find_refusal();
    if (refusal_lead >= FIRST_LEAD) cut_refused_reads(read_length_ns + READ_MARGIN_NS < MIN_LAST_OFFSET ?
                                                      MIN_LAST_OFFSET : read_length_ns + READ_MARGIN_NS);

    // late reset at one register of the reply's load enable
    late_cut_reads(LATE_ARMED, REG_CODE_TAP, 32'h00FF_FFFF, {8'h0, TAP_VALUE}, "late CODE_TAP");
    late_cut_reads(LATE_ARMED, REG_CODE_ROF, 32'h0000_0FFF, {20'h0, ROF_VALUE}, "late CODE_ROF");
    late_cut_reads(LATE_ARMED, REG_CNT67, '1, counter_model(REG_CNT67), "late CNT67");
    late_cut_reads(LATE_ARMED, REG_CNT45, '1, counter_model(REG_CNT45), "late CNT45");
    if (refusal_lead >= FIRST_LEAD) begin
      late_cut_refused_reads(LATE_ACC_VALID, read_length_ns + READ_MARGIN_NS < MIN_LAST_OFFSET ?
                             MIN_LAST_OFFSET : read_length_ns + READ_MARGIN_NS, "late acc_valid refused");
      late_cut_refused_reads(LATE_ACC_DONE, read_length_ns + READ_MARGIN_NS < MIN_LAST_OFFSET ?
                             MIN_LAST_OFFSET : read_length_ns + READ_MARGIN_NS, "late acc_done refused");
    end

    apb_write(REG_WIN_LEN, BUSY_WINDOW);
    cut_reads(REG_CODE_TAP, '1, '0, "CODE_TAP while a command runs", 1'b1);
  endtask

  // APB TRANSFERS AT AN APB RESET
  // presetn falls between the edge that samples a WIN_LEN write's setup
  // phase and the edge of its access phase. The master holds the transfer
  // until the release and drops it with the reset.
  int apb_trials = 0;

  task automatic apb_reset_trial(realtime phase);
    string where;
    logic [31:0] data;
    bit slave_error;
    bit ended;
    int first_edges;
    int expected;
    where = $sformatf("presetn %0.3f ns after the setup edge", phase);
    wait_engine_idle(where);
    first_edges = apb_edges_checked;
    apb_setup(1'b1, REG_WIN_LEN, CUT_WIN_LEN);
    fork
      begin
        #(setup_edge + phase - $realtime);
        presetn = 1'b0;
        #(APB_RESET_NS);
        @(negedge pclk);
        presetn = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      begin
        @(negedge pclk);
        apb_penable = 1'b1;
        ended = 1'b0;
        while (!ended && apb_psel === 1'b1) begin
          @(posedge pclk);
          if (apb_psel === 1'b1 && apb_pready === 1'b1) ended = 1'b1;
        end
        if (ended) apb_idle();
      end
    join
    if (apb_edges_checked - first_edges < int'($floor(APB_RESET_NS / PCLK_NS))) begin
      complain($sformatf("bench: %s: only %0d pclk edges checked", where, apb_edges_checked - first_edges));
    end
    apb_idle(2);

    // reset values, and the core takes them
    expect_register(REG_WIN_LEN, '1, RESET_WIN_LEN, where);
    expect_register(REG_SETTLE, '1, RESET_SETTLE, where);
    expect_register(REG_DEAD_BAND, '1, RESET_DEAD_BAND, where);
    expect_register(REG_SWEEP, '1, RESET_SWEEP, where);
    expect_register(REG_CNT_SEL, '1, '0, where);
    expect_register(REG_CODE_SEL, '1, '0, where);
    wait_engine_idle(where);
    run_window(0, where);
    if (window_length != int'(RESET_WIN_LEN)) begin
      complain($sformatf("%s: the next window was %0d cycles long, not %0d", where, window_length,
                         int'(RESET_WIN_LEN)));
    end
    apb_trials++;
  endtask

  task automatic apb_reset_trials_run();
    int first_edges;
    int first_errors;
    first_edges = apb_edges_checked;
    first_errors = errors;
    for (int k = 0; k < APB_PHASES; k++) begin
      apb_reset_trial(FIRST_APB_PHASE_NS + (LAST_APB_PHASE_NS - FIRST_APB_PHASE_NS) * k / (APB_PHASES - 1));
    end
    $display("presetn: %0d trials, phases %0.3f to %0.3f ns after the setup edge, %0d pclk edges checked, %0d ended, %0d errors",
             apb_trials, FIRST_APB_PHASE_NS, LAST_APB_PHASE_NS, apb_edges_checked - first_edges, apb_late_ends,
             errors - first_errors);
  endtask

  // TAP
  typedef logic [63:0] shift_t;

  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_shift_ir(logic [3:0] instruction);
    bit tdo;
    logic [3:0] captured;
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
    if (captured !== IR_CAPTURE) complain($sformatf("instruction register captured %b", captured));
  endtask

  // From Run-Test/Idle. capture_edge is the tck edge that leaves Capture-DR.
  realtime capture_edge = 0.0;

  task automatic tap_shift_dr(shift_t value, int length, output shift_t captured);
    bit tdo;
    captured = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    capture_edge = $realtime;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // BIST FLAGS AND A CORE RESET
  // A stuck bit in one bank gives known flags. The run bit stays set through
  // each core reset, so BIST starts again after the release and ends with
  // the same flags.
  logic [STATUS_WIDTH-1:3] fault_flags;
  int bist_trials = 0;
  int bist_done_seen = 0;

  function automatic string status_text(logic [STATUS_WIDTH-1:0] status);
    return $sformatf("active %b, done %b, any fail %b, partitions %b, banks %h", status[0], status[1], status[2],
                     status[10:3], status[STATUS_WIDTH-1:11]);
  endfunction

  function automatic bit status_consistent(logic [STATUS_WIDTH-1:0] status);
    if (status[1] === 1'b1) return status[STATUS_WIDTH-1:3] === fault_flags && status[2] === 1'b1;
    return status[1] === 1'b0 && status[STATUS_WIDTH-1:2] === '0;
  endfunction

  task automatic wait_bist_done(string where);
    shift_t captured;
    for (int poll = 0; poll < BIST_POLLS; poll++) begin
      tap_shift_dr('0, STATUS_WIDTH, captured);
      if (!status_consistent(captured[STATUS_WIDTH-1:0])) begin
        complain($sformatf("%s: BIST_STATUS reads %s", where, status_text(captured[STATUS_WIDTH-1:0])));
      end
      if (captured[1] === 1'b1) return;
      #(2000.0);
    end
    complain($sformatf("%s: BIST never showed done", where));
  endtask

  task automatic bist_trial(realtime lead);
    string where;
    shift_t captured;
    realtime capture_time;
    where = $sformatf("core_rst_n %0.3f ns before Capture-DR", lead);
    wait_bist_done({where, ", before the trial"});

    // Run-Test/Idle to Capture-DR takes two tck edges and the capture is at the third
    @(posedge tck);
    capture_time = $realtime + 3 * TCK_NS;
    fork
      begin
        #(capture_time - lead - $realtime);
        core_reset_pulse(CORE_RESET_NS);
      end
      tap_shift_dr('0, STATUS_WIDTH, captured);
    join
    if (capture_edge < capture_time - 0.01 || capture_edge > capture_time + 0.01) begin
      complain($sformatf("bench: %s: capture at %0.3f ns, planned %0.3f", where, capture_edge, capture_time));
    end
    if (captured[1] === 1'b1) bist_done_seen++;
    if (!status_consistent(captured[STATUS_WIDTH-1:0])) begin
      complain($sformatf("%s: BIST_STATUS captured %s, run's flags %h", where, status_text(captured[STATUS_WIDTH-1:0]),
                         fault_flags));
    end
    bist_trials++;
  endtask

  task automatic bist_trials_run();
    shift_t captured;
    bit tdo;
    int first_errors;
    first_errors = errors;
    fault_flags = '0;
    fault_flags[3 + FAULT_PART] = 1'b1;
    fault_flags[11 + NIBBLES_PER_PART * FAULT_PART + FAULT_BANK] = 1'b1;
    fakeram_fault_pkg::add($sformatf("u_part_%0d.u_bank_%0d.u_ram", FAULT_PART, FAULT_BANK), 3, 1'b1);

    tap_step(1'b0, 1'b0, tdo);
    tap_shift_ir(IR_BIST_CTRL);
    tap_shift_dr(64'h1, 1, captured);
    tap_shift_ir(IR_BIST_STATUS);
    for (int k = 0; k < BIST_PHASES; k++) begin
      bist_trial(FIRST_BIST_PHASE_NS + (LAST_BIST_PHASE_NS - FIRST_BIST_PHASE_NS) * k / (BIST_PHASES - 1));
    end
    wait_bist_done("after the last trial");

    tap_shift_ir(IR_BIST_CTRL);
    tap_shift_dr(64'h0, 1, captured);
    fakeram_fault_pkg::clear();
    $display("BIST: %0d captures after a core reset fell %0.3f to %0.3f ns before them, %0d showed done, %0d errors",
             bist_trials, FIRST_BIST_PHASE_NS, LAST_BIST_PHASE_NS, bist_done_seen, errors - first_errors);
  endtask

  // RESULT
  task automatic finish();
    if (errors > SHOWN_ERRORS) $display("%0d more errors not shown", errors - SHOWN_ERRORS);
    $display("dfea_top: %0d errors", errors);
    if (errors == 0) $display("RESET CUT PASS");
    else $display("RESET CUT FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    complain("bench: watchdog");
    finish();
  end

  // RUN
  initial begin
    #(CORE_NS / 8.0);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #100.0;
    presetn = 1'b1;
    trst_n = 1'b1;
    tick();
    core_rst_n = 1'b1;
    wait_ready("power-up");
    expect_register(REG_ID, '1, 32'h0DFE_A001, "power-up");
    armed = 1'b1;

    handshake_trials_run();
    read_trials_run();
    apb_reset_trials_run();
    bist_trials_run();

    if (phases_checked < 12) complain("bench: fewer than 12 handshake phases");
    finish();
  end

endmodule
