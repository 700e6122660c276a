// Partition of the DFE adaptation engine for 20 DQ bits in five nibbles.
module dfea_part
  import dfea_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // PHY
  input  logic [159:0] phy_dec,
  input  logic [159:0] phy_err,
  input  logic [4:0]   phy_valid,
  output logic [719:0] phy_code,

  // WINDOW
  input  logic         win_open,
  input  logic [4:0]   win_step,
  output logic         win_idle,

  // GATHER
  input  logic         gth_req_valid,
  input  logic [4:0]   gth_req_bit,
  input  logic [4:0]   gth_req_step,
  input  logic         gth_req_codes,
  output logic         gth_rsp_valid,
  output logic [127:0] gth_rsp_data,

  // CODE UPDATE
  input  logic         upd_valid,
  input  logic         upd_all,
  input  logic [4:0]   upd_bit,
  input  logic [11:0]  upd_op,
  input  logic [35:0]  upd_value,

  // BIST
  input  logic         bist_run,
  output logic         bist_done,
  output logic         bist_fail,

  // SCAN
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         scan_en,        // also the clock gates' test enable
  input  logic         test_mode
);

  localparam int ACC_WIDTH = $clog2(16 * UIS_PER_CYCLE + 1) + 1;   // one 16-cycle frame of products, signed
  localparam int DATA = BANK_DATA_WIDTH;

  logic rst_n;
  logic check_enable;

  // CONTROL
  logic                  window_open;
  logic                  frame_start;
  logic [STEP_WIDTH-1:0] window_step;
  logic                  accumulate;
  logic                  clear_start;
  logic                  bank_free;
  logic                  bist_request;
  logic                  bist_finished;
  logic                  bist_start;
  logic                  bist_stop;
  logic                  bist_select;
  logic                  bist_report;
  logic [4:0]            flush_busy;
  logic                  corr_enable;
  logic                  flush_enable;

  // SAMPLES
  logic [159:0]          decision;
  logic [159:0]          error;
  logic [4:0]            valid;
  logic [79:0]           history;
  logic [4:0]            history_valid;

  // FLUSH
  logic [5*8-1:0]            take;
  logic [5*4*ACC_WIDTH-1:0]  flush_word;

  // BANKS
  logic [4:0]                    func_ce;
  logic [4:0]                    func_we;
  logic [5*BANK_ADDR_WIDTH-1:0]  func_address;
  logic [5*DATA-1:0]             func_write_data;
  logic [5*DATA-1:0]             read_data;
  logic [4:0]                    gather_read;
  logic [BANK_ADDR_WIDTH-1:0]    gather_address;
  logic                          bist_ce;
  logic                          bist_we;
  logic [BANK_ADDR_WIDTH-1:0]    bist_address;
  logic [DATA-1:0]               bist_write_data;

  // SEQUENCER
  part_ctrl u_ctrl (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .rst_n         (rst_n),
    .check_enable  (check_enable),
    .win_open      (win_open),
    .win_step      (win_step),
    .win_idle      (win_idle),
    .flush_busy    (|flush_busy),
    .window_open   (window_open),
    .frame_start   (frame_start),
    .window_step   (window_step),
    .accumulate    (accumulate),
    .clear_start   (clear_start),
    .bank_free     (bank_free),
    .bist_run      (bist_request),
    .bist_finished (bist_finished),
    .bist_start    (bist_start),
    .bist_stop     (bist_stop),
    .bist_select   (bist_select),
    .bist_report   (bist_report),
    .corr_enable   (corr_enable),
    .flush_enable  (flush_enable)
  );

  // SAMPLE PIN REGISTERS
  part_ingress u_ingress (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .phy_dec       (phy_dec),
    .phy_err       (phy_err),
    .phy_valid     (phy_valid),
    .decision      (decision),
    .error         (error),
    .valid         (valid),
    .history       (history),
    .history_valid (history_valid)
  );

  // CORRELATORS
  corr_nibble #(.ACC_WIDTH(ACC_WIDTH)) u_corr_0 (
    .clk           (core_clk),
    .clock_enable  (corr_enable),
    .test_enable   (scan_en),
    .check_enable  (check_enable),
    .decision      (decision[0*32 +: 32]),
    .error         (error[0*32 +: 32]),
    .valid         (valid[0]),
    .history       (history[0*16 +: 16]),
    .history_valid (history_valid[0]),
    .count_enable  (window_open),
    .accumulate    (accumulate),
    .take          (take[0*8 +: 8]),
    .flush_word    (flush_word[0*4*ACC_WIDTH +: 4*ACC_WIDTH])
  );

  corr_nibble #(.ACC_WIDTH(ACC_WIDTH)) u_corr_1 (
    .clk           (core_clk),
    .clock_enable  (corr_enable),
    .test_enable   (scan_en),
    .check_enable  (check_enable),
    .decision      (decision[1*32 +: 32]),
    .error         (error[1*32 +: 32]),
    .valid         (valid[1]),
    .history       (history[1*16 +: 16]),
    .history_valid (history_valid[1]),
    .count_enable  (window_open),
    .accumulate    (accumulate),
    .take          (take[1*8 +: 8]),
    .flush_word    (flush_word[1*4*ACC_WIDTH +: 4*ACC_WIDTH])
  );

  corr_nibble #(.ACC_WIDTH(ACC_WIDTH)) u_corr_2 (
    .clk           (core_clk),
    .clock_enable  (corr_enable),
    .test_enable   (scan_en),
    .check_enable  (check_enable),
    .decision      (decision[2*32 +: 32]),
    .error         (error[2*32 +: 32]),
    .valid         (valid[2]),
    .history       (history[2*16 +: 16]),
    .history_valid (history_valid[2]),
    .count_enable  (window_open),
    .accumulate    (accumulate),
    .take          (take[2*8 +: 8]),
    .flush_word    (flush_word[2*4*ACC_WIDTH +: 4*ACC_WIDTH])
  );

  corr_nibble #(.ACC_WIDTH(ACC_WIDTH)) u_corr_3 (
    .clk           (core_clk),
    .clock_enable  (corr_enable),
    .test_enable   (scan_en),
    .check_enable  (check_enable),
    .decision      (decision[3*32 +: 32]),
    .error         (error[3*32 +: 32]),
    .valid         (valid[3]),
    .history       (history[3*16 +: 16]),
    .history_valid (history_valid[3]),
    .count_enable  (window_open),
    .accumulate    (accumulate),
    .take          (take[3*8 +: 8]),
    .flush_word    (flush_word[3*4*ACC_WIDTH +: 4*ACC_WIDTH])
  );

  corr_nibble #(.ACC_WIDTH(ACC_WIDTH)) u_corr_4 (
    .clk           (core_clk),
    .clock_enable  (corr_enable),
    .test_enable   (scan_en),
    .check_enable  (check_enable),
    .decision      (decision[4*32 +: 32]),
    .error         (error[4*32 +: 32]),
    .valid         (valid[4]),
    .history       (history[4*16 +: 16]),
    .history_valid (history_valid[4]),
    .count_enable  (window_open),
    .accumulate    (accumulate),
    .take          (take[4*8 +: 8]),
    .flush_word    (flush_word[4*4*ACC_WIDTH +: 4*ACC_WIDTH])
  );

  // FLUSH CONTROL
  flush_ctrl #(.ACC_WIDTH(ACC_WIDTH)) u_flush_0 (
    .clk             (core_clk),
    .clock_enable    (flush_enable),
    .test_enable     (scan_en),
    .rst_n           (rst_n),
    .check_enable    (check_enable),
    .frame_start     (frame_start),
    .window_open     (window_open),
    .step            (window_step),
    .clear_start     (clear_start),
    .busy            (flush_busy[0]),
    .take            (take[0*8 +: 8]),
    .flush_word      (flush_word[0*4*ACC_WIDTH +: 4*ACC_WIDTH]),
    .gather_read     (gather_read[0]),
    .gather_address  (gather_address),
    .read_data       (read_data[0*DATA +: DATA]),
    .bank_ce         (func_ce[0]),
    .bank_we         (func_we[0]),
    .bank_address    (func_address[0*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH]),
    .bank_write_data (func_write_data[0*DATA +: DATA])
  );

  flush_ctrl #(.ACC_WIDTH(ACC_WIDTH)) u_flush_1 (
    .clk             (core_clk),
    .clock_enable    (flush_enable),
    .test_enable     (scan_en),
    .rst_n           (rst_n),
    .check_enable    (check_enable),
    .frame_start     (frame_start),
    .window_open     (window_open),
    .step            (window_step),
    .clear_start     (clear_start),
    .busy            (flush_busy[1]),
    .take            (take[1*8 +: 8]),
    .flush_word      (flush_word[1*4*ACC_WIDTH +: 4*ACC_WIDTH]),
    .gather_read     (gather_read[1]),
    .gather_address  (gather_address),
    .read_data       (read_data[1*DATA +: DATA]),
    .bank_ce         (func_ce[1]),
    .bank_we         (func_we[1]),
    .bank_address    (func_address[1*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH]),
    .bank_write_data (func_write_data[1*DATA +: DATA])
  );

  flush_ctrl #(.ACC_WIDTH(ACC_WIDTH)) u_flush_2 (
    .clk             (core_clk),
    .clock_enable    (flush_enable),
    .test_enable     (scan_en),
    .rst_n           (rst_n),
    .check_enable    (check_enable),
    .frame_start     (frame_start),
    .window_open     (window_open),
    .step            (window_step),
    .clear_start     (clear_start),
    .busy            (flush_busy[2]),
    .take            (take[2*8 +: 8]),
    .flush_word      (flush_word[2*4*ACC_WIDTH +: 4*ACC_WIDTH]),
    .gather_read     (gather_read[2]),
    .gather_address  (gather_address),
    .read_data       (read_data[2*DATA +: DATA]),
    .bank_ce         (func_ce[2]),
    .bank_we         (func_we[2]),
    .bank_address    (func_address[2*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH]),
    .bank_write_data (func_write_data[2*DATA +: DATA])
  );

  flush_ctrl #(.ACC_WIDTH(ACC_WIDTH)) u_flush_3 (
    .clk             (core_clk),
    .clock_enable    (flush_enable),
    .test_enable     (scan_en),
    .rst_n           (rst_n),
    .check_enable    (check_enable),
    .frame_start     (frame_start),
    .window_open     (window_open),
    .step            (window_step),
    .clear_start     (clear_start),
    .busy            (flush_busy[3]),
    .take            (take[3*8 +: 8]),
    .flush_word      (flush_word[3*4*ACC_WIDTH +: 4*ACC_WIDTH]),
    .gather_read     (gather_read[3]),
    .gather_address  (gather_address),
    .read_data       (read_data[3*DATA +: DATA]),
    .bank_ce         (func_ce[3]),
    .bank_we         (func_we[3]),
    .bank_address    (func_address[3*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH]),
    .bank_write_data (func_write_data[3*DATA +: DATA])
  );

  flush_ctrl #(.ACC_WIDTH(ACC_WIDTH)) u_flush_4 (
    .clk             (core_clk),
    .clock_enable    (flush_enable),
    .test_enable     (scan_en),
    .rst_n           (rst_n),
    .check_enable    (check_enable),
    .frame_start     (frame_start),
    .window_open     (window_open),
    .step            (window_step),
    .clear_start     (clear_start),
    .busy            (flush_busy[4]),
    .take            (take[4*8 +: 8]),
    .flush_word      (flush_word[4*4*ACC_WIDTH +: 4*ACC_WIDTH]),
    .gather_read     (gather_read[4]),
    .gather_address  (gather_address),
    .read_data       (read_data[4*DATA +: DATA]),
    .bank_ce         (func_ce[4]),
    .bank_we         (func_we[4]),
    .bank_address    (func_address[4*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH]),
    .bank_write_data (func_write_data[4*DATA +: DATA])
  );

  // BANKS
  bank_wrap u_bank_0 (
    .clk             (core_clk),
    .test_mode       (test_mode),
    .test_enable     (scan_en),
    .func_ce         (func_ce[0]),
    .func_we         (func_we[0]),
    .func_address    (func_address[0*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH]),
    .func_write_data (func_write_data[0*DATA +: DATA]),
    .bist_select     (bist_select),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (read_data[0*DATA +: DATA])
  );

  bank_wrap u_bank_1 (
    .clk             (core_clk),
    .test_mode       (test_mode),
    .test_enable     (scan_en),
    .func_ce         (func_ce[1]),
    .func_we         (func_we[1]),
    .func_address    (func_address[1*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH]),
    .func_write_data (func_write_data[1*DATA +: DATA]),
    .bist_select     (bist_select),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (read_data[1*DATA +: DATA])
  );

  bank_wrap u_bank_2 (
    .clk             (core_clk),
    .test_mode       (test_mode),
    .test_enable     (scan_en),
    .func_ce         (func_ce[2]),
    .func_we         (func_we[2]),
    .func_address    (func_address[2*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH]),
    .func_write_data (func_write_data[2*DATA +: DATA]),
    .bist_select     (bist_select),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (read_data[2*DATA +: DATA])
  );

  bank_wrap u_bank_3 (
    .clk             (core_clk),
    .test_mode       (test_mode),
    .test_enable     (scan_en),
    .func_ce         (func_ce[3]),
    .func_we         (func_we[3]),
    .func_address    (func_address[3*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH]),
    .func_write_data (func_write_data[3*DATA +: DATA]),
    .bist_select     (bist_select),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (read_data[3*DATA +: DATA])
  );

  bank_wrap u_bank_4 (
    .clk             (core_clk),
    .test_mode       (test_mode),
    .test_enable     (scan_en),
    .func_ce         (func_ce[4]),
    .func_we         (func_we[4]),
    .func_address    (func_address[4*BANK_ADDR_WIDTH +: BANK_ADDR_WIDTH]),
    .func_write_data (func_write_data[4*DATA +: DATA]),
    .bist_select     (bist_select),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (read_data[4*DATA +: DATA])
  );

  // GATHER
  gather_port u_gather (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .check_enable  (check_enable),
    .gth_req_valid (gth_req_valid),
    .gth_req_bit   (gth_req_bit),
    .gth_req_step  (gth_req_step),
    .gth_req_codes (gth_req_codes),
    .gth_rsp_valid (gth_rsp_valid),
    .gth_rsp_data  (gth_rsp_data),
    .bank_free     (bank_free),
    .read_data     (read_data),
    .codes         (phy_code),
    .bank_read     (gather_read),
    .bank_address  (gather_address)
  );

  // CODES
  code_regs u_codes (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .upd_valid (upd_valid),
    .upd_all   (upd_all),
    .upd_bit   (upd_bit),
    .upd_op    (upd_op),
    .upd_value (upd_value),
    .phy_code  (phy_code)
  );

  // BIST
  part_bist u_bist (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .bist_run        (bist_run),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .run_request     (bist_request),
    .start           (bist_start),
    .stop            (bist_stop),
    .report          (bist_report),
    .finished        (bist_finished),
    .bank_ce         (bist_ce),
    .bank_we         (bist_we),
    .bank_address    (bist_address),
    .bank_write_data (bist_write_data),
    .read_data       (read_data)
  );

  // SCAN
  // Chains are stitched after placement, which rewires these ports.
  assign scan_out = '0;

endmodule
