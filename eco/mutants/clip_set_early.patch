--- a/rtl/duc_config.sv
+++ b/rtl/duc_config.sv
@@ -702,7 +702,7 @@
   logic [16:0] drop_sum;
 
   always_comb begin
-    flag_events = {clip_transport[2], bad_address_event, rate_refused_event, capture_read_event, tap_busy_event,
+    flag_events = {clip_transport[1], bad_address_event, rate_refused_event, capture_read_event, tap_busy_event,
                    tap_odd_event, packet_drop_event};
     flag_clear = (write_strobe && write_region == REG_FLAGS) ? exec_word[6:0] : 7'd0;
     drop_clear = write_strobe && write_region == REG_DROP_COUNT;
