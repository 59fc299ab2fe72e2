--- a/rtl/qae_own.sv
+++ b/rtl/qae_own.sv
@@ -1402,6 +1402,7 @@
       if (!rst_q_n) begin
         flush_pending <= 1'b1;
         flush_restart <= flush_scan;
+        flush_done <= 1'b0;
       end
       if (!flush_scan && flush_pending) begin
         flush_scan <= 1'b1;
