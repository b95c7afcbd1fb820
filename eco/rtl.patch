Release 2.1 RTL change, applied by make to a copy of the frozen RTL under
build/ (patch -p1 from the project's root); rtl/ itself stays as frozen.
- status_crossing: each of the four event counters holds at 0xFFFF instead
  of wrapping. The snapshot does not load while the core is in reset.
- config_shadow: in a core reset the reload acknowledge follows the request
  without a load.
- ahb_regs: ID reads 0x55424402 in place of 0x55424401.

--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -50,7 +50,7 @@
   localparam logic [1:0] CHANNEL_CTRL           = 2'd0;
   localparam logic [1:0] CHANNEL_FREQ           = 2'd1;
   localparam logic [1:0] CHANNEL_THRESH         = 2'd2;
-  localparam logic [31:0] ID_VALUE              = 32'h5542_4401;
+  localparam logic [31:0] ID_VALUE              = 32'h5542_4402;
 
   logic             transfer;
   logic [3:0]       byte_strobe;
--- a/rtl/config_shadow.sv
+++ b/rtl/config_shadow.sv
@@ -44,12 +44,17 @@
   // value in zero-delay simulation one clk_quarter cycle before the silicon.
   assign load = request_sync && !reload_acknowledge && core_phase != 2'd3;
 
+  // In a core reset the acknowledge follows the request without a load, so a
+  // reload in flight when the reset begins is answered within one round trip,
+  // and the hclk side reloads in full after the release. The core therefore
+  // loads only on a request that rose while it was out of reset, within 4 ns
+  // of the hclk edge that launched it, so no later hclk edge, the one that
+  // clears the register file in an hresetn included, changes the register
+  // file while it is taken.
   always_ff @(posedge clk_core) begin
-    if (rst_core)
+    if (!request_sync)
       reload_acknowledge <= 1'b0;
-    else if (!request_sync)
-      reload_acknowledge <= 1'b0;
-    else if (load)
+    else if (load || rst_core)
       reload_acknowledge <= 1'b1;
   end
 
--- a/rtl/status_crossing.sv
+++ b/rtl/status_crossing.sv
@@ -39,7 +39,7 @@
   logic [SNAPSHOT_BITS-1:0] snapshot_copy;
 
   // --------------------------------------------------------------------------
-  // Counters, cleared by the core reset only
+  // Counters, cleared by the core reset only; each holds at 0xFFFF
   // --------------------------------------------------------------------------
 
   always_ff @(posedge clk_core) begin
@@ -50,13 +50,13 @@
       start_count       <= 16'd0;
     end
     else begin
-      if (count_dropped)
+      if (count_dropped && dropped_count != 16'hFFFF)
         dropped_count <= dropped_count + 16'd1;
-      if (count_unconfirmed)
+      if (count_unconfirmed && unconfirmed_count != 16'hFFFF)
         unconfirmed_count <= unconfirmed_count + 16'd1;
-      if (count_report)
+      if (count_report && report_count != 16'hFFFF)
         report_count <= report_count + 16'd1;
-      if (count_start)
+      if (count_start && start_count != 16'hFFFF)
         start_count <= start_count + 16'd1;
     end
   end
@@ -80,10 +80,14 @@
       snapshot_acknowledge <= snapshot_request_sync;
   end
 
-  // The snapshot has no reset, so a core reset never changes it while hclk
-  // may be copying it; a fresh snapshot follows within a few hclk cycles.
+  // The snapshot has no reset and does not load while the core is in reset,
+  // so counter and STATUS reads return the last snapshot until the first one
+  // after the release. The core reset clears the acknowledge, but it lasts at
+  // least 39 clk_core cycles, longer than one round trip (20 ns), so hclk has
+  // copied on an acknowledge raised before the reset, or missed it, before
+  // the snapshot can load again.
   always_ff @(posedge clk_core) begin
-    if (snapshot_request_sync && !snapshot_acknowledge)
+    if (snapshot_request_sync && !snapshot_acknowledge && !rst_core)
       snapshot <= {dropped_count, unconfirmed_count, report_count, start_count,
                    lane_busy, report_level};
   end
