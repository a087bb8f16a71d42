--- a/model/nozzle_arithmetic.sv
+++ b/model/nozzle_arithmetic.sv
@@ -213,6 +213,15 @@
     return nx;
   endfunction
 
+  // Revision B floors the diagonal terms at p0 >>> 8 as they are written to the state bank.
+  function automatic tracker_state_t covariance_floor(tracker_state_t st, logic signed [23:0] p0);
+    logic signed [23:0] floor_value;
+    floor_value = p0 >>> 8;
+    if (st.p11 < floor_value) st.p11 = floor_value;
+    if (st.p22 < floor_value) st.p22 = floor_value;
+    return st;
+  endfunction
+
   function automatic tracker_state_t tracker_shift(tracker_state_t st, logic signed [11:0] sample);
     tracker_state_t nx = st;
     nx.x2 = st.x1;
--- a/model/nozzle_monitor_model.sv
+++ b/model/nozzle_monitor_model.sv
@@ -177,6 +177,7 @@
 
   // registers
   logic         enable = 1'b0;
+  logic         clamp_enable = 1'b0;
   logic [7:0]   settle = 8'h08;
   logic [7:0]   fit = 8'h38;
   logic [3:0]   forget_shift = 4'd5;
@@ -305,8 +306,8 @@
 
   function automatic logic [31:0] register_value(logic [5:0] address);
     case (address)
-      ADDR_ID:           return {16'h4E4D, 8'h00, 4'h0, 4'(LANES)};
-      ADDR_CONTROL:      return {31'd0, enable};
+      ADDR_ID:           return {16'h4E4D, 8'h00, 4'h1, 4'(LANES)};
+      ADDR_CONTROL:      return {30'd0, clamp_enable, enable};
       ADDR_WINDOW:       return {16'd0, fit, settle};
       ADDR_TRACKER:      return {28'd0, forget_shift};
       ADDR_P_INIT:       return {8'd0, p_init};
@@ -361,7 +362,9 @@
 
     // Macro writes captured at this edge complete even when the core reset acts on it.
     for (int l = 0; l < LANES; l++)
-      if (lane_pipe[l][6].write) state_bank[lane_pipe[l][6].nozzle] <= lane_pipe[l][6].state;
+      if (lane_pipe[l][6].write)
+        state_bank[lane_pipe[l][6].nozzle] <= clamp_enable ? covariance_floor(lane_pipe[l][6].state, p_init)
+                                                           : lane_pipe[l][6].state;
 
     step_allowed = 1'b1;
     for (int k = 0; k < FLIGHT; k++) begin
@@ -402,6 +405,7 @@
       result_count  <= '0;
       outstanding   <= '0;
       enable        <= 1'b0;
+      clamp_enable  <= 1'b0;
       settle        <= 8'h08;
       fit           <= 8'h38;
       forget_shift  <= 4'd5;
@@ -715,7 +719,10 @@
           data = transfer_data;
           if (transfer_write)
             case (transfer_address)
-              ADDR_CONTROL:      enable <= data[0];
+              ADDR_CONTROL: begin
+                enable       <= data[0];
+                clamp_enable <= data[1];
+              end
               ADDR_WINDOW: begin
                 new_settle = data[7:0];
                 new_fit    = data[15:8];
