diff -ruN a/rtl/aquarius_duc.sv b/rtl/aquarius_duc.sv
--- a/rtl/aquarius_duc.sv
+++ b/rtl/aquarius_duc.sv
@@ -63,6 +63,7 @@
   logic [NCH-1:0][15:0] ch_gain;
   logic [5:0][17:0]     pd_coef;
   logic                 pd_apply_toggle;
+  logic                 clip;
   logic                 cap_arm_toggle;
   logic [9:0]           cap_fb_offset;
 
@@ -161,7 +162,8 @@
     .cap_rd_ack      (cap_rd_ack),
     .cap_rd_data     (cap_rd_data),
     .cap_busy        (cap_busy),
-    .cap_done        (cap_done)
+    .cap_done        (cap_done),
+    .clip            (clip)
   );
 
   duc_scqam #(S) u_scqam (
@@ -233,7 +235,8 @@
     .pd_apply_toggle (pd_apply_toggle),
     .fb_data         (fb_data),
     .dac_data        (dac_data),
-    .fb_sample       (fb_sample)
+    .fb_sample       (fb_sample),
+    .clip            (clip)
   );
 
   duc_capture u_capture (
diff -ruN a/rtl/duc_config.sv b/rtl/duc_config.sv
--- a/rtl/duc_config.sv
+++ b/rtl/duc_config.sv
@@ -41,7 +41,8 @@
   input  logic                                  cap_rd_ack,
   input  logic [31:0]                           cap_rd_data,
   input  logic                                  cap_busy,
-  input  logic                                  cap_done
+  input  logic                                  cap_done,
+  input  logic                                  clip
 );
 
   localparam int S = SCQAM_CHANNELS;
@@ -66,7 +67,8 @@
     REG_STATUS,
     REG_TAP,
     REG_ACTIVE_TAP,
-    REG_CAPTURE
+    REG_CAPTURE,
+    REG_CLIP_COUNT
   } register_t;
 
   typedef enum logic [2:0] {
@@ -207,6 +209,7 @@
   // register file
   logic [5:0]            flags;
   logic [15:0]           drop_count;
+  logic [15:0]           clip_count;
   logic                  commit_pending;
   logic [5:0][17:0]      coef_staged;
   logic [7:0]            apply_countdown;
@@ -230,6 +233,7 @@
         6'h04: region = REG_TAP_COMMIT;
         6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15: region = REG_PD_COEF;
         6'h16: region = REG_PD_APPLY;
+        6'h17: region = REG_CLIP_COUNT;
         6'h20: region = REG_CAP_CTRL;
         6'h21: region = REG_CAP_STATUS;
         default: region = REG_NONE;
@@ -386,6 +390,7 @@
       REG_BUILD: read_value = 32'(S);
       REG_FLAGS: read_value = 32'(flags);
       REG_DROP_COUNT: read_value = 32'(drop_count);
+      REG_CLIP_COUNT: read_value = 32'(clip_count);
       REG_TAP_COMMIT: read_value = 32'(commit_pending);
       REG_PD_COEF: read_value = 32'(signed'(coef_value));
       REG_PD_APPLY: read_value = 32'(apply_countdown != 8'd0);
@@ -680,4 +685,23 @@
     end
   end
 
+  // clip count; the flag crosses the strip in three transport stages, and a clipped sample wins
+  // over a clear in the same cycle
+  logic [2:0]  clip_transport;
+  logic        clip_clear;
+  logic [16:0] clip_sum;
+
+  assign clip_clear = write_strobe && write_region == REG_CLIP_COUNT;
+  assign clip_sum = (clip_clear ? 17'd0 : 17'(clip_count)) + 17'(clip_transport[2]);
+
+  always_ff @(posedge clk) begin
+    if (reset_local) begin
+      clip_transport <= '0;
+      clip_count <= '0;
+    end else begin
+      clip_transport <= {clip_transport[1:0], clip};
+      clip_count <= clip_sum[16] ? 16'hffff : clip_sum[15:0];
+    end
+  end
+
 endmodule
diff -ruN a/rtl/duc_pd.sv b/rtl/duc_pd.sv
--- a/rtl/duc_pd.sv
+++ b/rtl/duc_pd.sv
@@ -6,7 +6,8 @@
   input  logic             pd_apply_toggle,
   input  logic [11:0]      fb_data,
   output logic [13:0]      dac_data,
-  output logic [11:0]      fb_sample
+  output logic [11:0]      fb_sample,
+  output logic             clip
 );
 
   // the set visible at the decoder in cycle Tb - 8 is sampled as it leaves the transport registers
@@ -257,6 +258,19 @@
     end
   end
 
+  // clipped sample: SAT of p acts outside [-32768, 32767], SAT of dac from p = 32766 on
+  logic clip_value;
+
+  assign clip_value = corrected > 17'sd32765 || corrected < -17'sd32768;
+
+  always_ff @(posedge clk) begin
+    if (local_reset || settling) begin
+      clip <= 1'b0;
+    end else begin
+      clip <= clip_value;
+    end
+  end
+
   // feedback input register
   always_ff @(posedge clk) begin
     fb_sample <= fb_data;
