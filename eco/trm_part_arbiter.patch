--- a/rtl/trm_part_arbiter.sv
+++ b/rtl/trm_part_arbiter.sv
@@ -3,6 +3,10 @@
 // Bank arbiter, grant register and credit registers
 // ============================================================================
 
+// Release 1.1 added the stamp turn (stamp_waited, stamp_turn): a stamp head
+// passed over at the last edge goes ahead of readout and maintenance.
+// Reversing eco/trm_part_arbiter.patch gives release 1.0's arbiter.
+
 module trm_part_arbiter (
     input  logic         clk,
     input  logic         rst_n,
@@ -78,9 +82,17 @@
     assign maint_blocked = read_stage_access && (read_stage_bank == maint_bank);
     assign read_blocked  = read_stage_access && (read_stage_bank == read_bank);
 
-    assign read_eligible  = read_valid && (read_table_write || !read_blocked);
-    assign maint_eligible = maint_valid && !maint_blocked;
+    // A stamp head that was passed over at the last edge goes first as soon
+    // as the slot rule lets it, ahead of readout and maintenance. Only the
+    // slot rule can then hold it, so it is granted at most three cycles after
+    // it reaches the head.
+    logic stamp_waited;
+    logic stamp_turn;
+
     assign stamp_eligible = stamp_valid && !stamp_blocked;
+    assign stamp_turn     = stamp_waited && stamp_eligible;
+    assign read_eligible  = read_valid && !stamp_turn && (read_table_write || !read_blocked);
+    assign maint_eligible = maint_valid && !stamp_turn && !maint_blocked;
 
     assign read_pop  = grant_ok && read_eligible;
     assign maint_pop = grant_ok && !read_eligible && maint_eligible;
@@ -145,7 +157,7 @@
     end
 
     // ------------------------------------------------------------------
-    // grant and credit registers
+    // grant, credit and stamp wait registers
     // ------------------------------------------------------------------
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -155,6 +167,7 @@
             credit_stamp      <= 1'b0;
             credit_maint      <= 1'b0;
             credit_read       <= 1'b0;
+            stamp_waited      <= 1'b0;
         end else begin
             grant_valid       <= next_valid;
             grant_access      <= next_access;
@@ -162,6 +175,7 @@
             credit_stamp      <= stamp_pop;
             credit_maint      <= maint_pop;
             credit_read       <= read_pop;
+            stamp_waited      <= stamp_valid && !stamp_pop;
         end
     end
 
