// Sequencer of windows, update passes, sweeps, core accesses and the BIST grant.
module sweep_seq
  import dfea_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [PARTS-1:0]                      part_rst_n,     // reset registers beside the partitions
  input  logic                                  ports_on,       // the reset synchronizer's output, or test mode

  // SETTINGS
  input  logic                                  settings_valid,
  input  logic                                  settings_wait,
  input  logic [15:0]                           win_len,
  input  logic [7:0]                            settle,
  input  logic [14:0]                           dead_band,
  input  logic [STEP_WIDTH-1:0]                 sweep_last,
  input  logic [2:0]                            sweep_code,
  input  logic [CODE_WIDTH-1:0]                 sweep_base,
  input  logic [CODE_WIDTH-1:0]                 sweep_stride,

  // COMMAND QUEUE
  input  logic                                  head_valid,
  input  logic [1:0]                            head_op,
  input  logic [STEP_WIDTH-1:0]                 head_step,
  input  logic                                  mc_pending,
  output logic                                  head_pop,
  output logic                                  end_valid,
  output logic                                  end_refused,

  // CORE ACCESSES
  input  logic                                  acc_valid,
  input  logic                                  acc_cmd,
  input  logic                                  acc_write,
  input  logic                                  acc_codes,
  input  logic [2:0]                            acc_part,
  input  logic [4:0]                            acc_bit,
  input  logic [STEP_WIDTH-1:0]                 acc_step,
  input  logic [1:0]                            acc_cmd_op,
  input  logic [STEP_WIDTH-1:0]                 acc_cmd_step,
  input  logic [2*CODES-1:0]                    acc_upd_op,
  input  logic [CODE_BITS-1:0]                  acc_upd_value,
  input  logic                                  access_data_valid,
  output logic                                  acc_done,
  output logic                                  acc_refused,

  // BIST
  input  logic                                  bist_req,
  input  logic                                  bist_finished,
  output logic                                  bist_start,

  // GATHER REQUEST REGISTER
  output logic [PARTS-1:0]                      req_valid,
  output logic [4:0]                            req_bit,
  output logic [STEP_WIDTH-1:0]                 req_step,
  output logic                                  req_codes,
  output logic                                  req_access,
  output logic [2:0]                            req_part,

  // DIRECT UPDATE REGISTER
  output logic                                  direct_valid,
  output logic                                  direct_all,
  output logic [2:0]                            direct_part,
  output logic [4:0]                            direct_bit,
  output logic [2*CODES-1:0]                    direct_op,
  output logic [CODE_BITS-1:0]                  direct_value,
  output logic [14:0]                           pass_dead_band,
  input  logic                                  upd_busy,
  input  logic                                  landing_next,

  // WINDOW PINS
  output logic [PARTS-1:0]                      win_open,
  output logic [PARTS-1:0][STEP_WIDTH-1:0]      win_step,
  input  logic [PARTS-1:0]                      win_idle,
  output logic                                  mc_win_open,

  // STATUS
  output logic                                  all_idle,       // every partition idle, registered
  output logic                                  core_ready,
  output logic                                  busy,
  output logic                                  cmd_refused     // last APB command refused
);

  localparam logic [2:0] LAST_PART = 3'(PARTS - 1);
  localparam logic [2:0] LAST_ROW = 3'd4;      // local bit = 4 * row + column
  localparam logic [1:0] LAST_COLUMN = 2'd3;

  // STATES, ONE-HOT
  localparam int IDLE = 0;
  localparam int START = 1;
  localparam int PASS = 2;
  localparam int PASS_DRAIN = 3;
  localparam int LOAD = 4;
  localparam int SETTLING = 5;
  localparam int WINDOW = 6;
  localparam int DRAIN = 7;
  localparam int FINISH = 8;
  localparam int READ = 9;
  localparam int BIST = 10;
  localparam int STATES = 11;

  localparam logic [STATES-1:0] ST_IDLE = STATES'(1) << IDLE;
  localparam logic [STATES-1:0] ST_START = STATES'(1) << START;
  localparam logic [STATES-1:0] ST_PASS = STATES'(1) << PASS;
  localparam logic [STATES-1:0] ST_PASS_DRAIN = STATES'(1) << PASS_DRAIN;
  localparam logic [STATES-1:0] ST_LOAD = STATES'(1) << LOAD;
  localparam logic [STATES-1:0] ST_SETTLING = STATES'(1) << SETTLING;
  localparam logic [STATES-1:0] ST_WINDOW = STATES'(1) << WINDOW;
  localparam logic [STATES-1:0] ST_DRAIN = STATES'(1) << DRAIN;
  localparam logic [STATES-1:0] ST_FINISH = STATES'(1) << FINISH;
  localparam logic [STATES-1:0] ST_READ = STATES'(1) << READ;
  localparam logic [STATES-1:0] ST_BIST = STATES'(1) << BIST;

  logic [STATES-1:0]     state;

  // COMMAND
  logic [1:0]            cmd_op;
  logic [STEP_WIDTH-1:0] cmd_step;
  logic                  cmd_from_apb;
  logic                  cmd_fresh;          // first cycle of a command
  logic                  cmd_failed;
  logic [15:0]           cmd_win_len;
  logic [7:0]            cmd_settle;
  logic [STEP_WIDTH-1:0] cmd_sweep_last;
  logic [2:0]            cmd_sweep_code;
  logic [CODE_WIDTH-1:0] cmd_sweep_stride;

  // PASS AND SWEEP COUNTERS
  logic [2:0]            part_index;
  logic [2:0]            bit_row;
  logic [1:0]            bit_column;
  logic [STEP_WIDTH-1:0] sweep_index;
  logic [CODE_WIDTH:0]   sweep_value;        // bit 6 set once the value passes 63
  logic [CODE_WIDTH-1:0] sweep_code_value;
  logic [15:0]           win_remaining;
  logic [7:0]            quiet;

  // WINDOW REGISTER
  logic                  win_open_seq;
  logic                  win_port_q;
  logic [STEP_WIDTH-1:0] win_step_seq;

  // PARTITION STATUS
  logic [PARTS-1:0]      idle_seen;
  logic [PARTS-1:0]      busy_seen;

  logic                  pipe_busy;
  logic                  settle_met;
  logic                  window_ready;
  logic                  access_new;

  assign pipe_busy = upd_busy || direct_valid || (|req_valid);
  assign settle_met = ({1'b0, quiet} + 9'd2) >= {1'b0, cmd_settle};
  assign window_ready = all_idle && !pipe_busy && settle_met;
  assign access_new = acc_valid && !acc_done;
  assign sweep_code_value = sweep_value[CODE_WIDTH] ? '1 : sweep_value[CODE_WIDTH-1:0];

  // QUEUE HEAD
  // A head reaching the sequencer while BIST has the banks is taken and
  // refused. Otherwise it waits for settings written before it on APB.
  always_comb begin
    head_pop = 1'b0;
    if (head_valid) begin
      if (state[IDLE]) begin
        head_pop = core_ready && !settings_wait;
      end else if (state[BIST]) begin
        head_pop = 1'b1;
      end
    end
  end

  // MAIN STATE MACHINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      req_valid <= '0;
      direct_valid <= 1'b0;
      win_open_seq <= 1'b0;
      acc_done <= 1'b0;
      acc_refused <= 1'b0;
      end_valid <= 1'b0;
      end_refused <= 1'b0;
      bist_start <= 1'b0;
      cmd_refused <= 1'b0;
      cmd_failed <= 1'b0;
      cmd_op <= OP_WINDOW;
      cmd_step <= '0;
      cmd_from_apb <= 1'b0;
      cmd_fresh <= 1'b0;
    end else begin
      req_valid <= '0;
      direct_valid <= 1'b0;
      acc_done <= 1'b0;
      end_valid <= 1'b0;
      bist_start <= 1'b0;
      cmd_fresh <= 1'b0;

      // A core access that arrives while a command or BIST runs is refused.
      if (access_new && !state[IDLE] && !state[READ]) begin
        acc_done <= 1'b1;
        acc_refused <= 1'b1;
      end

      case (1'b1)
        state[IDLE]: begin
          if (head_pop) begin
            cmd_op <= head_op;
            cmd_step <= head_step;
            cmd_from_apb <= 1'b0;
            cmd_fresh <= 1'b1;
            state <= ST_START;
          end else if (access_new) begin
            if (!core_ready || mc_pending) begin
              acc_done <= 1'b1;
              acc_refused <= 1'b1;
            end else if (!pipe_busy) begin
              if (acc_cmd) begin
                acc_done <= 1'b1;
                acc_refused <= 1'b0;
                cmd_op <= acc_cmd_op;
                cmd_step <= acc_cmd_step;
                cmd_from_apb <= 1'b1;
                cmd_fresh <= 1'b1;
                state <= ST_START;
              end else if (acc_write) begin
                acc_done <= 1'b1;
                acc_refused <= 1'b0;
                direct_valid <= 1'b1;
              end else begin
                req_valid <= PARTS'(1) << acc_part;
                state <= ST_READ;
              end
            end
          end else if (bist_req && core_ready && !mc_pending && !pipe_busy) begin
            bist_start <= 1'b1;
            state <= ST_BIST;
          end
        end

        state[START]: begin
          cmd_failed <= 1'b0;
          case (cmd_op)
            OP_PASS: begin
              if (all_idle && !pipe_busy) begin
                state <= ST_PASS;
              end
            end
            OP_WINDOW: state <= ST_SETTLING;
            OP_SWEEP: state <= ST_LOAD;
            OP_RESERVED: begin
              cmd_failed <= 1'b1;
              state <= ST_FINISH;
            end
          endcase
        end

        state[PASS]: begin
          req_valid <= PARTS'(1) << part_index;
          if (part_index == LAST_PART && bit_row == LAST_ROW && bit_column == LAST_COLUMN) begin
            state <= ST_PASS_DRAIN;
          end
        end

        state[PASS_DRAIN]: begin
          if (!pipe_busy) begin
            state <= ST_FINISH;
          end
        end

        state[LOAD]: begin
          direct_valid <= (cmd_sweep_code < 3'(CODES));
          state <= ST_SETTLING;
        end

        state[SETTLING]: begin
          if (window_ready) begin
            win_open_seq <= 1'b1;
            state <= ST_WINDOW;
          end
        end

        state[WINDOW]: begin
          if (win_remaining == 16'd1) begin
            win_open_seq <= 1'b0;
            state <= ST_DRAIN;
          end
        end

        state[DRAIN]: begin
          if (&busy_seen && all_idle) begin
            if (cmd_op == OP_SWEEP && sweep_index != cmd_sweep_last) begin
              state <= ST_LOAD;
            end else begin
              state <= ST_FINISH;
            end
          end
        end

        state[FINISH]: begin
          if (cmd_from_apb) begin
            cmd_refused <= cmd_failed;
          end else begin
            end_valid <= 1'b1;
            end_refused <= cmd_failed;
          end
          state <= ST_IDLE;
        end

        state[READ]: begin
          if (access_data_valid) begin
            acc_done <= 1'b1;
            acc_refused <= 1'b0;
            state <= ST_IDLE;
          end
        end

        state[BIST]: begin
          if (head_pop) begin
            end_valid <= 1'b1;
            end_refused <= 1'b1;
          end
          if (bist_finished) begin
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // COMMAND SETTINGS AND COUNTERS
  // Settings are taken in the cycle after a command is accepted, from a flop
  // that marks that cycle rather than from the state decode, to keep the wide
  // load enable off the state flops.
  always_ff @(posedge clk) begin
    if (cmd_fresh) begin
      cmd_win_len <= win_len;
      cmd_settle <= settle;
      pass_dead_band <= dead_band;
      cmd_sweep_last <= sweep_last;
      cmd_sweep_code <= sweep_code;
      cmd_sweep_stride <= sweep_stride;
      sweep_value <= {1'b0, sweep_base};
      sweep_index <= '0;
      part_index <= '0;
      bit_row <= '0;
      bit_column <= '0;
    end else begin
      if (state[PASS]) begin
        part_index <= part_index + 3'd1;
        if (part_index == LAST_PART) begin
          if (bit_row == LAST_ROW) begin
            bit_row <= '0;
            bit_column <= bit_column + 2'd1;
          end else begin
            bit_row <= bit_row + 3'd1;
          end
        end
      end
      if (state[DRAIN] && &busy_seen && all_idle) begin
        sweep_index <= sweep_index + 5'd1;
        if (!sweep_value[CODE_WIDTH]) begin
          sweep_value <= sweep_value + {1'b0, cmd_sweep_stride};
        end
      end
    end
  end

  // GATHER REQUEST FIELDS
  always_ff @(posedge clk) begin
    if (state[PASS]) begin
      req_bit <= {bit_row, bit_column};
      req_step <= cmd_step;
      req_codes <= 1'b0;
      req_access <= 1'b0;
      req_part <= part_index;
    end else begin
      req_bit <= acc_bit;
      req_step <= acc_step;
      req_codes <= acc_codes;
      req_access <= 1'b1;
      req_part <= acc_part;
    end
  end

  // DIRECT UPDATE FIELDS
  always_ff @(posedge clk) begin
    if (state[LOAD]) begin
      direct_all <= 1'b1;
      direct_part <= '0;
      direct_bit <= '0;
      for (int c = 0; c < CODES; c++) begin
        direct_op[2*c +: 2] <= (cmd_sweep_code == 3'(c)) ? UPD_LOAD : UPD_HOLD;
      end
      direct_value <= {CODES{sweep_code_value}};
    end else begin
      direct_all <= 1'b0;
      direct_part <= acc_part;
      direct_bit <= acc_bit;
      direct_op <= acc_upd_op;
      direct_value <= acc_upd_value;
    end
  end

  // WINDOW LENGTH AND STEP
  always_ff @(posedge clk) begin
    if (state[SETTLING]) begin
      win_remaining <= (cmd_win_len == '0) ? 16'd1 : cmd_win_len;
      win_step_seq <= (cmd_op == OP_SWEEP) ? sweep_index : cmd_step;
    end else if (state[WINDOW]) begin
      win_remaining <= win_remaining - 16'd1;
    end
  end

  // SETTLE COUNT
  // Counts edges since the code registers last loaded. The window register
  // leads the partitions' window pin by two edges, and the first counted word
  // comes one edge after the last code change, hence the 2 in settle_met.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (landing_next) begin
      quiet <= '0;
    end else if (quiet != '1) begin
      quiet <= quiet + 8'd1;
    end
  end

  // WINDOW STAGES AND IDLE CAPTURE
  for (genvar p = 0; p < PARTS; p++) begin : gen_part
    logic                  win_open_q;
    logic [STEP_WIDTH-1:0] win_step_q;
    logic                  win_idle_q;

    // The window stage resets with mc_win_open's register, so that the two
    // stay equal through a reset too.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        win_open_q <= 1'b0;
      end else begin
        win_open_q <= win_open_seq;
      end
    end

    always_ff @(posedge clk) begin
      if (!part_rst_n[p]) begin
        win_idle_q <= 1'b0;
      end else begin
        win_idle_q <= win_idle[p];
      end
    end

    always_ff @(posedge clk) begin
      win_step_q <= win_step_seq;
    end

    assign win_open[p] = win_open_q;
    assign win_step[p] = win_step_q;
    assign idle_seen[p] = win_idle_q;
  end

  // mc_win_open is a copy of the window stage beside the partitions, loaded at
  // the same edges, so it matches the partitions' win_open in every cycle
  // outside a core reset. It is gated with the reset, so that it falls as soon
  // as the reset is asserted; the counts of a window cut so are cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_port_q <= 1'b0;
    end else begin
      win_port_q <= win_open_seq;
    end
  end

  assign mc_win_open = win_port_q && ports_on;

  // The release of the reset reaches the port while the window register is still low.
  assert property (@(posedge clk) $rose(ports_on) |-> !win_port_q);

  // A window has ended once every partition was seen busy after it opened
  // and all are idle again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_seen <= '0;
      all_idle <= 1'b0;
    end else begin
      all_idle <= &idle_seen;
      if (state[SETTLING] && window_ready) begin
        busy_seen <= '0;
      end else begin
        busy_seen <= busy_seen | ~idle_seen;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      busy <= 1'b0;
    end else begin
      core_ready <= core_ready || (settings_valid && all_idle);
      busy <= (!state[IDLE] && !state[READ]) || mc_pending;
    end
  end

  // HAZARDS
  assert property (@(posedge clk) disable iff (!rst_n) (|req_valid) |-> (all_idle && !win_open_seq));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(req_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(direct_valid && (|req_valid)));

endmodule
