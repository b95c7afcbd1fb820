Release 2.1 testbench change, applied by make to the copy of the benches
under build/ (patch -p1 from the project's root); tb/ itself stays as
frozen.
- ID_VALUE is 0x55424402, in the top-level bench and in the netlist reset
  bench. The netlist latency and scan benches read no register and are
  unchanged.
- Cases are read from build/eco/src/tests/cases, written by the patched
  model, and COUNT_REPORTS is compared with the eighth line of counts.hex.
- Wherever the counters are read with no lane busy and the queue empty,
  COUNT_STARTS must equal min(0xFFFF, COUNT_REPORTS + COUNT_UNCONFIRMED).
- The core_reset run ends with zero input and every channel enabled at
  threshold 0, so both lanes stay busy with COUNT_STARTS 2 and
  COUNT_DROPPED 6, then resets the core repeatedly (rst_core_n low 8 to 60
  cycles):
  - 20 pairs of writes to CTRL, the second meeting the reload of the first,
    with rst_core_n falling 15 clk_core cycles before to 4 after the
    reload's launch. The held write must wait at most one round trip (four
    hclk cycles), CTRL must keep its value, and the lanes must fill again
    after the release.
  - 30 resets, one clk_core cycle apart across the six-hclk snapshot cycle,
    with COUNT_DROPPED, COUNT_STARTS and STATUS read in every hclk cycle.
    Up to the release they must read the last snapshot before the reset,
    and after it the cleared snapshot once it differs.
- The AHB master runs bursts of up to 64 transfers.

--- a/tb/auriga_ubd_tb.sv
+++ b/tb/auriga_ubd_tb.sv
@@ -39,6 +39,13 @@
   localparam int  REPORT_CYCLES        = 8192;
   localparam int  SETUP_CYCLES         = 400000;
   localparam int  RANDOM_CYCLES        = 12000;
+  localparam int  AHB_BURST_MAX        = 64;
+  localparam int  SNAPSHOT_CYCLES      = 6;
+  localparam int  ROUND_TRIP_CYCLES    = 4;
+  localparam int  LONGEST_CORE_RESET   = 60;
+  localparam int  RELEASE_READS        = 14;
+  localparam int  FILL_LIMIT_NS        = 4000;
+  localparam int  FAULTS_SHOWN         = 3;
   localparam real HCLK_PERIOD_NS       = 5.0;
   localparam real HCLK_OFFSET_NS       = 1.37;
   localparam real AHB_SAMPLE_NS        = 1.0;
@@ -56,11 +63,12 @@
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
@@ -253,16 +261,17 @@
   longint last_capture_edge  = -1;
   int     burst_intervals    = 0;
   int     reports_compared   = 0;
+  int     sums_checked       = 0;
   int     ready_mode         = READY_HIGH;
   int     ready_left         = 0;
 
   // AHB master
-  logic [11:0] transfer_address [0:7];
-  bit          transfer_write   [0:7];
-  logic [2:0]  transfer_size    [0:7];
-  logic [31:0] transfer_wdata   [0:7];
-  logic [31:0] transfer_rdata   [0:7];
-  int          transfer_waits   [0:7];
+  logic [11:0] transfer_address [0:AHB_BURST_MAX-1];
+  bit          transfer_write   [0:AHB_BURST_MAX-1];
+  logic [2:0]  transfer_size    [0:AHB_BURST_MAX-1];
+  logic [31:0] transfer_wdata   [0:AHB_BURST_MAX-1];
+  logic [31:0] transfer_rdata   [0:AHB_BURST_MAX-1];
+  int          transfer_waits   [0:AHB_BURST_MAX-1];
   bit          release_hresetn_first = 0;
   bit          ahb_judging           = 0;
   int          reload_waits          = 0;
