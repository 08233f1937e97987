--- a/tb/ncm_tb.sv
+++ b/tb/ncm_tb.sv
@@ -706,6 +706,8 @@
             read_register(ADDR_STATUS, status, acked);
             if (!acked)
                 return;
+            if (status[31:4] != '0)
+                fail($sformatf("STATUS reads %h in a drain, bits 31:4 must be 0", status));
             progress_edge = clk_edge;
             done = status[2:1] == 2'b00 && expectations_met(line);
             if (!done && clk_edge - start >= DRAIN_CYCLES) begin
--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
       "+test=cell_list",
       "+test=period,saturation",
       "+test=shift",
-      "+test=registers",
+      "+test=registers,report_stall",
       "+test=full_list"
     ]
   },
