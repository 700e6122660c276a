--- a/rtl/bist_ctrl.sv
+++ b/rtl/bist_ctrl.sv
@@ -10,7 +10,7 @@
   input  logic             tap_run,        // tck domain
   output logic             active,
   output logic             done,
-  output logic [PARTS-1:0] fail,
+  output logic [PARTS*NIBBLES_PER_PART-1:0] fail,  // bank b of partition p at 5p + b
 
   // SEQUENCER
   output logic             bist_req,
@@ -37,7 +37,8 @@
   logic             run_seq;
   logic [3:0]       guard;
   logic [PARTS-1:0] done_seen;
-  logic [PARTS-1:0] fail_seen;
+  logic [PARTS-1:0] flags_seen;
+  logic [PARTS*NIBBLES_PER_PART-1:0] flags;
 
   // RUN SYNCHRONIZER
   sync_bit u_sync_run (.clk(clk), .d(tap_run), .q(bist_req));
@@ -68,9 +69,9 @@
           end
         end
         BIST_RUN: begin
-          if (&done_seen && !done) begin
+          if (&flags_seen && !done) begin
             done <= 1'b1;
-            fail <= fail_seen;
+            fail <= flags;
           end
           if (!bist_req && guard >= MIN_RUN) begin
             run_seq <= 1'b0;
@@ -92,10 +93,14 @@
   assign finished = (state == BIST_STOP) && guard >= MIN_STOP && all_idle && !(|done_seen);
 
   // PARTITION STAGES
+  // A partition gives its five bank flags on bist_fail in the first five
+  // cycles of bist_done. They shift in behind a marker bit, which reaches
+  // bit 0 once all five are in.
   for (genvar p = 0; p < PARTS; p++) begin : gen_part
-    logic run_q;
-    logic done_q;
-    logic fail_q;
+    logic                        run_q;
+    logic                        done_q;
+    logic                        fail_q;
+    logic [NIBBLES_PER_PART:0]   flag_shift;
 
     always_ff @(posedge clk) begin
       if (!part_rst_n[p]) begin
@@ -109,9 +114,18 @@
       end
     end
 
+    always_ff @(posedge clk) begin
+      if (!part_rst_n[p] || !done_q) begin
+        flag_shift <= {1'b1, {NIBBLES_PER_PART{1'b0}}};
+      end else if (!flag_shift[0]) begin
+        flag_shift <= {fail_q, flag_shift[NIBBLES_PER_PART:1]};
+      end
+    end
+
     assign bist_run[p] = run_q;
     assign done_seen[p] = done_q;
-    assign fail_seen[p] = fail_q;
+    assign flags_seen[p] = flag_shift[0];
+    assign flags[NIBBLES_PER_PART*p +: NIBBLES_PER_PART] = flag_shift[NIBBLES_PER_PART:1];
   end
 
 endmodule
--- a/rtl/dfea_top.sv
+++ b/rtl/dfea_top.sv
@@ -153,7 +153,7 @@
   logic                                bist_finished;
   logic                                bist_active;
   logic                                bist_all_done;
-  logic [PARTS-1:0]                    bist_part_fail;
+  logic [PARTS*NIBBLES_PER_PART-1:0]   bist_bank_fail;
   logic                                all_idle_seq;
 
   // PARTITION PINS
@@ -421,7 +421,7 @@
     .tap_run    (tap_run),
     .active     (bist_active),
     .done       (bist_all_done),
-    .fail       (bist_part_fail),
+    .fail       (bist_bank_fail),
     .bist_req   (bist_req),
     .start      (bist_start),
     .all_idle   (all_idle_seq),
@@ -441,7 +441,7 @@
     .bist_run    (tap_run),
     .bist_active (bist_active),
     .bist_done   (bist_all_done),
-    .bist_fail   (bist_part_fail)
+    .bist_fail   (bist_bank_fail)
   );
 
   // TOP SCAN CHAINS
--- a/rtl/part_bist.sv
+++ b/rtl/part_bist.sv
@@ -44,7 +44,7 @@
   logic                       check;
   logic                       expected;
   logic [NIBBLES_PER_PART-1:0] mismatch;
-  logic                       fail;
+  logic [NIBBLES_PER_PART-1:0] fail;         // one flag a bank
   logic                       last_read;
   logic                       last_check;
 
@@ -57,7 +57,7 @@
     end else begin
       bist_run_q <= bist_run;
       bist_done <= report;
-      bist_fail <= report && fail;
+      bist_fail <= report && fail[0];
     end
   end
 
@@ -132,11 +132,15 @@
     expected <= read_value;
   end
 
+  // The flags are sticky during the run. While the partition reports, they
+  // shift down one a cycle, so that bist_fail gives bank 0 to 4 in turn.
   always_ff @(posedge clk) begin
     if (!rst_n || start) begin
-      fail <= 1'b0;
-    end else if (|mismatch) begin
-      fail <= 1'b1;
+      fail <= '0;
+    end else if (report) begin
+      fail <= fail >> 1;
+    end else begin
+      fail <= fail | mismatch;
     end
   end
 
--- a/rtl/tap_ctrl.sv
+++ b/rtl/tap_ctrl.sv
@@ -12,14 +12,15 @@
   output logic             bist_run,
   input  logic             bist_active,
   input  logic             bist_done,
-  input  logic [PARTS-1:0] bist_fail      // stable while bist_done is high
+  input  logic [PARTS*NIBBLES_PER_PART-1:0] bist_fail  // bank b of partition p at 5p + b; stable while bist_done is high
 );
 
   localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
   localparam logic [3:0] IR_CAPTURE = 4'b0001;
-  localparam int STATUS_BITS = PARTS + 3;
+  localparam int FLAGS = PARTS * NIBBLES_PER_PART;
+  localparam int STATUS_BITS = 3 + PARTS + FLAGS;
 
   typedef enum logic [3:0] {
     TEST_LOGIC_RESET = 4'hF,
@@ -47,14 +48,21 @@
   logic [STATUS_BITS-1:0] dr_shift;
   logic                   active_sync;
   logic                   done_sync;
-  logic [PARTS-1:0]       fail_valid;
+  logic [FLAGS-1:0]       fail_valid;
+  logic [PARTS-1:0]       part_fail;
 
   // STATUS SYNCHRONIZERS
   sync_bit u_sync_active (.clk(tck), .d(bist_active), .q(active_sync));
   sync_bit u_sync_done (.clk(tck), .d(bist_done), .q(done_sync));
 
   // The fail bits are taken only while the synchronized done is high.
-  assign fail_valid = bist_fail & {PARTS{done_sync}};
+  assign fail_valid = bist_fail & {FLAGS{done_sync}};
+
+  always_comb begin
+    for (int p = 0; p < PARTS; p++) begin
+      part_fail[p] = |fail_valid[NIBBLES_PER_PART*p +: NIBBLES_PER_PART];
+    end
+  end
 
   // STATE MACHINE
   always_comb begin
@@ -104,7 +112,7 @@
       dr_shift <= '0;
     end else if (state == CAPTURE_DR) begin
       if (instruction == IR_BIST_STATUS) begin
-        dr_shift <= {fail_valid, |fail_valid, done_sync, active_sync};
+        dr_shift <= {fail_valid, part_fail, |fail_valid, done_sync, active_sync};
       end else if (instruction == IR_BIST_CTRL) begin
         dr_shift <= {{(STATUS_BITS-1){1'b0}}, bist_run};
       end else begin
