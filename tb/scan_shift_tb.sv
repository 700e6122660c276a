`timescale 1ns/1ps

module scan_shift_tb;

  import dfea_pkg::*;

`include "scan_chains.svh"

  localparam realtime TCK_NS = 10.0;
  localparam int EXTRA_BITS = 64;            // bits compared past each chain's length
  localparam int REPORTED_ERRORS = 10;

  // SCAN PORTS
  logic tck = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef DFEA_TOP
  dfea_top dut (
    .core_clk      (1'b0),
    .core_rst_n    (1'b1),
    .pclk          (1'b0),
    .presetn       (1'b1),
    .tck           (tck),
    .trst_n        (1'b1),
    .phy_dec       ('0),
    .phy_err       ('0),
    .phy_valid     ('0),
    .phy_code      (),
    .mc_req_valid  (1'b0),
    .mc_req_ready  (),
    .mc_req_op     ('0),
    .mc_req_step   ('0),
    .mc_rsp_valid  (),
    .mc_rsp_ready  (1'b0),
    .mc_rsp_status (),
    .mc_win_open   (),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .jtag_tms      (1'b1),
    .jtag_tdi      (1'b0),
    .jtag_tdo      (),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );
`else
  // In shift mode the top drives tck into the partition's core clock port.
  dfea_part dut (
    .core_clk      (tck),
    .core_rst_n    (1'b1),
    .phy_dec       ('0),
    .phy_err       ('0),
    .phy_valid     ('0),
    .phy_code      (),
    .win_open      (1'b0),
    .win_step      ('0),
    .win_idle      (),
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
    .bist_run      (1'b0),
    .bist_done     (),
    .bist_fail     (),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );
`endif

  // SHIFT
  // Each chain gets its own random stream. The bit driven before rising edge
  // n must appear at scan_out after edge n + LENGTH, inverted where the chain
  // holds an odd number of inversions.
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int errors = 0;
  int seed = 1;

  initial begin
    int longest;
    int cycles;
    logic expected;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = 0;
    foreach (LENGTH[chain]) begin
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
    end
    cycles = longest + EXTRA_BITS;

    test_mode = 1'b1;
    scan_en = 1'b1;
    #(TCK_NS);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            errors++;
            if (errors <= REPORTED_ERRORS) begin
              $display("chain %0d, shift %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
      #(TCK_NS / 2) tck = 1'b1;
      #(TCK_NS / 2) tck = 1'b0;
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong", chain, LENGTH[chain],
               INVERTED[chain] ? "inverting" : "in phase", compared[chain], mismatches[chain]);
      if (compared[chain] < EXTRA_BITS) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, cycles);
    end else begin
      $error("SCAN SHIFT FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
