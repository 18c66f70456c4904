--- a/rtl/top/cfg_dec.sv
+++ b/rtl/top/cfg_dec.sv
@@ -126,10 +126,11 @@
             latency_next <= port_value;
     end
 
-    // retry limit
+    // retry limit: eight failed sends of one burst before the fault, as the
+    // system's write-retry policy asks (ECO 1, release 1.1)
     always_ff @(posedge clk) begin
         if (!rst_n)
-            retry_limit <= 4'd4;
+            retry_limit <= 4'd8;
         else if (take_retry_limit)
             retry_limit <= port_value[3:0];
     end
