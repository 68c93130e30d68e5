Lane status ECO, testbench: lane status across lane and core resets

diff --git a/tb/lichen_tb.sv b/tb/lichen_tb.sv
index ae854ab..2dddd5f 100644
--- a/tb/lichen_tb.sv
+++ b/tb/lichen_tb.sv
@@ -2228,6 +2228,7 @@ module lichen_tb;
   task automatic overflow_saturation();
     logic [255:0] r;
     logic [255:0] earlier;
+    logic [255:0] kept [LANES];
     real burst_start;
     note($sformatf("lane 1 overflow count driven past its limit with %0d markers", OVERFLOW_BURST));
     lane_status(1, earlier);
@@ -2276,10 +2277,34 @@ module lichen_tb;
     note($sformatf("lane 1 shows %0d overflows after %0d", r[159:144], OVERFLOW_BURST));
     expect_field("lane 1 overflows, saturated", r[159:144], 16'hFFFF);
 
-    // Clear lanes 0 and 1 and align all four again
+    // Reset lane 1 and expect its copy cleared, the saturated overflow count included, with the other lanes as
+    // they were. Lane 0 is still in its own reset.
+    /* verilator unroll_disable */
+    for (int n = 0; n < LANES; n++) if (n != 1) lane_status(n, kept[n]);
+    kept[1] = r;
     rx_rst_n[1] = 1'b0;
     note("rx1_rst_n asserted");
-    wait_core(8);
+    wait_core(4);
+    lane_status(1, r);
+    note($sformatf("lane 1 in its reset shows lock %0d, CRC errors %0d, overflows %0d, lock losses %0d, discards %0d",
+                   r[191], r[175:160], r[159:144], r[143:128], r[127:112]));
+    expect_field("lane 1 lock 4 core cycles into its reset", r[191], 0);
+    expect_field("lane 1 CRC errors 4 core cycles into its reset", r[175:160], 0);
+    expect_field("lane 1 overflows 4 core cycles into its reset", r[159:144], 0);
+    expect_field("lane 1 lock losses 4 core cycles into its reset", r[143:128], 0);
+    expect_field("lane 1 discarded frames 4 core cycles into its reset", r[127:112], kept[1][127:112]);
+    /* verilator unroll_disable */
+    for (int n = 0; n < LANES; n++) begin
+      if (n == 1) continue;
+      lane_status(n, r);
+      if (r[191] != kept[n][191] || r[175:112] != kept[n][175:112])
+        fail($sformatf("lane %0d status during the lane 1 reset: lock %0d, CRC errors %0d, overflows %0d, lock losses %0d, discards %0d; %s",
+                       n, r[191], r[175:160], r[159:144], r[143:128], r[127:112],
+                       $sformatf("expected %0d, %0d, %0d, %0d, %0d as read before it", kept[n][191], kept[n][175:160],
+                                 kept[n][159:144], kept[n][143:128], kept[n][127:112])));
+    end
+
+    // Release lanes 0 and 1 and align all four again
     rx_rst_n[0] = 1'b1;
     rx_rst_n[1] = 1'b1;
     note("rx0_rst_n and rx1_rst_n released");
@@ -2751,7 +2776,7 @@ module lichen_tb;
 
     base = frames_created;
     add_frames(24, RANDOM);
-    frame_bad_crc[base + 6] = 4'b0100;
+    frame_bad_crc[base + 6] = 4'b1111;
     mark_frame(base + 6, NEVER);
     queue_command(header(OP_SOURCE_MASK, 0, 3));
     queue_command(32'h0000_FFFF);
@@ -2759,7 +2784,7 @@ module lichen_tb;
     send_command(32'h0000_FFFF);
     start_background();
     wait_lane_done(0, base + 8);
-    check_lane(2, 1, 1, 0, 0, -1, -1);
+    check_lanes(-1, 1, 1, 0, 0, -1, -1);
     wait_lane_started(0, base + 14);
     stop_background();
 
@@ -2782,7 +2807,7 @@ module lichen_tb;
     expect_field("source 20 enabled after the core reset", r[191], 1);
     source_status(trace_sources - 1, r);
     expect_field($sformatf("source %0d enabled after the core reset", trace_sources - 1), r[191], 1);
-    check_lane(2, -1, 0, 0, 0, -1, 0);
+    check_lanes(-1, -1, 0, 0, 0, -1, 0);
 
     // Give source 9 enough records to read out across the next reset
     add_frames(6, RANDOM);
@@ -2828,6 +2853,131 @@ module lichen_tb;
     check_lanes(-1, 1, 0, 0, 0, -1, 0);
   endtask
 
+  // Lane status copy across lane resets. Every lane is idle around each reset, so no frame is discarded and the
+  // other lanes' copies, lock flags and discard counts must read as before it.
+  localparam int STATUS_LANE = 2;
+  logic [255:0] status_before [LANES];
+  longint       status_reset_cycle = 0;
+
+  task automatic keep_status_before();
+    for (int n = 0; n < LANES; n++) lane_status(n, status_before[n]);
+  endtask
+
+  task automatic pulse_status_lane_reset();
+    @(posedge core_clk);
+    #(core_period * 0.3);
+    rx_rst_n[STATUS_LANE] = 1'b0;
+    status_reset_cycle = core_cycle;
+    lane_reset_asserted(STATUS_LANE);
+  endtask
+
+  // Read the lane's status and expect lock and counts at 0, naming the cycle in which the command was accepted
+  task automatic expect_status_cleared(string when);
+    logic [255:0] r;
+    longint word;
+    longint cycle;
+    word = commands_queued + 1;
+    lane_status(STATUS_LANE, r);
+    cycle = accept_cycle[word - 1];
+    if (r[191] != 1'b0 || r[175:128] != '0 || r[127:112] != status_before[STATUS_LANE][127:112])
+      fail($sformatf("lane %0d status %s, LANE_STATUS accepted in core cycle %0d (%0d after rx%0d_rst_n fell): %s",
+                     STATUS_LANE, when, cycle, cycle - status_reset_cycle, STATUS_LANE,
+                     $sformatf("lock %0d, CRC errors %0d, overflows %0d, lock losses %0d, discards %0d; expected 0, 0, 0, 0, %0d",
+                               r[191], r[175:160], r[159:144], r[143:128], r[127:112], status_before[STATUS_LANE][127:112])));
+  endtask
+
+  task automatic expect_lane_counts(string when, int crc_errors, int lock_losses);
+    logic [255:0] r;
+    lane_status(STATUS_LANE, r);
+    expect_field($sformatf("lane %0d lock %s", STATUS_LANE, when), r[191], 1);
+    expect_field($sformatf("lane %0d CRC errors %s", STATUS_LANE, when), r[175:160], crc_errors);
+    expect_field($sformatf("lane %0d overflows %s", STATUS_LANE, when), r[159:144], 0);
+    expect_field($sformatf("lane %0d lock losses %s", STATUS_LANE, when), r[143:128], lock_losses);
+  endtask
+
+  task automatic expect_others_kept(string when);
+    logic [255:0] r;
+    for (int n = 0; n < LANES; n++) begin
+      if (n == STATUS_LANE) continue;
+      lane_status(n, r);
+      if (r[191] != 1'b1 || r[175:112] != status_before[n][175:112])
+        fail($sformatf("lane %0d status %s: lock %0d, CRC errors %0d, overflows %0d, lock losses %0d, discards %0d; %s",
+                       n, when, r[191], r[175:160], r[159:144], r[143:128], r[127:112],
+                       $sformatf("expected 1, %0d, %0d, %0d, %0d as read before the reset", status_before[n][175:160],
+                                 status_before[n][159:144], status_before[n][143:128], status_before[n][127:112])));
+    end
+  endtask
+
+  task automatic lane_status_clear();
+    int base;
+    note($sformatf("lane %0d status copy across its resets", STATUS_LANE));
+
+    // Give the lane a CRC error and a lock loss, both carried by the header of the frame that relocks it
+    base = frames_created;
+    add_frames(6, RANDOM);
+    frame_bad_crc[base + 1][STATUS_LANE] = 1'b1;
+    frame_bad_marker[base + 3][STATUS_LANE] = 1'b1;
+    mark_frame(base + 1, NEVER);
+    mark_frame(base + 3, NEVER);
+    mark_frame(base + 4, EITHER);
+    wait_ingest_idle();
+    expect_lane_counts("before its reset", 1, 1);
+
+    // Reset the lane with its clock running, and read the copy while the reset is held and after its release
+    keep_status_before();
+    pulse_status_lane_reset();
+    wait_core(4);
+    expect_status_cleared("4 core cycles into its reset");
+    expect_others_kept($sformatf("during the lane %0d reset", STATUS_LANE));
+    wait_core(200);
+    expect_status_cleared("with its reset held for 200 more core cycles");
+    rx_rst_n[STATUS_LANE] = 1'b1;
+    lane_reset_released(STATUS_LANE);
+    wait_core(SYNC_EDGES + 2);
+    expect_status_cleared("after its reset, before its next header");
+    expect_others_kept($sformatf("after the lane %0d reset", STATUS_LANE));
+
+    // Relock on a good frame, count a CRC error, and expect the header after it to carry that count
+    base = frames_created;
+    add_frames(4, RANDOM);
+    frame_bad_crc[base + 1][STATUS_LANE] = 1'b1;
+    mark_frame(base, EITHER);
+    mark_frame(base + 1, NEVER);
+    wait_lane_done(STATUS_LANE, base);
+    wait_core(60);
+    expect_lane_counts("once it has relocked", 0, 0);
+    wait_ingest_idle();
+    expect_lane_counts("after the header that follows its CRC error", 1, 0);
+
+    // Stop the lane clock, then hold the reset through the stop and the restart
+    keep_status_before();
+    lane_clock_run[STATUS_LANE] = 1'b0;
+    note($sformatf("rx%0d_clk stopped", STATUS_LANE));
+    #(5.0);
+    pulse_status_lane_reset();
+    wait_core(4);
+    expect_status_cleared("4 core cycles into its reset with its clock stopped");
+    expect_others_kept($sformatf("during the lane %0d reset with its clock stopped", STATUS_LANE));
+    wait_core(300);
+    expect_status_cleared("with its clock stopped and its reset held for 300 more core cycles");
+    lane_clock_run[STATUS_LANE] = 1'b1;
+    note($sformatf("rx%0d_clk restarts with rx%0d_rst_n low", STATUS_LANE, STATUS_LANE));
+    wait_core(20);
+    expect_status_cleared("with its clock running again and its reset still held");
+    rx_rst_n[STATUS_LANE] = 1'b1;
+    lane_reset_released(STATUS_LANE);
+    wait_core(SYNC_EDGES + 2);
+    expect_status_cleared("after the reset that held through the clock stop");
+
+    // Relock and expect the counts since that reset
+    base = frames_created;
+    add_frames(3, RANDOM);
+    mark_frame(base, EITHER);
+    wait_ingest_idle();
+    expect_lane_counts("after the headers that follow its second reset", 0, 0);
+    check_lane(0, 1, 1, 0, 0, -1, 0);
+  endtask
+
   // Lane resets, mid-frame and right before a marker
   task automatic run_reset_lane();
     logic [255:0] r;
@@ -2879,6 +3029,7 @@ module lichen_tb;
     stop_background();
     check_lane(3, 1, 0, 0, 0, -1, 0);
     check_lane(0, 1, 1, 0, 0, -1, 0);
+    lane_status_clear();
     drain_all();
     check_lanes(-1, 1, -1, 0, 0, -1, 0);
   endtask
