--- a/rtl/phase_histogram.sv
+++ b/rtl/phase_histogram.sv
@@ -72,6 +72,9 @@
     end
 
     // INPUT STAGE
+    // The address takes the register bus only in the cycle that takes an access, whose request
+    // follows the synchronized toggle while the bus is held. Otherwise it keeps its value, so that
+    // no flop samples the bus outside that cycle.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             stage1_valid <= 1'b0;
@@ -84,7 +87,7 @@
             stage1_write <= access_take & access_write;
             if (mapped_valid) begin
                 stage1_address <= {mapped_pixel, mapped_fraction[5:2]};
-            end else begin
+            end else if (access_take) begin
                 stage1_address <= access_address;
             end
         end
