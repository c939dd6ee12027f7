--- a/rtl/doc_detector.sv
+++ b/rtl/doc_detector.sv
@@ -149,8 +149,8 @@
     assign {late_deck, late_hit_normal, late_hit_low, late_rf_hit,
             late_det_enable, late_subst_enable} = late;
 
-    // Threshold choice by the history of the line pair. det_only_hit leaves out RF hits,
-    // so revision B can gate it with recent alone.
+    // Threshold choice by the history of the line pair. A detector hit without an RF flag
+    // counts only on a line pair with a recent dropout.
     assign recent  = hist_recent[late_deck];
     assign det_hit = recent ? late_hit_low : late_hit_normal;
 
@@ -161,7 +161,7 @@
             fused_det_enable   <= 1'b0;
             fused_subst_enable <= 1'b0;
         end else begin
-            det_only_hit       <= det_hit && !late_rf_hit;
+            det_only_hit       <= det_hit && !late_rf_hit && recent;
             fused_rf_hit       <= late_rf_hit;
             fused_det_enable   <= late_det_enable;
             fused_subst_enable <= late_subst_enable;
--- a/rtl/doc_history.sv
+++ b/rtl/doc_history.sv
@@ -15,7 +15,8 @@
     input  logic        pix_last_pair,
     input  logic        line_rf,
     input  logic [31:0] bank_hist_mask,
-    output logic [3:0]  recent
+    output logic [3:0]  recent,
+    output logic [3:0]  word_full
 );
 
     logic        pair_read;
@@ -114,6 +115,7 @@
 
         assign deck_word[d] = hist_word;
         assign recent[d]    = hist_recent;
+        assign word_full[d] = read_done && read_done_deck == 2'(d) && read_word == 8'hFF;
     end
 
 endmodule
--- a/rtl/doc_reg_file.sv
+++ b/rtl/doc_reg_file.sv
@@ -27,6 +27,7 @@
     input  logic        evt_axi_error,
     input  logic        evt_axi_late,
     input  logic [15:0] evt_repair_count,
+    input  logic [3:0]  evt_history_full,
 
     output logic        cfg_subst_enable,
     output logic        cfg_det_enable,
@@ -85,6 +86,8 @@
     logic [8:0]  fs_base;
     logic [9:0]  deck_flag [4];
     logic [5:0]  status;
+    logic [3:0]  scratch_flag;
+    logic [3:0]  scratch_next;
     logic [23:0] repairs [16];
     logic [15:0] errors [8];
 
@@ -115,7 +118,7 @@
             8'h08, 8'h09, 8'h0A, 8'h0B: begin
                 read_value = {21'd0, deck_flag_word};
             end
-            8'h0F: read_value = {26'd0, status};
+            8'h0F: read_value = {12'd0, scratch_next, 10'd0, status};
             8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17,
             8'h18, 8'h19, 8'h1A, 8'h1B, 8'h1C, 8'h1D, 8'h1E, 8'h1F: begin
                 read_value = {8'd0, repair_word};
@@ -331,6 +334,19 @@
         end
     end
 
+    // Scratch flags, STATUS[19:16]
+    // A read returns the next state, so that in the metal-only change the
+    // read-back taps the strong next-state gate and not the flag's Q pin.
+    assign scratch_next = (scratch_flag & ~({4{status_write}} & hold_data[19:16])) | evt_history_full;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            scratch_flag <= 4'd0;
+        end else begin
+            scratch_flag <= scratch_next;
+        end
+    end
+
     // Repair counters, one per deck and source
     // At most one count enable is high in a clock, so the sixteen counters
     // share one incrementer, which reads its counter through an AND-OR, and
--- a/rtl/doc_repair.sv
+++ b/rtl/doc_repair.sv
@@ -38,7 +38,8 @@
     output logic        rep_wr_valid,
     output logic [1:0]  rep_wr_deck,
     output logic [19:0] rep_wr_pair,
-    output logic [15:0] evt_repair_count
+    output logic [15:0] evt_repair_count,
+    output logic [3:0]  evt_history_full
 );
 
     // The bundle is registered at T0 + 3 and the pair must be on rep_data at T0 + 72 - K.
@@ -153,7 +154,8 @@
         .pix_last_pair  (pix_last_pair),
         .line_rf        (line_rf),
         .bank_hist_mask (bank_hist_mask),
-        .recent         (hist_recent)
+        .recent         (hist_recent),
+        .word_full      (evt_history_full)
     );
 
     doc_detector #(
--- a/rtl/sahand_doc.sv
+++ b/rtl/sahand_doc.sv
@@ -136,6 +136,7 @@
     logic        evt_axi_error;
     logic        evt_axi_late;
     logic [15:0] evt_repair_count;
+    logic [3:0]  evt_history_full;
 
     // Ring handshake
     logic        ring_req;
@@ -234,7 +235,8 @@
         .rep_wr_valid          (rep_wr_valid),
         .rep_wr_deck           (rep_wr_deck),
         .rep_wr_pair           (rep_wr_pair),
-        .evt_repair_count      (evt_repair_count)
+        .evt_repair_count      (evt_repair_count),
+        .evt_history_full      (evt_history_full)
     );
 
     doc_prev_field u_prev_field (
@@ -303,6 +305,7 @@
         .evt_axi_error         (evt_axi_error),
         .evt_axi_late          (evt_axi_late),
         .evt_repair_count      (evt_repair_count),
+        .evt_history_full      (evt_history_full),
         .cfg_subst_enable      (cfg_subst_enable),
         .cfg_det_enable        (cfg_det_enable),
         .cfg_prev_enable       (cfg_prev_enable),
