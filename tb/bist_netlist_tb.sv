`timescale 1ns/1ps

// The compare register of each bank in part_bist, under the netlist's names.
// The flops have only QN.
`define BANK_COMPARE(part) ~{part.\u_bist.mismatch[4]$_SDFF_PP0_ .QN, part.\u_bist.mismatch[3]$_SDFF_PP0_ .QN, \
  part.\u_bist.mismatch[2]$_SDFF_PP0_ .QN, part.\u_bist.mismatch[1]$_SDFF_PP0_ .QN, \
  part.\u_bist.mismatch[0]$_SDFF_PP0_ .QN}

module bist_netlist_tb;

  import dfea_pkg::*;

  // LEVEL
  // The level's own bench runs one BIST (test bist_single or mbist_single).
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
  wire [NIBBLES_PER_PART-1:0] compare [RUN_PARTS];

  assign compare[0] = `BANK_COMPARE(bench.dut.u_part_0);
  assign compare[1] = `BANK_COMPARE(bench.dut.u_part_1);
  assign compare[2] = `BANK_COMPARE(bench.dut.u_part_2);
  assign compare[3] = `BANK_COMPARE(bench.dut.u_part_3);
  assign compare[4] = `BANK_COMPARE(bench.dut.u_part_4);
  assign compare[5] = `BANK_COMPARE(bench.dut.u_part_5);
  assign compare[6] = `BANK_COMPARE(bench.dut.u_part_6);
  assign compare[7] = `BANK_COMPARE(bench.dut.u_part_7);
`else
  localparam string LEVEL = "dfea_part";
  localparam int RUN_PARTS = 1;

  dfea_part_tb bench ();

  wire [RUN_PARTS-1:0] part_run = bench.bist_run;
  wire [RUN_PARTS-1:0] part_done = bench.bist_done;
  wire [NIBBLES_PER_PART-1:0] compare [RUN_PARTS];

  assign compare[0] = `BANK_COMPARE(bench.dut);
`endif

  // RUN MONITOR
  // Pins and compare registers are read a quarter period after the falling
  // edge, where both the bench's drive and the netlist have settled. A run
  // starts at the edge that first samples bist_run high at the partition.
  longint edges = 0;
  longint started = -1;
  longint finished = -1;
  bit compare_unknown = 1'b0;
  logic [NIBBLES_PER_PART-1:0] named [RUN_PARTS];

  initial begin
    for (int p = 0; p < RUN_PARTS; p++) named[p] = '0;
  end

  always @(posedge bench.core_clk) edges++;

  always @(negedge bench.core_clk) begin
    #(bench.period_ns / 4.0);
    if (started < 0 && part_run[0] === 1'b1) started = edges + 1;
    if (started >= 0 && finished < 0) begin
      for (int p = 0; p < RUN_PARTS; p++) begin
        if ($isunknown(compare[p])) compare_unknown = 1'b1;
        else named[p] |= compare[p];
      end
      if (&part_done === 1'b1) finished = edges;
    end
  end

  // RESULT
  function automatic string bank_name(int part, int bank);
    return RUN_PARTS > 1 ? $sformatf("u_part_%0d.u_bank_%0d", part, bank) : $sformatf("u_bank_%0d", bank);
  endfunction

  final begin
    bit faulty;
    logic fail_flag;
    int fault_bank;
    int fault_part;
    string expected;
    string banks;
    string problems;
    int count;

    faulty = bench.fault_bit >= 0;
    fault_bank = -1;
    void'($sscanf(bench.fault_bank, "u_bank_%d", fault_bank));
`ifdef DFEA_TOP
    fault_part = bench.fault_part;
    fail_flag = bench.bist_result[2];
`else
    fault_part = 0;
    fail_flag = bench.bist_fail_seen;
`endif
    expected = faulty ? bank_name(fault_part, fault_bank) : "none";

    banks = "";
    count = 0;
    for (int p = 0; p < RUN_PARTS; p++) begin
      for (int n = 0; n < NIBBLES_PER_PART; n++) begin
        if (named[p][n]) begin
          banks = count == 0 ? bank_name(p, n) : {banks, " ", bank_name(p, n)};
          count++;
        end
      end
    end
    if (count == 0) banks = "none";

    if (faulty) begin
      $display("bist_netlist_tb: %s, stuck bit %0d at %0d in %s", LEVEL, bench.fault_bit, bench.fault_stuck,
               expected);
    end else begin
      $display("bist_netlist_tb: %s, no fault", LEVEL);
    end
    $display("bist_netlist_tb: %0d core cycles from bist_run to bist_done", finished - started);
`ifdef DFEA_TOP
    $display("bist_netlist_tb: BIST_STATUS %b", bench.bist_result);
`endif

    problems = "";
    if (started < 0) problems = {problems, "; bist_run never rose"};
    else if (finished < 0) problems = {problems, "; bist_done never rose"};
    if (compare_unknown) problems = {problems, "; a compare register was unknown"};
    if ($isunknown(fail_flag)) problems = {problems, "; fail flag unknown"};
    else if (faulty && !fail_flag) problems = {problems, $sformatf("; fail flag clear with a fault in %s", expected)};
    else if (!faulty && fail_flag) problems = {problems, "; fail flag set without a fault"};
    if (banks != expected) problems = {problems, $sformatf("; banks %s named, expected %s", banks, expected)};
    if (bench.errors != 0) problems = {problems, $sformatf("; %0d bench errors", bench.errors)};

    if (problems == "") begin
      $display("BIST NETLIST PASS %s: fail flag %b, banks %s, %0d cycles", LEVEL, fail_flag, banks,
               finished - started);
    end else begin
      $display("BIST NETLIST FAIL %s: %s", LEVEL, problems.substr(2, problems.len() - 1));
    end
  end

endmodule
