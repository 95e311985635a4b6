--- a/rtl/duc_config.sv
+++ b/rtl/duc_config.sv
@@ -215,6 +215,7 @@
   logic [15:0]           drop_count;
   logic [15:0]           clip_count;
   logic [2:0]            clip_transport;
+  logic                  clip_late;
   logic                  commit_pending;
   logic [5:0][17:0]      coef_staged;
   logic [7:0]            apply_countdown;
@@ -702,7 +703,7 @@
   logic [16:0] drop_sum;
 
   always_comb begin
-    flag_events = {clip_transport[2], bad_address_event, rate_refused_event, capture_read_event, tap_busy_event,
+    flag_events = {clip_late, bad_address_event, rate_refused_event, capture_read_event, tap_busy_event,
                    tap_odd_event, packet_drop_event};
     flag_clear = (write_strobe && write_region == REG_FLAGS) ? exec_word[6:0] : 7'd0;
     drop_clear = write_strobe && write_region == REG_DROP_COUNT;
@@ -731,9 +732,11 @@
   always_ff @(posedge clk) begin
     if (reset_local) begin
       clip_transport <= '0;
+      clip_late <= 1'b0;
       clip_count <= '0;
     end else begin
       clip_transport <= {clip_transport[1:0], clip};
+      clip_late <= clip_transport[2];
       clip_count <= clip_sum[16] ? 16'hffff : clip_sum[15:0];
     end
   end
