--- a/rtl/trm_part_bank.sv
+++ b/rtl/trm_part_bank.sv
@@ -94,9 +94,13 @@
     // Each attempt spans two edges of the gated clock and is cancelled by a
     // reset at any time between them. A partition whose gate stops during a
     // reset has no edge inside it, and its next edge must not be compared
-    // with the last one before the reset.
+    // with the last one before the reset. The assertion also ticks when
+    // the reset falls while the clock is low, because a simulator that takes
+    // the disable condition only at ticks (Verilator) would otherwise
+    // complete the attempt of the last edge before the reset at the first
+    // edge after it.
     a_bist_guard : assert property (
-        @(posedge clk) disable iff (!rst_n)
+        @(posedge (clk || !rst_n)) disable iff (!rst_n)
         1'b1 |=> (bist_mode == $past(bist_mode)) || (!any_access && !$past(any_access)));
 
     // no access lost to the guard
