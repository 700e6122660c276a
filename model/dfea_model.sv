// Reference model of the DFE adaptation engine for the testbenches.
package dfea_model_pkg;

  import dfea_pkg::*;

  // APB MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_WIN_LEN = 12'h008;
  localparam logic [11:0] REG_SETTLE = 12'h00C;
  localparam logic [11:0] REG_DEAD_BAND = 12'h010;
  localparam logic [11:0] REG_SWEEP = 12'h014;
  localparam logic [11:0] REG_CMD = 12'h018;
  localparam logic [11:0] REG_CNT_SEL = 12'h020;
  localparam logic [11:0] REG_CNT01 = 12'h024;
  localparam logic [11:0] REG_CNT23 = 12'h028;
  localparam logic [11:0] REG_CNT45 = 12'h02C;
  localparam logic [11:0] REG_CNT67 = 12'h030;
  localparam logic [11:0] REG_CODE_SEL = 12'h040;
  localparam logic [11:0] REG_CODE_TAP = 12'h044;
  localparam logic [11:0] REG_CODE_ROF = 12'h048;

  localparam logic [31:0] ID_VALUE = 32'h0DFE_A001;

  // STATUS BITS
  localparam int STATUS_BIT_READY = 0;
  localparam int STATUS_BIT_BUSY = 1;
  localparam int STATUS_BIT_BIST = 2;
  localparam int STATUS_BIT_REFUSED = 3;

  // TAP
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  // TIMING IN CORE CYCLES
  localparam int GATHER_LATENCY = 4;          // request sampled to response sampled
  localparam int MARCH_CYCLES = 2560;
  localparam int CLEAR_CYCLES = BANK_WORDS;
  localparam int FLAG_CYCLES = NIBBLES_PER_PART; // bist_fail gives bank n in cycle n of bist_done
  localparam int LATE_FAULT = MARCH_CYCLES - 2 * BANK_WORDS; // mid-way through down (r1, w0)
  localparam int PASS_START = 4;              // acceptance to first request
  localparam int PASS_READ = 3;               // request to first bank read
  localparam int PASS_CODE = 13;              // request to code change
  localparam int CODE_LATENCY = PASS_CODE - PASS_READ;
  localparam int PASS_CYCLES = BITS - 1 + PASS_CODE;

  typedef logic [GATHER_WIDTH-1:0] gather_t;
  typedef logic [CODE_BITS-1:0] code_set_t;

  // COUNTER SATURATION
  // Applied to a window's total. The banks saturate at every flush, which
  // agrees with this only while a counter moves in one direction, so the
  // benches saturate counters with one-signed data alone.
  function automatic logic [COUNTER_WIDTH-1:0] saturate(int counter, int sum);
    if (counter < CNT_UIS) begin
      if (sum > 32767) return 16'h7FFF;
      if (sum < -32768) return 16'h8000;
      return 16'(sum);
    end
    if (sum > 65535) return 16'hFFFF;
    if (sum < 0) return 16'h0000;
    return 16'(sum);
  endfunction

  // UPDATE RULE
  function automatic logic [1:0] update_op(logic [COUNTER_WIDTH-1:0] counter, int dead_band);
    int value;
    value = int'($signed(counter));
    if (value > dead_band) return UPD_INC;
    if (value < -dead_band) return UPD_DEC;
    return UPD_HOLD;
  endfunction

  function automatic logic [CODE_WIDTH-1:0] apply_op(logic [CODE_WIDTH-1:0] code, logic [1:0] op,
                                                     logic [CODE_WIDTH-1:0] value);
    case (op)
      UPD_INC: return (code == 6'd63) ? code : code + 6'd1;
      UPD_DEC: return (code == 6'd0) ? code : code - 6'd1;
      UPD_LOAD: return value;
      default: return code;
    endcase
  endfunction

  function automatic code_set_t apply_ops(code_set_t codes, logic [2*CODES-1:0] ops, code_set_t values);
    code_set_t result;
    for (int c = 0; c < CODES; c++) begin
      result[CODE_WIDTH*c +: CODE_WIDTH] = apply_op(codes[CODE_WIDTH*c +: CODE_WIDTH], ops[2*c +: 2],
                                                    values[CODE_WIDTH*c +: CODE_WIDTH]);
    end
    return result;
  endfunction

  // PASS ORDER
  function automatic int pass_bit(int request);
    int part;
    int group;
    part = request % PARTS;
    group = request / PARTS;
    return BITS_PER_PART * part + 4 * (group % NIBBLES_PER_PART) + group / NIBBLES_PER_PART;
  endfunction

  function automatic int pass_request(int global_bit);
    for (int k = 0; k < BITS; k++) begin
      if (pass_bit(k) == global_bit) return k;
    end
    return -1;
  endfunction

  function automatic int sweep_value(int base, int stride, int step);
    int value;
    value = base + step * stride;
    return (value > 63) ? 63 : value;
  endfunction

  // BIST RESULTS
  // Bank flags are numbered as in BIST_STATUS, bank b of partition p at 5p + b.
  localparam int BIST_STATUS_WIDTH = 51;
  localparam int BIST_STATUS_PART = 3;
  localparam int BIST_STATUS_BANK = 11;
  localparam int BANKS = PARTS * NIBBLES_PER_PART;

  typedef logic [BIST_STATUS_WIDTH-1:0] bist_status_t;
  typedef logic [BANKS-1:0] bank_flags_t;
  typedef logic [NIBBLES_PER_PART-1:0] part_flags_t;

  // The fail bits read zero until done is captured.
  function automatic bist_status_t status_word(bit active, bit done, bank_flags_t flags);
    bist_status_t status;
    status = '0;
    status[0] = active;
    status[1] = done;
    if (done) begin
      status[2] = |flags;
      for (int p = 0; p < PARTS; p++) begin
        status[BIST_STATUS_PART + p] = |flags[NIBBLES_PER_PART*p +: NIBBLES_PER_PART];
      end
      status[BIST_STATUS_BANK +: BANKS] = flags;
    end
    return status;
  endfunction

  // bist_fail in cycle k of bist_done, from 0.
  function automatic logic bist_fail_pin(part_flags_t flags, longint k);
    return (k >= 0 && k < FLAG_CYCLES) ? flags[k] : 1'b0;
  endfunction

  function automatic string bank_name(int part, int bank, bit top);
    return top ? $sformatf("u_part_%0d.u_bank_%0d", part, bank) : $sformatf("u_bank_%0d", bank);
  endfunction

  function automatic string flag_names(bank_flags_t flags, int parts);
    string names;
    names = "";
    for (int p = 0; p < parts; p++) begin
      for (int n = 0; n < NIBBLES_PER_PART; n++) begin
        if (flags[NIBBLES_PER_PART*p + n]) begin
          names = {names, names == "" ? "" : " ", bank_name(p, n, parts > 1)};
        end
      end
    end
    return names == "" ? "none" : names;
  endfunction

  // COUNTERS, CODES AND WINDOWS
  class dfea_model;

    int bits;
    int uis;
    gather_t counters [];                      // bit * STEPS + step
    int presented [];                          // UIs presented in the last window on a step
    code_set_t codes [];
    int sums [];                               // bit * COUNTERS + counter
    logic [UIS_PER_WORD-1:0] last_dec [];
    bit last_valid [];
    bit window_open;
    int window_step;

    function new(int bits);
      this.bits = bits;
      uis = UIS_PER_CYCLE;
      counters = new[bits * STEPS];
      presented = new[bits * STEPS];
      codes = new[bits];
      sums = new[bits * COUNTERS];
      last_dec = new[bits];
      last_valid = new[bits];
      reset();
    endfunction

    function void reset();
      foreach (codes[b]) codes[b] = {CODES{CODE_RESET}};
      foreach (last_dec[b]) begin
        last_dec[b] = '0;
        last_valid[b] = 1'b0;
      end
      window_open = 1'b0;
      window_step = 0;
      clear_sums();
      clear_banks();
    endfunction

    function void clear_banks();
      foreach (counters[i]) begin
        counters[i] = '0;
        presented[i] = 0;
      end
    endfunction

    function void clear_sums();
      foreach (sums[i]) sums[i] = 0;
    endfunction

    function void open_window(int step);
      window_open = 1'b1;
      window_step = step;
      clear_sums();
    endfunction

    // A window run while test_mode holds the banks writes nothing.
    function void close_window(bit banks_enabled = 1'b1);
      gather_t word;
      window_open = 1'b0;
      if (!banks_enabled) return;
      for (int b = 0; b < bits; b++) begin
        for (int n = 0; n < COUNTERS; n++) begin
          word[COUNTER_WIDTH*n +: COUNTER_WIDTH] = saturate(n, sums[b * COUNTERS + n]);
        end
        counters[b * STEPS + window_step] = word;
        presented[b * STEPS + window_step] = sums[b * COUNTERS + CNT_UIS];
      end
    endfunction

    // One word per bit. Every word enters the history, counted or not.
    function void present(logic [UIS_PER_WORD*BITS-1:0] dec, logic [UIS_PER_WORD*BITS-1:0] err,
                          logic [NIBBLES-1:0] valid, bit counted);
      for (int b = 0; b < bits; b++) begin
        logic [UIS_PER_WORD-1:0] word_dec;
        word_dec = dec[UIS_PER_WORD*b +: UIS_PER_WORD];
        if (valid[b / 4] && counted && window_open) begin
          correlate(b, word_dec, err[UIS_PER_WORD*b +: UIS_PER_WORD]);
        end
        last_dec[b] = word_dec;
        last_valid[b] = valid[b / 4];
      end
    endfunction

    function void correlate(int b, logic [7:0] dec, logic [7:0] err);
      logic [7:0] used;
      logic [7:0] mask;
      logic [7:0] earlier;
      logic [15:0] history;
      int base;
      base = b * COUNTERS;
      used = 8'hFF >> (UIS_PER_WORD - uis);
      history = {dec, last_dec[b]};

      // taps: d(u - k) is history[8 + u - k]
      for (int k = 1; k <= TAPS; k++) begin
        earlier = history[8 - k +: 8];
        mask = last_valid[b] ? used : (used & (8'hFF << k));
        sums[base + k - 1] += 2 * $countones(~(err ^ earlier) & mask) - $countones(mask);
      end

      sums[base + CNT_REF] += 2 * $countones(~(err ^ dec) & used) - uis;
      sums[base + CNT_OFFSET] += 2 * $countones(err & used) - uis;
      sums[base + CNT_UIS] += uis;
      sums[base + CNT_ERR_HIGH] += $countones(err & used);
    endfunction

    function gather_t counter_word(int b, int step);
      return counters[b * STEPS + step];
    endfunction

    function logic [COUNTER_WIDTH-1:0] counter(int b, int step, int n);
      return counters[b * STEPS + step][COUNTER_WIDTH*n +: COUNTER_WIDTH];
    endfunction

    function int presented_uis(int b, int step);
      return presented[b * STEPS + step];
    endfunction

    function gather_t code_word(int b);
      gather_t word;
      word = '0;
      word[CODE_BITS-1:0] = codes[b];
      return word;
    endfunction

    function logic [CODE_WIDTH-1:0] code(int b, int c);
      return codes[b][CODE_WIDTH*c +: CODE_WIDTH];
    endfunction

    // Update bus: one bit, or every bit with all set. A bit past the end changes nothing.
    function void update(bit all, int b, logic [2*CODES-1:0] ops, code_set_t values);
      if (all) begin
        foreach (codes[i]) codes[i] = apply_ops(codes[i], ops, values);
      end else if (b < bits) begin
        codes[b] = apply_ops(codes[b], ops, values);
      end
    endfunction

    // A part-select written straight into the array element miscompiles in Verilator.
    function void load_code(int b, int c, int value);
      code_set_t word;
      word = codes[b];
      word[CODE_WIDTH*c +: CODE_WIDTH] = CODE_WIDTH'(value);
      codes[b] = word;
    endfunction

    function logic [2*CODES-1:0] pass_ops(int b, int step, int dead_band);
      logic [2*CODES-1:0] ops;
      for (int c = 0; c < CODES; c++) begin
        ops[2*c +: 2] = update_op(counter(b, step, c), dead_band);
      end
      return ops;
    endfunction

    // Whole pass over every bit of the model, in request order.
    function void pass(int step, int dead_band);
      for (int k = 0; k < bits; k++) begin
        int b;
        b = (bits == BITS) ? pass_bit(k) : k;
        update(1'b0, b, pass_ops(b, step, dead_band), '0);
      end
    endfunction

    function void sweep_load(int code_index, int value);
      if (code_index < CODES) begin
        foreach (codes[b]) load_code(b, code_index, value);
      end
    endfunction

  endclass

  // APB SETTINGS
  class dfea_settings;

    logic [31:0] win_len;
    logic [31:0] settle;
    logic [31:0] dead_band;
    logic [31:0] sweep;
    logic [31:0] cnt_sel;
    logic [31:0] code_sel;

    function new();
      reset();
    endfunction

    function void reset();
      win_len = 32'h0000_0100;
      settle = 32'h0000_0010;
      dead_band = 32'h0000_0010;
      sweep = 32'h0200_041F;
      cnt_sel = 32'h0;
      code_sel = 32'h0;
    endfunction

    static function logic [31:0] mask(logic [11:0] address);
      case (address)
        REG_WIN_LEN: return 32'h0000_FFFF;
        REG_SETTLE: return 32'h0000_00FF;
        REG_DEAD_BAND: return 32'h0000_7FFF;
        REG_SWEEP: return 32'h3F3F_071F;
        REG_CNT_SEL: return 32'h0000_1FFF;
        REG_CODE_SEL: return 32'h0000_00FF;
        default: return 32'h0;
      endcase
    endfunction

    static function bit is_setting(logic [11:0] address);
      return mask(address) != 32'h0;
    endfunction

    static function bit is_mapped(logic [11:0] address);
      case (address)
        REG_ID, REG_STATUS, REG_WIN_LEN, REG_SETTLE, REG_DEAD_BAND, REG_SWEEP, REG_CMD, REG_CNT_SEL,
        REG_CNT01, REG_CNT23, REG_CNT45, REG_CNT67, REG_CODE_SEL, REG_CODE_TAP, REG_CODE_ROF: return 1'b1;
        default: return 1'b0;
      endcase
    endfunction

    function void write(logic [11:0] address, logic [31:0] data);
      case (address)
        REG_WIN_LEN: win_len = data & mask(address);
        REG_SETTLE: settle = data & mask(address);
        REG_DEAD_BAND: dead_band = data & mask(address);
        REG_SWEEP: sweep = data & mask(address);
        REG_CNT_SEL: cnt_sel = data & mask(address);
        REG_CODE_SEL: code_sel = data & mask(address);
        default: ;
      endcase
    endfunction

    function logic [31:0] read(logic [11:0] address);
      case (address)
        REG_ID: return ID_VALUE;
        REG_WIN_LEN: return win_len;
        REG_SETTLE: return settle;
        REG_DEAD_BAND: return dead_band;
        REG_SWEEP: return sweep;
        REG_CNT_SEL: return cnt_sel;
        REG_CODE_SEL: return code_sel;
        default: return 32'h0;
      endcase
    endfunction

    function int window_length();
      return (win_len[15:0] == 16'd0) ? 1 : int'(win_len[15:0]);
    endfunction

    function int settle_cycles();
      return int'(settle[7:0]);
    endfunction

    function int dead_band_value();
      return int'(dead_band[14:0]);
    endfunction

    function int sweep_last();
      return int'(sweep[4:0]);
    endfunction

    function int sweep_code();
      return int'(sweep[10:8]);
    endfunction

    function int sweep_base();
      return int'(sweep[21:16]);
    endfunction

    function int sweep_stride();
      return int'(sweep[29:24]);
    endfunction

    function int cnt_bit();
      return int'(cnt_sel[7:0]);
    endfunction

    function int cnt_step();
      return int'(cnt_sel[12:8]);
    endfunction

    function int code_bit();
      return int'(code_sel[7:0]);
    endfunction

  endclass

  // CORE REGISTER VIEWS
  function automatic logic [31:0] counter_register(gather_t word, logic [11:0] address);
    case (address)
      REG_CNT01: return word[31:0];
      REG_CNT23: return word[63:32];
      REG_CNT45: return word[95:64];
      default: return word[127:96];
    endcase
  endfunction

  function automatic logic [31:0] tap_register(code_set_t codes);
    return {8'h0, codes[23:0]};
  endfunction

  function automatic logic [31:0] rof_register(code_set_t codes);
    return {20'h0, codes[35:24]};
  endfunction

endpackage
