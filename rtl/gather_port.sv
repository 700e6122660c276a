// Gather requests and responses on the north edge.
module gather_port
  import dfea_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         test_enable,
  input  logic                                         check_enable,   // for assertions only

  // GATHER PINS
  input  logic                                         gth_req_valid,
  input  logic [4:0]                                   gth_req_bit,
  input  logic [STEP_WIDTH-1:0]                        gth_req_step,
  input  logic                                         gth_req_codes,
  output logic                                         gth_rsp_valid,
  output logic [GATHER_WIDTH-1:0]                      gth_rsp_data,

  // BANKS AND CODES
  input  logic                                         bank_free,
  input  logic [NIBBLES_PER_PART*BANK_DATA_WIDTH-1:0]  read_data,
  input  logic [BITS_PER_PART*CODE_BITS-1:0]           codes,
  output logic [NIBBLES_PER_PART-1:0]                  bank_read,
  output logic [BANK_ADDR_WIDTH-1:0]                   bank_address
);

  typedef logic [2:0] nibble_t;

  logic                  gth_req_valid_q;
  logic [4:0]            gth_req_bit_q;
  logic [STEP_WIDTH-1:0] gth_req_step_q;
  logic                  gth_req_codes_q;

  logic                  accept;
  logic                  in_range;

  logic                  first_valid;
  logic                  first_codes;
  logic                  first_in_range;
  logic [4:0]            first_bit;
  logic [STEP_WIDTH-1:0] first_step;

  logic                  second_valid;
  logic                  second_codes;
  logic                  second_in_range;
  nibble_t               second_nibble;

  logic [BANK_DATA_WIDTH-1:0] low_word;
  logic [BANK_DATA_WIDTH-1:0] low_word_d;
  logic [BANK_DATA_WIDTH-1:0] high_word;
  logic [CODE_BITS-1:0]       bit_codes;
  logic                       clock_enable;
  logic                       gated_clk;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gth_req_valid_q <= 1'b0;
    end else begin
      gth_req_valid_q <= gth_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    gth_req_bit_q <= gth_req_bit;
    gth_req_step_q <= gth_req_step;
    gth_req_codes_q <= gth_req_codes;
  end

  // ACCEPT
  // A request right behind an accepted one would need the bank while it reads the second word.
  assign accept = gth_req_valid_q && bank_free && !first_valid;
  assign in_range = (gth_req_bit_q < 5'(BITS_PER_PART));

  // BANK READS
  // Half 0 is read at the edge after the request is sampled and half 1 at the next one.
  always_comb begin
    for (int n = 0; n < NIBBLES_PER_PART; n++) begin
      if (first_valid) begin
        bank_read[n] = !first_codes && first_in_range && first_bit[4:2] == nibble_t'(n);
      end else begin
        bank_read[n] = accept && !gth_req_codes_q && in_range && gth_req_bit_q[4:2] == nibble_t'(n);
      end
    end
    if (first_valid) begin
      bank_address = {first_step, first_bit[1:0], 1'b1};
    end else begin
      bank_address = {gth_req_step_q, gth_req_bit_q[1:0], 1'b0};
    end
  end

  // REQUEST STAGES
  // CLOCK GATE
  // The request and word stages run from a request until the second stage has passed it on.
  assign clock_enable = !rst_n || gth_req_valid_q || first_valid || second_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= accept;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gth_rsp_valid <= 1'b0;
    end else begin
      gth_rsp_valid <= second_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      first_codes <= gth_req_codes_q;
      first_in_range <= in_range;
      first_bit <= gth_req_bit_q;
      first_step <= gth_req_step_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (first_valid) begin
      second_codes <= first_codes;
      second_in_range <= first_in_range;
      second_nibble <= first_bit[4:2];
    end
  end

  // WORD AND CODE SELECT
  always_comb begin
    bit_codes = '0;
    for (int b = 0; b < BITS_PER_PART; b++) begin
      if (first_bit == 5'(b)) begin
        bit_codes |= codes[CODE_BITS*b +: CODE_BITS];
      end
    end
  end

  always_comb begin
    low_word_d = '0;
    high_word = '0;
    for (int n = 0; n < NIBBLES_PER_PART; n++) begin
      if (first_bit[4:2] == nibble_t'(n)) begin
        low_word_d |= read_data[BANK_DATA_WIDTH*n +: BANK_DATA_WIDTH];
      end
      if (second_nibble == nibble_t'(n)) begin
        high_word |= read_data[BANK_DATA_WIDTH*n +: BANK_DATA_WIDTH];
      end
    end
    if (first_codes) begin
      low_word_d = BANK_DATA_WIDTH'(bit_codes);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (first_valid) begin
      low_word <= low_word_d;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gth_rsp_data <= '0;
    end else if (second_valid) begin
      if (!second_in_range) begin
        gth_rsp_data <= '0;
      end else if (second_codes) begin
        gth_rsp_data <= {{BANK_DATA_WIDTH{1'b0}}, low_word};
      end else begin
        gth_rsp_data <= {high_word, low_word};
      end
    end
  end

  // GATE CLOSED
  assert property (@(posedge clk) disable iff (check_enable !== 1'b1) !clock_enable |-> !accept && !first_valid && !second_valid);

endmodule
