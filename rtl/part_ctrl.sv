// Partition sequencer for windows, bank clears and BIST.
module part_ctrl
  import dfea_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  output logic                  rst_n,            // partition reset, one register after the pin
  output logic                  check_enable,     // for assertions only

  // WINDOW PINS
  input  logic                  win_open,
  input  logic [STEP_WIDTH-1:0] win_step,
  output logic                  win_idle,

  // WINDOW AND CLEAR CONTROL
  input  logic                  flush_busy,
  output logic                  window_open,
  output logic                  frame_start,
  output logic [STEP_WIDTH-1:0] window_step,
  output logic                  accumulate,
  output logic                  clear_start,
  output logic                  bank_free,

  // BIST CONTROL
  input  logic                  bist_run,         // from the bist_run pin register
  input  logic                  bist_finished,
  output logic                  bist_start,
  output logic                  bist_stop,
  output logic                  bist_select,
  output logic                  bist_report,

  // CLOCK GATE ENABLES
  output logic                  corr_enable,
  output logic                  flush_enable
);

  typedef enum logic [2:0] {
    S_BOOT,
    S_CLEAR,
    S_IDLE,
    S_RUN,
    S_BIST,
    S_BIST_CLEAR,
    S_DONE
  } state_t;

  state_t state;
  state_t state_next;

  logic                  win_open_q;
  logic [STEP_WIDTH-1:0] win_step_q;
  logic                  corr_active_q;
  logic [4:1]            flush_busy_q;

  // RESET REGISTER
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  // Assertions wait until the partition has been held in reset for a clock edge and the pin and the reset
  // register both show it released, so that a random power-up state is never checked. At the top the pin
  // comes from a register that itself powers up at random, so the pin alone may show a release before any
  // reset. The flag that a reset was seen starts low only in simulation, and it feeds assertions alone.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst_n == 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  assign check_enable = reset_seen && core_rst_n && rst_n;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_open_q <= 1'b0;
    end else begin
      win_open_q <= win_open;
    end
  end

  always_ff @(posedge clk) begin
    win_step_q <= win_step;
  end

  // NEXT STATE
  always_comb begin
    state_next = state;
    frame_start = 1'b0;
    clear_start = 1'b0;
    bist_start = 1'b0;
    bist_stop = 1'b0;
    case (state)
      S_BOOT: begin
        clear_start = 1'b1;
        state_next = S_CLEAR;
      end
      S_CLEAR: begin
        if (!flush_busy) begin
          state_next = S_IDLE;
        end
      end
      S_IDLE: begin
        if (win_open_q) begin
          frame_start = 1'b1;
          state_next = S_RUN;
        end else if (bist_run) begin
          bist_start = 1'b1;
          state_next = S_BIST;
        end
      end
      S_RUN: begin
        if (!flush_busy) begin
          state_next = S_IDLE;
        end
      end
      S_BIST: begin
        if (!bist_run) begin
          bist_stop = 1'b1;
          clear_start = 1'b1;
          state_next = S_BIST_CLEAR;
        end else if (bist_finished) begin
          clear_start = 1'b1;
          state_next = S_BIST_CLEAR;
        end
      end
      S_BIST_CLEAR: begin
        if (!flush_busy) begin
          state_next = bist_run ? S_DONE : S_IDLE;
        end
      end
      S_DONE: begin
        if (!bist_run) begin
          state_next = S_IDLE;
        end
      end
      default: begin
        state_next = S_BOOT;
      end
    endcase
  end

  // STATE AND IDLE REPORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_BOOT;
      win_idle <= 1'b0;
    end else begin
      state <= state_next;
      win_idle <= (state_next == S_IDLE);
    end
  end

  // WINDOW STEP
  always_ff @(posedge clk) begin
    if (frame_start) begin
      window_step <= win_step_q;
    end
  end

  // UNIT CONTROLS
  assign window_open = win_open_q;
  assign accumulate = (state == S_RUN);
  assign bist_select = (state == S_BIST);
  assign bist_report = (state_next == S_DONE);

  // A request in the cycle that opens a window or starts BIST would meet the first frame or BIST access.
  assign bank_free = (state == S_IDLE) && !win_open_q && !bist_run;

  // CLOCK GATE ENABLES
  // The corr gates stay open one cycle after the window and the accumulation end, which clears the
  // products and the pre-accumulators. The flush gates stay open four cycles after the units are busy,
  // which lets the write pipeline drain and settle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_active_q <= 1'b0;
      flush_busy_q <= '0;
    end else begin
      corr_active_q <= window_open || accumulate;
      flush_busy_q <= {flush_busy_q[3:1], flush_busy};
    end
  end

  assign corr_enable = !rst_n || window_open || accumulate || corr_active_q;
  assign flush_enable = !rst_n || frame_start || clear_start || flush_busy || (|flush_busy_q);

endmodule
