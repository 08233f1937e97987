--- a/rtl/ncm_filter.sv
+++ b/rtl/ncm_filter.sv
@@ -39,7 +39,10 @@
     // record beats to the report queue
     output logic         beat_valid,
     output logic [63:0]  beat_data,
-    input  logic         queue_room
+    input  logic         queue_room,
+
+    // held at the record write for lack of queue room
+    output logic         report_stall
 );
 
     // round(65536 / C), entry 0 unused
@@ -75,6 +78,7 @@
     assign accept    = fin_valid & ~busy & ~(cl_clear & (cl_clear_entry == fin_entry));
     assign emit      = busy & (step == 4'd11) & queue_room & ~committed;
     assign last_beat = busy & (step == 4'd12);
+    assign report_stall = busy & (step == 4'd11) & ~queue_room;
 
     always_ff @(posedge clk) begin
         if (rst) begin
--- a/rtl/ncm_regs.sv
+++ b/rtl/ncm_regs.sv
@@ -40,7 +40,8 @@
     input  logic [15:0]  stat_last_capture,
     input  logic         proc_done,
     input  logic         cnt_dropped,
-    input  logic         cnt_framing
+    input  logic         cnt_framing,
+    input  logic         report_stall
 );
 
     // ==================================================================
@@ -210,6 +211,7 @@
 
     logic [31:0] cell_low;
     logic        core_reset_flag;
+    logic        report_stall_flag;
     logic [15:0] count_done;
     logic [15:0] count_dropped;
     logic [15:0] count_framing;
@@ -242,6 +244,17 @@
         end
     end
 
+    // a stall in the cycle of a clearing write wins over the write
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            report_stall_flag <= 1'b0;
+        end else if (report_stall) begin
+            report_stall_flag <= 1'b1;
+        end else if (write_now & (access_addr == ADDR_STATUS) & access_wdata[3]) begin
+            report_stall_flag <= 1'b0;
+        end
+    end
+
     // counters, a write clears and wins over a count
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -275,10 +288,10 @@
 
     always_comb begin
         case (access_addr)
-            ADDR_ID:        read_value = 32'h4E434D01;
+            ADDR_ID:        read_value = 32'h4E434D02;
             ADDR_CONTROL:   read_value = {28'd0, filter_k};
             ADDR_THRESHOLD: read_value = det_threshold;
-            ADDR_STATUS:    read_value = {29'd0, stat_half_busy, core_reset_flag};
+            ADDR_STATUS:    read_value = {28'd0, report_stall_flag, stat_half_busy, core_reset_flag};
             ADDR_DONE:      read_value = {16'd0, count_done};
             ADDR_DROPPED:   read_value = {16'd0, count_dropped};
             ADDR_FRAMING:   read_value = {16'd0, count_framing};
--- a/rtl/rochlitz_ncm.sv
+++ b/rtl/rochlitz_ncm.sv
@@ -154,6 +154,7 @@
     logic         beat_valid;
     logic [63:0]  beat_data;
     logic         queue_room;
+    logic         report_stall;
 
     // passes
     logic         read_valid;
@@ -363,7 +364,8 @@
         .stat_last_capture (stat_last_capture),
         .proc_done         (proc_done),
         .cnt_dropped       (cnt_dropped),
-        .cnt_framing       (cnt_framing)
+        .cnt_framing       (cnt_framing),
+        .report_stall      (report_stall)
     );
 
     // ==================================================================
@@ -436,7 +438,8 @@
         .ord_fvalid     (ord_fvalid),
         .beat_valid     (beat_valid),
         .beat_data      (beat_data),
-        .queue_room     (queue_room)
+        .queue_room     (queue_room),
+        .report_stall   (report_stall)
     );
 
     ncm_report u_report (
