// Core end of the APB crossing: settings copy, core accesses and their replies.
module apb_core_link
  import dfea_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // CROSSING FROM PCLK
  input  logic                  link_req,
  input  logic                  settings_pending,
  input  logic [15:0]           held_win_len,
  input  logic [7:0]            held_settle,
  input  logic [14:0]           held_dead_band,
  input  logic [STEP_WIDTH-1:0] held_sweep_last,
  input  logic [2:0]            held_sweep_code,
  input  logic [CODE_WIDTH-1:0] held_sweep_base,
  input  logic [CODE_WIDTH-1:0] held_sweep_stride,
  input  logic                  held_access,
  input  logic                  held_cmd,
  input  logic                  held_write,
  input  logic                  held_codes,
  input  logic [1:0]            held_select,
  input  logic [2:0]            held_part,
  input  logic [4:0]            held_bit,
  input  logic [STEP_WIDTH-1:0] held_step,
  input  logic [23:0]           held_data,

  // CROSSING TO PCLK
  output logic                  link_ack,
  output logic [31:0]           link_rsp_data,
  output logic                  link_rsp_refused,

  // SETTINGS
  output logic                  settings_valid,
  output logic                  settings_wait,     // hold back memory controller commands
  output logic [15:0]           win_len,
  output logic [7:0]            settle,
  output logic [14:0]           dead_band,
  output logic [STEP_WIDTH-1:0] sweep_last,
  output logic [2:0]            sweep_code,
  output logic [CODE_WIDTH-1:0] sweep_base,
  output logic [CODE_WIDTH-1:0] sweep_stride,

  // CORE ACCESS TO THE SEQUENCER
  output logic                  acc_valid,
  output logic                  acc_cmd,
  output logic                  acc_write,
  output logic                  acc_codes,
  output logic [2:0]            acc_part,
  output logic [4:0]            acc_bit,
  output logic [STEP_WIDTH-1:0] acc_step,
  output logic [1:0]            acc_cmd_op,
  output logic [STEP_WIDTH-1:0] acc_cmd_step,
  output logic [2*CODES-1:0]    acc_upd_op,
  output logic [CODE_BITS-1:0]  acc_upd_value,
  input  logic                  acc_done,
  input  logic                  acc_refused,

  // GATHER WORD OF A CORE ACCESS
  input  logic                  access_data_valid,
  input  logic [GATHER_WIDTH-1:0] gather_data
);

  localparam logic [2*CODES-1:0] TAP_LOAD = {UPD_HOLD, UPD_HOLD, UPD_LOAD, UPD_LOAD, UPD_LOAD, UPD_LOAD};
  localparam logic [2*CODES-1:0] ROF_LOAD = {UPD_LOAD, UPD_LOAD, UPD_HOLD, UPD_HOLD, UPD_HOLD, UPD_HOLD};

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_SERVE,
    CORE_ACK
  } core_state_t;

  core_state_t state;
  logic        req_sync;
  logic        armed;
  logic        capture;
  logic [1:0]  select;
  logic [23:0] data;
  logic [31:0] read_word;

  // SYNCHRONIZERS
  sync_bit u_sync_req (.clk(clk), .d(link_req), .q(req_sync));
  sync_bit u_sync_pending (.clk(clk), .d(settings_pending), .q(settings_wait));

  // After reset a request is taken only once the request line was seen low,
  // so that a request left high from before the reset is never served.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  assign capture = (state == CORE_IDLE) && armed && req_sync;

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CORE_IDLE;
      link_ack <= 1'b0;
      acc_valid <= 1'b0;
      settings_valid <= 1'b0;
    end else begin
      case (state)
        CORE_IDLE: begin
          if (capture) begin
            settings_valid <= 1'b1;
            if (held_access) begin
              acc_valid <= 1'b1;
              state <= CORE_SERVE;
            end else begin
              link_ack <= 1'b1;
              state <= CORE_ACK;
            end
          end
        end
        CORE_SERVE: begin
          if (acc_done) begin
            acc_valid <= 1'b0;
            if (req_sync) begin
              link_ack <= 1'b1;
              state <= CORE_ACK;
            end else begin
              state <= CORE_IDLE;
            end
          end
        end
        default: begin
          if (!req_sync) begin
            link_ack <= 1'b0;
            state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // SETTINGS COPY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_len <= 16'h0100;
      settle <= 8'h10;
      dead_band <= 15'h0010;
      sweep_last <= 5'h1F;
      sweep_code <= 3'd4;
      sweep_base <= 6'h00;
      sweep_stride <= 6'h02;
    end else if (capture) begin
      win_len <= held_win_len;
      settle <= held_settle;
      dead_band <= held_dead_band;
      sweep_last <= held_sweep_last;
      sweep_code <= held_sweep_code;
      sweep_base <= held_sweep_base;
      sweep_stride <= held_sweep_stride;
    end
  end

  // ACCESS FIELDS
  always_ff @(posedge clk) begin
    if (capture && held_access) begin
      acc_cmd <= held_cmd;
      acc_write <= held_write;
      acc_codes <= held_codes;
      select <= held_select;
      acc_part <= held_part;
      acc_bit <= held_bit;
      acc_step <= held_step;
      data <= held_data;
    end
  end

  assign acc_cmd_op = data[1:0];
  assign acc_cmd_step = data[12:8];
  assign acc_upd_op = select[0] ? ROF_LOAD : TAP_LOAD;
  assign acc_upd_value = select[0] ? {data[11:0], 24'd0} : {12'd0, data};

  // REPLY
  always_comb begin
    if (!acc_codes) begin
      read_word = gather_data[32*select +: 32];
    end else if (select[0]) begin
      read_word = {20'd0, gather_data[35:24]};
    end else begin
      read_word = {8'd0, gather_data[23:0]};
    end
  end

  // The reply registers have no reset. The APB end takes the reply while it
  // still sees link_ack and the core out of reset through its synchronizers,
  // so a core reset must leave the reply as it was served. A new reply is
  // loaded only for a request captured after link_req has fallen, which the
  // APB end lowers once it has taken the last one.
  //
  // Each register takes an asserted reset at the first or the second edge
  // after it falls, so for one edge capture can be formed from a state that
  // has taken it and an armed that has not. The data therefore loads only
  // while rst_n is high, which it is not at any register by the second edge.
  // Its loads come an edge before link_ack can rise, so one that rst_n stops
  // is never acknowledged. The refused flag loads at the edge at which
  // link_ack rises and is left ungated: its enable needs acc_valid and
  // acc_done, which both have a reset, so a load at the second edge follows
  // registers that have not taken it, and link_ack takes it at that edge.
  always_ff @(posedge clk) begin
    if (rst_n && access_data_valid) begin
      link_rsp_data <= read_word;
    end else if (rst_n && capture) begin
      link_rsp_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid && acc_done) begin
      link_rsp_refused <= acc_refused;
    end
  end

endmodule
