`timescale 1ns/1ps

module nozzle_monitor_lanes1_tb;

  // CLOCKS
  real clk_period = 9.259;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #2.11;
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #13.4;
    forever begin
      ring_clk = 1'b1;
      #20.0;
      ring_clk = 1'b0;
      #20.0;
    end
  end

  // STIMULUS
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [1:0]  sense_valid = '0;
  logic [7:0]  sense_channel = '0;
  logic [23:0] sense_sample = '0;
  logic [1:0]  sense_first = '0;
  logic        desc_valid = 1'b0;
  logic [9:0]  desc_nozzle = '0;
  logic        desc_learn = 1'b0;
  logic        desc_restart = 1'b0;
  logic        result_ready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;

  // OUTPUTS
  logic        dut_desc_ready, model_desc_ready;
  logic        dut_result_valid, model_result_valid;
  logic [67:0] dut_result, model_result;
  logic        dut_ring_out_valid, model_ring_out_valid;
  logic [7:0]  dut_ring_out_data, model_ring_out_data;
  logic [7:0]  dut_scan_out, model_scan_out;

  nozzle_monitor #(.LANES(1)) dut (
    .clk(clk), .rst_n(rst_n),
    .sense_valid(sense_valid), .sense_channel(sense_channel), .sense_sample(sense_sample),
    .sense_first(sense_first),
    .desc_valid(desc_valid), .desc_ready(dut_desc_ready), .desc_nozzle(desc_nozzle),
    .desc_learn(desc_learn), .desc_restart(desc_restart),
    .result_valid(dut_result_valid), .result_ready(result_ready),
    .result_nozzle(dut_result[67:58]), .result_verdict(dut_result[57:56]),
    .result_frequency(dut_result[55:40]), .result_damping(dut_result[39:24]),
    .result_amplitude(dut_result[23:8]), .result_fault_count(dut_result[7:0]),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(dut_ring_out_valid), .ring_out_data(dut_ring_out_data),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'h00), .scan_out(dut_scan_out)
  );

  nozzle_monitor_model #(.LANES(1)) model (
    .clk(clk), .rst_n(rst_n),
    .sense_valid(sense_valid), .sense_channel(sense_channel), .sense_sample(sense_sample),
    .sense_first(sense_first),
    .desc_valid(desc_valid), .desc_ready(model_desc_ready), .desc_nozzle(desc_nozzle),
    .desc_learn(desc_learn), .desc_restart(desc_restart),
    .result_valid(model_result_valid), .result_ready(result_ready),
    .result_nozzle(model_result[67:58]), .result_verdict(model_result[57:56]),
    .result_frequency(model_result[55:40]), .result_damping(model_result[39:24]),
    .result_amplitude(model_result[23:8]), .result_fault_count(model_result[7:0]),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(model_ring_out_valid), .ring_out_data(model_ring_out_data),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'h00), .scan_out(model_scan_out)
  );

  // CHECKS
  bit compare = 1'b0;
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $error("%0.3f ns: %s", $realtime, text);
  endfunction

  always @(posedge clk) begin
    if (compare) begin
      if (dut_desc_ready !== model_desc_ready) fail("desc_ready differs");
      if (dut_result_valid !== model_result_valid) fail("result_valid differs");
      else if (model_result_valid === 1'b1 && dut_result !== model_result)
        fail($sformatf("result differs, design %h, model %h", dut_result, model_result));
      if (dut_scan_out[6:0] !== model_scan_out[6:0]) fail("scan_out differs");
    end
  end

  always @(posedge ring_clk) begin
    if (compare) begin
      if (dut_ring_out_valid !== model_ring_out_valid) fail("ring_out_valid differs");
      else if (model_ring_out_valid === 1'b1 && dut_ring_out_data !== model_ring_out_data)
        fail($sformatf("ring_out_data differs, design %h, model %h", dut_ring_out_data, model_ring_out_data));
      if (dut_scan_out[7] !== model_scan_out[7]) fail("scan_out[7] differs");
    end
  end

  initial begin
    #2.0e6;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // RING HOST
  logic [47:0] shift = '0;
  int count = 0;
  logic [47:0] frames[$];

  always @(posedge ring_clk) begin
    if (dut_ring_out_valid === 1'b1) begin
      shift = {shift[39:0], dut_ring_out_data};
      count++;
    end else begin
      if (count == 6) frames.push_back(shift);
      count = 0;
    end
  end

  task automatic access(input bit write, input int address, input logic [31:0] data, output logic [31:0] value);
    logic [47:0] frame = {8'h01, 1'b0, write, 6'(address), data};
    int waited = 0;
    frames.delete();
    // Inputs change 1 ns after the edge so that no simulator orders them against it.
    @(posedge ring_clk);
    #1;
    for (int k = 0; k < 6; k++) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= frame[47 - 8 * k -: 8];
      @(posedge ring_clk);
      #1;
    end
    ring_in_valid <= 1'b0;
    while (frames.size() == 0 && waited < 100) begin
      @(posedge ring_clk);
      waited++;
    end
    value = 32'h0;
    if (frames.size() == 0 || frames[0][39] !== 1'b1) fail($sformatf("access to register %0h not done", address));
    else value = frames[0][31:0];
  endtask

  task automatic command(int code);
    logic [31:0] value;
    access(1'b1, 11, code, value);
    do access(1'b0, 11, 0, value);
    while (value[0] === 1'b1 && failures == 0);
  endtask

  // SENSE STREAM
  int sense_due[16][$];
  int sense_data[16][$];
  bit sense_mark[16][$];
  int cycle = 0;
  int sent = 0;

  always @(posedge clk) begin
    int first, second;
    first = -1;
    second = -1;
    for (int c = 0; c < 16; c++) begin
      if (sense_due[c].size() > 0 && sense_due[c][0] <= cycle) begin
        if (first < 0) first = c;
        else if (second < 0) second = c;
      end
    end
    sense_valid <= {second >= 0, first >= 0};
    sense_first <= 2'b00;
    if (first >= 0) begin
      sense_channel[3:0] <= 4'(first);
      sense_sample[11:0] <= 12'(sense_data[first].pop_front());
      sense_first[0] <= sense_mark[first].pop_front();
      void'(sense_due[first].pop_front());
      sent++;
    end
    if (second >= 0) begin
      sense_channel[7:4] <= 4'(second);
      sense_sample[23:12] <= 12'(sense_data[second].pop_front());
      sense_first[1] <= sense_mark[second].pop_front();
      void'(sense_due[second].pop_front());
      sent++;
    end
    cycle <= cycle + 1;
  end

  // One firing, marked on its first sample; returns the cycle of its last sample.
  function automatic int ringing(int ch, int start, int samples, real angle, real radius);
    real envelope = 1500.0;
    for (int i = 0; i < samples; i++) begin
      sense_due[ch].push_back(start + 8 * i);
      sense_data[ch].push_back($rtoi(envelope * $cos(angle * i)));
      sense_mark[ch].push_back(i == 0);
      envelope = envelope * radius;
    end
    return start + 8 * (samples - 1);
  endfunction

  function automatic int frequency_code(real angle);
    return $rtoi(angle / 3.14159265 * 65536.0 + 0.5);
  endfunction

  // DESCRIPTORS AND RESULTS
  int results = 0;
  int verdicts[1024] = '{default: 3};
  int frequencies[1024] = '{default: 0};

  always @(posedge clk) begin
    if (compare && dut_result_valid === 1'b1 && result_ready) begin
      verdicts[dut_result[67:58]] = int'(dut_result[57:56]);
      frequencies[dut_result[67:58]] = int'(dut_result[55:40]);
      results++;
    end
  end

  task automatic check_result(int nozzle, real angle);
    int error = frequencies[nozzle] - frequency_code(angle);
    if (verdicts[nozzle] == 3) fail($sformatf("nozzle %0d gave an invalid window", nozzle));
    else if (error > 2000 || error < -2000)
      fail($sformatf("nozzle %0d rings at %0d, its firing at %0d", nozzle, frequencies[nozzle], frequency_code(angle)));
  endtask

  task automatic wait_results(int count, int limit);
    int deadline = cycle + limit;
    while (results < count && cycle < deadline) @(posedge clk);
    if (results != count) fail($sformatf("%0d results for %0d descriptors", results, count));
  endtask

  task automatic offer(int nozzle);
    @(posedge clk);
    desc_valid <= 1'b1;
    desc_nozzle <= 10'(nozzle);
    desc_learn <= 1'b1;
    desc_restart <= 1'b1;
    do @(posedge clk);
    while (dut_desc_ready !== 1'b1);
    desc_valid <= 1'b0;
  endtask

  // RUN
  initial begin
    logic [31:0] value, discarded;
    int start, last;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    #150.0;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    compare = 1'b1;

    access(1'b0, 0, 0, value);
    if (value !== 32'h4E4D_0001 && value !== 32'h4E4D_0011) fail($sformatf("ID reads %08h", value));
    command(3);
    access(1'b1, 1, 1, value);

    // BOTH CHANNELS OF PAIR 1 MARKED IN ONE CYCLE
    // Nozzle 100 on channel 1 is active, so channel 9's marker is discarded, and nozzle 612 waits for the next one.
    offer(100);
    offer(612);
    start = cycle + 8;
    while (start % 8 != 0) start++;
    last = ringing(1, start, 64, 0.8, 0.97);
    last = ringing(9, start, 140, 1.9, 0.985);
    last = ringing(9, last + 40, 64, 1.3, 0.975);
    wait_results(2, last - cycle + 1000);
    check_result(100, 0.8);
    check_result(612, 1.3);

    // ALTERNATE FIRINGS ON THE TWO CHANNELS
    // Each firing starts after the window before it has closed, so its marker finds its binding armed.
    offer(101);
    offer(613);
    last = cycle;
    for (int k = 0; k < 4; k++) begin
      if (k == 2) begin
        offer(102);
        offer(614);
      end
      last = ringing(k % 2 == 0 ? 1 : 9, last + 40, 64, 0.5 + 0.5 * k, 0.975);
      while (cycle < last + 40) @(posedge clk);
    end
    wait_results(6, 1000);
    check_result(101, 0.5);
    check_result(613, 1.0);
    check_result(102, 1.5);
    check_result(614, 2.0);

    command(4);
    access(1'b0, 13, 0, value);
    if (value !== 0) fail($sformatf("%0d samples dropped", value));
    access(1'b0, 14, 0, value);
    if (value !== 6) fail($sformatf("%0d windows closed", value));
    access(1'b0, 17, 0, value);
    if (value !== 140) fail($sformatf("%0d samples discarded, channel 9 sent 140 while unbound", value));
    discarded = value;
    access(1'b0, 12, 0, value);
    if (value + discarded !== 32'(sent)) fail($sformatf("%0d taken and %0d discarded of %0d sent", value, discarded, sent));

    repeat (4) @(posedge clk);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
