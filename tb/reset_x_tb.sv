`timescale 1ns/1ps

module reset_x_tb;

  import dfea_pkg::*;

  localparam realtime CORE_NS = 0.909;
  localparam realtime PCLK_NS = 10.0;
  localparam realtime TCK_NS = 10.0;
  localparam realtime CORE_RESET_NS = 40.0;  // minimum lengths of the interface specification
  localparam realtime APB_RESET_NS = 40.0;
  localparam realtime TAP_RESET_NS = 20.0;
  localparam int PART_RESET_CYCLES = 4;
  localparam int BANK_CLEAR_CYCLES = 256;
  localparam int REPORTED_ERRORS = 10;

  // CLOCKS
  // Every clock stays unknown until the resets are low and only then starts
  // low. A clock known from time 0 reaches the TAP through its clock mux as an
  // x-to-0 step, which its falling-edge registers take as an edge before
  // trst_n has fallen, so jtag_tdo would be loaded without its reset.
  logic core_clk;
  logic pclk;
  logic tck;
  bit tck_running = 1'b0;

  task automatic start_clocks();
    core_clk = 1'b0;
    pclk = 1'b0;
    tck = 1'b0;
  endtask

  always #(CORE_NS / 2.0) core_clk = ~core_clk;
  always #(PCLK_NS / 2.0) pclk = ~pclk;

  // tck stops low whenever tck_running is cleared
  always begin
    #(TCK_NS / 2.0);
    if (tck_running || tck) tck = ~tck;
  end

  // JUDGING
  int checks = 0;
  int errors = 0;
  bit watching = 1'b0;

  function automatic void complain(string what);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("%0t ps: %s", $time, what);
    end
  endfunction

`ifdef DFEA_TOP
  logic core_rst_n;                          // unknown until the first reset, like the rest
  logic presetn;
  logic trst_n;
  logic mc_req_ready;
  logic mc_rsp_valid;
  logic [1:0] mc_rsp_status;
  logic mc_win_open;
  logic apb_pready;
  logic apb_pslverr;
  logic jtag_tdo;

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
    .phy_code      (),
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
    .apb_prdata    (),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .jtag_tms      (1'b1),
    .jtag_tdi      (1'b0),
    .jtag_tdo      (jtag_tdo),
    .scan_in       ('0),
    .scan_out      (),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  function automatic void judge(string when, bit core, bit apb, bit tap);
    checks++;
    if (core && $isunknown({mc_req_ready, mc_rsp_valid, mc_rsp_status, mc_win_open})) begin
      complain($sformatf("%s: mc_req_ready %b, mc_rsp_valid %b, mc_rsp_status %b, mc_win_open %b",
                         when, mc_req_ready, mc_rsp_valid, mc_rsp_status, mc_win_open));
    end
    if (apb && $isunknown({apb_pready, apb_pslverr})) begin
      complain($sformatf("%s: apb_pready %b, apb_pslverr %b", when, apb_pready, apb_pslverr));
    end
    if (tap && $isunknown(jtag_tdo)) begin
      complain($sformatf("%s: jtag_tdo %b", when, jtag_tdo));
    end
  endfunction

  always @(core_clk or pclk or tck) begin
    if (watching) judge("watch", 1'b1, 1'b1, 1'b1);
  end

  // Each reset is judged at the end of its minimum length, just before it is
  // released.
  task automatic core_reset(string label);
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    judge({label, ", core_rst_n low"}, 1'b1, 1'b0, 1'b0);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset(string label);
    presetn = 1'b0;
    #(APB_RESET_NS);
    judge({label, ", presetn low"}, 1'b0, 1'b1, 1'b0);
    presetn = 1'b1;
  endtask

  task automatic tap_reset(string label);
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    judge({label, ", trst_n low"}, 1'b0, 1'b0, 1'b1);
    trst_n = 1'b1;
  endtask

  initial begin
    // POWER-UP
    // All three resets fall just after time 0, so that their edges are seen,
    // and tck stays stopped until well after trst_n has risen.
    #(CORE_NS / 8.0);
    fork
      tap_reset("power-up, tck stopped");
      apb_reset("power-up");
      core_reset("power-up");
      begin
        #(CORE_NS / 8.0);
        start_clocks();
      end
    join
    #(5 * TCK_NS);
    judge("power-up, after release with tck stopped", 1'b1, 1'b1, 1'b1);

    // EACH RESET ALONE
    // From here every control output must stay known, whatever reset runs.
    watching = 1'b1;
    tck_running = 1'b1;
    #((BANK_CLEAR_CYCLES + 64) * CORE_NS);
    core_reset("core_rst_n alone");
    #((BANK_CLEAR_CYCLES + 64) * CORE_NS);
    apb_reset("presetn alone");
    #(10 * PCLK_NS);
    tap_reset("trst_n alone, tck running");
    #(10 * TCK_NS);
    tck_running = 1'b0;
    #(2 * TCK_NS);
    tap_reset("trst_n alone, tck stopped");
    #(10 * TCK_NS);
    tck_running = 1'b1;
    #(10 * TCK_NS);

    // ALL TOGETHER
    fork
      core_reset("all resets");
      apb_reset("all resets");
      tap_reset("all resets");
    join
    #((BANK_CLEAR_CYCLES + 64) * CORE_NS);
    finish();
  end
`else
  logic core_rst_n = 1'b0;                   // the top holds it low from power-up
  logic win_idle;
  logic gth_rsp_valid;
  logic bist_done;
  logic bist_fail;

  dfea_part dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .phy_dec       ('0),
    .phy_err       ('0),
    .phy_valid     ('0),
    .phy_code      (),
    .win_open      (1'b0),
    .win_step      ('0),
    .win_idle      (win_idle),
    .gth_req_valid (1'b0),
    .gth_req_bit   ('0),
    .gth_req_step  ('0),
    .gth_req_codes (1'b0),
    .gth_rsp_valid (gth_rsp_valid),
    .gth_rsp_data  (),
    .upd_valid     (1'b0),
    .upd_all       (1'b0),
    .upd_bit       ('0),
    .upd_op        ('0),
    .upd_value     ('0),
    .bist_run      (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_in       ('0),
    .scan_out      (),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  function automatic void judge(string when);
    checks++;
    if ($isunknown({win_idle, gth_rsp_valid, bist_done, bist_fail})) begin
      complain($sformatf("%s: win_idle %b, gth_rsp_valid %b, bist_done %b, bist_fail %b",
                         when, win_idle, gth_rsp_valid, bist_done, bist_fail));
    end
  endfunction

  always @(core_clk) begin
    if (watching) judge("watch");
  end

  // The partition registers its reset beside the pin, so the reset acts on
  // the second edge after it falls.
  task automatic part_reset(string label);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (PART_RESET_CYCLES) @(posedge core_clk);
    #(CORE_NS / 4.0);
    judge({label, ", core_rst_n low"});
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  initial begin
    start_clocks();
    repeat (PART_RESET_CYCLES) @(posedge core_clk);
    #(CORE_NS / 4.0);
    judge("power-up, core_rst_n low");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    watching = 1'b1;
    repeat (BANK_CLEAR_CYCLES + 32) @(posedge core_clk);
    part_reset("during idle");
    repeat (BANK_CLEAR_CYCLES / 2) @(posedge core_clk);
    part_reset("during the bank clear");
    repeat (BANK_CLEAR_CYCLES + 32) @(posedge core_clk);
    finish();
  end
`endif

  // RESULT
  function automatic void finish();
    if (errors == 0 && checks > 0) begin
      $display("RESET X PASS: %0d checks", checks);
    end else begin
      $error("RESET X FAIL: %0d unknown control outputs in %0d checks", errors, checks);
    end
    $finish;
  endfunction

  initial begin
    #100us;
    $error("RESET X FAIL: watchdog");
    $finish;
  end

endmodule
