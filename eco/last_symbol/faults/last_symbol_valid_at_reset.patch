Deliberate test bug: rst_n sets the VALID bit of LAST_SYMBOL instead of clearing it.

--- a/build/last_symbol/src/rtl/cfr_engine.sv
+++ b/build/last_symbol/src/rtl/cfr_engine.sv
@@ -364,7 +364,7 @@
       stall_cycles <= '0;
       last_number <= '0;
       last_table <= '0;
-      last_valid <= 1'b0;
+      last_valid <= 1'b1;
     end else if (start) begin
       cycle_count <= '0;
       stall_count <= '0;
