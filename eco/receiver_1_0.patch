# ----------------------------------------------------------------------
# receiver_1_0.patch  Configuration receiver as laid out in release 1.0
# ----------------------------------------------------------------------

--- a/rtl/top/quagga_cfg_receiver.sv
+++ b/rtl/top/quagga_cfg_receiver.sv
@@ -38,11 +38,9 @@
     logic req_sync;
     logic apb_ready_sync;
 
-    // The request synchronizer has no reset, so that it follows the
-    // request through a compute reset.
     quagga_sync2 u_req_sync (
         .clk      (clk),
-        .rst      (1'b0),
+        .rst      (rst),
         .async_in (cfg_req),
         .sync_out (req_sync)
     );
@@ -59,18 +57,18 @@
     // ------------------------------------------------------------------
 
     // The set and the status word are both taken on the edge where the
-    // acknowledge rises. The acknowledge and the status word keep their
-    // state through a compute reset, so that a handshake that the
-    // compute side has answered ends with the word that it returned: in
-    // reset nothing is taken and the acknowledge can only fall, with the
-    // request. A request that arrives in reset is taken after it.
+    // acknowledge rises, and stay until the next request.
     logic take;
     logic take_clk;
 
-    assign take = req_sync & ~cfg_ack & ~rst;
+    assign take = req_sync & ~cfg_ack;
 
     always_ff @(posedge clk) begin
-        cfg_ack <= req_sync & (cfg_ack | ~rst);
+        if (rst) begin
+            cfg_ack <= 1'b0;
+        end else begin
+            cfg_ack <= req_sync;
+        end
     end
 
     always_ff @(posedge clk) begin
@@ -95,22 +93,14 @@
             cfg_scale_g <= 32'h3f80_0000;
             cfg_q_base  <= '0;
             cfg_k_base  <= '0;
+            status_held <= '0;
         end else begin
             cfg_mask_en <= set_mask_en;
             cfg_scale_c <= set_scale_c;
             cfg_scale_g <= set_scale_g;
             cfg_q_base  <= set_q_base;
             cfg_k_base  <= set_k_base;
-        end
-    end
-
-    // In reset the word stays while the acknowledge is high and is
-    // cleared once it is low.
-    always_ff @(posedge take_clk) begin
-        if (take) begin
             status_held <= {rows_done, stall, protocol_error, config_taken, loaded};
-        end else if (~cfg_ack) begin
-            status_held <= '0;
         end
     end
 
