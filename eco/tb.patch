Release 2.0 testbench change, applied by make to the copy of the benches
under build/ (patch -p1 from the project's root); tb/ itself stays as
frozen.
- ID_VALUE is 0x55424402, in the top-level bench and in the netlist reset
  bench. The netlist latency and scan benches read no register and are
  unchanged.
- Cases are read from build/eco/src/tests/cases, written by the patched
  model, and COUNT_REPORTS is compared with the eighth line of counts.hex.
- Wherever the counters are read with no lane busy and the queue empty,
  COUNT_STARTS must equal min(0xFFFF, COUNT_REPORTS + COUNT_UNCONFIRMED).
--- a/tb/auriga_ubd_tb.sv
+++ b/tb/auriga_ubd_tb.sv
@@ -56,11 +56,12 @@
   localparam logic [11:0] REG_CH_CTRL           = 12'h100;
   localparam logic [11:0] REG_CH_FREQ           = 12'h104;
   localparam logic [11:0] REG_CH_THRESH         = 12'h108;
-  localparam logic [31:0] ID_VALUE              = 32'h5542_4401;
+  localparam logic [31:0] ID_VALUE              = 32'h5542_4402;
   localparam int          RW_REGISTERS          = 26;
   localparam int          CHANNELS              = 8;
   localparam int          LANES                 = 2;
   localparam int          QUEUE_DEPTH           = 4;
+  localparam int          COUNTER_MAX           = 'hFFFF;
 
   // stream, bin, report and ready modes
   localparam int STREAM_OFF    = 0;
@@ -253,6 +254,7 @@
   longint last_capture_edge  = -1;
   int     burst_intervals    = 0;
   int     reports_compared   = 0;
+  int     sums_checked       = 0;
   int     ready_mode         = READY_HIGH;
   int     ready_left         = 0;
 
@@ -273,8 +275,10 @@
   // --------------------------------------------------------------------------
 
   task automatic finish_run();
-    $display("checked %0d bins, %0d reports and %0d frame latencies (%0d to %0d clk_core cycles)", bins_compared,
-             reports_compared, latency_frames, latency_min, latency_max);
+    $display("checked %0d bins, %0d reports, %0d counter sums and %0d frame latencies (%0d to %0d clk_core cycles)",
+             bins_compared, reports_compared, sums_checked, latency_frames, latency_min, latency_max);
+    if (sums_checked == 0)
+      fail("the counter sum was never read with the block idle");
     if (latency_frames == 0)
       fail("no frame latency was measured");
     else
@@ -719,8 +723,37 @@
     core_wait(int'(COUNTER_WAIT_NS / core_period_ns));
     expect_read(REG_COUNT_DROPPED, {16'h0, counts[4][15:0]}, "COUNT_DROPPED");
     expect_read(REG_COUNT_UNCONFIRMED, {16'h0, counts[5][15:0]}, "COUNT_UNCONFIRMED");
-    expect_read(REG_COUNT_REPORTS, {16'h0, counts[3][15:0]}, "COUNT_REPORTS");
+    expect_read(REG_COUNT_REPORTS, {16'h0, counts[7][15:0]}, "COUNT_REPORTS");
     expect_read(REG_COUNT_STARTS, {16'h0, counts[6][15:0]}, "COUNT_STARTS");
+    check_counter_sum("end of case");
+  endtask
+
+  // With no lane busy and the queue empty, every start has ended in a report
+  // or an unconfirmed release. STATUS is read on both sides of the counters,
+  // because they can come from different snapshots.
+  task automatic check_counter_sum(input string label);
+    logic [31:0] status_first;
+    logic [31:0] status_last;
+    logic [31:0] starts;
+    logic [31:0] reports;
+    logic [31:0] unconfirmed;
+    int          sum;
+    ahb_read(REG_STATUS, status_first);
+    ahb_read(REG_COUNT_STARTS, starts);
+    ahb_read(REG_COUNT_REPORTS, reports);
+    ahb_read(REG_COUNT_UNCONFIRMED, unconfirmed);
+    ahb_read(REG_STATUS, status_last);
+    if ({status_first[6:4], status_first[2:0], status_last[6:4], status_last[2:0]} !== 12'h000)
+      $display("%s: counter sum not checked, STATUS %08h then %08h", label, status_first, status_last);
+    else begin
+      sum = int'(reports[15:0]) + int'(unconfirmed[15:0]);
+      if (sum > COUNTER_MAX)
+        sum = COUNTER_MAX;
+      if (starts !== 32'(sum))
+        fail($sformatf("%s: COUNT_STARTS %04h, expected %04h from COUNT_REPORTS %04h and COUNT_UNCONFIRMED %04h",
+                       label, starts, sum, reports, unconfirmed));
+      sums_checked = sums_checked + 1;
+    end
   endtask
 
   // --------------------------------------------------------------------------
@@ -742,15 +775,15 @@
 
   task automatic load_case();
     string folder;
-    folder = $sformatf("tests/cases/%s", test_name);
+    folder = $sformatf("build/eco/src/tests/cases/%s", test_name);
 
     for (int i = 0; i < 8; i++)
       counts[i] = {1'b1, 32'h0};
     open_case_file({folder, "/counts.hex"});
     $readmemh({folder, "/counts.hex"}, counts);
-    for (int i = 0; i < 7; i++)
+    for (int i = 0; i < 8; i++)
       if (counts[i][32] !== 1'b0)
-        abort("counts.hex holds fewer than seven lines");
+        abort("counts.hex holds fewer than eight lines");
     stimulus_length  = counts[0][31:0];
     config_length    = counts[1][31:0];
     expected_bins    = counts[2][31:0];
@@ -1141,6 +1174,7 @@
     expect_read(REG_COUNT_UNCONFIRMED, 32'h0, "COUNT_UNCONFIRMED after reset");
     expect_read(REG_COUNT_REPORTS, 32'h0, "COUNT_REPORTS after reset");
     expect_read(REG_COUNT_STARTS, 32'h0, "COUNT_STARTS after reset");
+    check_counter_sum("after reset");
 
     // word writes and reserved bits
     pattern[0] = 32'hFFFF_FFFF;
@@ -1249,6 +1283,7 @@
     expect_read(REG_COUNT_UNCONFIRMED, 32'h0, "COUNT_UNCONFIRMED after both resets");
     expect_read(REG_COUNT_REPORTS, 32'h0, "COUNT_REPORTS after both resets");
     expect_read(REG_COUNT_STARTS, 32'h0, "COUNT_STARTS after both resets");
+    check_counter_sum("after both resets");
     stop_stream();
   endtask
 
--- a/tb/netlist_reset_tb.sv
+++ b/tb/netlist_reset_tb.sv
@@ -346,7 +346,7 @@
     stream_start = core_edge + STREAM_DELAY;
 
     // registers with reset values, a write and its read-back
-    expect_read(REG_ID, 32'h5542_4401);
+    expect_read(REG_ID, 32'h5542_4402);
     expect_read(REG_CTRL, 32'h0000_0000);
     expect_read(REG_BIN_THRESH, 32'h0200_0400);
     expect_read(REG_CH0_THRESH, 32'h0040_0100);
