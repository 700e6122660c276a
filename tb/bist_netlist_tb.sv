`timescale 1ns/1ps

module bist_netlist_tb;

  import dfea_pkg::*;
  import dfea_model_pkg::*;

  // LEVEL
  // The level's own bench runs the BIST runs that bist_runs lists (test
  // bist_list or mbist_list) and checks its own ports. This wrapper reads the
  // BIST pins of every partition as well.
`ifdef DFEA_TOP
  localparam string LEVEL = "dfea_top";
  localparam int RUN_PARTS = PARTS;

  dfea_top_tb bench ();

  wire [RUN_PARTS-1:0] part_run = {bench.dut.u_part_7.bist_run, bench.dut.u_part_6.bist_run,
    bench.dut.u_part_5.bist_run, bench.dut.u_part_4.bist_run, bench.dut.u_part_3.bist_run,
    bench.dut.u_part_2.bist_run, bench.dut.u_part_1.bist_run, bench.dut.u_part_0.bist_run};
  wire [RUN_PARTS-1:0] part_done = {bench.dut.u_part_7.bist_done, bench.dut.u_part_6.bist_done,
    bench.dut.u_part_5.bist_done, bench.dut.u_part_4.bist_done, bench.dut.u_part_3.bist_done,
    bench.dut.u_part_2.bist_done, bench.dut.u_part_1.bist_done, bench.dut.u_part_0.bist_done};
  wire [RUN_PARTS-1:0] part_fail = {bench.dut.u_part_7.bist_fail, bench.dut.u_part_6.bist_fail,
    bench.dut.u_part_5.bist_fail, bench.dut.u_part_4.bist_fail, bench.dut.u_part_3.bist_fail,
    bench.dut.u_part_2.bist_fail, bench.dut.u_part_1.bist_fail, bench.dut.u_part_0.bist_fail};
