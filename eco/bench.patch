--- a/model/dfea_model.sv
+++ b/model/dfea_model.sv
@@ -33,12 +33,13 @@
   localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
   localparam logic [3:0] IR_CAPTURE = 4'b0001;
-  localparam int BIST_STATUS_WIDTH = 11;
 
   // TIMING IN CORE CYCLES
   localparam int GATHER_LATENCY = 4;          // request sampled to response sampled
   localparam int MARCH_CYCLES = 2560;
   localparam int CLEAR_CYCLES = BANK_WORDS;
+  localparam int FLAG_CYCLES = NIBBLES_PER_PART; // bist_fail gives bank n in cycle n of bist_done
+  localparam int LATE_FAULT = MARCH_CYCLES - 2 * BANK_WORDS; // mid-way through down (r1, w0)
   localparam int PASS_START = 4;              // acceptance to first request
   localparam int PASS_READ = 3;               // request to first bank read
   localparam int PASS_CODE = 13;              // request to code change
@@ -113,6 +114,55 @@
     return (value > 63) ? 63 : value;
   endfunction
 
+  // BIST RESULTS
+  // Bank flags are numbered as in BIST_STATUS, bank b of partition p at 5p + b.
+  localparam int BIST_STATUS_WIDTH = 51;
+  localparam int BIST_STATUS_PART = 3;
+  localparam int BIST_STATUS_BANK = 11;
+  localparam int BANKS = PARTS * NIBBLES_PER_PART;
+
+  typedef logic [BIST_STATUS_WIDTH-1:0] bist_status_t;
+  typedef logic [BANKS-1:0] bank_flags_t;
+  typedef logic [NIBBLES_PER_PART-1:0] part_flags_t;
+
+  // The fail bits read zero until done is captured.
+  function automatic bist_status_t status_word(bit active, bit done, bank_flags_t flags);
+    bist_status_t status;
+    status = '0;
+    status[0] = active;
+    status[1] = done;
+    if (done) begin
+      status[2] = |flags;
+      for (int p = 0; p < PARTS; p++) begin
+        status[BIST_STATUS_PART + p] = |flags[NIBBLES_PER_PART*p +: NIBBLES_PER_PART];
+      end
+      status[BIST_STATUS_BANK +: BANKS] = flags;
+    end
+    return status;
+  endfunction
+
+  // bist_fail in cycle k of bist_done, from 0.
+  function automatic logic bist_fail_pin(part_flags_t flags, longint k);
+    return (k >= 0 && k < FLAG_CYCLES) ? flags[k] : 1'b0;
+  endfunction
+
+  function automatic string bank_name(int part, int bank, bit top);
+    return top ? $sformatf("u_part_%0d.u_bank_%0d", part, bank) : $sformatf("u_bank_%0d", bank);
+  endfunction
+
+  function automatic string flag_names(bank_flags_t flags, int parts);
+    string names;
+    names = "";
+    for (int p = 0; p < parts; p++) begin
+      for (int n = 0; n < NIBBLES_PER_PART; n++) begin
+        if (flags[NIBBLES_PER_PART*p + n]) begin
+          names = {names, names == "" ? "" : " ", bank_name(p, n, parts > 1)};
+        end
+      end
+    end
+    return names == "" ? "none" : names;
+  endfunction
+
   // COUNTERS, CODES AND WINDOWS
   class dfea_model;
 
--- a/model/fakeram_256x64.sv
+++ b/model/fakeram_256x64.sv
@@ -1,17 +1,31 @@
 // Simulation model of the fakeram_256x64 bank macro with a plain write.
 
 // FAULT INJECTION
-// A bench sets these to make one bank (or every bank, with an empty scope)
-// read a stuck bit, to test BIST's fail path.
+// A bench plants stuck read bits in chosen banks to test BIST's fail path.
+// Each fault names the end of a bank's path (u_bank_2.u_ram), or every bank
+// with an empty scope.
 package fakeram_fault_pkg;
-  bit enable = 1'b0;
-  string scope = "";
-  int data_bit = 0;
-  bit stuck_value = 1'b0;
-
-  // A scope names the end of the bank's path (u_bank_2.u_ram). Flat netlists
-  // name the bank by an escaped identifier with slashes or a prefix
-  // (\u_u_bank_2.u_ram), so the paths are compared in a canonical form.
+  string scopes [$];
+  int data_bits [$];
+  bit stuck_values [$];
+  int unsigned generation = 0;               // counts changes of the list
+
+  function automatic void clear();
+    scopes.delete();
+    data_bits.delete();
+    stuck_values.delete();
+    generation++;
+  endfunction
+
+  function automatic void add(string scope, int data_bit, bit stuck_value);
+    scopes.push_back(scope);
+    data_bits.push_back(data_bit);
+    stuck_values.push_back(stuck_value);
+    generation++;
+  endfunction
+
+  // Flat netlists name the bank by an escaped identifier with slashes or a
+  // prefix (\u_u_bank_2.u_ram), so the paths are compared in a canonical form.
   function automatic string canonical(input string path);
     string result;
     result = "";
@@ -25,16 +39,85 @@
     return result;
   endfunction
 
-  function automatic bit selects(input string path);
+  function automatic bit selects(input string scope, input string path);
     string tail;
     string full;
     tail = canonical(scope);
     full = canonical(path);
-    if (tail.len() > full.len()) begin
-      return 1'b0;
-    end
+    if (tail.len() > full.len()) return 1'b0;
     return full.substr(full.len() - tail.len(), full.len() - 1) == tail;
   endfunction
