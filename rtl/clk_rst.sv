// Clock roots, reset synchronizers and the reset registers beside the partitions.
module clk_rst
  import dfea_pkg::*;
(
  input  logic             core_clk,
  input  logic             pclk,
  input  logic             tck,
  input  logic             test_mode,
  input  logic             core_rst_n,
  input  logic             presetn,

  output logic             clk_core,
  output logic             clk_apb,
  output logic             clk_tap,
  output logic             rst_core_n,
  output logic             rst_apb_n,
  output logic             rst_core_late_n,   // for the logic behind the handshake ports
  output logic             rst_apb_late_n,
  output logic             core_ports_on,     // the handshake ports are live
  output logic             apb_ports_on,
  output logic [PARTS-1:0] part_rst_n
);

  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  // CLOCK ROOTS
  clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .test_clk  (tck),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  // In test mode the APB registers and the TAP take tck from the core clock root, so that every register
  // sees it through the core trunk and the test clock has one latency across the domains.
  clock_mux u_apb_clock_mux (
    .func_clk  (pclk),
    .test_clk  (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_apb)
  );

  clock_mux u_tap_clock_mux (
    .func_clk  (tck),
    .test_clk  (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_tap)
  );

  // RESET SYNCHRONIZERS
  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (clk_apb),
    .rst_in_n  (presetn),
    .rst_out_n (apb_rst_sync_n)
  );

  // In scan modes the reset ports drive the logic directly, so that the tester
  // controls the reset of every scanned flop.
  assign rst_core_n = test_mode ? core_rst_n : core_rst_sync_n;
  assign rst_apb_n = test_mode ? presetn : apb_rst_sync_n;

  // LATE RESETS
  // The logic behind the memory-controller ports takes an asserted core reset
  // two edges after the one that samples the synchronizer's output low, and
  // the logic behind the APB ports takes the APB reset one edge after it. Both
  // are released with that output. The ports that hand over or take transfers
  // are gated with the synchronizer's output itself, so they are low at every
  // edge at which that logic takes the reset. The core side waits two edges
  // because the reset port's hold delay for shift mode lies on its path to the
  // ports.
  logic [1:0] core_late_q;
  logic       apb_late_q;

  always_ff @(posedge clk_core) begin
    core_late_q <= {core_late_q[0], rst_core_n};
  end

  always_ff @(posedge clk_apb) begin
    apb_late_q <= rst_apb_n;
  end

  assign rst_core_late_n = rst_core_n || core_late_q[1];
  assign rst_apb_late_n = rst_apb_n || apb_late_q;

  // In scan modes the ports carry capture data, so the reset leaves them alone.
  assign core_ports_on = rst_core_n || test_mode;
  assign apb_ports_on = rst_apb_n || test_mode;

  // PARTITION RESET REGISTERS
  for (genvar p = 0; p < PARTS; p++) begin : gen_part
    logic rst_q;

    always_ff @(posedge clk_core) begin
      rst_q <= rst_core_n;
    end

    assign part_rst_n[p] = rst_q;
  end

endmodule