@@ -273,8 +282,10 @@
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
@@ -719,8 +730,37 @@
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
@@ -742,15 +782,15 @@
 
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
@@ -1141,6 +1181,7 @@
     expect_read(REG_COUNT_UNCONFIRMED, 32'h0, "COUNT_UNCONFIRMED after reset");
     expect_read(REG_COUNT_REPORTS, 32'h0, "COUNT_REPORTS after reset");
     expect_read(REG_COUNT_STARTS, 32'h0, "COUNT_STARTS after reset");
+    check_counter_sum("after reset");
 
     // word writes and reserved bits
     pattern[0] = 32'hFFFF_FFFF;
@@ -1249,6 +1290,7 @@
     expect_read(REG_COUNT_UNCONFIRMED, 32'h0, "COUNT_UNCONFIRMED after both resets");
     expect_read(REG_COUNT_REPORTS, 32'h0, "COUNT_REPORTS after both resets");
     expect_read(REG_COUNT_STARTS, 32'h0, "COUNT_STARTS after both resets");
+    check_counter_sum("after both resets");
     stop_stream();
   endtask
 
@@ -1307,6 +1349,242 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Core resets over the snapshot and the reload
+  // --------------------------------------------------------------------------
+
+  int reset_faults     = 0;
+  int resets_timed     = 0;
+  int reads_in_reset   = 0;
+  int write_faults     = 0;
+  int writes_timed     = 0;
+  int writes_held_most = 0;
+
+  function automatic string snapshot_name(input logic [11:0] address);
+    case (address)
+      REG_COUNT_DROPPED: snapshot_name = "COUNT_DROPPED";
+      REG_COUNT_STARTS:  snapshot_name = "COUNT_STARTS";
+      default:           snapshot_name = "STATUS";
+    endcase
+  endfunction
+
+  function automatic logic [11:0] snapshot_register(input int index);
+    case (index % 3)
+      0:       snapshot_register = REG_COUNT_DROPPED;
+      1:       snapshot_register = REG_COUNT_STARTS;
+      default: snapshot_register = REG_STATUS;
+    endcase
+  endfunction
+
+  // Zero input with every channel enabled at threshold 0: each channel starts
+  // in its first enabled frame and never ends, so every lane stays busy, and
+  // COUNT_STARTS counts one start a lane and COUNT_DROPPED the rest. STATUS[8]
+  // is left out, because a reload can be pending.
+  function automatic logic [31:0] busy_value(input logic [11:0] address);
+    case (address)
+      REG_COUNT_DROPPED: busy_value = 32'(CHANNELS - LANES);
+      REG_COUNT_STARTS:  busy_value = 32'(LANES);
+      default:           busy_value = 32'((1 << LANES) - 1);
+    endcase
+  endfunction
+
+  function automatic logic [31:0] snapshot_bits(input logic [11:0] address, input logic [31:0] value);
+    snapshot_bits = (address == REG_STATUS) ? value & ~32'h0000_0100 : value;
+  endfunction
+
+  task automatic await_busy(input string label);
+    longint limit;
+    bit     busy;
+    limit = core_edge + longint'(FILL_LIMIT_NS / core_period_ns);
+    busy  = 0;
+    while (!busy && core_edge < limit) begin
+      for (int i = 0; i < 3; i++)
+        set_transfer(i, 0, snapshot_register(i), 3'd2, 32'h0);
+      ahb_run(3);
+      busy = 1;
+      for (int i = 0; i < 3; i++)
+        if (snapshot_bits(transfer_address[i], transfer_rdata[i]) !== busy_value(transfer_address[i]))
+          busy = 0;
+    end
+    if (!busy)
+      fail($sformatf("%s: lanes not filled within %0d ns, COUNT_DROPPED %0d COUNT_STARTS %0d STATUS %08h", label,
+                     FILL_LIMIT_NS, transfer_rdata[0], transfer_rdata[1], transfer_rdata[2]));
+  endtask
+
+  // The first faults of each kind are shown in full and the rest counted.
+  task automatic sweep_fault(inout int faults, input string message);
+    faults = faults + 1;
+    if (faults <= FAULTS_SHOWN)
+      fail(message);
+    else
+      errors = errors + 1;
+  endtask
+
+  // rst_core_n falls at the first clk_core edge from fall_ns on, and every
+  // hclk cycle reads COUNT_DROPPED, COUNT_STARTS or STATUS in turn from
+  // before the fall to past the first snapshot after the core's release.
+  // Reads sampled up to the release must return the snapshot of the busy
+  // lanes, and from the first that differs after it to the end every read
+  // returns the cleared snapshot, because no start follows the release that
+  // soon. first_new_ns is when that read was sampled, a fixed delay after
+  // its snapshot was copied.
+  task automatic reset_over_snapshot(input int low_edges, input real fall_ns, input string label,
+                                     output real first_new_ns);
+    int          reads;
+    real         start_ns;
+    real         read_ns;
+    real         low_ns;
+    real         release_ns;
+    bit          faulty;
+    logic [11:0] address;
+    logic [31:0] value;
+    string       where;
+
+    @(negedge hclk);
+    start_ns = $realtime;
+    reads    = int'((fall_ns - start_ns + (low_edges + RELEASE_EDGES + 1) * core_period_ns) / HCLK_PERIOD_NS)
+               + RELEASE_READS;
+    if (reads > AHB_BURST_MAX)
+      abort("core reset sweep needs more reads than a burst holds");
+    for (int i = 0; i < reads; i++)
+      set_transfer(i, 0, snapshot_register(i), 3'd2, 32'h0);
+    fork
+      ahb_run(reads);
+      begin
+        #(fall_ns - $realtime);
+        core_wait(1);
+        low_ns = $realtime;
+        pulse_core_reset_for(low_edges);
+        release_ns = $realtime + (RELEASE_EDGES + 1) * core_period_ns;
+        restart_stream(STREAM_ZERO, 0);
+      end
+    join
+
+    where        = $sformatf("%s, rst_core_n low %0d cycles from %0.2f ns", label, low_edges, low_ns);
+    first_new_ns = -1.0;
+    faulty       = 0;
+    for (int i = 0; i < reads && !faulty; i++) begin
+      read_ns = start_ns + (i + 2) * HCLK_PERIOD_NS + AHB_SAMPLE_NS;
+      address = transfer_address[i];
+      value   = snapshot_bits(address, transfer_rdata[i]);
+      if (transfer_waits[i] != 0) begin
+        sweep_fault(reset_faults, $sformatf("read held for %0d hclk cycles over a core reset (%s)", transfer_waits[i],
+                                            where));
+        faulty = 1;
+      end else if (read_ns <= release_ns) begin
+        reads_in_reset = reads_in_reset + (read_ns >= low_ns);
+        if (value !== busy_value(address)) begin
+          sweep_fault(reset_faults, $sformatf("read during a core reset, not the last snapshot: %s read %08h at %0.2f ns, expected %08h (%s)",
+                                              snapshot_name(address), value, read_ns, busy_value(address), where));
+          faulty = 1;
+        end
+      end else if (first_new_ns >= 0.0 || value !== busy_value(address)) begin
+        if (value !== 32'h0) begin
+          sweep_fault(reset_faults, $sformatf("read after a core reset, not the cleared snapshot: %s read %08h at %0.2f ns (%s)",
+                                              snapshot_name(address), value, read_ns, where));
+          faulty = 1;
+        end
+        if (first_new_ns < 0.0)
+          first_new_ns = read_ns;
+      end
+    end
+    if (!faulty && first_new_ns < 0.0)
+      sweep_fault(reset_faults, $sformatf("no snapshot within %0d hclk cycles of a core reset's release (%s)",
+                                          RELEASE_READS, where));
+    resets_timed = resets_timed + 1;
+  endtask
+
+  // Each reset falls one clk_core cycle further into the snapshot cycle,
+  // counted from the first read of the cleared snapshot after the previous
+  // release; the first reset only finds that read. Lengths run from the
+  // minimum to LONGEST_CORE_RESET.
+  task automatic sweep_snapshot_reset();
+    real first_new_ns;
+    real anchor_ns;
+    real fall_ns;
+    int  low_edges;
+    int  offsets;
+
+    reset_over_snapshot(CORE_RESET_CYCLES, $realtime + 3 * HCLK_PERIOD_NS, "first reset", anchor_ns);
+    await_busy("after the first core reset over the snapshot");
+    offsets = int'(SNAPSHOT_CYCLES * HCLK_PERIOD_NS / core_period_ns);
+    for (int offset = 0; offset < offsets; offset++) begin
+      low_edges = CORE_RESET_CYCLES + (offset * 23) % (LONGEST_CORE_RESET - CORE_RESET_CYCLES + 1);
+      if (anchor_ns < 0.0)
+        anchor_ns = $realtime;
+      fall_ns = anchor_ns + offset * core_period_ns;
+      while (fall_ns < $realtime + 3 * HCLK_PERIOD_NS)
+        fall_ns = fall_ns + SNAPSHOT_CYCLES * HCLK_PERIOD_NS;
+      reset_over_snapshot(low_edges, fall_ns, $sformatf("%0d clk_core cycles into the snapshot cycle", offset),
+                          first_new_ns);
+      if (first_new_ns >= 0.0)
+        anchor_ns = first_new_ns;
+      await_busy($sformatf("core reset %0d clk_core cycles into the snapshot cycle", offset));
+    end
+    $display("core resets over the snapshot: %0d resets, %0d reads in them, %0d faulty", resets_timed, reads_in_reset,
+             reset_faults);
+  endtask
+
+  // A write that meets a reload in flight when rst_core_n falls. The first
+  // write clears CTRL and the held one sets it again, so the lanes fill again
+  // after the release only if the core follows the registers. The offset is
+  // counted in clk_core cycles from the hclk edge that launches the reload,
+  // which ends the first write's data phase 5.5 hclk cycles after the fork.
+  // One round trip, from that edge to the edge that acts on the acknowledge,
+  // is at most four hclk cycles, and the held write's data phase begins at
+  // that edge, so it waits at most four.
+  task automatic sweep_write_reset();
+    int low_edges;
+    for (int offset = -15; offset <= 4; offset++) begin
+      low_edges = (offset % 2 == 0) ? CORE_RESET_CYCLES : LONGEST_CORE_RESET;
+      wait_reload_idle();
+      set_transfer(0, 1, REG_CTRL, 3'd2, 32'h0);
+      set_transfer(1, 1, REG_CTRL, 3'd2, 32'h1);
+      @(negedge hclk);
+      fork
+        begin
+          repeat (3) @(negedge hclk);
+          ahb_run(2);
+        end
+        begin
+          #(5.5 * HCLK_PERIOD_NS + offset * core_period_ns);
+          pulse_core_reset_for(low_edges);
+          restart_stream(STREAM_ZERO, 0);
+        end
+      join
+      if (transfer_waits[1] > writes_held_most)
+        writes_held_most = transfer_waits[1];
+      if (transfer_waits[1] > ROUND_TRIP_CYCLES)
+        sweep_fault(write_faults, $sformatf("write held by a reload in flight when rst_core_n fell: %0d hclk cycles, at most %0d (rst_core_n low %0d cycles, falling %0d clk_core cycles from the launch)",
+                                            transfer_waits[1], ROUND_TRIP_CYCLES, low_edges, offset));
+      writes_timed = writes_timed + 1;
+      expect_read(REG_CTRL, 32'h1, "CTRL after a write held over a core reset");
+      await_busy($sformatf("core reset %0d clk_core cycles from a reload's launch", offset));
+    end
+    $display("core resets over a reload: %0d writes, held at most %0d hclk cycles, %0d faulty", writes_timed,
+             writes_held_most, write_faults);
+  endtask
+
+  // Every channel on at threshold 0 with zero input, then core resets
+  // across the snapshot cycle and the reload.
+  task automatic check_core_reset_reads();
+    deadline_edge = core_edge + SETUP_CYCLES;
+    begin_stream(STREAM_ZERO, 0);
+    for (int n = 0; n < CHANNELS; n++) begin
+      write_register(channel_register(n, REG_CH_THRESH), 32'h0, 3'd2);
+      write_register(channel_register(n, REG_CH_CTRL), 32'h5, 3'd2);
+    end
+    write_register(REG_CTRL, 32'h1, 3'd2);
+    await_busy("every channel on at threshold 0");
+    expect_read(REG_COUNT_DROPPED, 32'(CHANNELS - LANES), "COUNT_DROPPED with every lane busy");
+    expect_read(REG_COUNT_STARTS, 32'(LANES), "COUNT_STARTS with every lane busy");
+
+    sweep_write_reset();
+    sweep_snapshot_reset();
+    check_registers("after core resets over the snapshot and the reload");
+    stop_stream();
+  endtask
+
+  // --------------------------------------------------------------------------
   // Runs
   // --------------------------------------------------------------------------
 
@@ -1384,6 +1662,7 @@
     if (align == 0)
       fail("core_reset needs an alignment other than 0 for its first pass");
     finish_stream();
+    check_core_reset_reads();
   endtask
 
   task automatic run_ahb_reset();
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
