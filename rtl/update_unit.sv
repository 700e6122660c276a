// Update unit: code steps from gathered counters, and the update bus to the partitions.
module update_unit
  import dfea_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,
  input  logic [PARTS-1:0]                     part_rst_n,     // reset registers beside the partitions

  input  logic [14:0]                          dead_band,

  // REQUEST TAG, WITH THE SEQUENCER REQUEST REGISTER
  input  logic                                 tag_valid,
  input  logic                                 tag_access,   // 1: core access, 0: pass
  input  logic [2:0]                           tag_part,
  input  logic [4:0]                           tag_bit,

  // CROSSBAR OUTPUT
  input  logic                                 gather_valid,
  input  logic [GATHER_WIDTH-1:0]              gather_data,
  output logic                                 access_data_valid,

  // DIRECT UPDATES FROM THE SEQUENCER
  input  logic                                 direct_valid,
  input  logic                                 direct_all,
  input  logic [2:0]                           direct_part,
  input  logic [4:0]                           direct_bit,
  input  logic [2*CODES-1:0]                   direct_op,
  input  logic [CODE_BITS-1:0]                 direct_value,

  // PARTITION PINS
  output logic [PARTS-1:0]                     upd_valid,
  output logic [PARTS-1:0]                     upd_all,
  output logic [PARTS-1:0][4:0]                upd_bit,
  output logic [PARTS-1:0][2*CODES-1:0]        upd_op,
  output logic [PARTS-1:0][CODE_BITS-1:0]      upd_value,

  // STATUS
  output logic                                 busy,
  output logic                                 landing_next   // code registers load at the next edge
);

  localparam int TAG_DEPTH = 8;                 // sequencer register to crossbar output

  logic [TAG_DEPTH-1:0]      tag_valid_pipe;
  logic [TAG_DEPTH-1:0]      tag_access_pipe;
  logic [TAG_DEPTH-1:0][2:0] tag_part_pipe;
  logic [TAG_DEPTH-1:0][4:0] tag_bit_pipe;
  logic                      pass_data_valid;

  logic [2*CODES-1:0]        step_op;
  logic                      step_valid;
  logic [2*CODES-1:0]        step_op_q;
  logic [2:0]                step_part;
  logic [4:0]                step_bit;

  logic [PARTS-1:0]          out_valid;
  logic                      out_all;
  logic [4:0]                out_bit;
  logic [2*CODES-1:0]        out_op;
  logic [CODE_BITS-1:0]      out_value;

  logic                      return_landing;
  logic                      pin_landing;
  logic                      pipe_enable;
  logic                      pipe_clk;

  // TAG DELAY
  // The partition answers a request a fixed number of edges later, so the tag
  // of the bit travels beside the crossbar in a plain delay line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_pipe <= '0;
    end else begin
      tag_valid_pipe <= {tag_valid_pipe[TAG_DEPTH-2:0], tag_valid};
    end
  end

  // CLOCK GATE
  // The tag line, the step and the bus data run while a tag or an update is on its way. Their values count
  // only beside a valid bit, which is kept on the free clock.
  assign pipe_enable = tag_valid || (|tag_valid_pipe) || step_valid || direct_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    tag_access_pipe <= {tag_access_pipe[TAG_DEPTH-2:0], tag_access};
    tag_part_pipe <= {tag_part_pipe[TAG_DEPTH-2:0], tag_part};
    tag_bit_pipe <= {tag_bit_pipe[TAG_DEPTH-2:0], tag_bit};
  end

  assign pass_data_valid = gather_valid && tag_valid_pipe[TAG_DEPTH-1] && !tag_access_pipe[TAG_DEPTH-1];
  assign access_data_valid = gather_valid && tag_valid_pipe[TAG_DEPTH-1] && tag_access_pipe[TAG_DEPTH-1];

  // STEP RULE
  for (genvar c = 0; c < CODES; c++) begin : gen_code
    logic signed [COUNTER_WIDTH:0] count;
    logic signed [COUNTER_WIDTH:0] band;

    assign count = {gather_data[COUNTER_WIDTH*c + COUNTER_WIDTH-1], gather_data[COUNTER_WIDTH*c +: COUNTER_WIDTH]};
    assign band = {2'b00, dead_band};

    always_comb begin
      if (count > band) begin
        step_op[2*c +: 2] = UPD_INC;
      end else if (count < -band) begin
        step_op[2*c +: 2] = UPD_DEC;
      end else begin
        step_op[2*c +: 2] = UPD_HOLD;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= pass_data_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    step_op_q <= step_op;
    step_part <= tag_part_pipe[TAG_DEPTH-1];
    step_bit <= tag_bit_pipe[TAG_DEPTH-1];
  end

  // UPDATE BUS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else if (step_valid) begin
      out_valid <= PARTS'(1) << step_part;
    end else if (direct_valid && direct_all) begin
      out_valid <= '1;
    end else if (direct_valid) begin
      out_valid <= PARTS'(1) << direct_part;
    end else begin
      out_valid <= '0;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (step_valid) begin
      out_all <= 1'b0;
      out_bit <= step_bit;
      out_op <= step_op_q;
      out_value <= '0;
    end else begin
      out_all <= direct_all;
      out_bit <= direct_bit;
      out_op <= direct_op;
      out_value <= direct_value;
    end
  end

  // RETURN STAGES
  for (genvar p = 0; p < PARTS; p++) begin : gen_part
    logic                 valid_q;
    logic                 all_q;
    logic [4:0]           bit_q;
    logic [2*CODES-1:0]   op_q;
    logic [CODE_BITS-1:0] value_q;
    logic                 data_clk;

    always_ff @(posedge clk) begin
      if (!part_rst_n[p]) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= out_valid[p];
      end
    end

    // The partition reads its update pins only with upd_valid, so the data follows the valid bit alone.
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (out_valid[p]),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      all_q <= out_all;
      bit_q <= out_bit;
      op_q <= out_op;
      value_q <= out_value;
    end

    assign upd_valid[p] = valid_q;
    assign upd_all[p] = all_q;
    assign upd_bit[p] = bit_q;
    assign upd_op[p] = op_q;
    assign upd_value[p] = value_q;
  end

  // LANDING TRACK
  // These two flops follow an update through the return stage and the
  // partition's pin register, so the sequencer knows the edge at which the
  // code registers load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_landing <= 1'b0;
      pin_landing <= 1'b0;
    end else begin
      return_landing <= |out_valid;
      pin_landing <= return_landing;
    end
  end

  assign landing_next = pin_landing;

  // BUSY
  // Loaded from the inputs of the pipeline flops, so it equals their OR in
  // the same cycle while coming from a single flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= tag_valid || (|tag_valid_pipe[TAG_DEPTH-2:0]) || pass_data_valid || step_valid || direct_valid || (|out_valid) || return_landing;
    end
  end

  // The crossbar answers exactly the requests that the tag line carries.
  assert property (@(posedge clk) disable iff (!rst_n) gather_valid == tag_valid_pipe[TAG_DEPTH-1]);

  // One writer on the update bus.
  assert property (@(posedge clk) disable iff (!rst_n) !(step_valid && direct_valid));

endmodule
