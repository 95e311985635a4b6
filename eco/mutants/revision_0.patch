--- a/rtl/duc_config.sv
+++ b/rtl/duc_config.sv
@@ -51,7 +51,7 @@
   localparam int NCH = SCQAM_CHANNELS + 2;
 
   localparam logic [31:0] ID_VALUE = 32'h4455_0001;
-  localparam logic [3:0]  METAL_REVISION = 4'd1;
+  localparam logic [3:0]  METAL_REVISION = 4'd0;
 
   typedef enum logic [4:0] {
     REG_NONE,
