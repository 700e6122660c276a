`timescale 1ns/1ps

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

  // Cycles from the end of start-up to the first recorded edge, and the
  // length of the record. The dump file is named by the make rule.
  int settle_cycles = 64;
  int record_cycles = 2000;
  string dump_file = "idle.vcd";

  initial begin
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("record_cycles=%d", record_cycles));
    void'($value$plusargs("dump=%s", dump_file));
  end

  // CLOCKS
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;                          // stopped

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

`ifdef DFEA_TOP
  localparam string LEVEL = "dfea_top";

  logic core_rst_n;                          // unknown until the resets fall
  logic presetn;
  logic trst_n;
  logic [CODE_BITS*BITS-1:0] phy_code;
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
  // as at the TAP's reset release, scan and test off.
  dfea_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .phy_dec       ('0),
    .phy_err       ('0),
    .phy_valid     ('0),
    .phy_code      (phy_code),
    .mc_req_valid  (1'b0),
    .mc_req_ready  (mc_req_ready),
    .mc_req_op     ('0),
    .mc_req_step   ('0),
    .mc_rsp_valid  (mc_rsp_valid),
    .mc_rsp_ready  (1'b1),
    .mc_rsp_status (mc_rsp_status),
    .mc_win_open   (mc_win_open),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .jtag_tms      (1'b1),
    .jtag_tdi      (1'b0),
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

  logic core_rst_n;
  logic [CODE_BITS*BITS_PER_PART-1:0] phy_code;
  logic win_idle;
  logic gth_rsp_valid;
  logic [127:0] gth_rsp_data;
  logic bist_done;
  logic bist_fail;
  logic [7:0] scan_out;

  // IDLE INPUTS
  // No valid PHY word, no window, gather, update or BIST request, scan and
  // test off.
  dfea_part dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .phy_dec       ('0),
    .phy_err       ('0),
    .phy_valid     ('0),
    .phy_code      (phy_code),
    .win_open      (1'b0),
    .win_step      ('0),
    .win_idle      (win_idle),
    .gth_req_valid (1'b0),
    .gth_req_bit   ('0),
    .gth_req_step  ('0),
    .gth_req_codes (1'b0),
    .gth_rsp_valid (gth_rsp_valid),
    .gth_rsp_data  (gth_rsp_data),
    .upd_valid     (1'b0),
    .upd_all       (1'b0),
    .upd_bit       ('0),
    .upd_op        ('0),
    .upd_value     ('0),
    .bist_run      (1'b0),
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

  task automatic record_start();
    $dumpfile(dump_file);
    $dumpvars(1, dut);
  endtask
`endif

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

  initial begin
    reset();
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
    ready_cycle = cycle;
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
    $display("idle_power_tb: RECORD %s from %.3f ns to %.3f ns, %0d core cycles", LEVEL, record_from, record_to,
             record_cycles);
    if (errors == 0) $display("IDLE RECORD PASS %s", LEVEL);
    else $error("IDLE RECORD FAIL %s: %0d errors", LEVEL, errors);
    $finish;
  end

  // The control outputs must hold their idle values over the whole record.
  always @(control) begin
    if (record_from > 0 && record_to == 0 && control !== control_start) begin
      fail($sformatf("control outputs changed to %b during the record", control));
    end
  end

endmodule
