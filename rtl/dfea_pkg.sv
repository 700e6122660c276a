// Shared sizes and encodings of the DFE adaptation engine.
package dfea_pkg;

  // SIZES
  localparam int UIS_PER_CYCLE = 8;       // UIs correlated per core cycle (4 to 8)
  localparam int UIS_PER_WORD = 8;        // UIs per PHY word and bit
  localparam int PARTS = 8;
  localparam int BITS_PER_PART = 20;
  localparam int NIBBLES_PER_PART = 5;
  localparam int BITS = PARTS * BITS_PER_PART;
  localparam int NIBBLES = BITS / 4;
  localparam int TAPS = 4;
  localparam int CODES = 6;               // tap 1 to 4, reference level, offset
  localparam int CODE_WIDTH = 6;
  localparam int CODE_BITS = CODES * CODE_WIDTH;
  localparam int COUNTERS = 8;
  localparam int COUNTER_WIDTH = 16;
  localparam int STEPS = 32;
  localparam int STEP_WIDTH = 5;
  localparam int BANK_WORDS = 256;
  localparam int BANK_ADDR_WIDTH = 8;
  localparam int BANK_DATA_WIDTH = 64;
  localparam int GATHER_WIDTH = 128;
  localparam int SCAN_CHAINS_PER_PART = 8;
  localparam int SCAN_CHAINS_TOP = 4;
  localparam int SCAN_CHAINS = PARTS * SCAN_CHAINS_PER_PART + SCAN_CHAINS_TOP;

  // COUNTER INDEX
  localparam int CNT_REF = 4;
  localparam int CNT_OFFSET = 5;
  localparam int CNT_UIS = 6;
  localparam int CNT_ERR_HIGH = 7;

  // UPDATE OPERATIONS
  localparam logic [1:0] UPD_HOLD = 2'b00;
  localparam logic [1:0] UPD_INC = 2'b01;
  localparam logic [1:0] UPD_DEC = 2'b10;
  localparam logic [1:0] UPD_LOAD = 2'b11;

  // COMMANDS
  localparam logic [1:0] OP_WINDOW = 2'd0;
  localparam logic [1:0] OP_PASS = 2'd1;
  localparam logic [1:0] OP_SWEEP = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;

  localparam logic [CODE_WIDTH-1:0] CODE_RESET = 6'd32;

endpackage
