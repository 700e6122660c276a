// Flush frame, saturating read-add-write and clear of one nibble's bank.
module flush_ctrl
  import dfea_pkg::*;
#(
  parameter int ACC_WIDTH = $clog2(16 * UIS_PER_CYCLE + 1) + 1   // one 16-cycle frame of products, signed
) (
  input  logic                       clk,
  input  logic                       clock_enable,
  input  logic                       test_enable,
  input  logic                       rst_n,
  input  logic                       check_enable,

  // WINDOW AND CLEAR CONTROL
  input  logic                       frame_start,
  input  logic                       window_open,
  input  logic [STEP_WIDTH-1:0]      step,
  input  logic                       clear_start,
  output logic                       busy,

  // PRE-ACCUMULATORS
  output logic [7:0]                 take,
  input  logic [4*ACC_WIDTH-1:0]     flush_word,

  // GATHER READS
  input  logic                       gather_read,
  input  logic [BANK_ADDR_WIDTH-1:0] gather_address,

  // BANK
  input  logic [BANK_DATA_WIDTH-1:0] read_data,
  output logic                       bank_ce,
  output logic                       bank_we,
  output logic [BANK_ADDR_WIDTH-1:0] bank_address,
  output logic [BANK_DATA_WIDTH-1:0] bank_write_data
);

  localparam int WORDS = 8;
  localparam int FRAME_CYCLES = 2 * WORDS;
  localparam int WRITE_DELAY = 3;
  localparam int DRAIN_CYCLES = FRAME_CYCLES + WRITE_DELAY;

  typedef logic [$clog2(WORDS)-1:0] word_t;
  typedef logic [$clog2(DRAIN_CYCLES+1)-1:0] drain_t;
  typedef logic [$clog2(FRAME_CYCLES)-1:0] slot_t;

  logic                              running;
  logic                              running_d;
  slot_t                             slot;
  slot_t                             slot_d;
  drain_t                            drain;
  drain_t                            drain_d;
  logic [WORDS-1:0]                  take_d;
  logic [WORDS-1:0]                  first;
  logic                              read_slot;
  logic                              read_ce;
  word_t                             word;

  logic [WRITE_DELAY:1]              stage_valid;
  word_t                             stage_word [WRITE_DELAY:1];
  logic [2:1]                        stage_first;
  logic [BANK_DATA_WIDTH-1:0]        read_q;
  logic [BANK_DATA_WIDTH-1:0]        sum_d;
  logic [BANK_DATA_WIDTH-1:0]        sum_q;

  logic                              clearing;
  logic [BANK_ADDR_WIDTH-1:0]        clear_address;
  logic                              gated_clk;

  // FRAME
  // Reads sit on even slots and writes three cycles later on odd ones. The drain count stays at zero while
  // the window is open, and reads go on for one frame after it closes so that every word is taken once more.
  // CLOCK GATE
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_comb begin
    running_d = running;
    slot_d = slot;
    drain_d = drain;
    if (frame_start) begin
      running_d = 1'b1;
      slot_d = '0;
      drain_d = '0;
    end else if (running) begin
      slot_d = slot + 1'b1;
      if (!window_open) begin
        drain_d = drain + 1'b1;
      end
      if (!window_open && drain == drain_t'(DRAIN_CYCLES)) begin
        running_d = 1'b0;
      end
    end
    take_d = '0;
    take_d[slot_d[$bits(slot_t)-1:1]] = running_d && !slot_d[0] && drain_d <= drain_t'(FRAME_CYCLES);
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= running_d;
    end
  end

  always_ff @(posedge gated_clk) begin
    slot <= slot_d;
    drain <= drain_d;
  end

  // The take strobes are registered because they fan out to every pre-accumulator of the nibble.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      take <= '0;
    end else begin
      take <= take_d;
    end
  end

  assign word = slot[$bits(slot_t)-1:1];
  assign read_slot = |take;

  // FIRST FLUSH OF THE WINDOW
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      first <= '0;
    end else if (frame_start) begin
      first <= '1;
    end else if (read_slot) begin
      first[word] <= 1'b0;
    end
  end

  assign read_ce = read_slot && !first[word];

  // READ-ADD-WRITE PIPELINE
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[WRITE_DELAY-1:1], read_slot};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_word[1] <= word;
    stage_first[1] <= first[word];
    for (int s = 2; s <= WRITE_DELAY; s++) begin
      stage_word[s] <= stage_word[s-1];
    end
    stage_first[2] <= stage_first[1];
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[1] && !stage_first[1]) begin
      read_q <= read_data;
    end
  end

  // Lanes 2 and 3 of half 1 are counters 6 and 7, which are unsigned.
  function automatic logic [COUNTER_WIDTH-1:0] saturate_add(
    input logic [COUNTER_WIDTH-1:0] stored,
    input logic [ACC_WIDTH-1:0]     taken,
    input logic                     is_unsigned
  );
    logic [COUNTER_WIDTH+1:0] a;
    logic [COUNTER_WIDTH+1:0] b;
    logic [COUNTER_WIDTH+1:0] total;
    a = is_unsigned ? {2'b00, stored} : {{2{stored[COUNTER_WIDTH-1]}}, stored};
    b = {{(COUNTER_WIDTH + 2 - ACC_WIDTH){taken[ACC_WIDTH-1]}}, taken};
    total = a + b;
    if (is_unsigned) begin
      return total[COUNTER_WIDTH] ? '1 : total[COUNTER_WIDTH-1:0];
    end
    if (!total[COUNTER_WIDTH+1] && total[COUNTER_WIDTH:COUNTER_WIDTH-1] != 2'b00) begin
      return {1'b0, {(COUNTER_WIDTH-1){1'b1}}};
    end
    if (total[COUNTER_WIDTH+1] && total[COUNTER_WIDTH:COUNTER_WIDTH-1] != 2'b11) begin
      return {1'b1, {(COUNTER_WIDTH-1){1'b0}}};
    end
    return total[COUNTER_WIDTH-1:0];
  endfunction

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sum_d[COUNTER_WIDTH*j +: COUNTER_WIDTH] = saturate_add(
          stage_first[2] ? '0 : read_q[COUNTER_WIDTH*j +: COUNTER_WIDTH],
          flush_word[ACC_WIDTH*j +: ACC_WIDTH],
          j >= 2 && stage_word[2][0]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[2]) begin
      sum_q <= sum_d;
    end
  end

  // BANK CLEAR
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
    end else if (clear_start) begin
      clearing <= 1'b1;
    end else if (clearing && clear_address == '1) begin
      clearing <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear_start) begin
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
    end
  end

  assign busy = running || clearing;

  // BANK PORT
  always_comb begin
    bank_ce = clearing || read_ce || stage_valid[WRITE_DELAY] || gather_read;
    bank_we = clearing || stage_valid[WRITE_DELAY];
    if (clearing) begin
      bank_address = clear_address;
    end else if (stage_valid[WRITE_DELAY]) begin
      bank_address = {step, stage_word[WRITE_DELAY]};
    end else if (read_slot) begin
      bank_address = {step, word};
    end else begin
      bank_address = gather_address;
    end
    bank_write_data = clearing ? '0 : sum_q;
  end

  // HAZARDS
  // A read must never meet a write of the same word still in the pipeline, and the frame, the clear and
  // gather reads never share a cycle.
  for (genvar s = 1; s <= WRITE_DELAY; s++) begin : g_hazard
    assert property (@(posedge clk) disable iff (check_enable !== 1'b1) !(read_ce && stage_valid[s] && stage_word[s] == word));
  end

  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) !(read_slot && stage_valid[WRITE_DELAY]));
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) !(clearing && (running || gather_read)));
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) !(gather_read && running));

  // GATE CLOSED
  // The frame, the write pipeline and the clear hold while the gate is closed.
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    !clock_enable |-> !frame_start && !clear_start && !running && !clearing && take == '0 && stage_valid == '0);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    !clock_enable |-> stage_word[1] === word && stage_word[2] === stage_word[1] && stage_word[3] === stage_word[2]);
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1)
    !clock_enable |-> stage_first[1] === first[word] && stage_first[2] === stage_first[1]);

endmodule
