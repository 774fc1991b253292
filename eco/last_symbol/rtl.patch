diff -ruN a/rtl/cfr_engine.sv b/rtl/cfr_engine.sv
--- a/rtl/cfr_engine.sv	2026-12-20 08:58:22.427759480 +0000
+++ b/rtl/cfr_engine.sv	2026-12-20 08:58:36.673822462 +0000
@@ -9,6 +9,7 @@
   input  logic               start,
   input  logic               start_buffer,
   input  logic               start_unprocessed,
+  input  logic [7:0]         start_number,
   input  logic [2:0]         cfg_iterations,
   input  logic [4*16-1:0]    cfg_thresholds,
   input  logic [6:0]         cfg_window,
@@ -31,7 +32,10 @@
   output logic               dropped_peak,
   output logic [16:0]        symbol_cycles,
   output logic [15:0]        stall_cycles,
-  output logic [23:0]        symbol_peaks
+  output logic [23:0]        symbol_peaks,
+  output logic [7:0]         last_number,
+  output logic [1:0]         last_table,
+  output logic               last_valid
 );
 
   // Check lane count
@@ -350,12 +354,17 @@
   logic [16:0]  cycle_count;
   logic [15:0]  stall_count;
 
+  // Take the last symbol's number from start_number and its table from table_select. Both still hold the symbol in
+  // processing when it finishes, because the next start is issued only after this one is done.
   always_ff @(posedge status_clk) begin
     if (rst) begin
       cycle_count <= '0;
       stall_count <= '0;
       symbol_cycles <= '0;
       stall_cycles <= '0;
+      last_number <= '0;
+      last_table <= '0;
+      last_valid <= 1'b0;
     end else if (start) begin
       cycle_count <= '0;
       stall_count <= '0;
@@ -365,6 +374,9 @@
       if (finish && processed) begin
         symbol_cycles <= cycle_count + 17'd1;
         stall_cycles <= stall_count;
+        last_number <= start_number;
+        last_table <= table_select;
+        last_valid <= 1'b1;
       end
     end
   end
diff -ruN a/rtl/cfr_pkg.sv b/rtl/cfr_pkg.sv
--- a/rtl/cfr_pkg.sv	2026-12-20 08:58:22.428094378 +0000
+++ b/rtl/cfr_pkg.sv	2026-12-20 08:58:29.191874330 +0000
@@ -37,6 +37,7 @@
   localparam logic [15:0] ADDR_SYMBOL_CYCLES = 16'h002C;
   localparam logic [15:0] ADDR_STALL_CYCLES = 16'h0030;
   localparam logic [15:0] ADDR_SYMBOL_PEAKS = 16'h0034;
+  localparam logic [15:0] ADDR_LAST_SYMBOL = 16'h0038;
   localparam logic [15:0] ADDR_TABLE_CENTER0 = 16'h0040;
   localparam logic [15:0] ADDR_TABLE_CENTER1 = 16'h0044;
   localparam logic [15:0] ADDR_TABLE_CENTER2 = 16'h0048;
diff -ruN a/rtl/cfr_regfile.sv b/rtl/cfr_regfile.sv
--- a/rtl/cfr_regfile.sv	2026-12-20 08:58:22.428583295 +0000
+++ b/rtl/cfr_regfile.sv	2026-12-20 08:58:29.192205641 +0000
@@ -38,6 +38,9 @@
   input  logic [16:0]       symbol_cycles,
   input  logic [15:0]       stall_cycles,
   input  logic [23:0]       symbol_peaks,      // iteration i in [6i+5:6i]
+  input  logic [7:0]        last_number,
+  input  logic [1:0]        last_table,
+  input  logic              last_valid,
 
   // Pulse table access
   output logic              table_request,
@@ -161,6 +164,9 @@
       ADDR_SYMBOL_PEAKS: begin
         read_value = {2'd0, symbol_peaks[23:18], 2'd0, symbol_peaks[17:12], 2'd0, symbol_peaks[11:6], 2'd0, symbol_peaks[5:0]};
       end
+      ADDR_LAST_SYMBOL: begin
+        read_value = {15'd0, last_valid, 6'd0, last_table, last_number};
+      end
       ADDR_TABLE_CENTER0,
       ADDR_TABLE_CENTER1,
       ADDR_TABLE_CENTER2,
diff -ruN a/rtl/gannet_cfr.sv b/rtl/gannet_cfr.sv
--- a/rtl/gannet_cfr.sv	2026-12-20 08:58:22.429572159 +0000
+++ b/rtl/gannet_cfr.sv	2026-12-20 08:58:29.192770991 +0000
@@ -76,6 +76,9 @@
   logic [16:0]        symbol_cycles;
   logic [15:0]        stall_cycles;
   logic [23:0]        symbol_peaks;
+  logic [7:0]         last_number;
+  logic [1:0]         last_table;
+  logic               last_valid;
 
   // Pulse tables
   logic               table_request;
@@ -225,6 +228,9 @@
     .symbol_cycles    (symbol_cycles),
     .stall_cycles     (stall_cycles),
     .symbol_peaks     (symbol_peaks),
+    .last_number      (last_number),
+    .last_table       (last_table),
+    .last_valid       (last_valid),
     .table_request    (table_request),
     .table_write      (table_write),
     .table_select     (table_select),
@@ -379,6 +385,7 @@
     .start             (engine_start),
     .start_buffer      (start_buffer),
     .start_unprocessed (start_unprocessed),
+    .start_number      (start_number),
     .cfg_iterations    (cfg_iterations),
     .cfg_thresholds    (cfg_thresholds),
     .cfg_window        (cfg_window),
@@ -401,7 +408,10 @@
     .dropped_peak      (dropped_peak),
     .symbol_cycles     (symbol_cycles),
     .stall_cycles      (stall_cycles),
-    .symbol_peaks      (symbol_peaks)
+    .symbol_peaks      (symbol_peaks),
+    .last_number       (last_number),
+    .last_table        (last_table),
+    .last_valid        (last_valid)
   );
 
   // Tie off the scan outputs, the chains are stitched after placement