`else
  localparam string LEVEL = "dfea_part";
  localparam int RUN_PARTS = 1;

  dfea_part_tb bench ();

  wire [RUN_PARTS-1:0] part_run = bench.bist_run;
  wire [RUN_PARTS-1:0] part_done = bench.bist_done;
  wire [RUN_PARTS-1:0] part_fail = bench.bist_fail;
`endif

  localparam int RUN_BANKS = RUN_PARTS * NIBBLES_PER_PART;

  typedef logic [RUN_BANKS-1:0] run_flags_t;

  // PIN MONITOR
  // Pins are read a quarter period after the falling edge, where both the
  // bench's drive and the netlist have settled. A run starts at the edge that
  // first samples bist_run high at partition 0. Each partition's flags are
  // taken from bist_fail in the first five cycles of its own bist_done.
  longint edges = 0;
  bit run_previous = 1'b0;
  bit in_run = 1'b0;
  longint started = 0;
  longint done_edge [RUN_PARTS];
  longint last_done = 0;
  run_flags_t named = '0;
  int flag_cycles = 0;
  bit pins_unknown = 1'b0;
  string pin_problems = "";
  run_flags_t runs_named [$];
  longint runs_cycles [$];

  always @(posedge bench.core_clk) edges++;

  always @(negedge bench.core_clk) begin
    #(bench.period_ns / 4.0);
    if (part_run[0] === 1'b1 && !run_previous) begin
      if (in_run) close_run();
      in_run = 1'b1;
      started = edges + 1;
      named = '0;
      flag_cycles = 0;
      last_done = -1;
      for (int p = 0; p < RUN_PARTS; p++) done_edge[p] = -1;
    end
    run_previous = part_run[0] === 1'b1;
    if (started > 0) watch_pins();
  end

  function automatic void watch_pins();
    for (int p = 0; p < RUN_PARTS; p++) begin
      longint flag_cycle;
      if (in_run && $isunknown({part_done[p], part_fail[p]})) pins_unknown = 1'b1;
      if (part_done[p] === 1'b1 && done_edge[p] < 0) begin
        done_edge[p] = edges;
        if (edges > last_done) last_done = edges;
      end
      flag_cycle = (done_edge[p] >= 0) ? edges - done_edge[p] : -1;
      if (flag_cycle >= 0 && flag_cycle < FLAG_CYCLES) begin
        if (part_done[p] !== 1'b1) note_pin(p, "bist_done fell within the flag cycles");
        if (part_fail[p] === 1'b1) named[NIBBLES_PER_PART*p + flag_cycle] = 1'b1;
        if (flag_cycle == FLAG_CYCLES - 1) flag_cycles++;
      end else if (part_fail[p] === 1'b1) begin
        note_pin(p, "bist_fail high outside the first five cycles of bist_done");
      end
    end
    if (in_run && flag_cycles == RUN_PARTS) close_run();
  endfunction

  function automatic void note_pin(int part, string problem);
    string text;
    text = RUN_PARTS > 1 ? $sformatf("u_part_%0d %s in run %0d", part, problem, runs_named.size() + 1) :
                           $sformatf("%s in run %0d", problem, runs_named.size() + 1);
    if (pin_problems.len() < 400) pin_problems = {pin_problems, "; ", text};
  endfunction

  function automatic void close_run();
    runs_named.push_back(named);
    runs_cycles.push_back(last_done < 0 ? -1 : last_done - started);
    in_run = 1'b0;
  endfunction

  // RESULT
  function automatic string run_names(run_flags_t flags);
    return flag_names(BANKS'(flags), RUN_PARTS);
  endfunction

  final begin
    fakeram_fault_pkg::runs_t lists;
    string problems;
    string summary;
    int runs;

    lists = fakeram_fault_pkg::split_runs(bench.bist_runs);
    runs = lists.size();
    problems = pin_problems;
    if (in_run) begin
      problems = {problems, $sformatf("; run %0d did not give all its flags", runs_named.size() + 1)};
      close_run();
    end
    if (runs_named.size() != runs) problems = {problems, $sformatf("; %0d runs seen at the pins, %0d listed", runs_named.size(), runs)};
    if (bench.runs_expected.size() != runs) problems = {problems, $sformatf("; the bench started %0d runs", bench.runs_expected.size())};
    if (pins_unknown) problems = {problems, "; a BIST pin was unknown"};

    summary = "";
    for (int r = 0; r < runs && r < runs_named.size(); r++) begin
      run_flags_t expected;
      expected = (r < bench.runs_expected.size()) ? run_flags_t'(bench.runs_expected[r]) : '0;
      $display("bist_netlist_tb: %s run %0d, %s: %0d core cycles from bist_run to bist_done, banks named %s", LEVEL,
               r + 1, lists[r] == "clean" ? "no fault" : {"faults ", lists[r]}, runs_cycles[r], run_names(runs_named[r]));
`ifdef DFEA_TOP
      if (r < bench.runs_status.size()) begin
        $display("bist_netlist_tb: %s run %0d, BIST_STATUS %013h, banks %s", LEVEL, r + 1, bench.runs_status[r],
                 run_names(bench.runs_status[r][BIST_STATUS_BANK +: BANKS]));
      end else begin
        problems = {problems, $sformatf("; run %0d never read done", r + 1)};
      end
`endif
      for (int i = 0; i < RUN_BANKS; i++) begin
        string bank;
        bank = bank_name(i / NIBBLES_PER_PART, i % NIBBLES_PER_PART, RUN_PARTS > 1);
        if (expected[i] && !runs_named[r][i]) problems = {problems, $sformatf("; run %0d: %s not named", r + 1, bank)};
        if (!expected[i] && runs_named[r][i]) problems = {problems, $sformatf("; run %0d: %s named without a fault", r + 1, bank)};
      end
      summary = {summary, $sformatf("; run %0d banks %s", r + 1, run_names(runs_named[r]))};
    end
    if (bench.errors != 0) problems = {problems, $sformatf("; %0d bench errors", bench.errors)};

    if (problems == "") begin
      $display("BIST NETLIST PASS %s: %0d runs%s", LEVEL, runs, summary);
    end else begin
      $display("BIST NETLIST FAIL %s: %s", LEVEL, problems.substr(2, problems.len() - 1));
    end
  end

endmodule
