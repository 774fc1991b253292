Deliberate test bug: LAST_SYMBOL is updated when processing of a symbol starts instead
of in the cycle in which its figures are updated at the end.

--- a/build/last_symbol/src/rtl/cfr_engine.sv
+++ b/build/last_symbol/src/rtl/cfr_engine.sv
@@ -368,15 +368,17 @@
     end else if (start) begin
       cycle_count <= '0;
       stall_count <= '0;
+      if (!(cfg_iterations == 3'd0 || cfg_bypass || start_unprocessed)) begin
+        last_number <= start_number;
+        last_table <= cfg_table;
+        last_valid <= 1'b1;
+      end
     end else if (active) begin
       cycle_count <= cycle_count + 17'd1;
       stall_count <= stall_count + 16'(stall);
       if (finish && processed) begin
         symbol_cycles <= cycle_count + 17'd1;
         stall_cycles <= stall_count;
-        last_number <= start_number;
-        last_table <= table_select;
-        last_valid <= 1'b1;
       end
     end
   end
