--- a/rtl/duc_config.sv
+++ b/rtl/duc_config.sv
@@ -704,7 +704,7 @@
   always_comb begin
     flag_events = {clip_transport[2], bad_address_event, rate_refused_event, capture_read_event, tap_busy_event,
                    tap_odd_event, packet_drop_event};
-    flag_clear = (write_strobe && write_region == REG_FLAGS) ? exec_word[6:0] : 7'd0;
+    flag_clear = (write_strobe && write_region == REG_FLAGS) ? (exec_word[6] ? 7'h7f : exec_word[6:0]) : 7'd0;
     drop_clear = write_strobe && write_region == REG_DROP_COUNT;
     drop_increment = 2'(config_drop_event) + 2'(data_drop);
     drop_sum = (drop_clear ? 17'd0 : 17'(drop_count)) + 17'(drop_increment);
