# ----------------------------------------------------------------------
# tile_power_rtl.patch  RTL change of release 1.2: SRAM clock gate
# ----------------------------------------------------------------------

--- a/rtl/tile/quagga_tile.sv
+++ b/rtl/tile/quagga_tile.sv
@@ -127,6 +127,7 @@
     quagga_tile_sram u_sram (
         .clk           (clk),
         .rst           (tile_reset),
+        .scan_en       (scan_en),
         .write         (sram_write),
         .write_address (write_address),
         .write_data    (write_data),
--- a/rtl/tile/quagga_tile_sram.sv
+++ b/rtl/tile/quagga_tile_sram.sv
@@ -5,6 +5,7 @@
 module quagga_tile_sram (
     input  logic         clk,
     input  logic         rst,
+    input  logic         scan_en,
     input  logic         write,
     input  logic [7:0]   write_address,
     input  logic [255:0] write_data,
@@ -13,13 +14,31 @@
     output logic [255:0] read_data
 );
 
+    // ------------------------------------------------------------------
+    // SRAM clock
+    // ------------------------------------------------------------------
+
+    // The macro draws the power of its clock pin on every edge, enabled
+    // or not, so its clock runs only in the cycles that read or write.
+    logic access;
+    logic ram_clk;
+
+    assign access = write | read;
+
+    quagga_clock_gate u_ram_gate (
+        .clk       (clk),
+        .enable    (access),
+        .scan_en   (scan_en),
+        .gated_clk (ram_clk)
+    );
+
     fakeram7_256x256 u_ram (
         .rd_out  (read_data),
         .addr_in (write ? write_address : read_address),
         .we_in   (write),
         .wd_in   (write_data),
-        .clk     (clk),
-        .ce_in   (write | read)
+        .clk     (ram_clk),
+        .ce_in   (access)
     );
 
     // ------------------------------------------------------------------
