// APB3 register file in the pclk domain, with the pclk end of the core crossing.
module apb_regs
  import dfea_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,             // late APB reset (see RESET)
  input  logic                  port_rst_n,        // the APB reset synchronizer's output
  input  logic                  ports_on,          // the same, or test mode

  // APB PORTS
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           paddr,     // word aligned
  input  logic [31:0]           pwdata,    // bits 31 and 30 belong to no field
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,

  // CROSSING TO THE CORE, HELD WHILE LINK_REQ IS HIGH
  output logic                  link_req,
  output logic                  settings_pending,  // a settings write has not reached the core yet
  output logic [15:0]           held_win_len,
  output logic [7:0]            held_settle,
  output logic [14:0]           held_dead_band,
  output logic [STEP_WIDTH-1:0] held_sweep_last,
  output logic [2:0]            held_sweep_code,
  output logic [CODE_WIDTH-1:0] held_sweep_base,
  output logic [CODE_WIDTH-1:0] held_sweep_stride,
  output logic                  held_access,
  output logic                  held_cmd,
  output logic                  held_write,
  output logic                  held_codes,
  output logic [1:0]            held_select,
  output logic [2:0]            held_part,
  output logic [4:0]            held_bit,
  output logic [STEP_WIDTH-1:0] held_step,
  output logic [23:0]           held_data,

  // CROSSING FROM THE CORE
  input  logic                  link_ack,
  input  logic [31:0]           link_rsp_data,     // held by the core while link_ack is high
  input  logic                  link_rsp_refused,
  input  logic                  core_alive,        // core reset released
  input  logic                  core_ready,
  input  logic                  core_busy,
  input  logic                  core_bist,
  input  logic                  core_cmd_refused
);

  // REGISTER MAP
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_WIN_LEN = 10'h002;
  localparam logic [9:0] ADDR_SETTLE = 10'h003;
  localparam logic [9:0] ADDR_DEAD_BAND = 10'h004;
  localparam logic [9:0] ADDR_SWEEP = 10'h005;
  localparam logic [9:0] ADDR_CMD = 10'h006;
  localparam logic [9:0] ADDR_CNT_SEL = 10'h008;
  localparam logic [9:0] ADDR_CNT01 = 10'h009;
  localparam logic [9:0] ADDR_CNT67 = 10'h00C;
  localparam logic [9:0] ADDR_CODE_SEL = 10'h010;
  localparam logic [9:0] ADDR_CODE_TAP = 10'h011;
  localparam logic [9:0] ADDR_CODE_ROF = 10'h012;

  localparam logic [31:0] ID_VALUE = 32'h0DFE_A001;
  localparam logic [7:0] LAST_BIT = 8'(BITS - 1);

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_WAIT_ACK,
    LINK_WAIT_DROP
  } link_state_t;

  // SETTINGS
  logic [15:0]           win_len;
  logic [7:0]            settle;
  logic [14:0]           dead_band;
  logic [STEP_WIDTH-1:0] sweep_last;
  logic [2:0]            sweep_code;
  logic [CODE_WIDTH-1:0] sweep_base;
  logic [CODE_WIDTH-1:0] sweep_stride;
  logic [7:0]            cnt_sel_bit;
  logic [STEP_WIDTH-1:0] cnt_sel_step;
  logic [7:0]            code_sel_bit;

  // SYNCHRONIZED STATUS
  logic                  ack_sync;
  logic                  alive_sync;
  logic                  ready_sync;
  logic                  busy_sync;
  logic                  bist_sync;
  logic                  refused_sync;

  // DECODE
  logic [9:0]            index;
  logic                  start;
  logic                  finish;
  logic                  is_setting;
  logic                  is_cnt;
  logic                  is_code;
  logic                  listed;
  logic                  core_access;
  logic                  bit_over;
  logic                  refuse_now;
  logic                  settings_write;
  logic [31:0]           read_value;
  logic [7:0]            select_bit;
  logic [2:0]            select_part;
  logic [4:0]            select_local;

  // LINK
  link_state_t           link_state;
  logic                  dirty;
  logic                  access_pending;
  logic                  access_sent;
  logic                  launch;
  logic                  access_done;
  logic                  access_abort;

  logic                  pready_q;

  // RESET
  // The registers take an APB reset one edge after the synchronizer's output
  // falls, and pready is gated with that output, so it falls as soon as the
  // reset is asserted. At every edge at which the registers take the reset,
  // the port therefore already shows pready low: no transfer ends at an edge
  // that the reset then drops.
  assign pready = pready_q && ports_on;

  // The release of the reset reaches the port while pready's register is still low.
  assert property (@(posedge clk) $rose(ports_on) |-> !pready_q);

  // STATUS SYNCHRONIZERS
  sync_bit u_sync_ack (.clk(clk), .d(link_ack), .q(ack_sync));
  sync_bit u_sync_alive (.clk(clk), .d(core_alive), .q(alive_sync));
  sync_bit u_sync_ready (.clk(clk), .d(core_ready), .q(ready_sync));
  sync_bit u_sync_busy (.clk(clk), .d(core_busy), .q(busy_sync));
  sync_bit u_sync_bist (.clk(clk), .d(core_bist), .q(bist_sync));
  sync_bit u_sync_refused (.clk(clk), .d(core_cmd_refused), .q(refused_sync));

  // TRANSFER PHASES
  // A transfer starts in its setup phase, or in its access phase where the
  // setup phase fell in the last cycles of presetn.
  assign start = psel && !pready_q && !access_pending;
  assign finish = psel && penable && pready_q;

  // ADDRESS DECODE
  assign index = paddr[11:2];
  assign is_setting = (index >= ADDR_WIN_LEN) && (index <= ADDR_SWEEP);
  assign is_cnt = (index >= ADDR_CNT01) && (index <= ADDR_CNT67);
  assign is_code = (index == ADDR_CODE_TAP) || (index == ADDR_CODE_ROF);

  always_comb begin
    listed = 1'b1;
    read_value = '0;
    case (index)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {28'd0, refused_sync, bist_sync, busy_sync, ready_sync};
      ADDR_WIN_LEN: read_value = {16'd0, win_len};
      ADDR_SETTLE: read_value = {24'd0, settle};
      ADDR_DEAD_BAND: read_value = {17'd0, dead_band};
      ADDR_SWEEP: read_value = {2'd0, sweep_stride, 2'd0, sweep_base, 5'd0, sweep_code, 3'd0, sweep_last};
      ADDR_CMD: read_value = '0;
      ADDR_CNT_SEL: read_value = {19'd0, cnt_sel_step, cnt_sel_bit};
      ADDR_CODE_SEL: read_value = {24'd0, code_sel_bit};
      default: listed = is_cnt || is_code;
    endcase
  end

  assign core_access = ((index == ADDR_CMD) && pwrite) || (is_cnt && !pwrite) || is_code;
  assign select_bit = is_cnt ? cnt_sel_bit : code_sel_bit;
  assign bit_over = (is_cnt || is_code) && (select_bit > LAST_BIT);
  assign refuse_now = !ready_sync || busy_sync || bist_sync || bit_over;
  assign settings_write = finish && pwrite && is_setting;

  // GLOBAL BIT TO PARTITION AND LOCAL BIT
  always_comb begin
    select_part = '0;
    for (int p = 1; p < PARTS; p++) begin
      if (select_bit >= 8'(BITS_PER_PART * p)) begin
        select_part = 3'(p);
      end
    end
    select_local = 5'(select_bit - 8'(BITS_PER_PART) * {5'd0, select_part});
  end

  // SETTINGS REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_len <= 16'h0100;
      settle <= 8'h10;
      dead_band <= 15'h0010;
      sweep_last <= 5'h1F;
      sweep_code <= 3'd4;
      sweep_base <= 6'h00;
      sweep_stride <= 6'h02;
      cnt_sel_bit <= '0;
      cnt_sel_step <= '0;
      code_sel_bit <= '0;
    end else if (finish && pwrite) begin
      case (index)
        ADDR_WIN_LEN: win_len <= pwdata[15:0];
        ADDR_SETTLE: settle <= pwdata[7:0];
        ADDR_DEAD_BAND: dead_band <= pwdata[14:0];
        ADDR_SWEEP: begin
          sweep_last <= pwdata[4:0];
          sweep_code <= pwdata[10:8];
          sweep_base <= pwdata[21:16];
          sweep_stride <= pwdata[29:24];
        end
        ADDR_CNT_SEL: begin
          cnt_sel_bit <= pwdata[7:0];
          cnt_sel_step <= pwdata[12:8];
        end
        ADDR_CODE_SEL: code_sel_bit <= pwdata[7:0];
        default: ;
      endcase
    end
  end

  // LINK CONTROL
  // Every transfer carries all settings. A transfer goes out when settings
  // changed or the core came out of reset, and for each core access. An access
  // still waiting when the core goes into reset ends with an error.
  assign launch = (link_state == LINK_IDLE) && alive_sync && !ack_sync && (dirty || (access_pending && !access_sent));
  assign access_done = (link_state == LINK_WAIT_ACK) && alive_sync && ack_sync && held_access;
  assign access_abort = access_pending && !alive_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state <= LINK_IDLE;
      link_req <= 1'b0;
      held_access <= 1'b0;
    end else begin
      case (link_state)
        LINK_IDLE: begin
          if (launch) begin
            link_req <= 1'b1;
            held_access <= access_pending;
            link_state <= LINK_WAIT_ACK;
          end
        end
        LINK_WAIT_ACK: begin
          if (!alive_sync) begin
            link_req <= 1'b0;
            link_state <= LINK_IDLE;
          end else if (ack_sync) begin
            link_req <= 1'b0;
            link_state <= LINK_WAIT_DROP;
          end
        end
        default: begin
          if (!ack_sync) begin
            link_state <= LINK_IDLE;
          end
        end
      endcase
    end
  end

  // Memory controller commands wait while this is high. It rises in the
  // setup phase of a settings write, one pclk period before the write
  // completes, so the core sees it before any later command can start. It
  // takes the reset at the first edge, so that commands wait for the reset
  // settings as early as they can.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      settings_pending <= 1'b1;
    end else begin
      settings_pending <= (psel && pwrite && is_setting) || dirty || (link_state == LINK_WAIT_ACK);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= 1'b1;
    end else if (settings_write || !alive_sync) begin
      dirty <= 1'b1;
    end else if (launch) begin
      dirty <= 1'b0;
    end
  end

  // HELD DATA
  // The access fields are taken from the APB bus at launch, which the master
  // holds through the waiting access phase.
  always_ff @(posedge clk) begin
    if (launch) begin
      held_win_len <= win_len;
      held_settle <= settle;
      held_dead_band <= dead_band;
      held_sweep_last <= sweep_last;
      held_sweep_code <= sweep_code;
      held_sweep_base <= sweep_base;
      held_sweep_stride <= sweep_stride;
    end
  end

  always_ff @(posedge clk) begin
    if (launch && access_pending) begin
      held_cmd <= (index == ADDR_CMD);
      held_write <= pwrite;
      held_codes <= is_code;
      held_select <= is_code ? {1'b0, index == ADDR_CODE_ROF} : 2'(index - ADDR_CNT01);
      held_part <= select_part;
      held_bit <= select_local;
      held_step <= cnt_sel_step;
      held_data <= pwdata[23:0];
    end
  end

  // APB RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_sent <= 1'b0;
      pready_q <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      if (start) begin
        if (core_access && !refuse_now) begin
          access_pending <= 1'b1;
        end else begin
          pready_q <= 1'b1;
          pslverr <= !listed || (core_access && refuse_now);
          prdata <= pwrite ? '0 : read_value;
        end
      end else if (finish) begin
        pready_q <= 1'b0;
        pslverr <= 1'b0;
        prdata <= '0;
      end else if (access_done) begin
        access_pending <= 1'b0;
        access_sent <= 1'b0;
        pready_q <= 1'b1;
        pslverr <= link_rsp_refused;
        prdata <= link_rsp_data;
      end else if (access_abort) begin
        access_pending <= 1'b0;
        access_sent <= 1'b0;
        pready_q <= 1'b1;
        pslverr <= 1'b1;
        prdata <= '0;
      end else if (launch && access_pending) begin
        access_sent <= 1'b1;
      end
    end
  end

endmodule
