Release 2.0 RTL change, applied by make to a copy of the frozen RTL under
build/ (patch -p1 from the project's root); rtl/ itself stays as frozen.
- status_crossing: each of the four event counters holds at 0xFFFF instead
  of wrapping.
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
