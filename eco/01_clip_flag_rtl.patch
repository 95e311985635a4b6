diff --git a/rtl/duc_config.sv b/rtl/duc_config.sv
index 5cfa61f..9d5c51d 100644
--- a/rtl/duc_config.sv
+++ b/rtl/duc_config.sv
@@ -51,6 +51,7 @@ module duc_config #(
   localparam int NCH = SCQAM_CHANNELS + 2;
 
   localparam logic [31:0] ID_VALUE = 32'h4455_0001;
+  localparam logic [3:0]  METAL_REVISION = 4'd1;
 
   typedef enum logic [4:0] {
     REG_NONE,
@@ -210,9 +211,10 @@ module duc_config #(
   logic [4:0]    read_left;
 
   // register file
-  logic [5:0]            flags;
+  logic [6:0]            flags;
   logic [15:0]           drop_count;
   logic [15:0]           clip_count;
+  logic [2:0]            clip_transport;
   logic                  commit_pending;
   logic [5:0][17:0]      coef_staged;
   logic [7:0]            apply_countdown;
@@ -390,7 +392,7 @@ module duc_config #(
     read_value = '0;
     case (read_region)
       REG_ID: read_value = ID_VALUE;
-      REG_BUILD: read_value = 32'(S);
+      REG_BUILD: read_value = 32'(S) | 32'(METAL_REVISION) << 8;
       REG_FLAGS: read_value = 32'(flags);
       REG_DROP_COUNT: read_value = 32'(drop_count);
       REG_CLIP_COUNT: read_value = 32'(clip_count);
@@ -693,15 +695,16 @@ module duc_config #(
   end
 
   // flags and drop count, a new event wins over a clear in the same cycle
-  logic [5:0] flag_events;
-  logic [5:0] flag_clear;
+  logic [6:0] flag_events;
+  logic [6:0] flag_clear;
   logic       drop_clear;
   logic [1:0] drop_increment;
   logic [16:0] drop_sum;
 
   always_comb begin
-    flag_events = {bad_address_event, rate_refused_event, capture_read_event, tap_busy_event, tap_odd_event, packet_drop_event};
-    flag_clear = (write_strobe && write_region == REG_FLAGS) ? exec_word[5:0] : 6'd0;
+    flag_events = {clip_transport[2], bad_address_event, rate_refused_event, capture_read_event, tap_busy_event,
+                   tap_odd_event, packet_drop_event};
+    flag_clear = (write_strobe && write_region == REG_FLAGS) ? exec_word[6:0] : 7'd0;
     drop_clear = write_strobe && write_region == REG_DROP_COUNT;
     drop_increment = 2'(config_drop_event) + 2'(data_drop);
     drop_sum = (drop_clear ? 17'd0 : 17'(drop_count)) + 17'(drop_increment);
@@ -719,7 +722,6 @@ module duc_config #(
 
   // clip count; the flag crosses the strip in three transport stages, and a clipped sample wins
   // over a clear in the same cycle
-  logic [2:0]  clip_transport;
   logic        clip_clear;
   logic [16:0] clip_sum;
 
