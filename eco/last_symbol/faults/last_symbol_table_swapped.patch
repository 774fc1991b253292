Deliberate test bug: the two table bits of LAST_SYMBOL are swapped.

--- a/build/last_symbol/src/rtl/cfr_engine.sv
+++ b/build/last_symbol/src/rtl/cfr_engine.sv
@@ -375,7 +375,7 @@
         symbol_cycles <= cycle_count + 17'd1;
         stall_cycles <= stall_count;
         last_number <= start_number;
-        last_table <= table_select;
+        last_table <= {table_select[0], table_select[1]};
         last_valid <= 1'b1;
       end
     end
