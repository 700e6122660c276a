// Top level of the DFE adaptation engine: shared logic and eight partitions.
module dfea_top
  import dfea_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     pclk,
  input  logic                     presetn,
  input  logic                     tck,
  input  logic                     trst_n,

  // PHY
  input  logic [BITS*8-1:0]        phy_dec,
  input  logic [BITS*8-1:0]        phy_err,
  input  logic [NIBBLES-1:0]       phy_valid,
  output logic [BITS*CODE_BITS-1:0] phy_code,

  // MEMORY CONTROLLER
  input  logic                     mc_req_valid,
  output logic                     mc_req_ready,
  input  logic [1:0]               mc_req_op,
  input  logic [STEP_WIDTH-1:0]    mc_req_step,
  output logic                     mc_rsp_valid,
  input  logic                     mc_rsp_ready,
  output logic [1:0]               mc_rsp_status,
  output logic                     mc_win_open,

  // APB
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  // JTAG
  input  logic                     jtag_tms,
  input  logic                     jtag_tdi,
  output logic                     jtag_tdo,

  // SCAN
  // The top's own chains are stitched in layout, so their inputs have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out,
  input  logic                     scan_en,
  input  logic                     test_mode
);

  localparam int PART_SAMPLES = BITS_PER_PART * UIS_PER_WORD;
  localparam int PART_CODES = BITS_PER_PART * CODE_BITS;
  localparam int PART_SCAN = SCAN_CHAINS_PER_PART;

  // CLOCKS AND RESETS
  logic                                clk_core;
  logic                                clk_apb;
  logic                                clk_tap;
  logic                                rst_core_n;
  logic                                rst_apb_n;
  logic                                rst_core_late_n;
  logic                                rst_apb_late_n;
  logic                                core_ports_on;
  logic                                apb_ports_on;
  logic [PARTS-1:0]                    part_rst_n;

  // COMMAND QUEUE
  logic                                head_valid;
  logic [1:0]                          head_op;
  logic [STEP_WIDTH-1:0]               head_step;
  logic                                head_pop;
  logic                                end_valid;
  logic                                end_refused;
  logic                                mc_pending;

  // APB CROSSING
  logic                                link_req;
  logic                                settings_pending;
  logic                                link_ack;
  logic [31:0]                         link_rsp_data;
  logic                                link_rsp_refused;
  logic [15:0]                         held_win_len;
  logic [7:0]                          held_settle;
  logic [14:0]                         held_dead_band;
  logic [STEP_WIDTH-1:0]               held_sweep_last;
  logic [2:0]                          held_sweep_code;
  logic [CODE_WIDTH-1:0]               held_sweep_base;
  logic [CODE_WIDTH-1:0]               held_sweep_stride;
  logic                                held_access;
  logic                                held_cmd;
  logic                                held_write;
  logic                                held_codes;
  logic [1:0]                          held_select;
  logic [2:0]                          held_part;
  logic [4:0]                          held_bit;
  logic [STEP_WIDTH-1:0]               held_step;
  logic [23:0]                         held_data;

  // SETTINGS IN THE CORE
  logic                                settings_valid;
  logic                                settings_wait;
  logic [15:0]                         win_len;
  logic [7:0]                          settle;
  logic [14:0]                         dead_band;
  logic [STEP_WIDTH-1:0]               sweep_last;
  logic [2:0]                          sweep_code;
  logic [CODE_WIDTH-1:0]               sweep_base;
  logic [CODE_WIDTH-1:0]               sweep_stride;

  // CORE ACCESSES
  logic                                acc_valid;
  logic                                acc_cmd;
  logic                                acc_write;
  logic                                acc_codes;
  logic [2:0]                          acc_part;
  logic [4:0]                          acc_bit;
  logic [STEP_WIDTH-1:0]               acc_step;
  logic [1:0]                          acc_cmd_op;
  logic [STEP_WIDTH-1:0]               acc_cmd_step;
  logic [2*CODES-1:0]                  acc_upd_op;
  logic [CODE_BITS-1:0]                acc_upd_value;
  logic                                acc_done;
  logic                                acc_refused;

  // STATUS
  logic                                core_ready;
  logic                                core_busy;
  logic                                cmd_refused;

  // GATHER AND UPDATE
  logic [PARTS-1:0]                    req_valid;
  logic [4:0]                          req_bit;
  logic [STEP_WIDTH-1:0]               req_step;
  logic                                req_codes;
  logic                                req_access;
  logic [2:0]                          req_part;
  logic                                gather_valid;
  logic [GATHER_WIDTH-1:0]             gather_data;
  logic                                access_data_valid;
  logic                                direct_valid;
  logic                                direct_all;
  logic [2:0]                          direct_part;
  logic [4:0]                          direct_bit;
  logic [2*CODES-1:0]                  direct_op;
  logic [CODE_BITS-1:0]                direct_value;
  logic [14:0]                         pass_dead_band;
  logic                                upd_busy;
  logic                                landing_next;

  // BIST
  logic                                tap_run;
  logic                                bist_req;
  logic                                bist_start;
  logic                                bist_finished;
  logic                                bist_active;
  logic                                bist_all_done;
  logic [PARTS*NIBBLES_PER_PART-1:0]   bist_bank_fail;
  logic                                all_idle_seq;

  // PARTITION PINS
  logic [PARTS-1:0]                    win_open;
  logic [PARTS-1:0][STEP_WIDTH-1:0]    win_step;
  logic [PARTS-1:0]                    win_idle;
  logic [PARTS-1:0]                    gth_req_valid;
  logic [PARTS-1:0][4:0]               gth_req_bit;
  logic [PARTS-1:0][STEP_WIDTH-1:0]    gth_req_step;
  logic [PARTS-1:0]                    gth_req_codes;
  logic [PARTS-1:0]                    gth_rsp_valid;
  logic [PARTS-1:0][GATHER_WIDTH-1:0]  gth_rsp_data;
  logic [PARTS-1:0]                    upd_valid;
  logic [PARTS-1:0]                    upd_all;
  logic [PARTS-1:0][4:0]               upd_bit;
  logic [PARTS-1:0][2*CODES-1:0]       upd_op;
  logic [PARTS-1:0][CODE_BITS-1:0]     upd_value;
  logic [PARTS-1:0]                    bist_run;
  logic [PARTS-1:0]                    bist_done;
  logic [PARTS-1:0]                    bist_fail;

  // CLOCKS AND RESETS
  clk_rst u_clk_rst (
    .core_clk   (core_clk),
    .pclk       (pclk),
    .tck        (tck),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .presetn    (presetn),
    .clk_core   (clk_core),
    .clk_apb    (clk_apb),
    .clk_tap    (clk_tap),
    .rst_core_n (rst_core_n),
    .rst_apb_n  (rst_apb_n),
    .rst_core_late_n (rst_core_late_n),
    .rst_apb_late_n  (rst_apb_late_n),
    .core_ports_on   (core_ports_on),
    .apb_ports_on    (apb_ports_on),
    .part_rst_n (part_rst_n)
  );

  // MEMORY CONTROLLER
  mc_if u_mc_if (
    .clk           (clk_core),
    .rst_n         (rst_core_late_n),
    .ports_on      (core_ports_on),
    .mc_req_valid  (mc_req_valid),
    .mc_req_ready  (mc_req_ready),
    .mc_req_op     (mc_req_op),
    .mc_req_step   (mc_req_step),
    .mc_rsp_valid  (mc_rsp_valid),
    .mc_rsp_ready  (mc_rsp_ready),
    .mc_rsp_status (mc_rsp_status),
    .core_ready    (core_ready),
    .head_valid    (head_valid),
    .head_op       (head_op),
    .head_step     (head_step),
    .head_pop      (head_pop),
    .end_valid     (end_valid),
    .end_refused   (end_refused),
    .pending       (mc_pending)
  );

  // APB REGISTERS
  apb_regs u_apb_regs (
    .clk               (clk_apb),
    .rst_n             (rst_apb_late_n),
    .port_rst_n        (rst_apb_n),
    .ports_on          (apb_ports_on),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .link_req          (link_req),
    .settings_pending  (settings_pending),
    .held_win_len      (held_win_len),
    .held_settle       (held_settle),
    .held_dead_band    (held_dead_band),
    .held_sweep_last   (held_sweep_last),
    .held_sweep_code   (held_sweep_code),
    .held_sweep_base   (held_sweep_base),
    .held_sweep_stride (held_sweep_stride),
    .held_access       (held_access),
    .held_cmd          (held_cmd),
    .held_write        (held_write),
    .held_codes        (held_codes),
    .held_select       (held_select),
    .held_part         (held_part),
    .held_bit          (held_bit),
    .held_step         (held_step),
    .held_data         (held_data),
    .link_ack          (link_ack),
    .link_rsp_data     (link_rsp_data),
    .link_rsp_refused  (link_rsp_refused),
    .core_alive        (rst_core_n),
    .core_ready        (core_ready),
    .core_busy         (core_busy),
    .core_bist         (bist_active),
    .core_cmd_refused  (cmd_refused)
  );

  // CORE END OF THE APB CROSSING
  apb_core_link u_apb_core_link (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .link_req          (link_req),
    .settings_pending  (settings_pending),
    .held_win_len      (held_win_len),
    .held_settle       (held_settle),
    .held_dead_band    (held_dead_band),
    .held_sweep_last   (held_sweep_last),
    .held_sweep_code   (held_sweep_code),
    .held_sweep_base   (held_sweep_base),
    .held_sweep_stride (held_sweep_stride),
    .held_access       (held_access),
    .held_cmd          (held_cmd),
    .held_write        (held_write),
    .held_codes        (held_codes),
    .held_select       (held_select),
    .held_part         (held_part),
    .held_bit          (held_bit),
    .held_step         (held_step),
    .held_data         (held_data),
    .link_ack          (link_ack),
    .link_rsp_data     (link_rsp_data),
    .link_rsp_refused  (link_rsp_refused),
    .settings_valid    (settings_valid),
    .settings_wait     (settings_wait),
    .win_len           (win_len),
    .settle            (settle),
    .dead_band         (dead_band),
    .sweep_last        (sweep_last),
    .sweep_code        (sweep_code),
    .sweep_base        (sweep_base),
    .sweep_stride      (sweep_stride),
    .acc_valid         (acc_valid),
    .acc_cmd           (acc_cmd),
    .acc_write         (acc_write),
    .acc_codes         (acc_codes),
    .acc_part          (acc_part),
    .acc_bit           (acc_bit),
    .acc_step          (acc_step),
    .acc_cmd_op        (acc_cmd_op),
    .acc_cmd_step      (acc_cmd_step),
    .acc_upd_op        (acc_upd_op),
    .acc_upd_value     (acc_upd_value),
    .acc_done          (acc_done),
    .acc_refused       (acc_refused),
    .access_data_valid (access_data_valid),
    .gather_data       (gather_data)
  );

  // SEQUENCER
  sweep_seq u_sweep_seq (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .part_rst_n        (part_rst_n),
    .ports_on          (core_ports_on),
    .settings_valid    (settings_valid),
    .settings_wait     (settings_wait),
    .win_len           (win_len),
    .settle            (settle),
    .dead_band         (dead_band),
    .sweep_last        (sweep_last),
    .sweep_code        (sweep_code),
    .sweep_base        (sweep_base),
    .sweep_stride      (sweep_stride),
    .head_valid        (head_valid),
    .head_op           (head_op),
    .head_step         (head_step),
    .mc_pending        (mc_pending),
    .head_pop          (head_pop),
    .end_valid         (end_valid),
    .end_refused       (end_refused),
    .acc_valid         (acc_valid),
    .acc_cmd           (acc_cmd),
    .acc_write         (acc_write),
    .acc_codes         (acc_codes),
    .acc_part          (acc_part),
    .acc_bit           (acc_bit),
    .acc_step          (acc_step),
    .acc_cmd_op        (acc_cmd_op),
    .acc_cmd_step      (acc_cmd_step),
    .acc_upd_op        (acc_upd_op),
    .acc_upd_value     (acc_upd_value),
    .access_data_valid (access_data_valid),
    .acc_done          (acc_done),
    .acc_refused       (acc_refused),
    .bist_req          (bist_req),
    .bist_finished     (bist_finished),
    .bist_start        (bist_start),
    .req_valid         (req_valid),
    .req_bit           (req_bit),
    .req_step          (req_step),
    .req_codes         (req_codes),
    .req_access        (req_access),
    .req_part          (req_part),
    .direct_valid      (direct_valid),
    .direct_all        (direct_all),
    .direct_part       (direct_part),
    .direct_bit        (direct_bit),
    .direct_op         (direct_op),
    .direct_value      (direct_value),
    .pass_dead_band    (pass_dead_band),
    .upd_busy          (upd_busy),
    .landing_next      (landing_next),
    .win_open          (win_open),
    .win_step          (win_step),
    .win_idle          (win_idle),
    .mc_win_open       (mc_win_open),
    .all_idle          (all_idle_seq),
    .core_ready        (core_ready),
    .busy              (core_busy),
    .cmd_refused       (cmd_refused)
  );

  // GATHER CROSSBAR
  gather_xbar u_gather_xbar (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .test_enable   (scan_en),
    .part_rst_n    (part_rst_n),
    .req_valid     (req_valid),
    .req_bit       (req_bit),
    .req_step      (req_step),
    .req_codes     (req_codes),
    .gth_req_valid (gth_req_valid),
    .gth_req_bit   (gth_req_bit),
    .gth_req_step  (gth_req_step),
    .gth_req_codes (gth_req_codes),
    .gth_rsp_valid (gth_rsp_valid),
    .gth_rsp_data  (gth_rsp_data),
    .gather_valid  (gather_valid),
    .gather_data   (gather_data)
  );

  // UPDATE UNIT
  update_unit u_update_unit (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .test_enable       (scan_en),
    .part_rst_n        (part_rst_n),
    .dead_band         (pass_dead_band),
    .tag_valid         (|req_valid),
    .tag_access        (req_access),
    .tag_part          (req_part),
    .tag_bit           (req_bit),
    .gather_valid      (gather_valid),
    .gather_data       (gather_data),
    .access_data_valid (access_data_valid),
    .direct_valid      (direct_valid),
    .direct_all        (direct_all),
    .direct_part       (direct_part),
    .direct_bit        (direct_bit),
    .direct_op         (direct_op),
    .direct_value      (direct_value),
    .upd_valid         (upd_valid),
    .upd_all           (upd_all),
    .upd_bit           (upd_bit),
    .upd_op            (upd_op),
    .upd_value         (upd_value),
    .busy              (upd_busy),
    .landing_next      (landing_next)
  );

  // BIST
  bist_ctrl u_bist_ctrl (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .part_rst_n (part_rst_n),
    .tap_run    (tap_run),
    .active     (bist_active),
    .done       (bist_all_done),
    .fail       (bist_bank_fail),
    .bist_req   (bist_req),
    .start      (bist_start),
    .all_idle   (all_idle_seq),
    .finished   (bist_finished),
    .bist_run   (bist_run),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // TEST ACCESS PORT
  tap_ctrl u_tap_ctrl (
    .tck         (clk_tap),
    .trst_n      (trst_n),
    .tms         (jtag_tms),
    .tdi         (jtag_tdi),
    .tdo         (jtag_tdo),
    .bist_run    (tap_run),
    .bist_active (bist_active),
    .bist_done   (bist_all_done),
    .bist_fail   (bist_bank_fail)
  );

  // TOP SCAN CHAINS
  assign scan_out[SCAN_CHAINS-1:PARTS*PART_SCAN] = '0;

  // PARTITIONS
  dfea_part u_part_0 (
    .core_clk      (clk_core),
    .core_rst_n    (part_rst_n[0]),
    .phy_dec       (phy_dec[PART_SAMPLES*0 +: PART_SAMPLES]),
    .phy_err       (phy_err[PART_SAMPLES*0 +: PART_SAMPLES]),
    .phy_valid     (phy_valid[NIBBLES_PER_PART*0 +: NIBBLES_PER_PART]),
    .phy_code      (phy_code[PART_CODES*0 +: PART_CODES]),
    .win_open      (win_open[0]),
    .win_step      (win_step[0]),
    .win_idle      (win_idle[0]),
    .gth_req_valid (gth_req_valid[0]),
    .gth_req_bit   (gth_req_bit[0]),
    .gth_req_step  (gth_req_step[0]),
    .gth_req_codes (gth_req_codes[0]),
    .gth_rsp_valid (gth_rsp_valid[0]),
    .gth_rsp_data  (gth_rsp_data[0]),
    .upd_valid     (upd_valid[0]),
    .upd_all       (upd_all[0]),
    .upd_bit       (upd_bit[0]),
    .upd_op        (upd_op[0]),
    .upd_value     (upd_value[0]),
    .bist_run      (bist_run[0]),
    .bist_done     (bist_done[0]),
    .bist_fail     (bist_fail[0]),
    .scan_in       (scan_in[PART_SCAN*0 +: PART_SCAN]),
    .scan_out      (scan_out[PART_SCAN*0 +: PART_SCAN]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  dfea_part u_part_1 (
    .core_clk      (clk_core),
    .core_rst_n    (part_rst_n[1]),
    .phy_dec       (phy_dec[PART_SAMPLES*1 +: PART_SAMPLES]),
    .phy_err       (phy_err[PART_SAMPLES*1 +: PART_SAMPLES]),
    .phy_valid     (phy_valid[NIBBLES_PER_PART*1 +: NIBBLES_PER_PART]),
    .phy_code      (phy_code[PART_CODES*1 +: PART_CODES]),
    .win_open      (win_open[1]),
    .win_step      (win_step[1]),
    .win_idle      (win_idle[1]),
    .gth_req_valid (gth_req_valid[1]),
    .gth_req_bit   (gth_req_bit[1]),
    .gth_req_step  (gth_req_step[1]),
    .gth_req_codes (gth_req_codes[1]),
    .gth_rsp_valid (gth_rsp_valid[1]),
    .gth_rsp_data  (gth_rsp_data[1]),
    .upd_valid     (upd_valid[1]),
    .upd_all       (upd_all[1]),
    .upd_bit       (upd_bit[1]),
    .upd_op        (upd_op[1]),
    .upd_value     (upd_value[1]),
    .bist_run      (bist_run[1]),
    .bist_done     (bist_done[1]),
    .bist_fail     (bist_fail[1]),
    .scan_in       (scan_in[PART_SCAN*1 +: PART_SCAN]),
    .scan_out      (scan_out[PART_SCAN*1 +: PART_SCAN]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  dfea_part u_part_2 (
    .core_clk      (clk_core),
    .core_rst_n    (part_rst_n[2]),
    .phy_dec       (phy_dec[PART_SAMPLES*2 +: PART_SAMPLES]),
    .phy_err       (phy_err[PART_SAMPLES*2 +: PART_SAMPLES]),
    .phy_valid     (phy_valid[NIBBLES_PER_PART*2 +: NIBBLES_PER_PART]),
    .phy_code      (phy_code[PART_CODES*2 +: PART_CODES]),
    .win_open      (win_open[2]),
    .win_step      (win_step[2]),
    .win_idle      (win_idle[2]),
    .gth_req_valid (gth_req_valid[2]),
    .gth_req_bit   (gth_req_bit[2]),
    .gth_req_step  (gth_req_step[2]),
    .gth_req_codes (gth_req_codes[2]),
    .gth_rsp_valid (gth_rsp_valid[2]),
    .gth_rsp_data  (gth_rsp_data[2]),
    .upd_valid     (upd_valid[2]),
    .upd_all       (upd_all[2]),
    .upd_bit       (upd_bit[2]),
    .upd_op        (upd_op[2]),
    .upd_value     (upd_value[2]),
    .bist_run      (bist_run[2]),
    .bist_done     (bist_done[2]),
    .bist_fail     (bist_fail[2]),
    .scan_in       (scan_in[PART_SCAN*2 +: PART_SCAN]),
    .scan_out      (scan_out[PART_SCAN*2 +: PART_SCAN]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  dfea_part u_part_3 (
    .core_clk      (clk_core),
    .core_rst_n    (part_rst_n[3]),
    .phy_dec       (phy_dec[PART_SAMPLES*3 +: PART_SAMPLES]),
    .phy_err       (phy_err[PART_SAMPLES*3 +: PART_SAMPLES]),
    .phy_valid     (phy_valid[NIBBLES_PER_PART*3 +: NIBBLES_PER_PART]),
    .phy_code      (phy_code[PART_CODES*3 +: PART_CODES]),
    .win_open      (win_open[3]),
    .win_step      (win_step[3]),
    .win_idle      (win_idle[3]),
    .gth_req_valid (gth_req_valid[3]),
    .gth_req_bit   (gth_req_bit[3]),
    .gth_req_step  (gth_req_step[3]),
    .gth_req_codes (gth_req_codes[3]),
    .gth_rsp_valid (gth_rsp_valid[3]),
    .gth_rsp_data  (gth_rsp_data[3]),
    .upd_valid     (upd_valid[3]),
    .upd_all       (upd_all[3]),
    .upd_bit       (upd_bit[3]),
    .upd_op        (upd_op[3]),
    .upd_value     (upd_value[3]),
    .bist_run      (bist_run[3]),
    .bist_done     (bist_done[3]),
    .bist_fail     (bist_fail[3]),
    .scan_in       (scan_in[PART_SCAN*3 +: PART_SCAN]),
    .scan_out      (scan_out[PART_SCAN*3 +: PART_SCAN]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  dfea_part u_part_4 (
    .core_clk      (clk_core),
    .core_rst_n    (part_rst_n[4]),
    .phy_dec       (phy_dec[PART_SAMPLES*4 +: PART_SAMPLES]),
    .phy_err       (phy_err[PART_SAMPLES*4 +: PART_SAMPLES]),
    .phy_valid     (phy_valid[NIBBLES_PER_PART*4 +: NIBBLES_PER_PART]),
    .phy_code      (phy_code[PART_CODES*4 +: PART_CODES]),
    .win_open      (win_open[4]),
    .win_step      (win_step[4]),
    .win_idle      (win_idle[4]),
    .gth_req_valid (gth_req_valid[4]),
    .gth_req_bit   (gth_req_bit[4]),
    .gth_req_step  (gth_req_step[4]),
    .gth_req_codes (gth_req_codes[4]),
    .gth_rsp_valid (gth_rsp_valid[4]),
    .gth_rsp_data  (gth_rsp_data[4]),
    .upd_valid     (upd_valid[4]),
    .upd_all       (upd_all[4]),
    .upd_bit       (upd_bit[4]),
    .upd_op        (upd_op[4]),
    .upd_value     (upd_value[4]),
    .bist_run      (bist_run[4]),
    .bist_done     (bist_done[4]),
    .bist_fail     (bist_fail[4]),
    .scan_in       (scan_in[PART_SCAN*4 +: PART_SCAN]),
    .scan_out      (scan_out[PART_SCAN*4 +: PART_SCAN]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  dfea_part u_part_5 (
    .core_clk      (clk_core),
    .core_rst_n    (part_rst_n[5]),
    .phy_dec       (phy_dec[PART_SAMPLES*5 +: PART_SAMPLES]),
    .phy_err       (phy_err[PART_SAMPLES*5 +: PART_SAMPLES]),
    .phy_valid     (phy_valid[NIBBLES_PER_PART*5 +: NIBBLES_PER_PART]),
    .phy_code      (phy_code[PART_CODES*5 +: PART_CODES]),
    .win_open      (win_open[5]),
    .win_step      (win_step[5]),
    .win_idle      (win_idle[5]),
    .gth_req_valid (gth_req_valid[5]),
    .gth_req_bit   (gth_req_bit[5]),
    .gth_req_step  (gth_req_step[5]),
    .gth_req_codes (gth_req_codes[5]),
    .gth_rsp_valid (gth_rsp_valid[5]),
    .gth_rsp_data  (gth_rsp_data[5]),
    .upd_valid     (upd_valid[5]),
    .upd_all       (upd_all[5]),
    .upd_bit       (upd_bit[5]),
    .upd_op        (upd_op[5]),
    .upd_value     (upd_value[5]),
    .bist_run      (bist_run[5]),
    .bist_done     (bist_done[5]),
    .bist_fail     (bist_fail[5]),
    .scan_in       (scan_in[PART_SCAN*5 +: PART_SCAN]),
    .scan_out      (scan_out[PART_SCAN*5 +: PART_SCAN]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  dfea_part u_part_6 (
    .core_clk      (clk_core),
    .core_rst_n    (part_rst_n[6]),
    .phy_dec       (phy_dec[PART_SAMPLES*6 +: PART_SAMPLES]),
    .phy_err       (phy_err[PART_SAMPLES*6 +: PART_SAMPLES]),
    .phy_valid     (phy_valid[NIBBLES_PER_PART*6 +: NIBBLES_PER_PART]),
    .phy_code      (phy_code[PART_CODES*6 +: PART_CODES]),
    .win_open      (win_open[6]),
    .win_step      (win_step[6]),
    .win_idle      (win_idle[6]),
    .gth_req_valid (gth_req_valid[6]),
    .gth_req_bit   (gth_req_bit[6]),
    .gth_req_step  (gth_req_step[6]),
    .gth_req_codes (gth_req_codes[6]),
    .gth_rsp_valid (gth_rsp_valid[6]),
    .gth_rsp_data  (gth_rsp_data[6]),
    .upd_valid     (upd_valid[6]),
    .upd_all       (upd_all[6]),
    .upd_bit       (upd_bit[6]),
    .upd_op        (upd_op[6]),
    .upd_value     (upd_value[6]),
    .bist_run      (bist_run[6]),
    .bist_done     (bist_done[6]),
    .bist_fail     (bist_fail[6]),
    .scan_in       (scan_in[PART_SCAN*6 +: PART_SCAN]),
    .scan_out      (scan_out[PART_SCAN*6 +: PART_SCAN]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  dfea_part u_part_7 (
    .core_clk      (clk_core),
    .core_rst_n    (part_rst_n[7]),
    .phy_dec       (phy_dec[PART_SAMPLES*7 +: PART_SAMPLES]),
    .phy_err       (phy_err[PART_SAMPLES*7 +: PART_SAMPLES]),
    .phy_valid     (phy_valid[NIBBLES_PER_PART*7 +: NIBBLES_PER_PART]),
    .phy_code      (phy_code[PART_CODES*7 +: PART_CODES]),
    .win_open      (win_open[7]),
    .win_step      (win_step[7]),
    .win_idle      (win_idle[7]),
    .gth_req_valid (gth_req_valid[7]),
    .gth_req_bit   (gth_req_bit[7]),
    .gth_req_step  (gth_req_step[7]),
    .gth_req_codes (gth_req_codes[7]),
    .gth_rsp_valid (gth_rsp_valid[7]),
    .gth_rsp_data  (gth_rsp_data[7]),
    .upd_valid     (upd_valid[7]),
    .upd_all       (upd_all[7]),
    .upd_bit       (upd_bit[7]),
    .upd_op        (upd_op[7]),
    .upd_value     (upd_value[7]),
    .bist_run      (bist_run[7]),
    .bist_done     (bist_done[7]),
    .bist_fail     (bist_fail[7]),
    .scan_in       (scan_in[PART_SCAN*7 +: PART_SCAN]),
    .scan_out      (scan_out[PART_SCAN*7 +: PART_SCAN]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

endmodule
