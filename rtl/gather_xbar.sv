// Gather crossbar from the eight partitions to the update unit, with its request stages.
module gather_xbar
  import dfea_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_enable,
  input  logic [PARTS-1:0]                        part_rst_n,     // reset registers beside the partitions

  // SEQUENCER REQUEST REGISTER
  input  logic [PARTS-1:0]                        req_valid,    // one-hot partition select
  input  logic [4:0]                              req_bit,
  input  logic [STEP_WIDTH-1:0]                   req_step,
  input  logic                                    req_codes,

  // PARTITION PINS
  output logic [PARTS-1:0]                        gth_req_valid,
  output logic [PARTS-1:0][4:0]                   gth_req_bit,
  output logic [PARTS-1:0][STEP_WIDTH-1:0]        gth_req_step,
  output logic [PARTS-1:0]                        gth_req_codes,
  input  logic [PARTS-1:0]                        gth_rsp_valid,
  input  logic [PARTS-1:0][GATHER_WIDTH-1:0]      gth_rsp_data,

  // CROSSBAR OUTPUT REGISTER
  output logic                                    gather_valid,
  output logic [GATHER_WIDTH-1:0]                 gather_data
);

  logic [PARTS-1:0]                   stage2_valid;
  logic [PARTS-1:0][GATHER_WIDTH-1:0] stage2_data;
  logic [GATHER_WIDTH-1:0]            select_data;
  logic                               output_enable;
  logic                               output_clk;

  // PER-PARTITION STAGES
  // The floorplan places each group along the strip between the partition's
  // north pins and the middle, first response stage nearest the pins.
  for (genvar p = 0; p < PARTS; p++) begin : gen_part
    logic                    req_valid_q;
    logic [4:0]              req_bit_q;
    logic [STEP_WIDTH-1:0]   req_step_q;
    logic                    req_codes_q;
    logic                    stage1_valid;
    logic [GATHER_WIDTH-1:0] stage1_data;
    logic                    stage2_valid_q;
    logic [GATHER_WIDTH-1:0] stage2_data_q;
    logic                    data_enable;
    logic                    data_clk;

    always_ff @(posedge clk) begin
      if (!part_rst_n[p]) begin
        req_valid_q <= 1'b0;
        stage1_valid <= 1'b0;
        stage2_valid_q <= 1'b0;
      end else begin
        req_valid_q <= req_valid[p];
        stage1_valid <= gth_rsp_valid[p];
        stage2_valid_q <= stage1_valid;
      end
    end

    // Data flops carry no reset, because the valid bits qualify them.
    always_ff @(posedge clk) begin
      req_bit_q <= req_bit;
      req_step_q <= req_step;
      req_codes_q <= req_codes;
    end

    // DATA STAGES
    // They load only a response and the word behind it; the select below reads them only when valid.
    assign data_enable = gth_rsp_valid[p] || stage1_valid;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (data_enable),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      stage1_data <= gth_rsp_data[p];
      stage2_data_q <= stage1_data;
    end

    assign gth_req_valid[p] = req_valid_q;
    assign gth_req_bit[p] = req_bit_q;
    assign gth_req_step[p] = req_step_q;
    assign gth_req_codes[p] = req_codes_q;
    assign stage2_valid[p] = stage2_valid_q;
    assign stage2_data[p] = stage2_data_q;
  end

  // 8:1 SELECT
  always_comb begin
    select_data = '0;
    for (int p = 0; p < PARTS; p++) begin
      select_data |= stage2_data[p] & {GATHER_WIDTH{stage2_valid[p]}};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= |stage2_valid;
    end
  end

  // OUTPUT WORD
  // The word is loaded from the selected stage and cleared in the cycle after the last one, as if it ran
  // every cycle.
  assign output_enable = !rst_n || (|stage2_valid) || gather_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    gather_data <= select_data;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !output_enable |-> select_data == '0 && gather_data == '0);

  // One request a cycle in total, so at most one response reaches the select.
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(stage2_valid));

endmodule
