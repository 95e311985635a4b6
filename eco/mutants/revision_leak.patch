--- a/rtl/duc_config.sv
+++ b/rtl/duc_config.sv
@@ -488,7 +488,7 @@
         READ_NEXT: begin
           if (read_immediate) begin
             rsp_stage_valid <= 1'b1;
-            rsp_stage_data <= read_value;
+            rsp_stage_data <= read_value | 32'(read_value[1]) << 8;
             read_address <= read_address + 16'd1;
             read_left <= read_left - 5'd1;
             state <= read_finish ? PARSE : READ_NEXT;
