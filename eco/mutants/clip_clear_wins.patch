--- a/rtl/duc_config.sv
+++ b/rtl/duc_config.sv
@@ -715,7 +715,8 @@
       flags <= '0;
       drop_count <= '0;
     end else begin
-      flags <= (flags & ~flag_clear) | flag_events;
+      flags[5:0] <= (flags[5:0] & ~flag_clear[5:0]) | flag_events[5:0];
+      flags[6] <= (flags[6] | flag_events[6]) & ~flag_clear[6];
       drop_count <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
     end
   end
