`timescale 1ns/100fs

module idle_power_tb;

  import dfea_pkg::*;

  localparam realtime CORE_NS = 0.909;
  localparam realtime PCLK_NS = 10.0;
  localparam realtime PCLK_PHASE_NS = 0.31;  // keeps pclk edges off core_clk edges
  localparam realtime CORE_RESET_NS = 40.0;  // minimum lengths of the interface specification
  localparam realtime APB_RESET_NS = 40.0;
  localparam realtime TAP_RESET_NS = 20.0;
  localparam int PART_RESET_CYCLES = 4;
  localparam int READY_TIMEOUT_CYCLES = 2000;
  localparam int WINDOW_STEP = 3;
  localparam int WINDOW_CYCLES = 128;
  localparam int BIST_TIMEOUT_CYCLES = 2560 + 256 + 400;  // March C-, bank clear and margin

  // Cycles from the end of start-up to the first recorded edge, and the
  // length of the record. The dump file is named by the make rule. The run
  // is one of: reset (idle from reset), activity (idle after a window, an
  // update pass, a BIST run and, at the top, APB traffic) and ingress (idle
  // from reset with random PHY words outside any window).
  int settle_cycles = 64;
  int record_cycles = 2000;
  string dump_file = "idle.vcd";
  string run = "reset";

  initial begin
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("record_cycles=%d", record_cycles));
    void'($value$plusargs("dump=%s", dump_file));
    void'($value$plusargs("run=%s", run));
  end

  // CLOCKS
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;                          // stopped but while the TAP is in use

  // The half period of 0.4545 ns needs the timescale's 100 fs precision. At
  // 1 ps it rounds to 0.455 ns, and the record no longer spans whole cycles
  // of the period that the power session takes.
  always #(CORE_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  longint cycle = 0;
  always @(posedge core_clk) cycle++;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("idle_power_tb: cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("idle_power_tb: cycle %0d: %s", cycle, message);
  endfunction

  // Core-clock inputs change at a falling edge of core_clk.
  task automatic tick(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  bit phy_traffic = 1'b0;
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

`ifdef DFEA_TOP
  localparam string LEVEL = "dfea_top";

  localparam int PHY_BITS = UIS_PER_WORD * BITS;
  localparam int PHY_NIBBLES = NIBBLES;
  localparam realtime TCK_NS = 10.0;
  localparam realtime TCK_PHASE_NS = 0.73;   // keeps tck edges off the other clocks' edges
  localparam int APB_TIMEOUT_CYCLES = 400;
  localparam int APB_BIT = 45;               // bit of the counter and code reads
  localparam int STATUS_BITS = 3 + PARTS + PARTS * NIBBLES_PER_PART;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  // APB REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_WIN_LEN = 12'h008;
  localparam logic [11:0] REG_DEAD_BAND = 12'h010;
  localparam logic [11:0] REG_CNT_SEL = 12'h020;
  localparam logic [11:0] REG_CNT01 = 12'h024;
  localparam logic [11:0] REG_CNT67 = 12'h030;
  localparam logic [11:0] REG_CODE_SEL = 12'h040;
  localparam logic [11:0] REG_CODE_TAP = 12'h044;
  localparam logic [11:0] REG_CODE_ROF = 12'h048;

  logic core_rst_n;                          // unknown until the resets fall
  logic presetn;
  logic trst_n;
  logic [PHY_BITS-1:0] phy_dec = '0;
  logic [PHY_BITS-1:0] phy_err = '0;
  logic [PHY_NIBBLES-1:0] phy_valid = '0;
  logic [CODE_BITS*BITS-1:0] phy_code;
  logic mc_req_valid = 1'b0;
  logic [1:0] mc_req_op = '0;
  logic [STEP_WIDTH-1:0] mc_req_step = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic mc_req_ready;
  logic mc_rsp_valid;
  logic [1:0] mc_rsp_status;
  logic mc_win_open;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic jtag_tdo;
  logic [SCAN_CHAINS-1:0] scan_out;

  // IDLE INPUTS
  // No valid PHY word, no command, the APB bus in its IDLE phase, tms high
  // as at the TAP's reset release, scan and test off. Every driver puts its
  // inputs back to these values when it is done.
  dfea_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .phy_dec       (phy_dec),
    .phy_err       (phy_err),
    .phy_valid     (phy_valid),
    .phy_code      (phy_code),
    .mc_req_valid  (mc_req_valid),
    .mc_req_ready  (mc_req_ready),
    .mc_req_op     (mc_req_op),
    .mc_req_step   (mc_req_step),
    .mc_rsp_valid  (mc_rsp_valid),
    .mc_rsp_ready  (1'b1),
    .mc_rsp_status (mc_rsp_status),
    .mc_win_open   (mc_win_open),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  wire ready = mc_req_ready;
  wire [2:0] control = {mc_req_ready, mc_rsp_valid, mc_win_open};
  wire [CODE_BITS*BITS-1:0] codes = phy_code;

  // All three resets fall together just after time 0, so that their edges
  // are seen, and each rises at its minimum length.
  task automatic reset();
    #(CORE_NS / 8.0);
    fork
      begin core_rst_n = 1'b0; #(CORE_RESET_NS); core_rst_n = 1'b1; end
      begin presetn = 1'b0; #(APB_RESET_NS); presetn = 1'b1; end
      begin trst_n = 1'b0; #(TAP_RESET_NS); trst_n = 1'b1; end
    join
  endtask

  // TEST CLOCK
  // tck runs only while the TAP is in use and stops low.
  bit tck_running = 1'b0;

  initial begin
    #(TCK_PHASE_NS);
    forever begin
      #(TCK_NS / 2.0);
      if (tck_running || tck) tck = ~tck;
    end
  end

  // MEMORY CONTROLLER
  // The response is taken at the edge after it shows, since mc_rsp_ready is
  // held high, so it is seen at exactly one falling edge.
  int responses = 0;
  logic [1:0] response_status;

  always @(negedge core_clk) begin
    if (mc_rsp_valid === 1'b1) begin
      responses++;
      response_status = mc_rsp_status;
    end
  end

  task automatic command(logic [1:0] op, string name);
    int prior;
    int waited;
    bit taken;
    tick();
    prior = responses;
    waited = 0;
    mc_req_valid = 1'b1;
    mc_req_op = op;
    mc_req_step = STEP_WIDTH'(WINDOW_STEP);
    do begin
      taken = mc_req_ready === 1'b1;
      tick();
      waited++;
    end while (!taken && waited < READY_TIMEOUT_CYCLES);
    mc_req_valid = 1'b0;
    mc_req_op = '0;
    mc_req_step = '0;
    while (responses == prior && waited < BIST_TIMEOUT_CYCLES) begin
      tick();
      waited++;
    end
    if (!taken) fail($sformatf("%s command never accepted", name));
    else if (responses == prior) fail($sformatf("%s command without a response", name));
    else if (response_status !== STATUS_DONE) fail($sformatf("%s command ended with status %0d", name, response_status));
    else note($sformatf("%s command at step %0d ended", name, WINDOW_STEP));
  endtask

  // APB
  // pready and the read data are taken a quarter period before the rising
  // edge that ends the access, so no output is read at its own clock edge.
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data_in, output logic [31:0] data_out,
                              output bit error);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data_in : '0;
    @(negedge pclk);
    apb_penable = 1'b1;
    #(PCLK_NS / 4.0);
    waited = 0;
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT_CYCLES) begin
      @(negedge pclk);
      #(PCLK_NS / 4.0);
      waited++;
    end
    data_out = apb_prdata;
    error = apb_pready !== 1'b1 || apb_pslverr !== 1'b0;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error) fail($sformatf("APB write of %h failed", address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, '0, data, error);
    if (error) fail($sformatf("APB read of %h failed", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // Polls STATUS until the core is ready and not busy.
  task automatic apb_wait_idle();
    logic [31:0] status;
    for (int k = 0; k < 100; k++) begin
      apb_read(REG_STATUS, status);
      if (status[1:0] === 2'b01) return;
    end
    fail($sformatf("STATUS stayed at %h", status));
  endtask

  // TAP
  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  // Both shifts go from Run-Test/Idle back to Run-Test/Idle.
  task automatic tap_instruction(logic [3:0] instruction);
    logic [3:0] captured;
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
    if (captured !== IR_CAPTURE) fail($sformatf("instruction register captured %b", captured));
  endtask

  task automatic tap_data(logic [63:0] value, int length, output logic [63:0] captured);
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
    jtag_tdi = 1'b0;
  endtask

  // Run set through BIST_CTRL, BIST_STATUS polled until done, run cleared,
  // then the TAP is walked back to Test-Logic-Reset and tck stopped with tms
  // high, as after its reset.
  task automatic tap_bist();
    logic [63:0] status;
    logic [63:0] captured;
    bit tdo;
    bit active_seen;
    tck_running = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_instruction(IR_BIST_CTRL);
    tap_data(64'd1, 1, captured);
    tap_instruction(IR_BIST_STATUS);
    active_seen = 1'b0;
    status = '0;
    for (int k = 0; k < 40 && status[1] !== 1'b1; k++) begin
      tap_data('0, STATUS_BITS, status);
      if (status[0] === 1'b1) active_seen = 1'b1;
    end
    if (!active_seen) fail("BIST_STATUS never showed BIST active");
    if (status[1] !== 1'b1) fail("BIST did not finish");
    else if (status[STATUS_BITS-1:2] !== '0) fail($sformatf("BIST_STATUS reads %013h, a bank failed", status));
    else note("BIST run from the TAP ended without a failing bank");
    tap_instruction(IR_BIST_CTRL);
    tap_data(64'd0, 1, captured);
    if (captured[0] !== 1'b1) fail("BIST_CTRL did not capture run");
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tck_running = 1'b0;
    wait (tck === 1'b0);
  endtask

  function automatic int codes_moved();
    int moved;
    moved = 0;
    for (int i = 0; i < BITS * CODES; i++) moved += phy_code[CODE_WIDTH*i +: CODE_WIDTH] !== CODE_RESET;
    return moved;
  endfunction

  // ACTIVITY
  task automatic activity();
    logic [31:0] data;
    logic [23:0] taps;

    // settings and plain registers
    apb_write(REG_WIN_LEN, WINDOW_CYCLES);
    apb_write(REG_DEAD_BAND, 4);
    apb_expect(REG_ID, 32'h0DFE_A001);
    apb_expect(REG_WIN_LEN, WINDOW_CYCLES);

    // window on random PHY words
    phy_traffic = 1'b1;
    command(OP_WINDOW, "window");
    stop_phy();

    // update pass
    command(OP_PASS, "pass");
    if (codes_moved() == 0) fail("the pass moved no code");
    else note($sformatf("the pass left %0d of %0d codes away from their reset value", codes_moved(), BITS * CODES));

    // counter and code reads, a code write
    apb_write(REG_CNT_SEL, {19'h0, 5'(WINDOW_STEP), 8'(APB_BIT)});
    for (int r = 0; r < 3; r++) apb_read(REG_CNT01 + 12'(4 * r), data);
    apb_read(REG_CNT67, data);
    if (data[15:0] === 16'h0) fail($sformatf("CNT67 of bit %0d counted no UI", APB_BIT));
    else note($sformatf("CNT67 of bit %0d reads %h", APB_BIT, data));
    apb_write(REG_CODE_SEL, APB_BIT);
    apb_expect(REG_CODE_TAP, {8'h0, phy_code[CODE_BITS*APB_BIT +: 24]});
    apb_expect(REG_CODE_ROF, {20'h0, phy_code[CODE_BITS*APB_BIT + 24 +: 12]});
    taps = ~phy_code[CODE_BITS*APB_BIT +: 24];
    apb_write(REG_CODE_TAP, {8'h0, taps});
    apb_wait_idle();
    if (phy_code[CODE_BITS*APB_BIT +: 24] !== taps) fail($sformatf("CODE_TAP write did not reach phy_code of bit %0d", APB_BIT));

    tap_bist();
    apb_wait_idle();
    apb_expect(REG_ID, 32'h0DFE_A001);
  endtask

  // The dump holds the nets of the top and of each partition, not the
  // cell models' insides.
  task automatic record_start();
    $dumpfile(dump_file);
    $dumpvars(1, dut);
    $dumpvars(1, dut.u_part_0);
    $dumpvars(1, dut.u_part_1);
    $dumpvars(1, dut.u_part_2);
    $dumpvars(1, dut.u_part_3);
    $dumpvars(1, dut.u_part_4);
    $dumpvars(1, dut.u_part_5);
    $dumpvars(1, dut.u_part_6);
    $dumpvars(1, dut.u_part_7);
  endtask
`else
  localparam string LEVEL = "dfea_part";

  localparam int PHY_BITS = UIS_PER_WORD * BITS_PER_PART;
  localparam int PHY_NIBBLES = NIBBLES_PER_PART;
  localparam int GATHER_LATENCY = 4;

  logic core_rst_n;
  logic [PHY_BITS-1:0] phy_dec = '0;
  logic [PHY_BITS-1:0] phy_err = '0;
  logic [PHY_NIBBLES-1:0] phy_valid = '0;
  logic [CODE_BITS*BITS_PER_PART-1:0] phy_code;
  logic win_open = 1'b0;
  logic [STEP_WIDTH-1:0] win_step = '0;
  logic gth_req_valid = 1'b0;
  logic [4:0] gth_req_bit = '0;
  logic [STEP_WIDTH-1:0] gth_req_step = '0;
  logic gth_req_codes = 1'b0;
  logic upd_valid = 1'b0;
  logic upd_all = 1'b0;
  logic [4:0] upd_bit = '0;
  logic [2*CODES-1:0] upd_op = '0;
  logic [CODE_BITS-1:0] upd_value = '0;
  logic bist_run = 1'b0;
  logic win_idle;
  logic gth_rsp_valid;
  logic [127:0] gth_rsp_data;
  logic bist_done;
  logic bist_fail;
  logic [7:0] scan_out;

  // IDLE INPUTS
  // No valid PHY word, no window, gather, update or BIST request, scan and
  // test off. Every driver puts its inputs back to these values when it is
  // done.
  dfea_part dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .phy_dec       (phy_dec),
    .phy_err       (phy_err),
    .phy_valid     (phy_valid),
    .phy_code      (phy_code),
    .win_open      (win_open),
    .win_step      (win_step),
    .win_idle      (win_idle),
    .gth_req_valid (gth_req_valid),
    .gth_req_bit   (gth_req_bit),
    .gth_req_step  (gth_req_step),
    .gth_req_codes (gth_req_codes),
    .gth_rsp_valid (gth_rsp_valid),
    .gth_rsp_data  (gth_rsp_data),
    .upd_valid     (upd_valid),
    .upd_all       (upd_all),
    .upd_bit       (upd_bit),
    .upd_op        (upd_op),
    .upd_value     (upd_value),
    .bist_run      (bist_run),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  wire ready = win_idle;
  wire [2:0] control = {win_idle, gth_rsp_valid, bist_done | bist_fail};
  wire [CODE_BITS*BITS_PER_PART-1:0] codes = phy_code;

  // The partition's reset is synchronous, so it changes at a falling edge.
  task automatic reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (PART_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // GATHER RESPONSES
  logic [127:0] gathered [$];

  always @(negedge core_clk) begin
    if (gth_rsp_valid === 1'b1) gathered.push_back(gth_rsp_data);
  end

  task automatic wait_idle(int limit);
    int waited;
    for (waited = 0; win_idle !== 1'b1 && waited < limit; waited++) tick();
    if (win_idle !== 1'b1) fail($sformatf("win_idle low %0d cycles on", limit));
  endtask

  // One request every other cycle, as the partition takes them.
  task automatic request(int local_bit, int step, bit codes);
    gth_req_valid = 1'b1;
    gth_req_bit = 5'(local_bit);
    gth_req_step = STEP_WIDTH'(step);
    gth_req_codes = codes;
    tick();
    gth_req_valid = 1'b0;
    gth_req_bit = '0;
    gth_req_step = '0;
    gth_req_codes = 1'b0;
    tick();
  endtask

  // ACTIVITY
  // The pass gathers every bit's counters and steps each code by its
  // counter's sign, with no dead band, so that every code leaves 32.
  task automatic activity();
    logic [CODE_WIDTH-1:0] expected;
    logic [4:0] flags;
    longint uis;
    int moved;

    // window on random PHY words
    tick();
    phy_traffic = 1'b1;
    win_step = STEP_WIDTH'(WINDOW_STEP);
    win_open = 1'b1;
    tick(WINDOW_CYCLES);
    win_open = 1'b0;
    win_step = '0;
    stop_phy();
    tick(3);
    wait_idle(100);

    // gather and update pass
    gathered.delete();
    for (int b = 0; b < BITS_PER_PART; b++) request(b, WINDOW_STEP, 1'b0);
    tick(GATHER_LATENCY + 2);
    if (gathered.size() != BITS_PER_PART) begin
      fail($sformatf("%0d gather responses to %0d requests", gathered.size(), BITS_PER_PART));
      return;
    end
    uis = 0;
    for (int b = 0; b < BITS_PER_PART; b++) begin
      uis += gathered[b][COUNTER_WIDTH*CNT_UIS +: COUNTER_WIDTH];
      upd_valid = 1'b1;
      upd_bit = 5'(b);
      for (int c = 0; c < CODES; c++) begin
        upd_op[2*c +: 2] = gathered[b][COUNTER_WIDTH*c + COUNTER_WIDTH - 1] ? UPD_DEC : UPD_INC;
      end
      tick();
    end
    upd_valid = 1'b0;
    upd_bit = '0;
    upd_op = '0;
    tick(3);
    if (uis == 0) fail("the window counted no UI");
    moved = 0;
    for (int b = 0; b < BITS_PER_PART; b++) begin
      for (int c = 0; c < CODES; c++) begin
        expected = gathered[b][COUNTER_WIDTH*c + COUNTER_WIDTH - 1] ? CODE_RESET - 1 : CODE_RESET + 1;
        if (phy_code[CODE_BITS*b + CODE_WIDTH*c +: CODE_WIDTH] !== expected) begin
          fail($sformatf("code %0d of bit %0d is %0d after the pass, not %0d", c, b,
                         phy_code[CODE_BITS*b + CODE_WIDTH*c +: CODE_WIDTH], expected));
        end else begin
          moved++;
        end
      end
    end
    gathered.delete();
    request(0, 0, 1'b1);
    tick(GATHER_LATENCY);
    if (gathered.size() != 1 || gathered[0][CODE_BITS-1:0] !== phy_code[CODE_BITS-1:0]) fail("code gather of bit 0 failed");
    note($sformatf("window counted %0d UIs, pass moved %0d codes", uis, moved));

    // BIST
    wait_idle(100);
    bist_run = 1'b1;
    for (int waited = 0; bist_done !== 1'b1 && waited < BIST_TIMEOUT_CYCLES; waited++) tick();
    if (bist_done !== 1'b1) fail("BIST did not finish");
    for (int k = 0; k < NIBBLES_PER_PART; k++) begin
      flags[k] = bist_fail;
      tick();
    end
    bist_run = 1'b0;
    if (flags !== '0) fail($sformatf("BIST flags %b", flags));
    else note("BIST ended without a failing bank");
    tick(3);
  endtask

  task automatic record_start();
    $dumpfile(dump_file);
    $dumpvars(1, dut);
  endtask
`endif

  // PHY TRAFFIC
  // Random decisions, error signs and valid bits, a new word each cycle.
  always @(negedge core_clk) begin
    if (phy_traffic) begin
      for (int i = 0; i < PHY_BITS; i += 32) begin
        phy_dec[i +: 32] = random32();
        phy_err[i +: 32] = random32();
      end
      phy_valid = PHY_NIBBLES'({random32(), random32()});
    end
  end

  task automatic stop_phy();
    phy_traffic = 1'b0;
    phy_dec = '0;
    phy_err = '0;
    phy_valid = '0;
  endtask

  task automatic wait_ready();
    fork
      begin
        wait (ready === 1'b1);
      end
      begin
        repeat (READY_TIMEOUT_CYCLES) @(posedge core_clk);
        fail($sformatf("not ready %0d cycles after reset", READY_TIMEOUT_CYCLES));
      end
    join_any
    disable fork;
  endtask

  // RUN
  // Start-up ends when the level shows itself ready: win_idle at the
  // partition, once its banks are clear, and mc_req_ready at the top, once
  // the banks are clear and the settings have arrived. The record starts
  // and stops a quarter period after a rising edge, so that it holds
  // exactly record_cycles rising and falling edges of core_clk.
  logic [2:0] control_start;
  logic [$bits(codes)-1:0] codes_start;
  realtime record_from;
  realtime record_to;
  longint ready_cycle;
  longint active_cycle;
  longint phy_words = 0;

  always @(posedge core_clk) begin
    if (record_from > 0 && record_to == 0 && phy_traffic) phy_words++;
  end

  initial begin
    if (!(run inside {"reset", "activity", "ingress"})) fail($sformatf("no run named %s", run));
    reset();
    wait_ready();
    ready_cycle = cycle;
    if (run == "activity") begin
      activity();
      wait_ready();
      active_cycle = cycle;
    end
    if (run == "ingress") phy_traffic = 1'b1;
    repeat (settle_cycles) @(posedge core_clk);

    #(CORE_NS / 4.0);
    control_start = control;
    codes_start = codes;
    if (control_start !== 3'b100) fail($sformatf("control outputs %b at the record start, not 100", control_start));
    record_from = $realtime;
    record_start();

    repeat (record_cycles) @(posedge core_clk);
    #(CORE_NS / 4.0);
    record_to = $realtime;
    $dumpflush;
    if (codes !== codes_start) fail("phy_code changed during the record");

    $display("idle_power_tb: %s ready at cycle %0d, %0d settle cycles", LEVEL, ready_cycle, settle_cycles);
    if (run == "activity") $display("idle_power_tb: %s activity over and ready at cycle %0d", LEVEL, active_cycle);
    if (run == "ingress") begin
      $display("idle_power_tb: %s random PHY words in %0d recorded cycles", LEVEL, phy_words);
      if (phy_words != record_cycles) fail($sformatf("PHY words in %0d of %0d recorded cycles", phy_words, record_cycles));
    end
    $display("idle_power_tb: RECORD %s from %.3f ns to %.3f ns, %0d core cycles", LEVEL, record_from, record_to,
             record_cycles);
    if (errors == 0) $display("IDLE RECORD PASS %s %s", LEVEL, run);
    else $error("IDLE RECORD FAIL %s %s: %0d errors", LEVEL, run, errors);
    $finish;
  end

  // The control outputs must hold their idle values over the whole record.
  always @(control) begin
    if (record_from > 0 && record_to == 0 && control !== control_start) begin
      fail($sformatf("control outputs changed to %b during the record", control));
    end
  end

endmodule
