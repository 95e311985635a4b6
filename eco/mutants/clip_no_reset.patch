--- a/rtl/duc_config.sv
+++ b/rtl/duc_config.sv
@@ -712,7 +712,7 @@
 
   always_ff @(posedge clk) begin
     if (reset_local) begin
-      flags <= '0;
+      flags[5:0] <= '0;
       drop_count <= '0;
     end else begin
       flags <= (flags & ~flag_clear) | flag_events;
