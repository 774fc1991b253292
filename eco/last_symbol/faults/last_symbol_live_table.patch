Deliberate test bug: LAST_SYMBOL takes the table from the schedule entry as it stands at
the end of processing, not from the one that the symbol started with.

--- a/build/last_symbol/src/rtl/cfr_engine.sv
+++ b/build/last_symbol/src/rtl/cfr_engine.sv
@@ -375,7 +375,7 @@
         symbol_cycles <= cycle_count + 17'd1;
         stall_cycles <= stall_count;
         last_number <= start_number;
-        last_table <= table_select;
+        last_table <= cfg_table;
         last_valid <= 1'b1;
       end
     end
