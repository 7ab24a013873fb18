diff --git a/rtl/trm_top.sv b/rtl/trm_top.sv
index 3b3028e..3c9a525 100644
--- a/rtl/trm_top.sv
+++ b/rtl/trm_top.sv
@@ -525,7 +525,6 @@ module trm_top #(
     trm_top_link_core u_link_core (
         .clk             (clk_core),
         .rst_n           (rst_core_sync_n),
-        .display_reset_n (rst_disp_n),
         .display_request (display_request),
         .display_ack     (display_ack),
         .core_ack        (core_ack),
@@ -543,7 +542,6 @@ module trm_top #(
     trm_top_link_disp u_link_disp (
         .clk             (clk_disp),
         .rst_n           (rst_disp_sync_n),
-        .core_reset_n    (rst_core_n),
         .core_ack        (core_ack),
         .core_request    (core_request),
         .display_request (display_request),
diff --git a/rtl/trm_top_fifo_write.sv b/rtl/trm_top_fifo_write.sv
index 1dbdbd5..9f23f06 100644
--- a/rtl/trm_top_fifo_write.sv
+++ b/rtl/trm_top_fifo_write.sv
@@ -34,15 +34,29 @@ module trm_top_fifo_write (
     // ------------------------------------------------------------------
     // read pointer synchronizers, on the free clock
     // ------------------------------------------------------------------
+    // Three stages: a display reset clears the read pointer and the
+    // display's link handshakes at once, and the handshakes pass two
+    // stages, so the link is down here no later than the edge that shows
+    // the cleared pointer, even when a handshake bit settles an edge late.
+    logic [2:0] read_gray_second;
+
     for (genvar b = 0; b < 3; b++) begin : g_read_sync
         trm_sync u_sync (
             .clk   (clk_free),
             .rst_n (rst_n),
             .d     (read_gray[b]),
-            .q     (read_gray_sync[b])
+            .q     (read_gray_second[b])
         );
     end
 
+    always_ff @(posedge clk_free or negedge rst_n) begin
+        if (!rst_n) begin
+            read_gray_sync <= '0;
+        end else begin
+            read_gray_sync <= read_gray_second;
+        end
+    end
+
     assign read_binary[2] = read_gray_sync[2];
     assign read_binary[1] = read_gray_sync[2] ^ read_gray_sync[1];
     assign read_binary[0] = read_gray_sync[2] ^ read_gray_sync[1] ^ read_gray_sync[0];
diff --git a/rtl/trm_top_link_core.sv b/rtl/trm_top_link_core.sv
index cac850b..ab97ae3 100644
--- a/rtl/trm_top_link_core.sv
+++ b/rtl/trm_top_link_core.sv
@@ -6,7 +6,6 @@
 module trm_top_link_core (
     input  logic clk,
     input  logic rst_n,
-    input  logic display_reset_n,
 
     // link handshakes: the display requests, the core acknowledges after
     // its flush; the core requests after its own reset, the display
@@ -58,21 +57,11 @@ module trm_top_link_core (
     // that it is neither started again nor missed by the flush.
     logic frame_launched;
 
-    // The display's reset takes the link down at once, asynchronously: the
-    // read pointer that the reset clears needs two edges to pass its
-    // synchronizers, and nothing here may use it after the reset. The
-    // notice rises two edges after the reset ends, by which time
-    // display_request_sync is low.
-    logic display_running;
-
-    trm_sync u_display_running_sync (
-        .clk   (clk),
-        .rst_n (display_reset_n),
-        .d     (1'b1),
-        .q     (display_running)
-    );
-
-    assign link_up     = core_ack && display_request_sync && core_request && display_ack_sync && display_running;
+    // A display reset clears display_request and display_ack, and the core
+    // side learns of it only through their synchronizers. The read pointer
+    // that the same reset clears passes three stages, so it never reaches
+    // the core side before the link is down.
+    assign link_up     = core_ack && display_request_sync && core_request && display_ack_sync;
     assign frame_start = frame_pending_sync && !frame_ack && link_up && frames_allowed && frame_idle
                       && !frame_launched;
 
diff --git a/rtl/trm_top_link_disp.sv b/rtl/trm_top_link_disp.sv
index e52823f..905a5c5 100644
--- a/rtl/trm_top_link_disp.sv
+++ b/rtl/trm_top_link_disp.sv
@@ -6,7 +6,6 @@
 module trm_top_link_disp (
     input  logic clk,
     input  logic rst_n,
-    input  logic core_reset_n,
 
     // link handshakes
     input  logic core_ack,
@@ -62,21 +61,11 @@ module trm_top_link_disp (
         .q     (frames_open_sync)
     );
 
-    // The core's reset takes the link down at once, asynchronously: the
-    // write pointer that the reset clears needs two edges to pass its
-    // synchronizers, and nothing here may use it after the reset. The
-    // notice rises two edges after the reset ends, by which time
-    // core_ack_sync and core_request_sync are low.
-    logic core_running;
-
-    trm_sync u_core_running_sync (
-        .clk   (clk),
-        .rst_n (core_reset_n),
-        .d     (1'b1),
-        .q     (core_running)
-    );
-
-    assign link_up = display_request && core_ack_sync && display_ack && core_request_sync && core_running;
+    // A core reset clears core_ack and core_request, and the display side
+    // learns of it only through their synchronizers. The write pointer that
+    // the same reset clears passes three stages, so it never reaches the
+    // serializer before the link is down.
+    assign link_up = display_request && core_ack_sync && display_ack && core_request_sync;
 
     // ------------------------------------------------------------------
     // link handshakes
diff --git a/rtl/trm_top_serializer.sv b/rtl/trm_top_serializer.sv
index 5360067..e0552b6 100644
--- a/rtl/trm_top_serializer.sv
+++ b/rtl/trm_top_serializer.sv
@@ -28,6 +28,11 @@ module trm_top_serializer (
     // ------------------------------------------------------------------
     // write pointer synchronizers, on the free clock
     // ------------------------------------------------------------------
+    // Three stages: a core reset clears the write pointer and the core's
+    // link handshakes at once, and the handshakes pass two stages, so the
+    // link is down here no later than the edge that shows the cleared
+    // pointer, even when a handshake bit settles an edge late.
+    logic [2:0] write_gray_second;
     logic [2:0] write_gray_sync;
     logic [2:0] write_binary;
 
@@ -36,10 +41,18 @@ module trm_top_serializer (
             .clk   (clk_free),
             .rst_n (rst_n),
             .d     (write_gray[b]),
-            .q     (write_gray_sync[b])
+            .q     (write_gray_second[b])
         );
     end
 
+    always_ff @(posedge clk_free or negedge rst_n) begin
+        if (!rst_n) begin
+            write_gray_sync <= '0;
+        end else begin
+            write_gray_sync <= write_gray_second;
+        end
+    end
+
     assign write_binary[2] = write_gray_sync[2];
     assign write_binary[1] = write_gray_sync[2] ^ write_gray_sync[1];
     assign write_binary[0] = write_gray_sync[2] ^ write_gray_sync[1] ^ write_gray_sync[0];
@@ -161,6 +174,10 @@ module trm_top_serializer (
     // ------------------------------------------------------------------
     // output register
     // ------------------------------------------------------------------
+    // A beat held on pix_valid stays until it is taken, also through a
+    // reset of the core. The frame it belongs to has then ended with the
+    // link, so the beat is no longer that frame's last, and taking it must
+    // not end the frame that runs by then.
     logic pix_last;
 
     always_ff @(posedge clk or negedge rst_n) begin
@@ -174,10 +191,14 @@ module trm_top_serializer (
             pix_sof   <= row_start && head_frame_first;
             pix_last  <= row_end && head_frame_last;
             pix_data  <= beat_data;
-        end else if (pix_ready) begin
-            pix_valid <= 1'b0;
-            pix_sof   <= 1'b0;
-            pix_last  <= 1'b0;
+        end else begin
+            if (pix_ready) begin
+                pix_valid <= 1'b0;
+                pix_sof   <= 1'b0;
+            end
+            if (pix_ready || !link_up) begin
+                pix_last  <= 1'b0;
+            end
         end
     end
 
