Deliberate test bug: a symbol that ends unprocessed (bypass, ITERATIONS of 0 or sym_num of
140 or more) still updates LAST_SYMBOL.

--- a/build/last_symbol/src/rtl/cfr_engine.sv
+++ b/build/last_symbol/src/rtl/cfr_engine.sv
@@ -371,13 +371,15 @@
     end else if (active) begin
       cycle_count <= cycle_count + 17'd1;
       stall_count <= stall_count + 16'(stall);
-      if (finish && processed) begin
-        symbol_cycles <= cycle_count + 17'd1;
-        stall_cycles <= stall_count;
+      if (finish) begin
         last_number <= start_number;
         last_table <= table_select;
         last_valid <= 1'b1;
       end
+      if (finish && processed) begin
+        symbol_cycles <= cycle_count + 17'd1;
+        stall_cycles <= stall_count;
+      end
     end
   end
 
