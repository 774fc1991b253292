Deliberate test bug: LAST_SYMBOL takes the symbol processed before the last one, so it
names the symbol one processed symbol late.

--- a/build/last_symbol/src/rtl/cfr_engine.sv
+++ b/build/last_symbol/src/rtl/cfr_engine.sv
@@ -353,6 +353,9 @@
   // Cycle and stall counts of the symbol
   logic [16:0]  cycle_count;
   logic [15:0]  stall_count;
+  logic [7:0]   held_number;
+  logic [1:0]   held_table;
+  logic         held_valid;
 
   // Take the last symbol's number from start_number and its table from table_select. Both still hold the symbol in
   // processing when it finishes, because the next start is issued only after this one is done.
@@ -365,6 +368,9 @@
       last_number <= '0;
       last_table <= '0;
       last_valid <= 1'b0;
+      held_number <= '0;
+      held_table <= '0;
+      held_valid <= 1'b0;
     end else if (start) begin
       cycle_count <= '0;
       stall_count <= '0;
@@ -374,9 +380,12 @@
       if (finish && processed) begin
         symbol_cycles <= cycle_count + 17'd1;
         stall_cycles <= stall_count;
-        last_number <= start_number;
-        last_table <= table_select;
-        last_valid <= 1'b1;
+        last_number <= held_number;
+        last_table <= held_table;
+        last_valid <= held_valid;
+        held_number <= start_number;
+        held_table <= table_select;
+        held_valid <= 1'b1;
       end
     end
   end
