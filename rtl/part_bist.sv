// March C- engine over the five banks, with the BIST pins.
module part_bist
  import dfea_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  // BIST PINS
  input  logic                                        bist_run,
  output logic                                        bist_done,
  output logic                                        bist_fail,

  // SEQUENCER
  output logic                                        run_request,
  input  logic                                        start,
  input  logic                                        stop,
  input  logic                                        report,
  output logic                                        finished,

  // BANKS
  output logic                                        bank_ce,
  output logic                                        bank_we,
  output logic [BANK_ADDR_WIDTH-1:0]                  bank_address,
  output logic [BANK_DATA_WIDTH-1:0]                  bank_write_data,
  input  logic [NIBBLES_PER_PART*BANK_DATA_WIDTH-1:0] read_data
);

  // Elements: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0).
  localparam int ELEMENTS = 6;
  localparam logic [2:0] LAST_ELEMENT = 3'(ELEMENTS - 1);

  logic                       bist_run_q;
  logic                       active;
  logic [2:0]                 element;
  logic [BANK_ADDR_WIDTH-1:0] index;
  logic                       write_phase;
  logic                       reads;
  logic                       writes;
  logic                       descending;
  logic                       read_value;
  logic                       write_value;
  logic                       element_end;

  logic                       check;
  logic                       expected;
  logic [NIBBLES_PER_PART-1:0] mismatch;
  logic [NIBBLES_PER_PART-1:0] fail;         // one flag a bank
  logic                       last_read;
  logic                       last_check;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_run_q <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_run_q <= bist_run;
      bist_done <= report;
      bist_fail <= report && fail[0];
    end
  end

  assign run_request = bist_run_q;

  // ELEMENT DECODE
  always_comb begin
    reads = (element != 3'd0);
    writes = (element != LAST_ELEMENT);
    descending = (element == 3'd3) || (element == 3'd4);
    read_value = (element == 3'd2) || (element == 3'd4);
    write_value = (element == 3'd1) || (element == 3'd3);
  end

  // Elements with a read and a write spend two cycles on each address.
  assign element_end = (index == '1) && (write_phase || !reads || !writes);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (stop || (active && element_end && element == LAST_ELEMENT)) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element <= '0;
      index <= '0;
      write_phase <= 1'b0;
    end else if (active) begin
      if (reads && writes) begin
        write_phase <= !write_phase;
      end
      if (write_phase || !reads || !writes) begin
        index <= index + 1'b1;
      end
      if (element_end) begin
        element <= element + 1'b1;
      end
    end
  end

  // BANK PORT
  assign bank_ce = active;
  assign bank_we = active && writes && (write_phase || !reads);
  assign bank_address = descending ? ~index : index;
  assign bank_write_data = {BANK_DATA_WIDTH{write_value}};

  // COMPARE
  // The banks' read data comes late in the cycle, so each bank's mismatch is registered before the sticky flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      last_read <= 1'b0;
      last_check <= 1'b0;
      mismatch <= '0;
    end else begin
      check <= active && !stop && reads && !write_phase;
      last_read <= active && !stop && element_end && element == LAST_ELEMENT;
      last_check <= last_read;
      for (int n = 0; n < NIBBLES_PER_PART; n++) begin
        mismatch[n] <= check && (read_data[BANK_DATA_WIDTH*n +: BANK_DATA_WIDTH] != {BANK_DATA_WIDTH{expected}});
      end
    end
  end

  always_ff @(posedge clk) begin
    expected <= read_value;
  end

  // The flags are sticky during the run. While the partition reports, they
  // shift down one a cycle, so that bist_fail gives bank 0 to 4 in turn.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fail <= '0;
    end else if (report) begin
      fail <= fail >> 1;
    end else begin
      fail <= fail | mismatch;
    end
  end

  assign finished = last_check;

endmodule
