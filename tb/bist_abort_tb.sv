`timescale 1ns/1ps

module bist_abort_tb;

  import dfea_pkg::*;

  localparam realtime CORE_NS = 0.909;
  localparam int RESET_CYCLES = 8;
  localparam int MARCH_CYCLES = 2560;
  localparam int CLEAR_CYCLES = BANK_WORDS;
  localparam int FLAGS = NIBBLES_PER_PART;
  localparam int LATENCY_SLACK = 16;           // pin and pipeline registers beyond the March and the clear
  localparam int AFTER_FALL = 12;              // edges watched after a fall before waiting for win_idle
  localparam int IDLE_WAIT = MARCH_CYCLES + 2 * CLEAR_CYCLES;
  localparam int CLEAN_HOLD = FLAGS + 2;       // a clean run falls at D + 7
  localparam int REPORTED_ERRORS = 20;
  localparam realtime WATCHDOG_NS = 200_000.0;

  // CLOCK AND PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic bist_run = 1'b0;
  logic win_idle;
  logic bist_done;
  logic bist_fail;

  always #(CORE_NS / 2.0) core_clk = ~core_clk;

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
    .gth_rsp_valid (),
    .gth_rsp_data  (),
    .upd_valid     (1'b0),
    .upd_all       (1'b0),
    .upd_bit       ('0),
    .upd_op        ('0),
    .upd_value     ('0),
    .bist_run      (bist_run),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_in       ('0),
    .scan_out      (),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // COMPLAINTS
  int errors = 0;

  function automatic void complain(string what);
    errors++;
    if (errors <= REPORTED_ERRORS) $error("%s", what);
  endfunction

  // RUN RECORD
  // Kept by the monitor from the sampled bist_run. report_edge is D, the
  // first edge of bist_done, or the edge where it is due for a run that falls
  // before it.
  string case_name = "reset";
  bit armed = 1'b0;
  bit run_level = 1'b0;
  longint run_start = -1;
  longint run_fall = -1;
  longint report_edge = -1;
  longint latency = -1;                        // D minus the start edge, from the reference run
  logic [FLAGS-1:0] planted = '0;

  longint done_first;
  longint done_last;
  longint idle_rise;
  string flags_sent;

  function automatic bit early_fall();
    return run_fall >= 0 && report_edge >= 0 && run_fall < report_edge;
  endfunction

  function automatic string edge_name(longint n);
    if (report_edge < 0) return $sformatf("S+%0d", n - run_start);
    if (n >= report_edge) return $sformatf("D+%0d", n - report_edge);
    return $sformatf("D-%0d", report_edge - n);
  endfunction

  // EXPECTED OUTCOME
  // What the pins must show at edge n of the current run, x where nothing is
  // required, as the interface specification gives it for a fall before D,
  // in the five edges and later.

  function automatic void expected_outputs(longint n, output logic done, output logic fail, output logic idle);
    done = 1'b0;
    fail = 1'b0;
    idle = 1'b1;
    if (run_start < 0 || n < run_start) return;
    if (n == run_start) begin
      idle = 1'bx;
      return;
    end
    if (run_fall < 0 || n <= run_fall) idle = 1'b0;

    // no report at all, win_idle at the edge after the fall
    if (early_fall()) begin
      return;
    end

    // reference run, before its D is known
    if (report_edge < 0) begin
      done = 1'bx;
      fail = 1'bx;
      return;
    end

    done = n >= report_edge && (run_fall < 0 || n <= run_fall);
    fail = done && n - report_edge < FLAGS && planted[n - report_edge];
  endfunction

  // MONITOR
  // An input at edge n is what the partition samples there. An output at
  // edge n is what its register loads there, read a quarter period later, as
  // the interface specification counts the code update and the reset.
  longint edge_count = 0;

  always @(posedge core_clk) begin
    logic run_now;
    edge_count++;
    run_now = bist_run;
    #(CORE_NS / 4.0);
    if (armed) watch(edge_count, run_now);
  end

  function automatic void watch(longint n, logic run_now);
    logic done;
    logic fail;
    logic idle;

    if ($isunknown({win_idle, bist_done, bist_fail})) begin
      complain($sformatf("%s, edge %0d: win_idle %b, bist_done %b, bist_fail %b unknown", case_name, n,
                         win_idle, bist_done, bist_fail));
    end

    if (run_now && !run_level) begin
      run_level = 1'b1;
      run_start = n;
      run_fall = -1;
      report_edge = latency >= 0 ? n + latency : -1;
      done_first = -1;
      done_last = -1;
      idle_rise = -1;
      flags_sent = "";
    end else if (!run_now && run_level) begin
      run_level = 1'b0;
      run_fall = n;
    end

    // the reference run gives D, within the March and the clear
    if (run_start >= 0 && report_edge < 0 && bist_done === 1'b1) begin
      report_edge = n;
      latency = n - run_start;
      if (latency < MARCH_CYCLES + CLEAR_CYCLES || latency > MARCH_CYCLES + CLEAR_CYCLES + LATENCY_SLACK) begin
        complain($sformatf("%s: bist_done rose %0d edges after bist_run", case_name, latency));
      end
    end

    if (run_start >= 0 && n > run_start) begin
      if (bist_done === 1'b1) begin
        if (done_first < 0) done_first = n;
        done_last = n;
      end
      if (report_edge >= 0 && n >= report_edge && n < report_edge + FLAGS && bist_done === 1'b1) begin
        flags_sent = {flags_sent, bist_fail === 1'b1 ? "1" : "0"};
      end
      if (run_fall >= 0 && n > run_fall && idle_rise < 0 && win_idle === 1'b1) idle_rise = n;
    end

    // bist_fail is low whenever bist_done does not report
    if (bist_fail === 1'b1 && bist_done !== 1'b1) begin
      complain($sformatf("%s, edge %s: bist_fail high while bist_done is low", case_name, edge_name(n)));
    end

    expected_outputs(n, done, fail, idle);
    if (done !== 1'bx && bist_done !== done) begin
      complain($sformatf("%s, edge %s: bist_done is %b, expected %b", case_name, edge_name(n), bist_done, done));
    end
    if (fail !== 1'bx && bist_fail !== fail) begin
      complain($sformatf("%s, edge %s: bist_fail is %b, expected %b", case_name, edge_name(n), bist_fail, fail));
    end
    if (idle !== 1'bx && win_idle !== idle) begin
      complain($sformatf("%s, edge %s: win_idle is %b, expected %b", case_name, edge_name(n), win_idle, idle));
    end
  endfunction

  // DRIVER
  // Inputs change on the falling edge, so what is driven after edge n is
  // sampled at edge n + 1.
  task automatic tick(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_idle(string what);
    int waited;
    waited = 0;
    while (win_idle !== 1'b1) begin
      tick();
      waited++;
      if (waited > IDLE_WAIT) begin
        complain($sformatf("%s: win_idle did not rise within %0d edges", what, IDLE_WAIT));
        return;
      end
    end
  endtask

  // Each fault is a stuck read bit. Character n of the bank list stands for
  // bank n, and an empty list means every bank.
  task automatic plant(string banks, int data_bit, bit stuck);
    fakeram_fault_pkg::clear();
    planted = '0;
    if (data_bit < 0 || data_bit >= BANK_DATA_WIDTH) complain($sformatf("no data bit %0d in a bank", data_bit));
    if (banks == "") begin
      fakeram_fault_pkg::add("", data_bit, stuck);
      planted = '1;
      return;
    end
    for (int n = 0; n < FLAGS; n++) begin
      if (banks[n] == "1") begin
        fakeram_fault_pkg::add($sformatf("u_bank_%0d.u_ram", n), data_bit, stuck);
        planted[n] = 1'b1;
      end
    end
  endtask

  // One run whose fall is sampled at D + offset. The reference run, with no
  // D known yet, holds bist_run until bist_done rises.
  string summary [$];

  task automatic bist_case(string name, int offset);
    longint fall_edge;
    int waited;
    wait_idle({name, ", before the run"});
    case_name = name;
    bist_run = 1'b1;

    if (latency < 0) begin
      waited = 0;
      while (report_edge < 0 && waited < MARCH_CYCLES + CLEAR_CYCLES + 4 * LATENCY_SLACK) begin
        tick();
        waited++;
      end
      if (report_edge < 0) begin
        complain($sformatf("%s: bist_done did not rise", name));
        bist_run = 1'b0;
        tick(AFTER_FALL);
        return;
      end
    end else begin
      tick();
    end

    fall_edge = report_edge + offset;
    while (edge_count < fall_edge - 1) tick();
    bist_run = 1'b0;
    tick(AFTER_FALL);
    wait_idle({name, ", after the fall"});
    tick();

    summary.push_back($sformatf("%s: bist_done %s, flags sent %s, win_idle at %s (start S, D = S + %0d)", name,
                                done_first < 0 ? "never high" :
                                $sformatf("%s to %s", edge_name(done_first), edge_name(done_last)),
                                flags_sent == "" ? "none" : flags_sent,
                                idle_rise < 0 ? "-" : edge_name(idle_rise), latency));
  endtask

  // SEQUENCE
  // A reference run gives D. Each case then fails every bank, lowers
  // bist_run at its edge and is followed by a clean run, which must report
  // no flag. The named banks of the last run check the order of the flags.
  // The falls run to D + 6, so that the five edges and both neighbours are
  // also covered where an output is counted one edge later, at the edge that
  // samples it.
  int offsets [$] = '{-1, 0, 1, 2, 3, 4, 5, 6};
  int cases_run = 0;

  initial begin
    string label;
    tick(RESET_CYCLES);
    core_rst_n = 1'b1;
    wait_idle("reset");
    armed = 1'b1;

    plant("11010", 40, 1'b0);
    bist_case("reference run", FLAGS + 2);

    foreach (offsets[i]) begin
      label = offsets[i] < 0 ? $sformatf("D-%0d", -offsets[i]) : $sformatf("D+%0d", offsets[i]);
      plant("", (9 * i + 3) % BANK_DATA_WIDTH, i % 2);
      bist_case({"fall at ", label}, offsets[i]);
      plant("00000", 0, 1'b0);
      bist_case({"clean run after the fall at ", label}, CLEAN_HOLD);
      cases_run++;
    end

    plant("01101", 63, 1'b1);
    bist_case("last run", FLAGS);
    fakeram_fault_pkg::clear();
    finish();
  end

  // RESULT
  function automatic void finish();
    foreach (summary[i]) $display("%s", summary[i]);
    if (cases_run != offsets.size()) complain($sformatf("%0d of %0d cases ran", cases_run, offsets.size()));
    if (errors > REPORTED_ERRORS) $display("%0d more errors not shown", errors - REPORTED_ERRORS);
    $display("%0d errors", errors);
    if (errors == 0) $display("BIST ABORT PASS");
    else $display("BIST ABORT FAIL");
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    complain("watchdog");
    finish();
  end

endmodule
