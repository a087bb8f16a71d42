--- a/model/nozzle_monitor_model.sv
+++ b/model/nozzle_monitor_model.sv
@@ -189,6 +189,7 @@
   logic [31:0]  record_low = '0;
   logic [31:0]  record_high = '0;
   logic         command_busy = 1'b0;
+  logic         command_lost = 1'b0;                  // a COMMAND write met a running command
   logic         command_new = 1'b0;                   // written at the last edge, no step yet
   logic [2:0]   command_code = '0;
   logic [9:0]   clear_address = '0;
@@ -305,7 +306,7 @@
 
   function automatic logic [31:0] register_value(logic [5:0] address);
     case (address)
-      ADDR_ID:           return {16'h4E4D, 8'h00, 4'h0, 4'(LANES)};
+      ADDR_ID:           return {16'h4E4D, 8'h00, 4'h2, 4'(LANES)};
       ADDR_CONTROL:      return {31'd0, enable};
       ADDR_WINDOW:       return {16'd0, fit, settle};
       ADDR_TRACKER:      return {28'd0, forget_shift};
@@ -316,7 +317,7 @@
       ADDR_RECORD_INDEX: return {22'd0, record_index};
       ADDR_RECORD_LOW:   return record_low;
       ADDR_RECORD_HIGH:  return record_high;
-      ADDR_COMMAND:      return {31'd0, command_busy};
+      ADDR_COMMAND:      return {30'd0, command_lost, command_busy};
       ADDR_STAT_SAMPLES: return stat_samples;
       ADDR_STAT_DROPPED: return stat_dropped;
       ADDR_STAT_WINDOWS: return stat_windows;
@@ -414,6 +415,7 @@
       record_low    <= '0;
       record_high   <= '0;
       command_busy  <= 1'b0;
+      command_lost  <= 1'b0;
       command_new   <= 1'b0;
       command_code  <= '0;
       clear_address <= '0;
@@ -737,8 +739,11 @@
               ADDR_RECORD_LOW:   record_low    <= data;
               ADDR_RECORD_HIGH:  record_high   <= data;
               ADDR_COMMAND:
-                if (!command_busy && data >= 32'd1 && data <= 32'd4) begin
+                if (command_busy) begin
+                  command_lost <= 1'b1;
+                end else if (data >= 32'd1 && data <= 32'd4) begin
                   command_busy  <= 1'b1;
+                  command_lost  <= 1'b0;
                   command_new   <= 1'b1;
                   command_code  <= data[2:0];
                   clear_address <= '0;
