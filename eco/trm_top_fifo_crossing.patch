--- a/rtl/trm_top.sv
+++ b/rtl/trm_top.sv
@@ -525,6 +525,7 @@ module trm_top #(
     trm_top_link_core u_link_core (
         .clk             (clk_core),
         .rst_n           (rst_core_sync_n),
+        .display_reset_n (rst_disp_n),
         .display_request (display_request),
         .display_ack     (display_ack),
         .core_ack        (core_ack),
@@ -542,6 +543,7 @@ module trm_top #(
     trm_top_link_disp u_link_disp (
         .clk             (clk_disp),
         .rst_n           (rst_disp_sync_n),
+        .core_reset_n    (rst_core_n),
         .core_ack        (core_ack),
         .core_request    (core_request),
         .display_request (display_request),
--- a/rtl/trm_top_link_core.sv
+++ b/rtl/trm_top_link_core.sv
@@ -6,6 +6,7 @@
 module trm_top_link_core (
     input  logic clk,
     input  logic rst_n,
+    input  logic display_reset_n,
 
     // link handshakes: the display requests, the core acknowledges after
     // its flush; the core requests after its own reset, the display
@@ -57,7 +58,21 @@ module trm_top_link_core (
     // that it is neither started again nor missed by the flush.
     logic frame_launched;
 
-    assign link_up     = core_ack && display_request_sync && core_request && display_ack_sync;
+    // The display's reset takes the link down at once, asynchronously: the
+    // read pointer that the reset clears needs two edges to pass its
+    // synchronizers, and nothing here may use it after the reset. The
+    // notice rises two edges after the reset ends, by which time
+    // display_request_sync is low.
+    logic display_running;
+
+    trm_sync u_display_running_sync (
+        .clk   (clk),
+        .rst_n (display_reset_n),
+        .d     (1'b1),
+        .q     (display_running)
+    );
+
+    assign link_up     = core_ack && display_request_sync && core_request && display_ack_sync && display_running;
     assign frame_start = frame_pending_sync && !frame_ack && link_up && frames_allowed && frame_idle
                       && !frame_launched;
 
--- a/rtl/trm_top_link_disp.sv
+++ b/rtl/trm_top_link_disp.sv
@@ -6,6 +6,7 @@
 module trm_top_link_disp (
     input  logic clk,
     input  logic rst_n,
+    input  logic core_reset_n,
 
     // link handshakes
     input  logic core_ack,
@@ -61,7 +62,21 @@ module trm_top_link_disp (
         .q     (frames_open_sync)
     );
 
-    assign link_up = display_request && core_ack_sync && display_ack && core_request_sync;
+    // The core's reset takes the link down at once, asynchronously: the
+    // write pointer that the reset clears needs two edges to pass its
+    // synchronizers, and nothing here may use it after the reset. The
+    // notice rises two edges after the reset ends, by which time
+    // core_ack_sync and core_request_sync are low.
+    logic core_running;
+
+    trm_sync u_core_running_sync (
+        .clk   (clk),
+        .rst_n (core_reset_n),
+        .d     (1'b1),
+        .q     (core_running)
+    );
+
+    assign link_up = display_request && core_ack_sync && display_ack && core_request_sync && core_running;
 
     // ------------------------------------------------------------------
     // link handshakes
--- a/rtl/trm_top_serializer.sv
+++ b/rtl/trm_top_serializer.sv
@@ -101,7 +101,14 @@ module trm_top_serializer (
     // ------------------------------------------------------------------
     // read pointer and row position
     // ------------------------------------------------------------------
+    // read_binary selects the head word and may step by two at a row end.
+    // The pointer shown to the core side follows it by at most one Gray
+    // code per edge while the link is up, so that each of its changes
+    // turns one bit. It lags by one word for the edge after such a row end,
+    // which only shows the core side the FIFO fuller than it is.
     logic [2:0] read_next;
+    logic [2:0] read_shown;
+    logic [2:0] shown_next;
 
     always_comb begin
         read_next = read_binary;
@@ -116,16 +123,27 @@ module trm_top_serializer (
         end
     end
 
+    always_comb begin
+        shown_next = read_shown;
+        if (!link_up) begin
+            shown_next = 3'd0;
+        end else if (read_shown != read_next) begin
+            shown_next = read_shown + 3'd1;
+        end
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             read_binary <= '0;
+            read_shown  <= '0;
             read_gray   <= '0;
             row_start   <= 1'b1;
             position    <= '0;
             beat        <= '0;
         end else begin
             read_binary <= read_next;
-            read_gray   <= read_next ^ (read_next >> 1);
+            read_shown  <= shown_next;
+            read_gray   <= shown_next ^ (shown_next >> 1);
             if (!link_up) begin
                 row_start <= 1'b1;
                 position  <= '0;
