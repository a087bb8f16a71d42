--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -63,7 +63,7 @@
   localparam logic [5:0] ADDR_MARKER_TIMEOUT = 6'h10;
   localparam logic [5:0] ADDR_STAT_DISCARDED = 6'h11;
 
-  localparam logic [3:0] REVISION = 4'd0;
+  localparam logic [3:0] REVISION = 4'd2;
   localparam logic [31:0] ID_VALUE = {16'h4E4D, 8'd0, REVISION, 4'(LANE_COUNT)};
 
   localparam logic [31:0] CODE_RECORD_READ = 32'd1;
@@ -186,6 +186,23 @@
   assign cmd_code = reg_wdata[1:0];
   assign command_busy = snapshot_due || cmd_busy;
 
+  // COMMAND LOST
+  // Set by any write to COMMAND while busy, whatever its code, and cleared when a command starts.
+  logic command_write;
+  logic command_lost;
+
+  assign command_write = write && reg_address == ADDR_COMMAND;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      command_lost <= 1'b0;
+    end else if (command_write && command_busy) begin
+      command_lost <= 1'b1;
+    end else if (start_record || start_snapshot) begin
+      command_lost <= 1'b0;
+    end
+  end
+
   assign cmd_index = record_index;
   assign cmd_low = record_low;
   assign cmd_high = record_high;
@@ -262,7 +279,7 @@
       ADDR_RECORD_INDEX:   reg_rdata = {22'd0, record_index};
       ADDR_RECORD_LOW:     reg_rdata = record_low;
       ADDR_RECORD_HIGH:    reg_rdata = record_high;
-      ADDR_COMMAND:        reg_rdata = {31'd0, command_busy};
+      ADDR_COMMAND:        reg_rdata = {30'd0, command_lost, command_busy};
       ADDR_STAT_SAMPLES:   reg_rdata = stat_samples;
       ADDR_STAT_DROPPED:   reg_rdata = stat_dropped;
       ADDR_STAT_WINDOWS:   reg_rdata = stat_windows;
