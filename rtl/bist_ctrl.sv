// Memory BIST control: starts the partition engines and collects their results.
module bist_ctrl
  import dfea_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PARTS-1:0] part_rst_n,     // reset registers beside the partitions

  // TAP
  input  logic             tap_run,        // tck domain
  output logic             active,
  output logic             done,
  output logic [PARTS*NIBBLES_PER_PART-1:0] fail,  // bank b of partition p at 5p + b

  // SEQUENCER
  output logic             bist_req,
  input  logic             start,
  input  logic             all_idle,
  output logic             finished,

  // PARTITION PINS
  output logic [PARTS-1:0] bist_run,
  input  logic [PARTS-1:0] bist_done,
  input  logic [PARTS-1:0] bist_fail
);

  localparam logic [3:0] MIN_RUN = 4'd15;    // partition sees the run and leaves idle
  localparam logic [3:0] MIN_STOP = 4'd8;    // stop reaches the partition and its status returns

  typedef enum logic [1:0] {
    BIST_OFF,
    BIST_RUN,
    BIST_STOP
  } bist_state_t;

  bist_state_t      state;
  logic             run_seq;
  logic [3:0]       guard;
  logic [PARTS-1:0] done_seen;
  logic [PARTS-1:0] flags_seen;
  logic [PARTS*NIBBLES_PER_PART-1:0] flags;

  // RUN SYNCHRONIZER
  sync_bit u_sync_run (.clk(clk), .d(tap_run), .q(bist_req));

  // RUN CONTROL
  // The run is held for a few cycles even if the request falls at once, so
  // that every partition leaves idle and the end is judged on fresh status.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BIST_OFF;
      run_seq <= 1'b0;
      guard <= '0;
      active <= 1'b0;
      done <= 1'b0;
    end else begin
      if (guard != '1) begin
        guard <= guard + 4'd1;
      end
      case (state)
        BIST_OFF: begin
          if (start) begin
            run_seq <= 1'b1;
            guard <= '0;
            active <= 1'b1;
            state <= BIST_RUN;
          end
        end
        BIST_RUN: begin
          if (&flags_seen && !done) begin
            done <= 1'b1;
          end
          if (!bist_req && guard >= MIN_RUN) begin
            run_seq <= 1'b0;
            done <= 1'b0;
            guard <= '0;
            state <= BIST_STOP;
          end
        end
        default: begin
          if (finished) begin
            active <= 1'b0;
            state <= BIST_OFF;
          end
        end
      endcase
    end
  end

  // The fail bits have no reset. The TAP takes them while its synchronized
  // done is high, which lags done by two tck edges, so a core reset that
  // clears done leaves them as the run set them. A new run clears them.
  always_ff @(posedge clk) begin
    if (state == BIST_OFF && start) begin
      fail <= '0;
    end else if (state == BIST_RUN && &flags_seen && !done) begin
      fail <= flags;
    end
  end

  assign finished = (state == BIST_STOP) && guard >= MIN_STOP && all_idle && !(|done_seen);

  // PARTITION STAGES
  // A partition gives its five bank flags on bist_fail in the first five
  // cycles of bist_done. They shift in behind a marker bit, which reaches
  // bit 0 once all five are in.
  for (genvar p = 0; p < PARTS; p++) begin : gen_part
    logic                        run_q;
    logic                        done_q;
    logic                        fail_q;
    logic [NIBBLES_PER_PART:0]   flag_shift;

    always_ff @(posedge clk) begin
      if (!part_rst_n[p]) begin
        run_q <= 1'b0;
        done_q <= 1'b0;
        fail_q <= 1'b0;
      end else begin
        run_q <= run_seq;
        done_q <= bist_done[p];
        fail_q <= bist_fail[p];
      end
    end

    always_ff @(posedge clk) begin
      if (!part_rst_n[p] || !done_q) begin
        flag_shift <= {1'b1, {NIBBLES_PER_PART{1'b0}}};
      end else if (!flag_shift[0]) begin
        flag_shift <= {fail_q, flag_shift[NIBBLES_PER_PART:1]};
      end
    end

    assign bist_run[p] = run_q;
    assign done_seen[p] = done_q;
    assign flags_seen[p] = flag_shift[0];
    assign flags[NIBBLES_PER_PART*p +: NIBBLES_PER_PART] = flag_shift[NIBBLES_PER_PART:1];
  end

endmodule
