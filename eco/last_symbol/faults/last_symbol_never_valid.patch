Deliberate test bug: the VALID bit of LAST_SYMBOL is never set.

--- a/build/last_symbol/src/rtl/cfr_engine.sv
+++ b/build/last_symbol/src/rtl/cfr_engine.sv
@@ -376,7 +376,7 @@
         stall_cycles <= stall_count;
         last_number <= start_number;
         last_table <= table_select;
-        last_valid <= 1'b1;
+        last_valid <= 1'b0;
       end
     end
   end
