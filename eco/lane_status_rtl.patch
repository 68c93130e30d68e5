Lane status ECO, RTL: a lane reset clears the core's copy of that lane's counts

diff --git a/rtl/deskew.sv b/rtl/deskew.sv
index 1bb8339..d492c88 100644
--- a/rtl/deskew.sv
+++ b/rtl/deskew.sv
@@ -14,6 +14,7 @@ module deskew (
   output logic [255:0]     record_data,
   input  logic             record_ready,
   input  logic             counter_clear,
+  input  logic [3:0]       lane_clear,
   output logic [3:0][15:0] crc_errors,
   output logic [3:0][15:0] overflows,
   output logic [3:0][15:0] lock_losses,
@@ -324,7 +325,9 @@ module deskew (
     end
   end
 
-  // Keep the status of the last header read
+  // Keep the status of the last header read since the lane's reset. A lane reset
+  // clears the lane's copy and wins over a header read in the same cycle, since that
+  // header was written before the reset.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       crc_errors_q <= '0;
@@ -332,7 +335,11 @@ module deskew (
       lock_losses_q <= '0;
     end else begin
       for (int lane = 0; lane < 4; lane++) begin
-        if (state_q == HEADER_DATA && round_q[lane] && !lost[lane]) begin
+        if (lane_clear[lane]) begin
+          crc_errors_q[lane] <= '0;
+          overflows_q[lane] <= '0;
+          lock_losses_q[lane] <= '0;
+        end else if (state_q == HEADER_DATA && round_q[lane] && !lost[lane]) begin
           crc_errors_q[lane] <= header_crc_errors[lane];
           overflows_q[lane] <= header_overflows[lane];
           lock_losses_q[lane] <= header_lock_losses[lane];
diff --git a/rtl/lichen.sv b/rtl/lichen.sv
index 0ba1544..8fdee47 100644
--- a/rtl/lichen.sv
+++ b/rtl/lichen.sv
@@ -429,6 +429,7 @@ module lichen #(
     .record_data    (record_data),
     .record_ready   (record_ready),
     .counter_clear  (counter_clear),
+    .lane_clear     (lane_clear),
     .crc_errors     (crc_errors),
     .overflows      (overflows),
     .lock_losses    (lock_losses),
