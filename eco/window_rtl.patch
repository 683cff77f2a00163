# ----------------------------------------------------------------------
# window_rtl.patch  RTL change of release 1.1: window mask
# ----------------------------------------------------------------------

--- a/rtl/top/quagga_abw.sv
+++ b/rtl/top/quagga_abw.sv
@@ -160,12 +160,14 @@
     logic [31:0]  set_scale_g;
     logic [15:0]  set_q_base;
     logic [15:0]  set_k_base;
+    logic [15:0]  set_window;
     logic         cfg_ready;
     logic         cfg_mask_en;
     logic [31:0]  cfg_scale_c;
     logic [31:0]  cfg_scale_g;
     logic [15:0]  cfg_q_base;
     logic [15:0]  cfg_k_base;
+    logic [15:0]  cfg_window;
 
     // ------------------------------------------------------------------
     // Query load
@@ -342,7 +344,8 @@
         .scale_c      (set_scale_c),
         .scale_g      (set_scale_g),
         .q_base       (set_q_base),
-        .k_base       (set_k_base)
+        .k_base       (set_k_base),
+        .window       (set_window)
     );
 
     quagga_cfg_receiver u_cfg_receiver (
@@ -357,6 +360,7 @@
         .set_scale_g    (set_scale_g),
         .set_q_base     (set_q_base),
         .set_k_base     (set_k_base),
+        .set_window     (set_window),
         .loaded         (block_state_loaded),
         .protocol_error (protocol_error),
         .stall          (stall),
@@ -368,7 +372,8 @@
         .cfg_scale_c    (cfg_scale_c),
         .cfg_scale_g    (cfg_scale_g),
         .cfg_q_base     (cfg_q_base),
-        .cfg_k_base     (cfg_k_base)
+        .cfg_k_base     (cfg_k_base),
+        .cfg_window     (cfg_window)
     );
 
     // ------------------------------------------------------------------
@@ -392,6 +397,7 @@
         .cfg_scale_g          (cfg_scale_g),
         .cfg_q_base           (cfg_q_base),
         .cfg_k_base           (cfg_k_base),
+        .cfg_window           (cfg_window),
         .ld_rd_en             (ld_rd_en),
         .ld_rd_addr           (ld_rd_addr),
         .ld_rdata             (ld_rdata),
--- a/rtl/top/quagga_apb_regs.sv
+++ b/rtl/top/quagga_apb_regs.sv
@@ -26,7 +26,8 @@
     output logic [31:0] scale_c,
     output logic [31:0] scale_g,
     output logic [15:0] q_base,
-    output logic [15:0] k_base
+    output logic [15:0] k_base,
+    output logic [15:0] window
 );
 
     // ------------------------------------------------------------------
@@ -100,6 +101,7 @@
     localparam logic [9:0] OFFSET_Q_BASE  = 10'h003;
     localparam logic [9:0] OFFSET_K_BASE  = 10'h004;
     localparam logic [9:0] OFFSET_STATUS  = 10'h005;
+    localparam logic [9:0] OFFSET_WINDOW  = 10'h006;
 
     logic select_control;
     logic select_scale_c;
@@ -107,6 +109,7 @@
     logic select_q_base;
     logic select_k_base;
     logic select_status;
+    logic select_window;
     logic access_error;
     logic needs_handshake;
 
@@ -116,7 +119,8 @@
     assign select_q_base   = (bus_offset == OFFSET_Q_BASE);
     assign select_k_base   = (bus_offset == OFFSET_K_BASE);
     assign select_status   = (bus_offset == OFFSET_STATUS);
-    assign access_error    = (bus_offset > OFFSET_STATUS) | (select_status & bus_pwrite);
+    assign select_window   = (bus_offset == OFFSET_WINDOW);
+    assign access_error    = (bus_offset > OFFSET_WINDOW) | (select_status & bus_pwrite);
     assign needs_handshake = ~access_error & (bus_pwrite | select_status);
 
     // ------------------------------------------------------------------
@@ -229,6 +233,7 @@
     logic scale_g_clk;
     logic q_base_clk;
     logic k_base_clk;
+    logic window_clk;
 
     assign write_start = operation_start & bus_pwrite;
 
@@ -267,6 +272,13 @@
         .gated_clk (k_base_clk)
     );
 
+    quagga_clock_gate u_window_gate (
+        .clk       (pclk),
+        .enable    (prst | (write_start & select_window)),
+        .scan_en   (scan_en),
+        .gated_clk (window_clk)
+    );
+
     always_ff @(posedge control_clk) begin
         if (prst) begin
             mask_en <= 1'b1;
@@ -307,6 +319,14 @@
         end
     end
 
+    always_ff @(posedge window_clk) begin
+        if (prst) begin
+            window <= '0;
+        end else begin
+            window <= bus_pwdata[15:0];
+        end
+    end
+
     // ------------------------------------------------------------------
     // Response
     // ------------------------------------------------------------------
