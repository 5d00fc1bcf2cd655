Saturating preamble accumulate, written with diff -u against rtl/rbb_accumulator.sv
--- a/rtl/rbb_accumulator.sv
+++ b/rtl/rbb_accumulator.sv
@@ -5,6 +5,8 @@
 // goes out in the slot in which sample s+6 is presented, so a read and a write are always 5 to
 // 7 taps apart and never on one bank. A backward slip repeats the previous tap, whose write is
 // still queued, so that sample takes the previous sum instead of the stale bank value.
+// Each rail saturates at +/-32,767. The clamp selects are formed beside the adder and travel
+// with the queued sum, so that the clamp mux itself sits in the write stage.
 module rbb_accumulator (
   input  logic         clk,
   input  logic         rst_n,
@@ -41,6 +43,20 @@
   output logic         busy
 );
 
+  function automatic logic [31:0] saturated(input logic [31:0] value, input logic [3:0] select);
+    logic [31:0] result;
+    result = value;
+    if (select[0])
+      result[15:0] = 16'h8001;
+    if (select[1])
+      result[15:0] = 16'h7FFF;
+    if (select[2])
+      result[31:16] = 16'h8001;
+    if (select[3])
+      result[31:16] = 16'h7FFF;
+    return result;
+  endfunction
+
   // Tag pipeline, one stage per cycle
   logic [4:1]  stage_valid;
   logic [9:0]  stage_tap [4:1];
@@ -54,6 +70,10 @@
   logic [31:0] forward_value;
   logic [31:0] selected_data;
   logic [31:0] sum;
+  logic [16:0] wide_i;
+  logic [16:0] wide_q;
+  logic [3:0]  clamp;
+  logic [31:0] sum_clamped;
 
   // Write slots and queue
   logic [5:0]  slot;
@@ -61,6 +81,7 @@
   logic [9:0]  queue_tap [3];
   logic [2:0]  queue_set;
   logic [31:0] queue_data [3];
+  logic [3:0]  queue_clamp [3];
   logic        pop;
   logic        push;
   logic [1:0]  push_position;
@@ -103,7 +124,7 @@
   // already registered after a bubble. The forward is muxed in ahead of the operand register,
   // so that its select stays off the add.
   assign use_forward = stage_repeat[3] && !stage_first[3];
-  assign forward_value = stage_valid[4] ? sum : element_value;
+  assign forward_value = stage_valid[4] ? sum_clamped : element_value;
 
   always_ff @(posedge clk) begin
     read_value <= stage_first[2] ? 32'd0 : selected_data;
@@ -114,9 +135,18 @@
   assign sum[15:0] = read_delayed[15:0] + {{10{late_i[5]}}, late_i};
   assign sum[31:16] = read_delayed[31:16] + {{10{late_q[5]}}, late_q};
 
+  // Clamp selects: {Q high, Q low, I high, I low}. Low also covers an exact -32,768.
+  assign wide_i = {read_delayed[15], read_delayed[15:0]} + {{11{late_i[5]}}, late_i};
+  assign wide_q = {read_delayed[31], read_delayed[31:16]} + {{11{late_q[5]}}, late_q};
+  assign clamp[0] = wide_i[16] && (!wide_i[15] || wide_i[14:0] == 15'd0);
+  assign clamp[1] = !wide_i[16] && wide_i[15];
+  assign clamp[2] = wide_q[16] && (!wide_q[15] || wide_q[14:0] == 15'd0);
+  assign clamp[3] = !wide_q[16] && wide_q[15];
+  assign sum_clamped = saturated(sum, clamp);
+
   always_ff @(posedge clk) begin
     if (stage_valid[4]) begin
-      element_value <= sum;
+      element_value <= sum_clamped;
       element_sample <= {late_q, late_i};
     end
   end
@@ -146,10 +176,12 @@
         queue_tap[i] <= stage_tap[4];
         queue_set[i] <= stage_set[4];
         queue_data[i] <= sum;
+        queue_clamp[i] <= clamp;
       end else if (pop && i < 2) begin
         queue_tap[i] <= queue_tap[i+1];
         queue_set[i] <= queue_set[i+1];
         queue_data[i] <= queue_data[i+1];
+        queue_clamp[i] <= queue_clamp[i+1];
       end
     end
   end
@@ -157,7 +189,7 @@
   assign write_pending = slot[5];
   assign write_set = queue_set[0];
   assign write_tap = queue_tap[0];
-  assign write_data = queue_data[0];
+  assign write_data = saturated(queue_data[0], queue_clamp[0]);
 
   assign busy = (|stage_valid) || (|slot) || (queue_count != 2'd0);
 