+
+  function automatic bit hits(input string path);
+    foreach (scopes[i]) begin
+      if (selects(scopes[i], path)) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic void stuck_bits(input string path, output logic [63:0] mask, output logic [63:0] value);
+    mask = '0;
+    value = '0;
+    foreach (scopes[i]) begin
+      if (selects(scopes[i], path) && data_bits[i] >= 0 && data_bits[i] < 64) begin
+        mask[data_bits[i]] = 1'b1;
+        value[data_bits[i]] = stuck_values[i];
+      end
+    end
+  endfunction
+
+  // FAULT LISTS
+  // BIST runs are joined by plus signs, each a list of faults or "clean".
+  typedef string runs_t [$];
+
+  function automatic runs_t split_runs(input string text);
+    runs_t runs;
+    string run;
+    run = "";
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i < text.len() && text[i] != "+") begin
+        run = {run, string'(text[i])};
+      end else begin
+        runs.push_back(run);
+        run = "";
+      end
+    end
+    return runs;
+  endfunction
+
+  // Faults are joined by commas, each BANK.BIT.STUCK in a partition or
+  // PART.BANK.BIT.STUCK at the top. Returns 0 for an entry that does not parse.
+  function automatic bit add_list(input string list, input int parts, input int banks);
+    string entry;
+    int part;
+    int bank;
+    int data_bit;
+    int stuck;
+    int fields;
+    entry = "";
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i < list.len() && list[i] != ",") begin
+        entry = {entry, string'(list[i])};
+        continue;
+      end
+      part = 0;
+      if (parts > 1) begin
+        fields = $sscanf(entry, "%d.%d.%d.%d", part, bank, data_bit, stuck);
+        if (fields != 4) return 1'b0;
+      end else begin
+        fields = $sscanf(entry, "%d.%d.%d", bank, data_bit, stuck);
+        if (fields != 3) return 1'b0;
+      end
+      if (part < 0 || part >= parts || bank < 0 || bank >= banks || data_bit < 0 || data_bit > 63 ||
+          stuck < 0 || stuck > 1) begin
+        return 1'b0;
+      end
+      add(parts > 1 ? $sformatf("u_part_%0d.u_bank_%0d.u_ram", part, bank) : $sformatf("u_bank_%0d.u_ram", bank),
+          data_bit, stuck[0]);
+      entry = "";
+    end
+    return 1'b1;
+  endfunction
 endpackage
 
 module fakeram_256x64 (
@@ -50,33 +133,28 @@
   logic [63:0] read_word;
 
   // FAULT MATCH
-  // The scope is compared only when the bench changes it, because string
+  // The list is matched only when the bench changes it, because string
   // work on every read slows the benches tenfold.
   string path;
-  string compared_scope;
-  bit compared;
-  bit faulty;
+  int unsigned matched;
+  logic [63:0] stuck_mask;
+  logic [63:0] stuck_value;
 
   initial begin
     path = $sformatf("%m");
-    compared = 1'b0;
-    faulty = 1'b0;
+    matched = 0;
+    stuck_mask = '0;
+    stuck_value = '0;
   end
 
   // The read returns the word before the write, as the macro's timing view has it.
   always @(posedge clk) begin
     if (ce_in) begin
-      read_word = mem[addr_in];
-      if (fakeram_fault_pkg::enable) begin
-        if (!compared || fakeram_fault_pkg::scope != compared_scope) begin
-          compared_scope = fakeram_fault_pkg::scope;
-          faulty = fakeram_fault_pkg::selects(path);
-          compared = 1'b1;
-        end
-        if (faulty) begin
-          read_word[fakeram_fault_pkg::data_bit] = fakeram_fault_pkg::stuck_value;
-        end
+      if (matched != fakeram_fault_pkg::generation) begin
+        fakeram_fault_pkg::stuck_bits(path, stuck_mask, stuck_value);
+        matched = fakeram_fault_pkg::generation;
       end
+      read_word = (mem[addr_in] & ~stuck_mask) | (stuck_value & stuck_mask);
       rd_out <= read_word;
       if (we_in) begin
         mem[addr_in] <= wd_in;
--- a/tb/bist_netlist_tb.sv
+++ b/tb/bist_netlist_tb.sv
@@ -1,17 +1,14 @@
 `timescale 1ns/1ps
 
-// The compare register of each bank in part_bist, under the netlist's names.
-// The flops have only QN.
-`define BANK_COMPARE(part) ~{part.\u_bist.mismatch[4]$_SDFF_PP0_ .QN, part.\u_bist.mismatch[3]$_SDFF_PP0_ .QN, \
-  part.\u_bist.mismatch[2]$_SDFF_PP0_ .QN, part.\u_bist.mismatch[1]$_SDFF_PP0_ .QN, \
-  part.\u_bist.mismatch[0]$_SDFF_PP0_ .QN}
-
 module bist_netlist_tb;
 
   import dfea_pkg::*;
+  import dfea_model_pkg::*;
 
   // LEVEL
-  // The level's own bench runs one BIST (test bist_single or mbist_single).
+  // The level's own bench runs the BIST runs that bist_runs lists (test
+  // bist_list or mbist_list) and checks its own ports. This wrapper reads the
+  // BIST pins of every partition as well.
 `ifdef DFEA_TOP
   localparam string LEVEL = "dfea_top";
   localparam int RUN_PARTS = PARTS;
@@ -24,16 +21,9 @@
   wire [RUN_PARTS-1:0] part_done = {bench.dut.u_part_7.bist_done, bench.dut.u_part_6.bist_done,
     bench.dut.u_part_5.bist_done, bench.dut.u_part_4.bist_done, bench.dut.u_part_3.bist_done,
     bench.dut.u_part_2.bist_done, bench.dut.u_part_1.bist_done, bench.dut.u_part_0.bist_done};
-  wire [NIBBLES_PER_PART-1:0] compare [RUN_PARTS];
-
-  assign compare[0] = `BANK_COMPARE(bench.dut.u_part_0);
-  assign compare[1] = `BANK_COMPARE(bench.dut.u_part_1);
-  assign compare[2] = `BANK_COMPARE(bench.dut.u_part_2);
-  assign compare[3] = `BANK_COMPARE(bench.dut.u_part_3);
-  assign compare[4] = `BANK_COMPARE(bench.dut.u_part_4);
-  assign compare[5] = `BANK_COMPARE(bench.dut.u_part_5);
-  assign compare[6] = `BANK_COMPARE(bench.dut.u_part_6);
-  assign compare[7] = `BANK_COMPARE(bench.dut.u_part_7);
+  wire [RUN_PARTS-1:0] part_fail = {bench.dut.u_part_7.bist_fail, bench.dut.u_part_6.bist_fail,
+    bench.dut.u_part_5.bist_fail, bench.dut.u_part_4.bist_fail, bench.dut.u_part_3.bist_fail,
+    bench.dut.u_part_2.bist_fail, bench.dut.u_part_1.bist_fail, bench.dut.u_part_0.bist_fail};
 `else
   localparam string LEVEL = "dfea_part";
   localparam int RUN_PARTS = 1;
@@ -42,102 +32,129 @@
 
   wire [RUN_PARTS-1:0] part_run = bench.bist_run;
   wire [RUN_PARTS-1:0] part_done = bench.bist_done;
-  wire [NIBBLES_PER_PART-1:0] compare [RUN_PARTS];
-
-  assign compare[0] = `BANK_COMPARE(bench.dut);
+  wire [RUN_PARTS-1:0] part_fail = bench.bist_fail;
 `endif
 
-  // RUN MONITOR
-  // Pins and compare registers are read a quarter period after the falling
-  // edge, where both the bench's drive and the netlist have settled. A run
-  // starts at the edge that first samples bist_run high at the partition.
-  longint edges = 0;
-  longint started = -1;
-  longint finished = -1;
-  bit compare_unknown = 1'b0;
-  logic [NIBBLES_PER_PART-1:0] named [RUN_PARTS];
+  localparam int RUN_BANKS = RUN_PARTS * NIBBLES_PER_PART;
 
-  initial begin
-    for (int p = 0; p < RUN_PARTS; p++) named[p] = '0;
-  end
+  typedef logic [RUN_BANKS-1:0] run_flags_t;
+
+  // PIN MONITOR
+  // Pins are read a quarter period after the falling edge, where both the
+  // bench's drive and the netlist have settled. A run starts at the edge that
+  // first samples bist_run high at partition 0. Each partition's flags are
+  // taken from bist_fail in the first five cycles of its own bist_done.
+  longint edges = 0;
+  bit run_previous = 1'b0;
+  bit in_run = 1'b0;
+  longint started = 0;
+  longint done_edge [RUN_PARTS];
+  longint last_done = 0;
+  run_flags_t named = '0;
+  int flag_cycles = 0;
+  bit pins_unknown = 1'b0;
+  string pin_problems = "";
+  run_flags_t runs_named [$];
+  longint runs_cycles [$];
 
   always @(posedge bench.core_clk) edges++;
 
   always @(negedge bench.core_clk) begin
     #(bench.period_ns / 4.0);
-    if (started < 0 && part_run[0] === 1'b1) started = edges + 1;
-    if (started >= 0 && finished < 0) begin
-      for (int p = 0; p < RUN_PARTS; p++) begin
-        if ($isunknown(compare[p])) compare_unknown = 1'b1;
-        else named[p] |= compare[p];
-      end
-      if (&part_done === 1'b1) finished = edges;
+    if (part_run[0] === 1'b1 && !run_previous) begin
+      if (in_run) close_run();
+      in_run = 1'b1;
+      started = edges + 1;
+      named = '0;
+      flag_cycles = 0;
+      last_done = -1;
+      for (int p = 0; p < RUN_PARTS; p++) done_edge[p] = -1;
     end
+    run_previous = part_run[0] === 1'b1;
+    if (started > 0) watch_pins();
   end
 
+  function automatic void watch_pins();
+    for (int p = 0; p < RUN_PARTS; p++) begin
+      longint flag_cycle;
+      if (in_run && $isunknown({part_done[p], part_fail[p]})) pins_unknown = 1'b1;
+      if (part_done[p] === 1'b1 && done_edge[p] < 0) begin
+        done_edge[p] = edges;
+        if (edges > last_done) last_done = edges;
+      end
+      flag_cycle = (done_edge[p] >= 0) ? edges - done_edge[p] : -1;
+      if (flag_cycle >= 0 && flag_cycle < FLAG_CYCLES) begin
+        if (part_done[p] !== 1'b1) note_pin(p, "bist_done fell within the flag cycles");
+        if (part_fail[p] === 1'b1) named[NIBBLES_PER_PART*p + flag_cycle] = 1'b1;
+        if (flag_cycle == FLAG_CYCLES - 1) flag_cycles++;
+      end else if (part_fail[p] === 1'b1) begin
+        note_pin(p, "bist_fail high outside the first five cycles of bist_done");
+      end
+    end
+    if (in_run && flag_cycles == RUN_PARTS) close_run();
+  endfunction
+
+  function automatic void note_pin(int part, string problem);
+    string text;
+    text = RUN_PARTS > 1 ? $sformatf("u_part_%0d %s in run %0d", part, problem, runs_named.size() + 1) :
+                           $sformatf("%s in run %0d", problem, runs_named.size() + 1);
+    if (pin_problems.len() < 400) pin_problems = {pin_problems, "; ", text};
+  endfunction
+
+  function automatic void close_run();
+    runs_named.push_back(named);
+    runs_cycles.push_back(last_done < 0 ? -1 : last_done - started);
+    in_run = 1'b0;
+  endfunction
+
   // RESULT
-  function automatic string bank_name(int part, int bank);
-    return RUN_PARTS > 1 ? $sformatf("u_part_%0d.u_bank_%0d", part, bank) : $sformatf("u_bank_%0d", bank);
+  function automatic string run_names(run_flags_t flags);
+    return flag_names(BANKS'(flags), RUN_PARTS);
   endfunction
 
   final begin
-    bit faulty;
-    logic fail_flag;
-    int fault_bank;
-    int fault_part;
-    string expected;
-    string banks;
+    fakeram_fault_pkg::runs_t lists;
     string problems;
-    int count;
+    string summary;
+    int runs;
 
-    faulty = bench.fault_bit >= 0;
-    fault_bank = -1;
-    void'($sscanf(bench.fault_bank, "u_bank_%d", fault_bank));
+    lists = fakeram_fault_pkg::split_runs(bench.bist_runs);
+    runs = lists.size();
+    problems = pin_problems;
+    if (in_run) begin
+      problems = {problems, $sformatf("; run %0d did not give all its flags", runs_named.size() + 1)};
+      close_run();
+    end
+    if (runs_named.size() != runs) problems = {problems, $sformatf("; %0d runs seen at the pins, %0d listed", runs_named.size(), runs)};
+    if (bench.runs_expected.size() != runs) problems = {problems, $sformatf("; the bench started %0d runs", bench.runs_expected.size())};
+    if (pins_unknown) problems = {problems, "; a BIST pin was unknown"};
+
+    summary = "";
+    for (int r = 0; r < runs && r < runs_named.size(); r++) begin
+      run_flags_t expected;
+      expected = (r < bench.runs_expected.size()) ? run_flags_t'(bench.runs_expected[r]) : '0;
+      $display("bist_netlist_tb: %s run %0d, %s: %0d core cycles from bist_run to bist_done, banks named %s", LEVEL,
+               r + 1, lists[r] == "clean" ? "no fault" : {"faults ", lists[r]}, runs_cycles[r], run_names(runs_named[r]));
 `ifdef DFEA_TOP
-    fault_part = bench.fault_part;
-    fail_flag = bench.bist_result[2];
-`else
-    fault_part = 0;
-    fail_flag = bench.bist_fail_seen;
+      if (r < bench.runs_status.size()) begin
+        $display("bist_netlist_tb: %s run %0d, BIST_STATUS %013h, banks %s", LEVEL, r + 1, bench.runs_status[r],
+                 run_names(bench.runs_status[r][BIST_STATUS_BANK +: BANKS]));
+      end else begin
+        problems = {problems, $sformatf("; run %0d never read done", r + 1)};
+      end
 `endif
-    expected = faulty ? bank_name(fault_part, fault_bank) : "none";
-
-    banks = "";
-    count = 0;
-    for (int p = 0; p < RUN_PARTS; p++) begin
-      for (int n = 0; n < NIBBLES_PER_PART; n++) begin
-        if (named[p][n]) begin
-          banks = count == 0 ? bank_name(p, n) : {banks, " ", bank_name(p, n)};
-          count++;
-        end
+      for (int i = 0; i < RUN_BANKS; i++) begin
+        string bank;
+        bank = bank_name(i / NIBBLES_PER_PART, i % NIBBLES_PER_PART, RUN_PARTS > 1);
+        if (expected[i] && !runs_named[r][i]) problems = {problems, $sformatf("; run %0d: %s not named", r + 1, bank)};
+        if (!expected[i] && runs_named[r][i]) problems = {problems, $sformatf("; run %0d: %s named without a fault", r + 1, bank)};
       end
+      summary = {summary, $sformatf("; run %0d banks %s", r + 1, run_names(runs_named[r]))};
     end
-    if (count == 0) banks = "none";
-
-    if (faulty) begin
-      $display("bist_netlist_tb: %s, stuck bit %0d at %0d in %s", LEVEL, bench.fault_bit, bench.fault_stuck,
-               expected);
-    end else begin
-      $display("bist_netlist_tb: %s, no fault", LEVEL);
-    end
-    $display("bist_netlist_tb: %0d core cycles from bist_run to bist_done", finished - started);
-`ifdef DFEA_TOP
-    $display("bist_netlist_tb: BIST_STATUS %b", bench.bist_result);
-`endif
-
-    problems = "";
-    if (started < 0) problems = {problems, "; bist_run never rose"};
-    else if (finished < 0) problems = {problems, "; bist_done never rose"};
-    if (compare_unknown) problems = {problems, "; a compare register was unknown"};
-    if ($isunknown(fail_flag)) problems = {problems, "; fail flag unknown"};
-    else if (faulty && !fail_flag) problems = {problems, $sformatf("; fail flag clear with a fault in %s", expected)};
-    else if (!faulty && fail_flag) problems = {problems, "; fail flag set without a fault"};
-    if (banks != expected) problems = {problems, $sformatf("; banks %s named, expected %s", banks, expected)};
     if (bench.errors != 0) problems = {problems, $sformatf("; %0d bench errors", bench.errors)};
 
     if (problems == "") begin
-      $display("BIST NETLIST PASS %s: fail flag %b, banks %s, %0d cycles", LEVEL, fail_flag, banks,
-               finished - started);
+      $display("BIST NETLIST PASS %s: %0d runs%s", LEVEL, runs, summary);
     end else begin
       $display("BIST NETLIST FAIL %s: %s", LEVEL, problems.substr(2, problems.len() - 1));
     end
--- a/tb/dfea_part_tb.sv
+++ b/tb/dfea_part_tb.sv
@@ -51,8 +51,7 @@
   int seed = 1;
   bit verbose = 1'b0;
   string fault_bank = "u_bank_2.u_ram";
-  int fault_bit = -1;                        // a stuck bit is planted only where one is given
-  int fault_stuck = 1;
+  string bist_runs = "clean";                // test bist_list: BANK.BIT.STUCK faults of each run
   logic [CODE_BITS*PART_BITS-1:0] start_code;
   int errors = 0;
   longint cycle = 0;
@@ -152,8 +151,13 @@
   longint bist_started = 0;
   longint bist_dropped = 0;
   bit bist_done_seen = 1'b0;
-  bit bist_expect_fail = 1'b0;
-  bit bist_fail_seen = 1'b0;
+  bit bist_late = 1'b0;
+  longint bist_done_edge = 0;
+  bit bist_pin_reported = 1'b0;
+  part_flags_t bist_expected = '0;
+  part_flags_t bist_flags = '0;
+  part_flags_t runs_expected [$];           // one entry for each run started
+  part_flags_t runs_flagged [$];            // one entry for each run that gave its flags
   int windows_closed = 0;
   int responses_checked = 0;
 
@@ -258,24 +262,46 @@
     if (bist_level) begin
       if (bist_done === 1'b1 && !bist_done_seen) begin
         bist_done_seen = 1'b1;
+        bist_done_edge = cycle;
         if (cycle < bist_started + MARCH_CYCLES + CLEAR_CYCLES) begin
           fail($sformatf("bist_done after %0d cycles", cycle - bist_started));
         end
-        bist_fail_seen = bist_fail;
-        if (bist_fail !== bist_expect_fail) fail($sformatf("bist_fail is %b, expected %b", bist_fail,
-                                                            bist_expect_fail));
-      end else if (bist_done_seen && (bist_done !== 1'b1 || bist_fail !== bist_fail_seen)) begin
-        fail("bist_done or bist_fail changed before bist_run fell");
-      end else if (!bist_done_seen && cycle > bist_started + MARCH_CYCLES + CLEAR_CYCLES + BIST_SLACK) begin
+      end else if (bist_done_seen && bist_done !== 1'b1) begin
+        fail("bist_done fell before bist_run");
+      end else if (!bist_done_seen && !bist_late && cycle > bist_started + MARCH_CYCLES + CLEAR_CYCLES + BIST_SLACK) begin
         fail("bist_done late");
-        bist_done_seen = 1'b1;
-        bist_fail_seen = bist_fail;
+        bist_late = 1'b1;
+      end
+    end else if (cycle > bist_dropped + 4 && bist_done !== 1'b0) begin
+      fail("bist_done high without BIST");
+    end
+    check_bist_fail();
+  endfunction
+
+  // bist_fail carries bank n in cycle n of bist_done and is low at every other edge.
+  function automatic void check_bist_fail();
+    longint flag_cycle;
+    logic expected;
+    flag_cycle = bist_done_seen ? cycle - bist_done_edge : -1;
+    expected = bist_fail_pin(bist_expected, flag_cycle);
+    if (flag_cycle >= 0 && flag_cycle < FLAG_CYCLES) begin
+      bist_flags[flag_cycle] = bist_fail;
+      if (bist_fail !== expected) begin
+        fail($sformatf("bist_fail is %b for u_bank_%0d, expected %b", bist_fail, flag_cycle, expected));
       end
-    end else if (cycle > bist_dropped + 4 && (bist_done !== 1'b0 || bist_fail !== 1'b0)) begin
-      fail("bist_done or bist_fail high without BIST");
+      if (flag_cycle == FLAG_CYCLES - 1) runs_flagged.push_back(bist_flags);
+    end else if (bist_fail !== 1'b0 && !bist_pin_reported) begin
+      fail("bist_fail high outside the first five cycles of bist_done");
+      bist_pin_reported = 1'b1;
     end
   endfunction
 
+  function automatic part_flags_t planted_flags();
+    part_flags_t flags;
+    for (int n = 0; n < NIBBLES_PER_PART; n++) flags[n] = fakeram_fault_pkg::hits($sformatf("dut.u_bank_%0d.u_ram", n));
+    return flags;
+  endfunction
+
   function automatic void take_inputs();
     // updates reach phy_code one edge after they are sampled
     if (update_pending) model.update(pending_all, pending_bit, pending_op, pending_value);
@@ -330,6 +356,11 @@
       bist_level = 1'b1;
       bist_started = cycle;
       bist_done_seen = 1'b0;
+      bist_late = 1'b0;
+      bist_pin_reported = 1'b0;
+      bist_expected = planted_flags();
+      runs_expected.push_back(bist_expected);
+      bist_flags = '0;
       idle_deadline = 0;
       model.clear_banks();
     end else if (!bist_run && bist_level) begin
@@ -463,15 +494,16 @@
     window_allowed = cycle + 3;
   endtask
 
-  task automatic run_bist(bit expect_fail, int abort_after = 0);
+  // A finished run holds bist_run until the five flags are out, as the top
+  // does: the fall is sampled hold + 1 edges after bist_done rises.
+  task automatic run_bist(int abort_after = 0, int hold = -1);
     wait_idle();
-    bist_expect_fail = expect_fail;
     bist_run = 1'b1;
     if (abort_after > 0) begin
       tick(abort_after);
     end else begin
       for (int waited = 0; bist_done !== 1'b1 && waited < MARCH_CYCLES + CLEAR_CYCLES + 3 * BIST_SLACK; waited++) tick();
-      tick(random_range(0, 20));
+      tick(hold >= 0 ? hold : random_range(FLAG_CYCLES - 1, 20));
     end
     bist_run = 1'b0;
     tick(3);
@@ -727,43 +759,58 @@
   endtask
 
   task automatic test_bist();
+    bit stuck;
     start();
     phy_mode = PHY_BURST;
     run_window(2, 100);
     run_window(9, 100);
     gather_all(2);
 
-    run_bist(1'b0);
+    run_bist();
     gather_all(2);
     gather_all(9);
 
     // a stuck bit in every bank, once no read is in flight
     drain_responses();
-    fakeram_fault_pkg::scope = "";
-    fakeram_fault_pkg::data_bit = random_range(0, BANK_DATA_WIDTH - 1);
-    fakeram_fault_pkg::stuck_value = random32() % 2;
-    fakeram_fault_pkg::enable = 1'b1;
-    run_bist(1'b1);
-    fakeram_fault_pkg::enable = 1'b0;
+    stuck = random32() % 2;
+    fakeram_fault_pkg::add("", random_range(0, BANK_DATA_WIDTH - 1), stuck);
+    run_bist();
+    fakeram_fault_pkg::clear();
 
     // the other stuck value in one bank
-    fakeram_fault_pkg::scope = fault_bank;
-    fakeram_fault_pkg::data_bit = 63;
-    fakeram_fault_pkg::stuck_value = !fakeram_fault_pkg::stuck_value;
-    fakeram_fault_pkg::enable = 1'b1;
-    run_bist(1'b1);
-    fakeram_fault_pkg::enable = 1'b0;
+    fakeram_fault_pkg::add(fault_bank, 63, !stuck);
+    run_bist();
+    fakeram_fault_pkg::clear();
 
-    // stopped early, then normal use
+    // A failing run stopped early, then normal use. The clean run after it
+    // must start with every flag clear.
     run_window(2, 100);
-    run_bist(1'b0, 1000);
+    fakeram_fault_pkg::add("u_bank_0.u_ram", 17, 1);
+    fakeram_fault_pkg::add("u_bank_3.u_ram", 40, 0);
+    run_bist(1000);
+    fakeram_fault_pkg::clear();
     gather_all(2);
     run_window(4, 150);
     gather_all(4);
-    run_bist(1'b0);
+    run_bist();
     run_window(4, 60);
     gather_all(4);
 
+    // Stuck-at-1 bits planted during down (r1, w0) are read wrong by the
+    // last element, up (r0), alone, which must still flag their banks.
+    fork
+      run_bist();
+      begin
+        wait (bist_level);
+        while (cycle < bist_started + LATE_FAULT) tick();
+        fakeram_fault_pkg::add("u_bank_1.u_ram", 11, 1'b1);
+        fakeram_fault_pkg::add("u_bank_4.u_ram", 50, 1'b1);
+        bist_expected |= planted_flags();
+        runs_expected[runs_expected.size() - 1] = bist_expected;
+      end
+    join
+    fakeram_fault_pkg::clear();
+
     // test_mode raised between windows holds every bank through the next one
     run_window(12, 90);
     gather_all(12);
@@ -779,17 +826,20 @@
     drain_responses();
   endtask
 
-  // One BIST run, with a stuck bit in fault_bank where fault_bit is given.
-  task automatic test_bist_single();
+  // BIST runs in turn, each with the faults that bist_runs lists for it.
+  task automatic test_bist_list();
+    fakeram_fault_pkg::runs_t runs;
     start();
-    if (fault_bit >= 0) begin
-      fakeram_fault_pkg::scope = fault_bank;
-      fakeram_fault_pkg::data_bit = fault_bit;
-      fakeram_fault_pkg::stuck_value = fault_stuck[0];
-      fakeram_fault_pkg::enable = 1'b1;
+    runs = fakeram_fault_pkg::split_runs(bist_runs);
+    foreach (runs[r]) begin
+      fakeram_fault_pkg::clear();
+      if (runs[r] != "clean" && !fakeram_fault_pkg::add_list(runs[r], 1, NIBBLES_PER_PART)) begin
+        fail($sformatf("no fault list in %s", runs[r]));
+      end
+      run_bist(0, r == 0 ? FLAG_CYCLES - 1 : -1);
     end
-    run_bist(fault_bit >= 0);
-    fakeram_fault_pkg::enable = 1'b0;
+    fakeram_fault_pkg::clear();
+    if (runs_flagged.size() != runs.size()) fail($sformatf("%0d of %0d runs gave their flags", runs_flagged.size(), runs.size()));
   endtask
 
   task automatic test_reset();
@@ -831,16 +881,18 @@
     wait_idle(CLEAR_CYCLES + 100);
     gather_all(7);
 
-    // reset during BIST, then BIST again
+    // reset during a failing BIST, then a clean BIST
     run_window(8, 40);
     wait_idle();
-    bist_expect_fail = 1'b0;
+    fakeram_fault_pkg::add("u_bank_1.u_ram", 9, 0);
+    fakeram_fault_pkg::add("u_bank_4.u_ram", 33, 1);
     bist_run = 1'b1;
     tick(700);
     reset_partition(6);
+    fakeram_fault_pkg::clear();
     wait_idle(CLEAR_CYCLES + 100);
     gather_all(8);
-    run_bist(1'b0);
+    run_bist();
     run_window(8, 64);
     gather_all(8);
     drain_responses();
@@ -874,7 +926,7 @@
     phy_mode = PHY_BURST;
     for (int step = 0; step < 3; step++) run_window(step, random_range(20, 200));
     for (int step = 0; step < 3; step++) gather_all(step);
-    run_bist(1'b0);
+    run_bist();
     gather_all(1);
     drain_responses();
   endtask
@@ -893,8 +945,7 @@
     void'($value$plusargs("seed=%d", seed));
     verbose = $test$plusargs("verbose");
     void'($value$plusargs("fault_bank=%s", fault_bank));
-    void'($value$plusargs("fault_bit=%d", fault_bit));
-    void'($value$plusargs("fault_stuck=%d", fault_stuck));
+    void'($value$plusargs("bist_runs=%s", bist_runs));
     rng_state = rng_state ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
     $display("dfea_part_tb: test %s seed %0d period %0.3f ns UIS_PER_CYCLE %0d", test_name, seed, period_ns,
              UIS_PER_CYCLE);
@@ -908,7 +959,7 @@
       "codes": test_codes();
       "gather": test_gather();
       "bist": test_bist();
-      "bist_single": test_bist_single();
+      "bist_list": test_bist_list();
       "reset": test_reset();
       "saturate": test_saturate();
       "random_start": test_random_start();
--- a/tb/dfea_top_tb.sv
+++ b/tb/dfea_top_tb.sv
@@ -19,6 +19,8 @@
   localparam int APB_TIMEOUT = 400;          // pclk cycles
   localparam int CODE_RING = 256;
   localparam int BIST_STOP_DELAY = 800;      // core cycles from run set to the status read before the stop
+  localparam int DONE_MARGIN = 100;          // core cycles between the last read before done and its earliest rise
+  localparam real STATUS_CAPTURE_NS = 150.0; // from the start of a BIST_STATUS read to its Capture-DR, at most
   localparam realtime WATCHDOG_NS = 400_000.0;
 
   // CLOCKS AND RESETS
@@ -67,10 +69,9 @@
   dfea_settings settings;
   string test_name = "workload";
   string fault_bank = "u_bank_2.u_ram";
-  int fault_part = -1;
-  int fault_bit = -1;                        // a stuck bit is planted only where one is given
-  int fault_stuck = 1;
-  logic [10:0] bist_result = 'x;             // BIST_STATUS at the end of mbist_single
+  string bist_runs = "clean";                // test mbist_list: PART.BANK.BIT.STUCK faults of each run
+  bank_flags_t runs_expected [$];           // one entry for each BIST run waited for
+  bist_status_t runs_status [$];            // BIST_STATUS read with done set
   int seed = 1;
   bit verbose = 1'b0;
   int errors = 0;
@@ -81,6 +82,7 @@
   bit apb_aborted = 1'b0;
   realtime apb_access_time = 0;
   bit bist_requested = 1'b0;
+  realtime run_set_time = 0;                 // end of the scan that last set run
   longint cycle_of_last_accept = 0;
   realtime window_open_time = 0;
   int read_targets [3] = '{0, 50, 99};
@@ -809,6 +811,9 @@
   endtask
 
   // TAP
+  typedef logic [63:0] dr_t;
+  localparam logic [7:0] STATUS_MARKER = 8'b0110_1001;
+
   task automatic tap_step(bit tms, bit tdi, output bit tdo);
     @(negedge tck);
     jtag_tms = tms;
@@ -844,7 +849,7 @@
     tap_step(1'b0, 1'b0, tdo);
   endtask
 
-  task automatic tap_shift_dr(logic [15:0] value, int length, output logic [15:0] captured);
+  task automatic tap_shift_dr(dr_t value, int length, output dr_t captured);
     bit tdo;
     captured = '0;
     tap_step(1'b1, 1'b0, tdo);
@@ -864,29 +869,105 @@
     if (captured !== IR_CAPTURE) fail($sformatf("instruction register captured %b, expected 0001", captured));
   endtask
 
-  task automatic bist_status(output logic [10:0] status);
-    logic [15:0] captured;
+  // BIST_STATUS with the instruction already loaded. A marker shifted in
+  // behind the status must come out right after its 51 bits, which checks
+  // the register's length.
+  task automatic shift_status(output bist_status_t status);
+    dr_t captured;
+    tap_shift_dr({{56{1'b1}}, STATUS_MARKER}, BIST_STATUS_WIDTH + 8, captured);
+    status = captured[BIST_STATUS_WIDTH-1:0];
+    if (captured[BIST_STATUS_WIDTH +: 8] !== STATUS_MARKER) begin
+      fail($sformatf("BIST_STATUS is not %0d bits long: the marker came out as %b", BIST_STATUS_WIDTH,
+                     captured[BIST_STATUS_WIDTH +: 8]));
+    end
+  endtask
+
+  task automatic bist_status(output bist_status_t status);
     tap_instruction(IR_BIST_STATUS);
-    tap_shift_dr(16'h7FF, BIST_STATUS_WIDTH, captured);
-    status = captured[10:0];
+    shift_status(status);
+  endtask
+
+  function automatic string status_text(bist_status_t status);
+    return $sformatf("active %b, done %b, fail %b, partitions %b, banks %s", status[0], status[1], status[2],
+                     status[BIST_STATUS_PART +: PARTS], flag_names(status[BIST_STATUS_BANK +: BANKS], PARTS));
+  endfunction
+
+  task automatic expect_status(bist_status_t expected, string where);
+    bist_status_t status;
+    bist_status(status);
+    if (status !== expected) fail($sformatf("BIST_STATUS %s reads %s (%b), expected %s", where, status_text(status),
+                                            status, status_text(expected)));
   endtask
 
   task automatic bist_set_run(bit run, bit expect_run);
-    logic [15:0] captured;
+    dr_t captured;
     tap_instruction(IR_BIST_CTRL);
-    tap_shift_dr({15'h0, run}, 1, captured);
+    tap_shift_dr({63'h0, run}, 1, captured);
     if (captured[0] !== expect_run) fail($sformatf("BIST_CTRL captured %b, expected %b", captured[0], expect_run));
     bist_requested = run;
+    if (run) run_set_time = $realtime;
   endtask
 
-  task automatic bist_wait_done(output logic [10:0] status, input int limit = 200);
+  // Polls until done. Every read before it must show no fail bit, and the
+  // read with done must give exactly the planted banks.
+  task automatic bist_wait_done(bank_flags_t expected, output bist_status_t status, input int limit = 200);
+    bit early_reported;
+    early_reported = 1'b0;
+    runs_expected.push_back(expected);
     for (int k = 0; k < limit; k++) begin
       bist_status(status);
-      if (status[1] === 1'b1) return;
+      if (status[1] === 1'b1) begin
+        runs_status.push_back(status);
+        if (status !== status_word(1'b1, 1'b1, expected)) begin
+          fail($sformatf("BIST_STATUS at the end of the run reads %s (%b), expected %s", status_text(status), status,
+                         status_text(status_word(1'b1, 1'b1, expected))));
+        end
+        return;
+      end
+      if (status[BIST_STATUS_WIDTH-1:1] !== '0 && !early_reported) begin
+        fail($sformatf("BIST_STATUS before done reads %s (%b)", status_text(status), status));
+        early_reported = 1'b1;
+      end
     end
     fail("BIST did not finish");
   endtask
 
+  function automatic bank_flags_t planted_flags();
+    bank_flags_t flags;
+    for (int p = 0; p < PARTS; p++) begin
+      for (int n = 0; n < NIBBLES_PER_PART; n++) begin
+        flags[NIBBLES_PER_PART*p + n] = fakeram_fault_pkg::hits($sformatf("dut.u_part_%0d.u_bank_%0d.u_ram", p, n));
+      end
+    end
+    return flags;
+  endfunction
+
+  // One run from run set to run cleared. Status is read in mid-run, after
+  // the March has read every word once, and again just before done can
+  // rise, when every partition holds its flags but has not given them.
+  task automatic run_mbist();
+    bank_flags_t expected;
+    bist_status_t status;
+    realtime late_read;
+    expected = planted_flags();
+    bist_set_run(1'b1, 1'b0);
+    refuse_commands = 1'b1;
+    tick(BIST_STOP_DELAY);
+    expect_status(status_word(1'b1, 1'b0, '0), "in mid-run");
+    late_read = run_set_time + (MARCH_CYCLES + CLEAR_CYCLES - DONE_MARGIN) * period_ns - STATUS_CAPTURE_NS;
+    if (late_read > $realtime) #(late_read - $realtime);
+    expect_status(status_word(1'b1, 1'b0, '0), "just before done can rise");
+    bist_wait_done(expected, status);
+    tick(BIST_STOP_DELAY);
+    expect_status(status_word(1'b1, 1'b1, expected), "read again with done set");
+    bist_set_run(1'b0, 1'b1);
+    expect_status('0, "after run fell");
+    tick(20);
+    refuse_commands = 1'b0;
+    model.clear_banks();
+    wait_not_busy();
+  endtask
+
   // TIMED APB READ
   // Waits for the pclk falling edge that starts a transfer whose access
   // phase is sampled at the first pclk rising edge at or after the given time.
@@ -958,7 +1039,7 @@
   task automatic power_up(real core_ns = 100.0, real apb_ns = 60.0, real tap_ns = 30.0);
     bit tdo;
     logic [3:0] captured;
-    logic [15:0] status;
+    bist_status_t status;
     fork
       begin
         #(core_ns);
@@ -994,8 +1075,8 @@
     tap_step(1'b1, 1'b0, tdo);
     tap_step(1'b0, 1'b0, tdo);
     if (captured !== IR_CAPTURE) fail($sformatf("first instruction load captured %b, expected 0001", captured));
-    tap_shift_dr(16'h7FF, BIST_STATUS_WIDTH, status);
-    if (status[10:0] !== 11'h0) fail($sformatf("BIST_STATUS after the first instruction load reads %h", status));
+    shift_status(status);
+    if (status !== '0) fail($sformatf("BIST_STATUS after the first instruction load reads %b", status));
     tck_running = 1'b0;
   endtask
 
@@ -1240,7 +1321,7 @@
   endtask
 
   task automatic test_mbist();
-    logic [10:0] status;
+    bist_status_t status;
     logic [31:0] apb_status;
     int part;
 
@@ -1252,20 +1333,17 @@
     read_counters(45, 3);
     tap_logic_reset();
     bist_set_run(1'b1, 1'b0);
-    bist_status(status);
-    if (status[0] !== 1'b1) fail("BIST_STATUS not active after run was set");
+    expect_status(status_word(1'b1, 1'b0, '0), "after run was set");
     refuse_commands = 1'b1;
     read_status(apb_status);
     if (apb_status[STATUS_BIT_BIST] !== 1'b1 || apb_status[STATUS_BIT_BUSY] !== 1'b1) fail("STATUS does not show BIST");
     mc_send(OP_WINDOW, 4);
     mc_send(OP_PASS, 3);
     expect_core_refused(REG_CNT01, "during BIST");
-    bist_wait_done(status);
-    if (status !== 11'b000_0000_0011) fail($sformatf("BIST_STATUS at the end of a passing run reads %b", status));
+    bist_wait_done('0, status);
     wait_commands();
     bist_set_run(1'b0, 1'b1);
-    bist_status(status);
-    if (status !== 11'h0) fail($sformatf("BIST_STATUS after run fell reads %b", status));
+    expect_status('0, "after run fell");
     tick(20);
     refuse_commands = 1'b0;
     model.clear_banks();
@@ -1275,17 +1353,12 @@
 
     // a stuck bit in one bank of one partition
     part = random_range(0, PARTS - 1);
-    fakeram_fault_pkg::scope = $sformatf("u_part_%0d.%s", part, fault_bank);
-    fakeram_fault_pkg::data_bit = random_range(0, BANK_DATA_WIDTH - 1);
-    fakeram_fault_pkg::stuck_value = random32() % 2;
-    fakeram_fault_pkg::enable = 1'b1;
+    fakeram_fault_pkg::add($sformatf("u_part_%0d.%s", part, fault_bank), random_range(0, BANK_DATA_WIDTH - 1),
+                           random32() % 2);
     bist_set_run(1'b1, 1'b0);
     refuse_commands = 1'b1;
-    bist_wait_done(status);
-    fakeram_fault_pkg::enable = 1'b0;
-    if (status[2:0] !== 3'b111 || status[10:3] !== 8'(1 << part)) begin
-      fail($sformatf("BIST_STATUS with a fault in partition %0d reads %b", part, status));
-    end
+    bist_wait_done(planted_flags(), status);
+    fakeram_fault_pkg::clear();
     bist_set_run(1'b0, 1'b1);
     tick(20);
     refuse_commands = 1'b0;
@@ -1298,8 +1371,7 @@
     bist_set_run(1'b1, 1'b0);
     wait_commands();
     refuse_commands = 1'b1;
-    bist_wait_done(status);
-    if (status !== 11'b000_0000_0011) fail($sformatf("BIST_STATUS after a waiting request reads %b", status));
+    bist_wait_done('0, status);
     bist_set_run(1'b0, 1'b1);
     tick(20);
     refuse_commands = 1'b0;
@@ -1313,8 +1385,7 @@
     core_reset();
     bist_set_run(1'b1, 1'b0);
     refuse_commands = 1'b1;
-    bist_wait_done(status);
-    if (status !== 11'b000_0000_0011) fail($sformatf("BIST_STATUS after a request in the bank clear reads %b", status));
+    bist_wait_done('0, status);
     bist_set_run(1'b0, 1'b1);
     tick(20);
     refuse_commands = 1'b0;
@@ -1325,52 +1396,62 @@
     read_counters(13, 7);
 
     // Run set to 0 in mid-March stops BIST and clears every bank. The stop
-    // is placed where the March has left all ones in the upper addresses.
+    // is placed where the March has left all ones in the upper addresses,
+    // and the banks of two partitions have failed by then.
     mc_send(OP_WINDOW, 30);
     wait_commands();
+    fakeram_fault_pkg::add("u_part_2.u_bank_4.u_ram", 3, 1);
+    fakeram_fault_pkg::add("u_part_5.u_bank_0.u_ram", 60, 0);
     bist_set_run(1'b1, 1'b0);
     refuse_commands = 1'b1;
     tick(BIST_STOP_DELAY);
-    bist_status(status);
-    if (status !== 11'b000_0000_0001) fail($sformatf("BIST_STATUS in mid-run reads %b", status));
+    expect_status(status_word(1'b1, 1'b0, '0), "in mid-run");
     bist_set_run(1'b0, 1'b1);
+    fakeram_fault_pkg::clear();
     tick(20);
     refuse_commands = 1'b0;
     model.clear_banks();
     wait_not_busy();
-    bist_status(status);
-    if (status !== 11'h0) fail($sformatf("BIST_STATUS after a stopped run reads %b", status));
+    expect_status('0, "after a stopped run");
     read_every_nibble(30, 1'b0);
-  endtask
 
-  // One BIST run, with a stuck bit in fault_bank of partition fault_part where fault_bit is given.
-  task automatic test_mbist_single();
-    logic [10:0] status;
-    logic [10:0] expected;
-    tap_logic_reset();
-    expected = 11'b000_0000_0011;
-    if (fault_bit >= 0) begin
-      if (fault_part < 0 || fault_part >= PARTS) fail($sformatf("no partition %0d for the fault", fault_part));
-      fakeram_fault_pkg::scope = $sformatf("u_part_%0d.%s", fault_part, fault_bank);
-      fakeram_fault_pkg::data_bit = fault_bit;
-      fakeram_fault_pkg::stuck_value = fault_stuck[0];
-      fakeram_fault_pkg::enable = 1'b1;
-      expected = {8'(1 << fault_part), 3'b111};
-    end
+    // the next run starts with every flag clear
+    run_mbist();
+
+    // Stuck-at-1 bits planted during down (r1, w0) are read wrong by the
+    // last element, up (r0), alone. One bank of every partition must still
+    // be flagged.
     bist_set_run(1'b1, 1'b0);
     refuse_commands = 1'b1;
-    bist_wait_done(status);
-    fakeram_fault_pkg::enable = 1'b0;
-    bist_result = status;
-    if (status !== expected) fail($sformatf("BIST_STATUS at the end of the run reads %b, expected %b", status, expected));
+    tick(LATE_FAULT);
+    for (int p = 0; p < PARTS; p++) begin
+      fakeram_fault_pkg::add($sformatf("u_part_%0d.u_bank_%0d.u_ram", p, (p + 2) % NIBBLES_PER_PART), 8 * p, 1'b1);
+    end
+    bist_wait_done(planted_flags(), status);
+    fakeram_fault_pkg::clear();
     bist_set_run(1'b0, 1'b1);
-    bist_status(status);
-    if (status !== 11'h0) fail($sformatf("BIST_STATUS after run fell reads %b", status));
     tick(20);
     refuse_commands = 1'b0;
+    model.clear_banks();
     wait_not_busy();
   endtask
 
+  // BIST runs in turn, each with the faults that bist_runs lists for it.
+  task automatic test_mbist_list();
+    fakeram_fault_pkg::runs_t runs;
+    runs = fakeram_fault_pkg::split_runs(bist_runs);
+    tap_logic_reset();
+    foreach (runs[r]) begin
+      fakeram_fault_pkg::clear();
+      if (runs[r] != "clean" && !fakeram_fault_pkg::add_list(runs[r], PARTS, NIBBLES_PER_PART)) begin
+        fail($sformatf("no fault list in %s", runs[r]));
+      end
+      run_mbist();
+    end
+    fakeram_fault_pkg::clear();
+    if (runs_status.size() != runs.size()) fail($sformatf("%0d of %0d runs reached done", runs_status.size(), runs.size()));
+  endtask
+
   task automatic test_mc();
     int steps [$];
     // reserved op, then every op with the response held back
@@ -1602,8 +1683,7 @@
   endtask
 
   task automatic test_reset_tap();
-    logic [10:0] status;
-    logic [15:0] shifted;
+    dr_t shifted;
     bit tdo;
     logic [3:0] captured;
 
@@ -1631,20 +1711,19 @@
     @(posedge tck);
     tap_shift_ir(IR_BIST_CTRL, captured);
     if (captured !== IR_CAPTURE) fail($sformatf("instruction load after trst_n captured %b", captured));
-    bist_status(status);
-    if (status !== 11'h0) fail($sformatf("BIST_STATUS after trst_n reads %b", status));
+    expect_status('0, "after trst_n");
 
     // trst_n with tck running, then commands as usual
     tap_reset();
     tap_logic_reset();
-    tap_shift_dr(16'hFFFF, 4, shifted);
+    tap_shift_dr('1, 4, shifted);
     captured = shifted[3:0];
     if (captured !== 4'b1110) fail($sformatf("BYPASS after trst_n shifted %b", captured));
 
     // Test-Logic-Reset reached through TMS also selects BYPASS
     tap_instruction(IR_BIST_STATUS);
     tap_logic_reset();
-    tap_shift_dr(16'hFFFF, 4, shifted);
+    tap_shift_dr('1, 4, shifted);
     captured = shifted[3:0];
     if (captured !== 4'b1110) fail($sformatf("BYPASS after Test-Logic-Reset shifted %b", captured));
     mc_send(OP_WINDOW, 8);
@@ -1654,7 +1733,6 @@
   endtask
 
   task automatic test_reset_min();
-    logic [10:0] status;
     write_setting(REG_WIN_LEN, 32'd40);
     phy_mode = PHY_BURST;
 
@@ -1671,8 +1749,7 @@
     tck_running = 1'b1;
     tap_reset(TAP_RESET_NS);
     tap_logic_reset();
-    bist_status(status);
-    if (status !== 11'h0) fail($sformatf("BIST_STATUS after trst_n reads %b", status));
+    expect_status('0, "after trst_n");
 
     // all three together
     fork
@@ -1688,8 +1765,7 @@
     wait_commands();
     read_counters(120, 1);
     tap_logic_reset();
-    bist_status(status);
-    if (status !== 11'h0) fail($sformatf("BIST_STATUS after all resets reads %b", status));
+    expect_status('0, "after all resets");
   endtask
 
   // SCAN MODE
@@ -1800,9 +1876,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("fault_bank=%s", fault_bank));
-    void'($value$plusargs("fault_part=%d", fault_part));
-    void'($value$plusargs("fault_bit=%d", fault_bit));
-    void'($value$plusargs("fault_stuck=%d", fault_stuck));
+    void'($value$plusargs("bist_runs=%s", bist_runs));
     verbose = $test$plusargs("verbose");
     rng_state = rng_state ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
     $display("dfea_top_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
@@ -1819,7 +1893,7 @@
       "sweep": test_sweep();
       "apb": test_apb();
       "mbist": test_mbist();
-      "mbist_single": test_mbist_single();
+      "mbist_list": test_mbist_list();
       "mc": test_mc();
       "reset_core": test_reset_core();
       "reset_apb": test_reset_apb();
