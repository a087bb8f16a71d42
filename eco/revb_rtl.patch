--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -15,6 +15,7 @@
 
   // CONFIGURATION
   output logic                  enable,
+  output logic                  clamp_enable,
   output logic [7:0]            settle,
   output logic [7:0]            fit,
   output logic [3:0]            forget_shift,
@@ -63,7 +64,7 @@
   localparam logic [5:0] ADDR_MARKER_TIMEOUT = 6'h10;
   localparam logic [5:0] ADDR_STAT_DISCARDED = 6'h11;
 
-  localparam logic [3:0] REVISION = 4'd0;
+  localparam logic [3:0] REVISION = 4'd1;
   localparam logic [31:0] ID_VALUE = {16'h4E4D, 8'd0, REVISION, 4'(LANE_COUNT)};
 
   localparam logic [31:0] CODE_RECORD_READ = 32'd1;
@@ -101,7 +102,6 @@
   // CONFIGURATION REGISTERS
   // Their clock runs only for a ring write or a reset.
   logic config_clk;
-  logic clamp_enable;
   logic [9:0] record_index;
 
   clock_gate u_config_gate (
@@ -114,6 +114,7 @@
   always_ff @(posedge config_clk) begin
     if (core_reset) begin
       enable <= 1'b0;
+      clamp_enable <= 1'b0;
       settle <= 8'h08;
       fit <= 8'h38;
       forget_shift <= 4'd5;
@@ -124,8 +125,10 @@
       record_index <= 10'd0;
       marker_timeout <= 12'd4095;
     end else begin
-      if (config_write && reg_address == ADDR_CONTROL)
+      if (config_write && reg_address == ADDR_CONTROL) begin
         enable <= reg_wdata[0];
+        clamp_enable <= reg_wdata[1];
+      end
       if (config_write && reg_address == ADDR_WINDOW) begin
         settle <= reg_wdata[7:0];
         fit <= window_fit;
@@ -147,9 +150,6 @@
     end
   end
 
-  // Revision B replaces this constant with a flop on the configuration clock.
-  assign clamp_enable = 1'b0;
-
   // RECORD DATA
   // A record read that completes at the edge of a ring write to the same register wins.
   logic [31:0] record_low;
--- a/rtl/nozzle_monitor.sv
+++ b/rtl/nozzle_monitor.sv
@@ -95,6 +95,7 @@
   // CONTROL REGISTERS
   logic              enable;
   logic              enable_next;
+  logic              clamp_enable;
   logic [7:0]        settle;
   logic [7:0]        fit;
   logic [3:0]        forget_shift;
@@ -131,6 +132,7 @@
     .reg_wdata        (reg_wdata),
     .reg_rdata        (reg_rdata),
     .enable           (enable),
+    .clamp_enable     (clamp_enable),
     .settle           (settle),
     .fit              (fit),
     .forget_shift     (forget_shift),
@@ -273,6 +275,7 @@
       .slot_learn      (slot_learn[L]),
       .forget_shift    (forget_shift),
       .p_init          (p_init),
+      .clamp_enable    (clamp_enable),
       .comp_push       (comp_push[L]),
       .comp_nozzle     (comp_nozzle[10*L +: 10]),
       .comp_learn      (comp_learn[L]),
--- a/rtl/tracker_lane.sv
+++ b/rtl/tracker_lane.sv
@@ -21,6 +21,7 @@
   // CONFIGURATION
   input  logic [3:0]            forget_shift,
   input  logic [23:0]           p_init,
+  input  logic                  clamp_enable,
 
   // COMPLETION
   output logic                  comp_push,
@@ -217,7 +218,25 @@
     else p12_bounded = s6_p12;
   end
 
-  assign write_word = {s6_x2, s6_x1, s6_p22, p12_bounded, s6_p11, s6_a2, s6_a1};
+  // COVARIANCE FLOOR
+  // The diagonal terms are floored at P_INIT / 256 on their way into the state macros. The floor
+  // comes from the lane's own P_INIT register, which changes only while no descriptor is outstanding.
+  logic signed [23:0] covariance_floor;
+  logic signed [23:0] p11_written;
+  logic signed [23:0] p22_written;
+
+  assign covariance_floor = $signed(s0_p_init) >>> 8;
+  assign p11_written = (clamp_enable && s6_p11 < covariance_floor) ? covariance_floor : s6_p11;
+  assign p22_written = (clamp_enable && s6_p22 < covariance_floor) ? covariance_floor : s6_p22;
+
+  assign write_word = {s6_x2, s6_x1, p22_written, p12_bounded, p11_written, s6_a2, s6_a1};
+
+  // The floor's paths from s0_p_init and from the clamp enable have two cycles for setup in
+  // revision B's constraints. That holds since neither changes at an edge after which the state
+  // macros take a write at the next edge, P_INIT and CONTROL [1] being written only while no
+  // descriptor is outstanding.
+  floor_change_check: assert property (@(posedge clk) ($changed(s0_p_init) || $changed(clamp_enable)) |-> !s6_write)
+    else $error("floor_change_check: s0_p_init or the clamp enable changed at the edge before a state write");
 
   state_bank #(
     .DEPTH_BITS (DEPTH_BITS)
