Leading-edge ratio test of the first-path search, written with diff -ruN
diff -ruN a/rtl/rbb_first_path.sv b/rtl/rbb_first_path.sv
--- a/rtl/rbb_first_path.sv
+++ b/rtl/rbb_first_path.sv
@@ -4,7 +4,9 @@
 // first sweeps the window once to find the peak and to copy every original into its residual.
 // Each iteration then takes the largest residual and, unless it is below the threshold, records
 // its position and subtracts the pulse template there and at two neighbors on each side. The
-// earliest recorded position is the first path, or the peak when nothing was recorded.
+// earliest recorded position is the first path, or the peak when nothing was recorded. A position
+// is recorded only if its original also exceeds the peak's original >> (2 + ratio), and moved
+// tells whether that test changed the first path.
 module rbb_first_path (
   input  logic        clk,
   input  logic        rst_n,
@@ -14,15 +16,13 @@
   input  logic        start,
   input  logic [31:0] threshold,
   input  logic [3:0]  iterations,
-  // The ratio only takes effect with the leading-edge test of the next stepping.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [1:0]  ratio,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic        busy,
   output logic        done,
   output logic [6:0]  first_position,
   output logic [6:0]  peak_position,
-  output logic        no_path
+  output logic        no_path,
+  output logic        moved
 );
 
   typedef enum logic [2:0] {
@@ -74,6 +74,13 @@
   logic [3:0]  iteration_count;
   logic        candidate_accept;
 
+  // Leading-edge test
+  logic [1:0]  ratio_held;
+  logic [29:0] peak_floor;
+  logic        best_above;
+  logic        ratio_accept;
+  logic [6:0]  base_position;
+
   // Neighbor update
   logic [2:0]  neighbor;
   logic [1:0]  neighbor_phase;
@@ -165,6 +172,7 @@
   always_ff @(posedge clk) begin
     if (state == IDLE && start) begin
       threshold_held <= threshold;
+      ratio_held <= ratio;
       best_value <= '0;
       best_index <= '0;
     end
@@ -175,6 +183,35 @@
       best_index <= read_index;
     end
 
+    // Candidate's original above the floor. Position 0 stands as the candidate when every
+    // residual is 0, so it is compared too.
+    if (state == SCAN && read_loaded && (read_value > best_value || read_index == 7'd0))
+      best_above <= read_original > {2'b00, peak_floor};
+
+    // Peak >> (2 + ratio)
+    if (state == COPY && sweep_drained) begin
+      case (ratio_held)
+        2'd0:    peak_floor <= best_value[31:2];
+        2'd1:    peak_floor <= {1'b0, best_value[31:3]};
+        2'd2:    peak_floor <= {2'b00, best_value[31:4]};
+        default: peak_floor <= {3'b000, best_value[31:5]};
+      endcase
+    end
+
+    // The first candidate is the peak, which passes unless it is 0
+    if (state == CHECK) begin
+      if (iteration_count == 4'd0)
+        ratio_accept <= best_value != '0;
+      else
+        ratio_accept <= best_above;
+    end
+
+    // First path without the leading-edge test
+    if (state == COPY && sweep_drained)
+      base_position <= best_index;
+    if (state == DECIDE && candidate_accept && best_index < base_position)
+      base_position <= best_index;
+
     if (state == DECIDE)
       neighbor_address <= {1'b0, best_index} - 8'd2;
 
@@ -259,9 +296,11 @@
 
         DECIDE: begin
           if (candidate_accept) begin
-            no_path <= 1'b0;
-            if (best_index < first_position)
-              first_position <= best_index;
+            if (ratio_accept) begin
+              no_path <= 1'b0;
+              if (best_index < first_position)
+                first_position <= best_index;
+            end
             iteration_count <= iteration_count + 4'd1;
             neighbor <= '0;
             neighbor_phase <= '0;
@@ -299,5 +338,6 @@
   end
 
   assign busy = state != IDLE;
+  assign moved = base_position != first_position;
 
 endmodule
diff -ruN a/rtl/rbb_top.sv b/rtl/rbb_top.sv
--- a/rtl/rbb_top.sv
+++ b/rtl/rbb_top.sv
@@ -141,6 +141,7 @@
   logic        ctrl_acq_report;
   logic        ctrl_carrier;
   logic        ctrl_timing;
+  logic [1:0]  fp_ratio;
   logic [31:0] acq_thresh;
   logic [31:0] fp_thresh;
   logic [3:0]  fp_iter;
@@ -152,7 +153,7 @@
   logic [31:0] timing_thresh;
   logic [15:0] freq_init;
   logic [5:0]  status;
-  logic [4:1]  status_set;
+  logic [5:1]  status_set;
   logic        frame_sent;
   logic        part_write_valid;
   logic [7:0]  part_write_address;
@@ -185,6 +186,7 @@
     .ctrl_acq_report    (ctrl_acq_report),
     .ctrl_carrier       (ctrl_carrier),
     .ctrl_timing        (ctrl_timing),
+    .fp_ratio           (fp_ratio),
     .acq_thresh         (acq_thresh),
     .fp_thresh          (fp_thresh),
     .fp_iter            (fp_iter),
@@ -249,6 +251,7 @@
   logic [6:0]  fp_first_position;
   logic [6:0]  fp_peak_position;
   logic        fp_no_path;
+  logic        fp_moved;
   logic        cordic_start;
   logic [21:0] cordic_x;
   logic [21:0] cordic_y;
@@ -335,6 +338,7 @@
     .fp_first_position (fp_first_position),
     .fp_peak_position  (fp_peak_position),
     .fp_no_path        (fp_no_path),
+    .fp_moved          (fp_moved),
     .cordic_start      (cordic_start),
     .cordic_x          (cordic_x),
     .cordic_y          (cordic_y),
@@ -371,12 +375,13 @@
     .start          (fp_start),
     .threshold      (fp_threshold),
     .iterations     (fp_iterations),
-    .ratio          (2'b00),
+    .ratio          (fp_ratio),
     .busy           (fp_busy),
     .done           (fp_done),
     .first_position (fp_first_position),
     .peak_position  (fp_peak_position),
-    .no_path        (fp_no_path)
+    .no_path        (fp_no_path),
+    .moved          (fp_moved)
   );
 
   rbb_cordic u_cordic (
diff -ruN a/rtl/rbb_top_config.sv b/rtl/rbb_top_config.sv
--- a/rtl/rbb_top_config.sv
+++ b/rtl/rbb_top_config.sv
@@ -16,6 +16,7 @@
   output logic        ctrl_acq_report,
   output logic        ctrl_carrier,
   output logic        ctrl_timing,
+  output logic [1:0]  fp_ratio,
   output logic [31:0] acq_thresh,
   output logic [31:0] fp_thresh,
   output logic [3:0]  fp_iter,
@@ -27,7 +28,7 @@
   output logic [31:0] timing_thresh,
   output logic [15:0] freq_init,
   output logic [5:0]  status,
-  input  logic [4:1]  status_set,
+  input  logic [5:1]  status_set,
   input  logic        frame_sent,
 
   output logic        part_write_valid,
@@ -295,7 +296,8 @@
   logic        top_write;
   logic [10:0] top_mask;
   logic [3:0]  shadow_ctrl;
-  logic [4:0]  shadow_status_clear;
+  logic [1:0]  shadow_fp_ratio;
+  logic [5:0]  shadow_status_clear;
   logic [31:0] shadow_acq_thresh;
   logic [31:0] shadow_fp_thresh;
   logic [3:0]  shadow_fp_iter;
@@ -324,8 +326,11 @@
   always_ff @(posedge clk) begin
     if (top_write) begin
       case (write_address[3:0])
-        4'h0: shadow_ctrl          <= {head_data[5:4], head_data[1:0]};
-        4'h1: shadow_status_clear  <= head_data[4:0];
+        4'h0: begin
+          shadow_ctrl     <= {head_data[5:4], head_data[1:0]};
+          shadow_fp_ratio <= head_data[3:2];
+        end
+        4'h1: shadow_status_clear  <= head_data[5:0];
         4'h2: shadow_acq_thresh    <= head_data;
         4'h3: shadow_fp_thresh     <= head_data;
         4'h4: shadow_fp_iter       <= head_data[3:0];
@@ -353,11 +358,11 @@
     frame_count_low_next  <= frame_count[15:0] + 16'd1;
     frame_count_high_next <= frame_count[31:16] + 16'd1;
   end
-  logic [4:0]  status_clear;
+  logic [5:0]  status_clear;
 
   assign commit       = decode_state == DECODE_COMMIT;
   assign error_seen   = decode_error;
-  assign status_clear = (commit && top_mask[1]) ? shadow_status_clear : 5'd0;
+  assign status_clear = (commit && top_mask[1]) ? shadow_status_clear : 6'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -365,6 +370,7 @@
       ctrl_acq_report <= 1'b0;
       ctrl_carrier    <= 1'b0;
       ctrl_timing     <= 1'b0;
+      fp_ratio        <= 2'd0;
       acq_thresh      <= 32'hFFFF_FFFF;
       fp_thresh       <= 32'd0;
       fp_iter         <= 4'd4;
@@ -382,6 +388,7 @@
         ctrl_acq_report <= shadow_ctrl[1];
         ctrl_carrier    <= shadow_ctrl[2];
         ctrl_timing     <= shadow_ctrl[3];
+        fp_ratio        <= shadow_fp_ratio;
       end
       if (top_mask[2])
         acq_thresh <= shadow_acq_thresh;
@@ -408,7 +415,7 @@
   end
 
   // Status bits set by hardware win over a clear in the same cycle
-  logic [4:0] status_bits;
+  logic [5:0] status_bits;
 
   always_ff @(posedge clk) begin
     if (!rst_n)
@@ -417,7 +424,7 @@
       status_bits <= (status_bits & ~status_clear) | {status_set, error_seen};
   end
 
-  assign status = {1'b0, status_bits};
+  assign status = status_bits;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -506,7 +513,7 @@
   // Register read port of the result packets
   always_comb begin
     case (register_address)
-      16'h0000: register_data = {26'd0, ctrl_timing, ctrl_carrier, 2'b00, ctrl_acq_report, ctrl_enable};
+      16'h0000: register_data = {26'd0, ctrl_timing, ctrl_carrier, fp_ratio, ctrl_acq_report, ctrl_enable};
       16'h0001: register_data = {26'd0, status};
       16'h0002: register_data = acq_thresh;
       16'h0003: register_data = fp_thresh;
diff -ruN a/rtl/rbb_top_engine.sv b/rtl/rbb_top_engine.sv
--- a/rtl/rbb_top_engine.sv
+++ b/rtl/rbb_top_engine.sv
@@ -25,7 +25,7 @@
   input  logic [3:0]  loop_cf,
   input  logic [31:0] timing_thresh,
   input  logic [15:0] freq_init,
-  output logic [4:1]  status_set,
+  output logic [5:1]  status_set,
 
   input  logic        command_valid,
   input  logic [1:0]  command_code,
@@ -69,6 +69,7 @@
   input  logic [6:0]  fp_first_position,
   input  logic [6:0]  fp_peak_position,
   input  logic        fp_no_path,
+  input  logic        fp_moved,
 
   output logic        cordic_start,
   output logic [21:0] cordic_x,
@@ -645,6 +646,7 @@
   logic [15:0] cordic_result;
   logic [6:0]  fp_final;
   logic        fp_missing;
+  logic        fp_final_moved;
   logic [9:0]  first_lag;
   logic [9:0]  provisional_lag;
   logic        outside_window;
@@ -699,7 +701,7 @@
       5'd0:    frame_word = boundary;
       5'd1:    frame_word = timestamp[31:0];
       5'd2:    frame_word = {6'd0, first_lag, 8'd0, timestamp[39:32]};
-      5'd3:    frame_word = {boundary_freq, boundary_net, 3'd0, slot_underrun, slot_collision || frame_feed_underrun, 1'b0, outside_window, fp_missing};
+      5'd3:    frame_word = {boundary_freq, boundary_net, 3'd0, slot_underrun, slot_collision || frame_feed_underrun, fp_final_moved, outside_window, fp_missing};
       5'd4:    frame_word = {phase[1], phase[0]};
       5'd5:    frame_word = {phase[3], phase[2]};
       5'd6:    frame_word = {phase[5], phase[4]};
@@ -1656,6 +1658,7 @@
               fp_owner_final <= 1'b0;
               fp_final       <= fp_first_position;
               fp_missing     <= fp_no_path;
+              fp_final_moved <= fp_moved;
               step           <= '0;
               state          <= ENGINE_FINAL_ARITH;
             end
@@ -1851,6 +1854,8 @@
             frame_request       <= 1'b1;
             if (slot_collision || feed_underrun || slot_underrun)
               status_set[4] <= 1'b1;
+            if (fp_final_moved)
+              status_set[5] <= 1'b1;
             boundary_taken <= 1'b0;
             state          <= ENGINE_IDLE;
           end
