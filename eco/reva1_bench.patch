--- a/tb/nozzle_monitor_lanes1_tb.sv
+++ b/tb/nozzle_monitor_lanes1_tb.sv
@@ -264,7 +264,8 @@
     compare = 1'b1;
 
     access(1'b0, 0, 0, value);
-    if (value !== 32'h4E4D_0001 && value !== 32'h4E4D_0011) fail($sformatf("ID reads %08h", value));
+    if (value !== 32'h4E4D_0001 && value !== 32'h4E4D_0011 && value !== 32'h4E4D_0021)
+      fail($sformatf("ID reads %08h", value));
     command(3);
     access(1'b1, 1, 1, value);
 
--- a/tb/nozzle_monitor_tb.sv
+++ b/tb/nozzle_monitor_tb.sv
@@ -527,7 +527,7 @@
   function automatic logic [31:0] register_stored(int address, logic [31:0] data);
     int settle, length;
     case (address)
-      1: return data & (revision != 0 ? 32'h3 : 32'h1);
+      1: return data & (revision == 1 ? 32'h3 : 32'h1);
       2: begin
         settle = int'(data[7:0]);
         length = int'(data[15:8]);
@@ -660,7 +660,9 @@
     if (register_known[target][address] && value !== register_value[target][address])
       fail($sformatf("controller %0d register %0h reads %0h, expected %0h", target, address, value,
                      register_value[target][address]));
-    if (address == 11 && value[31:1] != 0) fail($sformatf("COMMAND reads %0h", value));
+    // Revision A1 reads command lost in bit 1.
+    if (address == 11 && (value & (revision == 2 ? 32'hFFFF_FFFC : 32'hFFFF_FFFE)) != 0)
+      fail($sformatf("COMMAND reads %0h", value));
   endtask
 
   task automatic check_registers(int target = DUT, int count = 18);
@@ -1372,7 +1374,7 @@
   task automatic read_identity(int target = DUT);
     logic [31:0] value;
     register_read(0, value, target);
-    if (value[31:16] !== 16'h4E4D || value[15:8] !== 8'h00 || value[3:0] !== 4'd2 || value[7:4] > 1)
+    if (value[31:16] !== 16'h4E4D || value[15:8] !== 8'h00 || value[3:0] !== 4'd2 || value[7:4] > 2)
       fail($sformatf("ID reads %08h", value));
     revision = int'(value[7:4]);
     registers_after_reset(target);
@@ -2986,6 +2988,367 @@
     check_registers(DUT, 18);
   endtask
 
+  // COMMAND LOST TEST
+  // Only clear records stays busy until a later frame arrives. Two accesses over the ring are at
+  // least 40 core cycles apart, a record read or write takes its step within 16 cycles of its write,
+  // and a snapshot is busy for one cycle, so the next write finds those three ended.
+  task automatic command_expect(logic [31:0] expected, string when);
+    logic [31:0] value;
+    register_read(11, value);
+    if (value !== expected) fail($sformatf("COMMAND reads %0h %s, expected %0h", value, when, expected));
+  endtask
+
+  task automatic command_finish(bit lost, string when);
+    logic [31:0] value;
+    int polls = 0;
+    do begin
+      register_read(11, value);
+      polls++;
+      if (value[0] === 1'b1 && value !== {30'd0, lost, 1'b1})
+        fail($sformatf("COMMAND reads %0h while busy %s, expected %0h", value, when, {30'd0, lost, 1'b1}));
+    end while (value[0] === 1'b1 && polls < 200);
+    if (value !== {30'd0, lost, 1'b0})
+      fail($sformatf("COMMAND reads %0h once idle %s, expected %0h", value, when, {30'd0, lost, 1'b0}));
+  endtask
+
+  // The records are taken as clear from the start: nothing reads them until the clear has ended.
+  task automatic start_clear();
+    register_write(11, 3);
+    for (int n = 0; n < NOZZLES; n++) begin
+      record_known[n] = 1'b1;
+      record_low[n] = 32'h0;
+      record_high[n] = 32'h0;
+      record_lost_learn[n] = 1'b0;
+    end
+  endtask
+
+  task automatic lose_command(logic [31:0] code, string when);
+    start_clear();
+    command_expect(1, when);
+    register_write(11, code);
+    command_expect(3, when);
+  endtask
+
+  // The ring reset's release is swept from before the first byte of a write made while clearing to
+  // after its last byte. The flag is set only when the frame comes back.
+  task automatic lost_ring_release(int position, inout int performed, inout int dropped);
+    logic [47:0] frame;
+    bit returned;
+    int waited;
+    real start;
+    start_clear();
+    received_frames.delete();
+    @(posedge ring_clk);
+    start = $realtime;
+    fork
+      begin
+        repeat (8) @(posedge ring_clk);
+        ring_send({8'd1, 1'b0, 1'b1, 6'd11, 32'hFFFF_FFFF});
+      end
+      begin
+        #20.0;
+        wait_quiet();
+        ring_rst_n = 1'b0;
+        #(start + (10 + position) * ring_period - 20.0 - $realtime);
+        wait_quiet();
+        ring_rst_n = 1'b1;
+      end
+    join
+    waited = 0;
+    while (received_frames.size() == 0 && waited < 30) begin
+      @(posedge ring_clk);
+      waited++;
+    end
+    returned = received_frames.size() != 0;
+    if (returned) begin
+      frame = received_frames.pop_front();
+      if (frame[39] !== 1'b1) fail($sformatf("write with the release at byte %0d came back not done", position));
+      performed++;
+    end else begin
+      dropped++;
+    end
+    repeat (4) @(posedge ring_clk);
+    received_frames.delete();
+    command_expect({30'd0, returned, 1'b1}, $sformatf("after a ring reset released at byte %0d", position));
+    command_finish(returned, "after a ring reset");
+  endtask
+
+  // Whatever becomes of a clear written across a core reset, the reset clears the flag, and a clear
+  // runs afterwards only if its write came back done.
+  task automatic lost_core_reset(int delay, inout int started, inout int undone);
+    bit returned, done;
+    logic [31:0] value;
+    lose_command(32'd5, "before a core reset");
+    fork
+      ring_access(DUT, 1'b1, 11, 3, returned, done, value, 90);
+      begin
+        repeat (delay) @(posedge clk);
+        rst_n <= 1'b0;
+        repeat (4) @(posedge clk);
+        rst_n <= 1'b1;
+      end
+    join
+    repeat (6) @(posedge ring_clk);
+    received_frames.delete();
+    register_read(11, value);
+    if (value[31:1] !== 0) fail($sformatf("COMMAND reads %0h after a core reset %0d cycles into a write", value, delay));
+    if (value[0] === 1'b1) begin
+      started++;
+      if (!(returned && done)) fail($sformatf("a clear runs after a core reset, its write %0s", returned ? "not done" : "lost"));
+    end
+    if (!(returned && done)) undone++;
+    command_finish(0, "after a core reset");
+  endtask
+
+  // Learn is never set, so the records stay clear and a clear may run beside the classifier.
+  task automatic unlearned_channel(int ch);
+    int id, nozzle, length;
+    while (traffic_on) begin
+      nozzle = ch * 64 + random_below(8);
+      length = window_length();
+      make_random_ringing(0, length);
+      fire(id, nozzle, 1'b0, !nozzle_ready[nozzle], length, random_range(2, 40), -1, 1'b0);
+      wait_cycles(random_range(0, 120));
+    end
+    threads_done++;
+  endtask
+
+  task automatic test_lost();
+    logic [31:0] lost_codes[8] = '{32'd1, 32'd2, 32'd3, 32'd4, 32'd0, 32'd5, 32'hFFFF_FFFF, 32'h8000_0003};
+    logic [31:0] idle_codes[4] = '{32'd0, 32'd5, 32'hFFFF_FFFF, 32'h0000_0104};
+    logic [31:0] short_codes[3] = '{32'd1, 32'd2, 32'd4};
+    int addresses[10] = '{8, 9, 10, 1, 3, 12, 15, 27, 43, 59};
+    logic [31:0] value;
+    int nozzle, performed, lost_frames, started, undone, set_until, cleared_from, set_count, clear_count;
+    string when;
+    prepare();
+
+    // IDENTITY AND CONTROL
+    register_read(0, value);
+    if (value !== 32'h4E4D_0022) fail($sformatf("ID reads %08h, expected 4e4d0022", value));
+    register_write(1, 3);
+    register_read(1, value);
+    if (value !== 32'h1) fail($sformatf("CONTROL reads %0h after a write of 3", value));
+    register_write(1, 2);
+    register_read(1, value);
+    if (value !== 32'h0) fail($sformatf("CONTROL reads %0h after a write of 2", value));
+    register_write(1, 1);
+    command_expect(0, "after the first clear");
+    register_write(11, 32'hFFFF_FFFF);
+    command_expect(0, "after an idle write of ffffffff");
+
+    // EACH CODE WHILE CLEARING
+    foreach (lost_codes[k]) begin
+      when = $sformatf("after %0h while clearing", lost_codes[k]);
+      nozzle = 37 + 131 * k;
+      register_write(8, nozzle);
+      register_write(9, 32'hA5A5_0000 + k);
+      register_write(10, 32'h0100_5A00 + k);
+      lose_command(lost_codes[k], when);
+      command_expect(3, when);                        // read twice, still set
+      command_finish(1, when);
+      register_write(11, idle_codes[k % 4]);
+      command_expect(2, $sformatf("after an idle write of %0h", idle_codes[k % 4]));
+
+      // no record command ran for the lost code
+      register_check(8);
+      register_check(9);
+      register_check(10);
+
+      // the next start clears the flag
+      when = $sformatf("after a start with %0d", k % 4 + 1);
+      case (k % 4)
+        0: check_records(nozzle, nozzle);
+        1: record_write(nozzle, 32'h1357_0000 + k, 32'h0002_4680 + k);
+        2: begin
+          start_clear();
+          command_expect(1, when);
+          command_finish(0, when);
+        end
+        default: register_write(11, 4);
+      endcase
+      command_expect(0, when);
+      register_write(11, idle_codes[(k + 1) % 4]);
+      command_expect(0, $sformatf("after an idle write of %0h", idle_codes[(k + 1) % 4]));
+      check_records(nozzle, nozzle);
+    end
+
+    // OTHER ACCESSES WHILE CLEARING
+    // Addresses 27, 43 and 59 share COMMAND's low four bits.
+    foreach (addresses[k]) begin
+      start_clear();
+      register_write(addresses[k], addresses[k] == 1 ? 32'h1 : 32'h0000_0204 + k);
+      command_expect(1, $sformatf("after a write to %0h while clearing", addresses[k]));
+      command_finish(0, $sformatf("after a write to %0h", addresses[k]));
+    end
+    register_write(3, 5);
+    start_clear();
+    register_check(0);
+    register_check(11);
+    register_check(2);
+    command_finish(0, "after reads while clearing");
+    check_registers(DUT, 18);
+
+    // COMMANDS THAT END BEFORE THE NEXT FRAME
+    for (int k = 0; k < 6; k++) begin
+      when = $sformatf("after a write that follows a start with %0d", short_codes[k % 3]);
+      lose_command(32'd0, "before a short command");
+      command_finish(1, "before a short command");
+      nozzle = 900 + k;
+      register_write(8, nozzle);
+      register_write(9, 32'h2468_0000 + k);
+      register_write(10, 32'h0000_1357 + k);
+      register_write(11, short_codes[k % 3]);
+      register_write(11, k < 3 ? 32'd5 : short_codes[k % 3]);
+      command_finish(0, when);
+      if (k % 3 == 0) begin
+        register_value[DUT][9] = record_low[nozzle];
+        register_value[DUT][10] = record_high[nozzle];
+      end else if (k % 3 == 1) begin
+        record_low[nozzle] = 32'h2468_0000 + k;
+        record_high[nozzle] = 32'h0000_1357 + k;
+      end
+      register_check(9);
+      register_check(10);
+    end
+    check_records(900, 905);
+
+    // THE END OF A CLEAR
+    // The write moves a ring cycle at a time across the clear's last step: the flag is set up to a
+    // point and never after it. At these clock periods no write lands on the last step itself; the
+    // same sweep in traffic below can.
+    set_until = -1;
+    cleared_from = -1;
+    for (int d = 94; d <= 103; d++) begin
+      start_clear();
+      repeat (d) @(posedge ring_clk);
+      register_write(11, 32'd6);
+      register_read(11, value);
+      if (value === 32'h2) begin
+        set_until = d;
+        if (cleared_from >= 0) fail($sformatf("flag set by a write %0d ring cycles after a clear, not at %0d", d, cleared_from));
+      end else if (value === 32'h0) begin
+        if (cleared_from < 0) cleared_from = d;
+      end else begin
+        fail($sformatf("COMMAND reads %0h after a write %0d ring cycles after a clear", value, d));
+      end
+      register_write(11, 4);
+    end
+    $display("writes up to %0d ring cycles after a clear set the flag, from %0d on none", set_until, cleared_from);
+    if (set_until < 0 || cleared_from < 0) fail("the writes did not cross the end of a clear");
+
+    // RING RESET ALONE
+    start_clear();
+    register_write(11, 32'd4);
+    pulse_ring_reset();
+    repeat (4) @(posedge ring_clk);
+    command_expect(3, "after a ring reset while clearing");
+    command_finish(1, "after a ring reset while clearing");
+    pulse_ring_reset();
+    repeat (4) @(posedge ring_clk);
+    command_expect(2, "after a ring reset while idle");
+    register_write(11, 4);
+    performed = 0;
+    lost_frames = 0;
+    for (int position = -4; position <= 7; position++) lost_ring_release(position, performed, lost_frames);
+    $display("ring reset releases: %0d lost writes performed, %0d frames lost", performed, lost_frames);
+    if (performed == 0 || lost_frames == 0) fail("the releases did not cross the first bytes of a frame");
+
+    // CORE RESET ALONE
+    lose_command(32'd2, "before a core reset");
+    pulse_core_reset(4);
+    wait_cycles(4);
+    command_expect(0, "after a core reset while clearing");
+    register_write(1, 1);
+    lose_command(32'hFFFF_FFFF, "before a core reset");
+    command_finish(1, "before a core reset");
+    pulse_core_reset(5);
+    wait_cycles(4);
+    command_expect(0, "after a core reset while idle");
+    started = 0;
+    undone = 0;
+    for (int delay = 10; delay <= 50; delay += 2) lost_core_reset(delay, started, undone);
+    $display("core resets: %0d clears started after the reset, %0d writes not done", started, undone);
+    if (started == 0 || undone == 0) fail("the core resets did not cross a write");
+    for (int k = 0; k < 12; k++) begin
+      lose_command(k % 2 ? 32'd1 : 32'd0, "before a core reset with an access");
+      core_reset_with_access(4 + k % 2, k);
+      command_expect(0, $sformatf("after a core reset %0d cycles after a write", k));
+    end
+    check_registers(DUT, 18);
+
+    // IN TRAFFIC
+    start_clear();
+    command_finish(0, "before traffic");
+    traffic_on = 1'b1;
+    ready_percent = 70;
+    for (int c = 0; c < 16; c++) begin
+      fork
+        automatic int ch = c;
+        unlearned_channel(ch);
+      join_none
+    end
+    wait_cycles(1500);
+
+    // short commands beside the classifier
+    for (int k = 0; k < 4; k++) begin
+      nozzle = 64 * (4 * k + 1) + 40;
+      register_write(8, nozzle);
+      register_write(9, 32'h0BAD_0000 + k);
+      register_write(10, 32'h0000_0BAD + k);
+      register_write(11, short_codes[k % 2]);
+      register_write(11, 32'd5);
+      command_finish(0, "after a short command in traffic");
+      if (k % 2 == 0) begin
+        register_value[DUT][9] = record_low[nozzle];
+        register_value[DUT][10] = record_high[nozzle];
+      end else begin
+        record_low[nozzle] = 32'h0BAD_0000 + k;
+        record_high[nozzle] = 32'h0000_0BAD + k;
+      end
+      register_check(9);
+      register_check(10);
+      check_records(nozzle, nozzle);
+    end
+
+    // The classifier holds the clear's steps back by varying amounts, so that the write also meets
+    // edges that the ring cannot reach in a quiet core, the clear's last step among them.
+    set_count = 0;
+    clear_count = 0;
+    for (int d = 150; d <= 210; d++) begin
+      start_clear();
+      repeat (d) @(posedge ring_clk);
+      register_write(11, 32'd6);
+      register_read(11, value);
+      if (value === 32'h3) command_finish(1, "after a write late in a clear");
+      else if (value !== 32'h2 && value !== 32'h0) fail($sformatf("COMMAND reads %0h after a write late in a clear", value));
+      if (value[1] === 1'b1) set_count++;
+      else clear_count++;
+      register_write(11, 4);
+    end
+    $display("writes late in a clear in traffic: %0d set the flag, %0d did not", set_count, clear_count);
+    if (set_count == 0 || clear_count == 0) fail("the writes in traffic did not cross the end of a clear");
+
+    // resets with an access in their first cycle
+    for (int k = 0; k < 6; k++) begin
+      lose_command(k % 2 ? 32'd3 : 32'd5, "in traffic");
+      command_finish(1, "in traffic");
+      ring_reset_with_access(2 + 3 * k);
+      command_expect(2, $sformatf("after a ring reset %0d ring cycles into a read", 2 + 3 * k));
+      wait_cycles(random_range(100, 300));
+    end
+    for (int k = 0; k < 6; k++) begin
+      lose_command(32'd4, "in traffic");
+      core_reset_with_access(4, 2 * k);
+      command_expect(0, "after a core reset in traffic");
+      wait_cycles(random_range(200, 400));
+    end
+    ready_percent = 100;
+    stop_traffic();
+    check_registers(DUT, 18);
+    for (int c = 0; c < 16; c++) check_records(64 * c, 64 * c + 7);
+  endtask
+
   // RUN SELECTION
   initial begin
     string test;
@@ -3016,9 +3379,10 @@
       "workload": test_workload();
       "markers": test_markers();
       "load": test_load();
+      "lost": test_lost();
       default: fail($sformatf("unknown test %s", test));
     endcase
-    if (broken_runs != 0 && test != "ring" && test != "resets")
+    if (broken_runs != 0 && test != "ring" && test != "resets" && test != "lost")
       fail($sformatf("%0d runs of ring bytes that were not frames", broken_runs));
     $display("%0d descriptors taken, %0d results, %0d lost in resets, %0d samples sent",
              taken_total, results_total, lost_total, samples_sent);
