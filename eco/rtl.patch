--- a/rtl/ncm_energy.sv
+++ b/rtl/ncm_energy.sv
@@ -257,6 +257,10 @@
     logic [31:0] sum_d;
     logic [31:0] sum_n;
     logic [31:0] sum_r;
+    logic [32:0] wide_s;
+    logic [32:0] wide_d;
+    logic [32:0] wide_n;
+    logic [32:0] wide_r;
     logic        sticky_s;
     logic        sticky_d;
 
@@ -267,14 +271,21 @@
     assign base_n     = base_valid ? inoise_old[31:0] : 32'd0;
     assign base_r     = base_valid ? inoise_old[63:32] : 32'd0;
 
-    // beam sums, wrapping in this version with the sticky bits at 0
-    assign sum_s     = base_s + {4'd0, result_sss};
-    assign sum_d     = base_d + {3'd0, result_dmrs};
-    assign sum_n     = base_n + {3'd0, result_in};
-    assign sum_r     = base_r + result_rssi;
+    // beam sums, saturating at 2^32 - 1
+    assign wide_s    = {1'b0, base_s} + {5'd0, result_sss};
+    assign wide_d    = {1'b0, base_d} + {4'd0, result_dmrs};
+    assign wide_n    = {1'b0, base_n} + {4'd0, result_in};
+    assign wide_r    = {1'b0, base_r} + {1'b0, result_rssi};
+    assign sum_s     = wide_s[32] ? 32'hFFFF_FFFF : wide_s[31:0];
+    assign sum_d     = wide_d[32] ? 32'hFFFF_FFFF : wide_d[31:0];
+    assign sum_n     = wide_n[32] ? 32'hFFFF_FFFF : wide_n[31:0];
+    assign sum_r     = wide_r[32] ? 32'hFFFF_FFFF : wide_r[31:0];
     assign sum_count = (base_count == 5'd31) ? 5'd31 : base_count + 5'd1;
-    assign sticky_s  = 1'b0;
-    assign sticky_d  = 1'b0;
+
+    // The I+N word has no spare bit, so N and R saturation is kept in
+    // the SSS word's sticky bit.
+    assign sticky_s  = (base_valid & sss_sticky) | wide_s[32] | wide_n[32] | wide_r[32];
+    assign sticky_d  = (base_valid & dmrs_sticky) | wide_d[32];
 
     // ==================================================================
     // Write-back and period end
