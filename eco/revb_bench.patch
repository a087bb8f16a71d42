--- a/tb/nozzle_monitor_tb.sv
+++ b/tb/nozzle_monitor_tb.sv
@@ -881,6 +881,37 @@
                  random_real(300.0, 1900.0), random_real(0.0, 20.0));
   endfunction
 
+  // COVARIANCE FLOOR
+  // Pre-floor values of p11 and p22 met at a write, for each P_INIT: bit 0 for the floor minus one,
+  // bit 1 for the floor and bit 2 for the floor plus one.
+  int floor_hits[longint];
+  int floor_missed[longint];
+  int floor_visible[longint];
+  bit floor_test = 1'b0;
+
+  function automatic void floor_step(longint p0, bit clamp);
+    longint floor_value = p0 >>> 8;
+    longint terms[2];
+    terms[0] = fit_p11;
+    terms[1] = fit_p22;
+    if (!floor_hits.exists(p0)) begin
+      floor_hits[p0] = 0;
+      floor_missed[p0] = 0;
+      floor_visible[p0] = 0;
+    end
+    foreach (terms[t]) begin
+      if (terms[t] >= floor_value - 1 && terms[t] <= floor_value + 1)
+        floor_hits[p0] = floor_hits[p0] | (1 << int'(terms[t] - floor_value + 1));
+      if (terms[t] < floor_value && !clamp) floor_missed[p0]++;
+    end
+    if (clamp) floor_apply(p0);
+  endfunction
+
+  function automatic void floor_apply(longint p0);
+    if (fit_p11 < (p0 >>> 8)) fit_p11 = p0 >>> 8;
+    if (fit_p22 < (p0 >>> 8)) fit_p22 = p0 >>> 8;
+  endfunction
+
   // REFERENCE FIT OF A CLEAN WINDOW
   function automatic void predict_window(int id, int available);
     int nozzle = id_nozzle[id];
@@ -888,8 +919,11 @@
     int length = window_length();
     int forgetting = int'(register_value[DUT][3][3:0]);
     longint p0 = longint'($signed(register_value[DUT][4][23:0]));
-    bit oscillatory, exact_oscillatory;
+    bit clamp = register_value[DUT][1][1];
+    longint start[5];
+    bit oscillatory, other_oscillatory, exact_oscillatory;
     int frequency, damping, amplitude, exact_frequency, exact_damping, exact_amplitude;
+    int other_frequency, other_damping, other_amplitude;
     prediction_made[id] = 1'b0;
     prediction_exact_differs[id] = 1'b0;
     if (available < length || (!id_restart[id] && !state_known[nozzle])) begin
@@ -907,7 +941,10 @@
       fit_p22 = exact_state[nozzle][4];
       fit_x1 = 0;
       fit_x2 = 0;
-      for (int i = 0; i < length; i++) fit_step(longint'(ringing[i]), forgetting, i >= (settle > 2 ? settle : 2), 1'b1);
+      for (int i = 0; i < length; i++) begin
+        fit_step(longint'(ringing[i]), forgetting, i >= (settle > 2 ? settle : 2), 1'b1);
+        if (clamp) floor_apply(p0);
+      end
       exact_state[nozzle] = '{fit_a1, fit_a2, fit_p11, fit_p12, fit_p22};
       exact_known[nozzle] = 1'b1;
       extract(fit_a1, fit_a2, fit_x1, fit_x2, exact_oscillatory, exact_frequency, exact_damping, exact_amplitude);
@@ -927,9 +964,13 @@
       fit_p12 = state_p12[nozzle];
       fit_p22 = state_p22[nozzle];
     end
+    start = '{fit_a1, fit_a2, fit_p11, fit_p12, fit_p22};
     fit_x1 = 0;
     fit_x2 = 0;
-    for (int i = 0; i < length; i++) fit_step(longint'(ringing[i]), forgetting, i >= (settle > 2 ? settle : 2));
+    for (int i = 0; i < length; i++) begin
+      fit_step(longint'(ringing[i]), forgetting, i >= (settle > 2 ? settle : 2));
+      floor_step(p0, clamp);
+    end
     state_known[nozzle] = 1'b1;
     state_a1[nozzle] = fit_a1;
     state_a2[nozzle] = fit_a2;
@@ -937,6 +978,21 @@
     state_p12[nozzle] = fit_p12;
     state_p22[nozzle] = fit_p22;
     extract(fit_a1, fit_a2, fit_x1, fit_x2, oscillatory, frequency, damping, amplitude);
+
+    // The same window with the clamp set the other way tells whether the floor shows in the result.
+    if (floor_test) begin
+      {fit_a1, fit_a2, fit_p11, fit_p12, fit_p22} = {start[0], start[1], start[2], start[3], start[4]};
+      fit_x1 = 0;
+      fit_x2 = 0;
+      for (int i = 0; i < length; i++) begin
+        fit_step(longint'(ringing[i]), forgetting, i >= (settle > 2 ? settle : 2));
+        if (!clamp) floor_apply(p0);
+      end
+      extract(fit_a1, fit_a2, fit_x1, fit_x2, other_oscillatory, other_frequency, other_damping, other_amplitude);
+      if (other_oscillatory != oscillatory || other_frequency != frequency || other_damping != damping
+          || other_amplitude != amplitude)
+        floor_visible[p0]++;
+    end
     if (exact_known[nozzle])
       prediction_exact_differs[id] = exact_oscillatory != oscillatory
                                      || (oscillatory && (exact_frequency != frequency || exact_damping != damping
@@ -1349,11 +1405,16 @@
     ring_rst_n = 1'b1;
   endtask
 
+  // The design's assertions hold from the first core reset on. From a random start state no
+  // register has a value before it, so they are armed once the reset has reached every register.
+  initial $assertoff;
+
   task automatic start_up(int core_edges = 4);
     fork
       begin
         repeat (core_edges) @(posedge clk);
         rst_n <= 1'b1;
+        $asserton;
         @(posedge clk);
         compare_core = 1'b1;
       end
@@ -2772,6 +2833,93 @@
     check_sample_balance("load");
   endtask
 
+  // FLOOR TEST
+  task automatic floor_channel(int ch, int windows);
+    int id;
+    for (int k = 0; k < windows; k++) begin
+      make_ringing(0, window_length(), random_real(0.3, 2.8), random_real(0.97, 0.995), random_real(600.0, 1900.0),
+                   random_real(0.0, 8.0));
+      fire(id, ch * 64 + 17, 1'b0, k == 0, window_length(), 0, front_end_phase(ch), 1'b1);
+    end
+    threads_done++;
+  endtask
+
+  // Each P_INIT runs a restart window and warm windows on one nozzle of every channel. The
+  // forgetting shift puts the floor's own growth, floor >>> F, at one, so that a term held at the
+  // floor meets it plus one when the samples are small. A negative floor is reached only from
+  // below, and a zero P_INIT keeps P at zero.
+  task automatic test_floor();
+    logic [31:0] starts[7] = '{32'h7F_FFFF, 32'h10_0000, 32'h7F_FFFF, 32'h00_0000, 32'h00_00FF, 32'hF0_0000,
+                               32'h80_0000};
+    bit clamps[7] = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1};
+    int shifts[7] = '{14, 12, 14, 5, 5, 0, 0};
+    // A negative floor is met only by the slots ahead of the first update, which carry the floor that the
+    // restart wrote: an update never leaves a diagonal term negative.
+    int needed[7] = '{0, 7, 7, 2, 0, 2, 2};
+    int windows[7] = '{3, 6, 3, 2, 2, 2, 2};
+    longint p0;
+    prepare();
+    register_write(1, 3);
+    register_check(1);
+    register_write(1, 1);
+    register_check(1);
+    if (revision == 0) return;
+    floor_test = 1'b1;
+    register_write(2, 32'h0000_FF08);
+    foreach (starts[s]) begin
+      p0 = longint'($signed(starts[s][23:0]));
+      floor_hits.delete(p0);
+      register_write(4, starts[s]);
+      register_write(3, shifts[s]);
+      register_write(1, clamps[s] ? 3 : 1);
+      for (int c = 0; c < 16; c++) begin
+        fork
+          automatic int ch = c;
+          floor_channel(ch, windows[s]);
+        join_none
+      end
+      wait_threads(16, 400000);
+      wait_all_results(60000);
+      if (!floor_hits.exists(p0)) begin
+        fail($sformatf("no prediction with P_INIT %06h", starts[s]));
+      end else begin
+        $display("P_INIT %06h, clamp %0d: cases %03b, %0d values below the floor left, %0d results that the floor changes",
+                 starts[s], clamps[s], floor_hits[p0], floor_missed[p0], floor_visible[p0]);
+        if ((floor_hits[p0] & needed[s]) != needed[s])
+          fail($sformatf("P_INIT %06h met the floor cases %03b of %03b", starts[s], floor_hits[p0], needed[s]));
+        if (!clamps[s] && floor_missed[p0] == 0) fail("no value below the floor with the clamp disabled");
+        if (needed[s] == 7 && floor_visible[p0] == 0) fail("the floor changed no result");
+        if (!clamps[s] && floor_visible[p0] == 0) fail("the floor would have changed no result");
+      end
+    end
+    register_write(1, 1);
+    register_write(2, 32'h0000_3808);
+    register_write(3, 5);
+    register_write(4, 32'h10_0000);
+    check_registers(DUT, 16);
+  endtask
+
+  // FLOOR HAZARD
+  // Not a sign-off run: P_INIT written while descriptors are outstanding, which the interface
+  // specification forbids, must trip the RTL's floor_change_check, the check that the floor's
+  // two-cycle paths rest on.
+  task automatic test_floor_hazard();
+    prepare();
+    if (revision == 0) begin
+      fail("revision A has no floor");
+      return;
+    end
+    register_write(1, 3);
+    for (int c = 0; c < 16; c++) begin
+      fork
+        automatic int ch = c;
+        floor_channel(ch, 4);
+      join_none
+    end
+    for (int k = 0; k < 40; k++) register_write(4, k % 2 ? 32'h10_0000 : 32'h08_0000);
+    wait_threads(16, 400000);
+  endtask
+
   // RANDOM TEST
   task automatic test_random();
     int phases = 3;
@@ -3016,6 +3164,8 @@
       "workload": test_workload();
       "markers": test_markers();
       "load": test_load();
+      "floor": test_floor();
+      "floor_hazard": test_floor_hazard();
       default: fail($sformatf("unknown test %s", test));
     endcase
     if (broken_runs != 0 && test != "ring" && test != "resets")
