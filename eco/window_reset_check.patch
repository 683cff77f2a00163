# ----------------------------------------------------------------------
# window_reset_check.patch  Reset check of release 1.1: WINDOW is read
# ----------------------------------------------------------------------

--- a/tests/reset_xcheck/quagga_reset_xcheck_tb.sv
+++ b/tests/reset_xcheck/quagga_reset_xcheck_tb.sv
@@ -28,7 +28,7 @@
     localparam int  GR_ROW_BEATS     = 16;
     localparam int  SG_ROW_BEATS     = 64;
     localparam int  SG_DEPTH         = 8;
-    localparam int  APB_ACCESSES     = 6;
+    localparam int  APB_ACCESSES     = 7;
     localparam int  APB_SLAVE_ERRORS = 2;
     localparam int  REPORT_LIMIT     = 3;
 
@@ -374,7 +374,8 @@
                 apb_access(1'b0, 12'h004, 32'h0, 1'b0);
                 apb_access(1'b0, 12'h000, 32'h0, 1'b0);
                 apb_access(1'b0, 12'h014, 32'h0, 1'b0);
-                apb_access(1'b0, 12'h018, 32'h0, 1'b1);
+                apb_access(1'b0, 12'h018, 32'h0, 1'b0);
+                apb_access(1'b0, 12'h01c, 32'h0, 1'b1);
                 apb_access(1'b1, 12'h014, 32'h0, 1'b1);
             end
             begin
