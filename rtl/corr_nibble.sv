// Sign-sign correlators and pre-accumulators of one nibble.
module corr_nibble
  import dfea_pkg::*;
#(
  parameter int ACC_WIDTH = $clog2(16 * UIS_PER_CYCLE + 1) + 1   // one 16-cycle frame of products, signed
) (
  input  logic                         clk,
  input  logic                         clock_enable,
  input  logic                         test_enable,
  input  logic                         check_enable,   // for assertions only

  // SAMPLES OF THE NIBBLE
  input  logic [4*UIS_PER_WORD-1:0]    decision,       // [8*bit + ui]
  input  logic [4*UIS_PER_WORD-1:0]    error,
  input  logic                         valid,
  input  logic [4*TAPS-1:0]            history,
  input  logic                         history_valid,

  // WINDOW AND FRAME
  input  logic                         count_enable,
  input  logic                         accumulate,
  input  logic [7:0]                   take,           // read slot of word {bit, half}
  output logic [4*ACC_WIDTH-1:0]       flush_word      // the four counters of the word taken last
);

  localparam int NIBBLE_BITS = 4;
  localparam int DELTA_WIDTH = $clog2(UIS_PER_CYCLE + 1) + 1;

  typedef logic signed [DELTA_WIDTH-1:0] delta_t;
  typedef delta_t [COUNTERS-1:0] bit_deltas_t;
  typedef logic [ACC_WIDTH-1:0] count_t;

  bit_deltas_t delta_d [NIBBLE_BITS];
  bit_deltas_t delta_q [NIBBLE_BITS];
  count_t      preacc [NIBBLE_BITS][COUNTERS];
  logic [4*ACC_WIDTH-1:0] flush_word_d;
  logic                   gated_clk;

  function automatic count_t widen(input delta_t delta);
    return {{(ACC_WIDTH - DELTA_WIDTH){delta[DELTA_WIDTH-1]}}, delta};
  endfunction

  function automatic int ones(input logic [UIS_PER_CYCLE-1:0] bits);
    int count;
    count = 0;
    for (int u = 0; u < UIS_PER_CYCLE; u++) begin
      count += int'(bits[u]);
    end
    return count;
  endfunction

  // Tap k pairs the error sign of UI u with the decision of UI u - k, which for u < k comes from the history.
  function automatic bit_deltas_t correlate(
    input logic [UIS_PER_WORD-1:0] decisions,
    input logic [UIS_PER_WORD-1:0] errors,
    input logic [TAPS-1:0]         older,
    input logic                    older_valid
  );
    bit_deltas_t                   deltas;
    logic [UIS_PER_WORD+TAPS-1:0]  line;
    logic [UIS_PER_CYCLE-1:0]      agree;
    logic [UIS_PER_CYCLE-1:0]      sign;
    int                            products;
    line = {decisions, older};
    sign = errors[UIS_PER_CYCLE-1:0];
    for (int k = 0; k <= TAPS; k++) begin         // k = 0 is the reference level
      for (int u = 0; u < UIS_PER_CYCLE; u++) begin
        agree[u] = (sign[u] == line[TAPS + u - k]) && (u >= k || older_valid);
      end
      products = older_valid ? UIS_PER_CYCLE : UIS_PER_CYCLE - k;
      if (k == 0) begin
        deltas[CNT_REF] = delta_t'(2 * ones(agree) - products);
      end else begin
        deltas[k - 1] = delta_t'(2 * ones(agree) - products);
      end
    end
    deltas[CNT_OFFSET] = delta_t'(2 * ones(sign) - UIS_PER_CYCLE);
    deltas[CNT_UIS] = delta_t'(UIS_PER_CYCLE);
    deltas[CNT_ERR_HIGH] = delta_t'(ones(sign));
    return deltas;
  endfunction

  // CLOCK GATE
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // PRODUCTS
  always_comb begin
    for (int b = 0; b < NIBBLE_BITS; b++) begin
      if (valid && count_enable) begin
        delta_d[b] = correlate(decision[UIS_PER_WORD*b +: UIS_PER_WORD], error[UIS_PER_WORD*b +: UIS_PER_WORD],
                               history[TAPS*b +: TAPS], history_valid);
      end else begin
        delta_d[b] = '0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < NIBBLE_BITS; b++) begin
      delta_q[b] <= delta_d[b];
    end
  end

  // PRE-ACCUMULATORS
  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < NIBBLE_BITS; b++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (!accumulate) begin
          preacc[b][c] <= '0;
        end else if (take[2*b + c/4]) begin
          preacc[b][c] <= widen(delta_q[b][c]);
        end else begin
          preacc[b][c] <= preacc[b][c] + widen(delta_q[b][c]);
        end
      end
    end
  end

  // TAKEN WORD
  always_comb begin
    flush_word_d = '0;
    for (int w = 0; w < 2*NIBBLE_BITS; w++) begin
      for (int j = 0; j < 4; j++) begin
        if (take[w]) begin
          flush_word_d[ACC_WIDTH*j +: ACC_WIDTH] |= preacc[w/2][4*(w%2) + j];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (|take) begin
      flush_word <= flush_word_d;
    end
  end

  // GATE CLOSED
  // Every register of the nibble holds while the gate is closed.
  for (genvar b = 0; b < NIBBLE_BITS; b++) begin : g_closed
    for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
      assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
        !clock_enable |-> delta_q[b][c] == '0 && preacc[b][c] == '0);
    end
  end
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    !clock_enable |-> !count_enable && !accumulate && take == '0);

endmodule