@@ -335,6 +355,9 @@
         if (select_k_base) begin
             register_value = {16'd0, k_base};
         end
+        if (select_window) begin
+            register_value = {16'd0, window};
+        end
     end
 
     // The status word is held by the clk side while its acknowledge is
--- a/rtl/top/quagga_cfg_receiver.sv
+++ b/rtl/top/quagga_cfg_receiver.sv
@@ -15,6 +15,7 @@
     input  logic [31:0] set_scale_g,
     input  logic [15:0] set_q_base,
     input  logic [15:0] set_k_base,
+    input  logic [15:0] set_window,
 
     input  logic        loaded,
     input  logic        protocol_error,
@@ -28,7 +29,8 @@
     output logic [31:0] cfg_scale_c,
     output logic [31:0] cfg_scale_g,
     output logic [15:0] cfg_q_base,
-    output logic [15:0] cfg_k_base
+    output logic [15:0] cfg_k_base,
+    output logic [15:0] cfg_window
 );
 
     // ------------------------------------------------------------------
@@ -95,12 +97,14 @@
             cfg_scale_g <= 32'h3f80_0000;
             cfg_q_base  <= '0;
             cfg_k_base  <= '0;
+            cfg_window  <= '0;
         end else begin
             cfg_mask_en <= set_mask_en;
             cfg_scale_c <= set_scale_c;
             cfg_scale_g <= set_scale_g;
             cfg_q_base  <= set_q_base;
             cfg_k_base  <= set_k_base;
+            cfg_window  <= set_window;
         end
     end
 
--- a/rtl/top/quagga_compute.sv
+++ b/rtl/top/quagga_compute.sv
@@ -21,6 +21,7 @@
     input  logic [31:0]  cfg_scale_g,
     input  logic [15:0]  cfg_q_base,
     input  logic [15:0]  cfg_k_base,
+    input  logic [15:0]  cfg_window,
 
     output logic         ld_rd_en,
     output logic [7:0]   ld_rd_addr,
@@ -77,6 +78,7 @@
         .cfg_scale_g          (cfg_scale_g),
         .cfg_q_base           (cfg_q_base),
         .cfg_k_base           (cfg_k_base),
+        .cfg_window           (cfg_window),
         .ld_rd_en             (ld_rd_en),
         .ld_rd_addr           (ld_rd_addr),
         .kv_bank_release      (kv_bank_release),
--- a/rtl/top/quagga_scheduler.sv
+++ b/rtl/top/quagga_scheduler.sv
@@ -21,6 +21,7 @@
     input  logic [31:0]       cfg_scale_g,
     input  logic [15:0]       cfg_q_base,
     input  logic [15:0]       cfg_k_base,
+    input  logic [15:0]       cfg_window,
 
     output logic              ld_rd_en,
     output logic [7:0]        ld_rd_addr,
@@ -182,8 +183,12 @@
     logic [31:0] row_scale_g;
     logic        active_mask_en;
     logic [15:0] active_q_base;
+    logic [15:0] active_window;
     logic [15:0] key_position;
     logic [15:0] query_position;
+    logic [15:0] query_distance;
+    logic        causal_masked;
+    logic        window_masked;
 
     quagga_clock_gate u_take_gate (
         .clk       (clk),
@@ -200,6 +205,7 @@
             row_scale_g       <= 32'd0;
             active_mask_en    <= 1'b0;
             active_q_base     <= 16'd0;
+            active_window     <= 16'd0;
             key_position      <= 16'd0;
         end else begin
             current_bank      <= row_bank;
@@ -209,6 +215,7 @@
                 row_scale_g    <= cfg_scale_g;
                 active_mask_en <= cfg_mask_en;
                 active_q_base  <= cfg_q_base;
+                active_window  <= cfg_window;
                 key_position   <= cfg_k_base;
             end else begin
                 key_position   <= key_position + 16'd1;
@@ -218,7 +225,10 @@
 
     // Mask of the triple in record 0, made with the set of its own row
     assign query_position = active_q_base + {11'd0, record_address[0][7:3]};
-    assign next_mask      = active_mask_en && (key_position > query_position);
+    assign query_distance = query_position - key_position;
+    assign causal_masked  = active_mask_en && (key_position > query_position);
+    assign window_masked  = (active_window != 16'd0) && (query_distance >= active_window);
+    assign next_mask      = causal_masked || window_masked;
 
     // A row's first triple carries the scales of its row into each multiply,
     // so the last triples of the row before keep theirs.
@@ -379,6 +389,13 @@
         !(issue && issue_phase_b))
         else $error("phase A and phase B commands in one cycle");
 
+    // The window compare has two clk periods (quagga_abw_window.sdc),
+    // because its record and take registers load only on unstalled
+    // edges of slot cycle 0.
+    a_record_two_cycles: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+        (boundary && !stall && !rst) |=> !(boundary && !stall))
+        else $error("record registers enabled on two edges in a row");
+
     a_row_start: assert property (@(posedge clk) disable iff (rst !== 1'b0)
         row_start |-> $past(row_valid && block_loaded && (!row_first || cfg_ready)))
         else $error("row started without a ready row, block or set");
