`timescale 1ns/1ps

module nozzle_monitor_tb;

  localparam int IDS = 16384;
  localparam int NOZZLES = 1024;
  localparam int DUT = 0;
  localparam int PREV = 1;
  localparam int NEXT = 2;

  // CLOCKS
  real clk_period = 9.259;
  real ring_period = 40.0;
  real last_clk_rise = 0.0;
  real last_ring_rise = 0.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic side_core_on = 1'b0;
  logic side_ring_on = 1'b0;
  wire side_clk = clk & side_core_on;
  wire side_ring_clk = ring_clk & side_ring_on;

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", clk_period));
    high = $rtoi(clk_period * 500.0 + 0.5) / 1000.0;
    #1.37;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(clk_period - high);
    end
  end

  initial begin
    #6.83;
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  always @(posedge clk) last_clk_rise = $realtime;
  always @(posedge ring_clk) last_ring_rise = $realtime;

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
  logic        result_ready = 1'b0;
  logic        host_valid = 1'b0;
  logic [7:0]  host_data = '0;
  logic        side_rst_n = 1'b0;
  logic        prev_ring_rst_n = 1'b0;
  logic        next_ring_rst_n = 1'b0;
  logic        chained = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  // DESIGN AND MODEL OUTPUTS
  logic        dut_desc_ready, model_desc_ready;
  logic        dut_result_valid, model_result_valid;
  logic [9:0]  dut_result_nozzle, model_result_nozzle;
  logic [1:0]  dut_result_verdict, model_result_verdict;
  logic [15:0] dut_result_frequency, model_result_frequency;
  logic [15:0] dut_result_damping, model_result_damping;
  logic [15:0] dut_result_amplitude, model_result_amplitude;
  logic [7:0]  dut_result_fault_count, model_result_fault_count;
  logic        dut_ring_out_valid, model_ring_out_valid;
  logic [7:0]  dut_ring_out_data, model_ring_out_data;
  // Scan outputs are left unchecked here: the netlist drives them from the chains once they are stitched.
  logic [7:0]  dut_scan_out, model_scan_out;

  // RING WIRING
  logic        prev_out_valid, next_out_valid;
  logic [7:0]  prev_out_data, next_out_data;
  logic        prev_unused_ready, next_unused_ready, prev_unused_valid, next_unused_valid;
  logic [55:0] prev_unused_result, next_unused_result;
  logic [7:0]  prev_unused_scan, next_unused_scan;

  wire       dut_in_valid = chained ? prev_out_valid : host_valid;
  wire [7:0] dut_in_data = chained ? prev_out_data : host_data;
  wire       host_rx_valid = chained ? next_out_valid : dut_ring_out_valid;
  wire [7:0] host_rx_data = chained ? next_out_data : dut_ring_out_data;

  nozzle_monitor dut (
    .clk(clk), .rst_n(rst_n),
    .sense_valid(sense_valid), .sense_channel(sense_channel), .sense_sample(sense_sample),
    .sense_first(sense_first),
    .desc_valid(desc_valid), .desc_ready(dut_desc_ready), .desc_nozzle(desc_nozzle),
    .desc_learn(desc_learn), .desc_restart(desc_restart),
    .result_valid(dut_result_valid), .result_ready(result_ready),
    .result_nozzle(dut_result_nozzle), .result_verdict(dut_result_verdict),
    .result_frequency(dut_result_frequency), .result_damping(dut_result_damping),
    .result_amplitude(dut_result_amplitude), .result_fault_count(dut_result_fault_count),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_valid(dut_in_valid), .ring_in_data(dut_in_data),
    .ring_out_valid(dut_ring_out_valid), .ring_out_data(dut_ring_out_data),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(dut_scan_out)
  );

  nozzle_monitor_model model (
    .clk(clk), .rst_n(rst_n),
    .sense_valid(sense_valid), .sense_channel(sense_channel), .sense_sample(sense_sample),
    .sense_first(sense_first),
    .desc_valid(desc_valid), .desc_ready(model_desc_ready), .desc_nozzle(desc_nozzle),
    .desc_learn(desc_learn), .desc_restart(desc_restart),
    .result_valid(model_result_valid), .result_ready(result_ready),
    .result_nozzle(model_result_nozzle), .result_verdict(model_result_verdict),
    .result_frequency(model_result_frequency), .result_damping(model_result_damping),
    .result_amplitude(model_result_amplitude), .result_fault_count(model_result_fault_count),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_valid(dut_in_valid), .ring_in_data(dut_in_data),
    .ring_out_valid(model_ring_out_valid), .ring_out_data(model_ring_out_data),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(model_scan_out)
  );

  // The neighbours on the ring run on gated copies of the clocks, so they cost nothing outside the ring test.
  nozzle_monitor_model prev_controller (
    .clk(side_clk), .rst_n(side_rst_n),
    .sense_valid(2'b00), .sense_channel(8'h00), .sense_sample(24'h0), .sense_first(2'b00),
    .desc_valid(1'b0), .desc_ready(prev_unused_ready), .desc_nozzle(10'h0),
    .desc_learn(1'b0), .desc_restart(1'b0),
    .result_valid(prev_unused_valid), .result_ready(1'b1),
    .result_nozzle(prev_unused_result[9:0]), .result_verdict(prev_unused_result[11:10]),
    .result_frequency(prev_unused_result[27:12]), .result_damping(prev_unused_result[43:28]),
    .result_amplitude(), .result_fault_count(prev_unused_result[51:44]),
    .ring_clk(side_ring_clk), .ring_rst_n(prev_ring_rst_n),
    .ring_in_valid(host_valid), .ring_in_data(host_data),
    .ring_out_valid(prev_out_valid), .ring_out_data(prev_out_data),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'h00), .scan_out(prev_unused_scan)
  );

  nozzle_monitor_model next_controller (
    .clk(side_clk), .rst_n(side_rst_n),
    .sense_valid(2'b00), .sense_channel(8'h00), .sense_sample(24'h0), .sense_first(2'b00),
    .desc_valid(1'b0), .desc_ready(next_unused_ready), .desc_nozzle(10'h0),
    .desc_learn(1'b0), .desc_restart(1'b0),
    .result_valid(next_unused_valid), .result_ready(1'b1),
    .result_nozzle(next_unused_result[9:0]), .result_verdict(next_unused_result[11:10]),
    .result_frequency(next_unused_result[27:12]), .result_damping(next_unused_result[43:28]),
    .result_amplitude(), .result_fault_count(next_unused_result[51:44]),
    .ring_clk(side_ring_clk), .ring_rst_n(next_ring_rst_n),
    .ring_in_valid(dut_ring_out_valid), .ring_in_data(dut_ring_out_data),
    .ring_out_valid(next_out_valid), .ring_out_data(next_out_data),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'h00), .scan_out(next_unused_scan)
  );

  // REPORTING
  bit compare_core = 1'b0;
  bit compare_ring = 1'b0;
  int mismatches = 0;
  int failures = 0;

  task automatic finish_run();
    repeat (4) @(posedge clk);
    $display("%0.3f ns: %0d mismatches, %0d failed checks", $realtime, mismatches, failures);
    if (mismatches == 0 && failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void mismatch(string name, logic [31:0] dut_value, logic [31:0] model_value);
    mismatches++;
    $error("%0.3f ns: %s differs, design %0h, model %0h", $realtime, name, dut_value, model_value);
  endfunction

  function automatic void fail(string text);
    failures++;
    $error("%0.3f ns: %s", $realtime, text);
  endfunction

  // COMPARISON
  always @(posedge clk) begin
    if (compare_core) begin
      if (dut_desc_ready !== model_desc_ready) mismatch("desc_ready", 32'(dut_desc_ready), 32'(model_desc_ready));
      if (dut_result_valid !== model_result_valid) begin
        mismatch("result_valid", 32'(dut_result_valid), 32'(model_result_valid));
      end else if (model_result_valid === 1'b1) begin
        if (dut_result_nozzle !== model_result_nozzle) mismatch("result_nozzle", 32'(dut_result_nozzle), 32'(model_result_nozzle));
        if (dut_result_verdict !== model_result_verdict) mismatch("result_verdict", 32'(dut_result_verdict), 32'(model_result_verdict));
        if (dut_result_frequency !== model_result_frequency) mismatch("result_frequency", 32'(dut_result_frequency), 32'(model_result_frequency));
        if (dut_result_damping !== model_result_damping) mismatch("result_damping", 32'(dut_result_damping), 32'(model_result_damping));
        if (dut_result_amplitude !== model_result_amplitude) mismatch("result_amplitude", 32'(dut_result_amplitude), 32'(model_result_amplitude));
        if (dut_result_fault_count !== model_result_fault_count) mismatch("result_fault_count", 32'(dut_result_fault_count), 32'(model_result_fault_count));
      end
    end
  end

  always @(posedge ring_clk) begin
    if (compare_ring) begin
      if (dut_ring_out_valid !== model_ring_out_valid) begin
        mismatch("ring_out_valid", 32'(dut_ring_out_valid), 32'(model_ring_out_valid));
      end else if (model_ring_out_valid === 1'b1 && dut_ring_out_data !== model_ring_out_data) begin
        mismatch("ring_out_data", 32'(dut_ring_out_data), 32'(model_ring_out_data));
      end
    end
  end

  // WATCHDOG
  real watchdog_ns = 2.0e7;

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    forever begin
      #10000;
      if ($realtime > watchdog_ns) begin
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // RANDOM NUMBERS
  // A private generator keeps the stimulus identical in every simulator and independent of $urandom reseeding.
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * (real'(random_word() >> 8) / 16777216.0);
  endfunction

  // ARITHMETIC REFERENCE
  localparam int RECIPROCAL_SEED[32] = '{
    65535, 63550, 61681, 59919, 58254, 56680, 55188, 53773, 52429, 51150, 49932,
    48771, 47663, 46603, 45590, 44620, 43691, 42799, 41943, 41121, 40330, 39569,
    38836, 38130, 37449, 36792, 36158, 35545, 34953, 34380, 33825, 33288};
  localparam int RECIPROCAL_SLOPE[32] = '{
    1986, 1869, 1762, 1664, 1574, 1492, 1415, 1344, 1279, 1218, 1161,
    1108, 1059, 1013, 970, 930, 892, 856, 822, 791, 761, 733,
    706, 681, 657, 634, 613, 592, 573, 555, 537, 520};
  localparam int ARCTANGENT[16] = '{
    16384, 9672, 5110, 2594, 1302, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1};

  function automatic longint rnd(longint a, int s);
    return (a + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(longint a, int n);
    longint high = (longint'(1) <<< (n - 1)) - 1;
    longint low = -(longint'(1) <<< (n - 1));
    if (a > high) return high;
    if (a < low) return low;
    return a;
  endfunction

  function automatic bit fits(longint a, int n);
    return a == sat(a, n);
  endfunction

  function automatic int bit_length(longint a);
    int length = 0;
    while (a > 0) begin
      length++;
      a = a >>> 1;
    end
    return length;
  endfunction

  function automatic longint isqrt(longint a);
    longint root = 0;
    for (int b = 24; b >= 0; b--) begin
      longint trial = root | (longint'(1) <<< b);
      if (trial * trial <= a) root = trial;
    end
    return root;
  endfunction

  // FIXED-WIDTH PRODUCTS
  // The arithmetic specification, section Fixed-width products: the multiplier b, 2 * digits bits wide, is recoded
  // into radix-4 digits, and each digit's partial product keeps only its columns from t up, cut toward minus
  // infinity, before it is added with the sign of its digit. The truncation error a*b - fw(a, b, t) must stay below
  // 2^t times the number of digits that start below column t, and must be 0 for a = 0.
  int range_reports = 0;

  function automatic void range_broken(string text);
    failures++;
    if (range_reports < 20) $error("%0.3f ns: range claim broken, %s", $realtime, text);
    range_reports++;
  endfunction

  function automatic longint fixed_width(longint a, longint b, int digits, int t);
    logic [64:0] multiplier = {64'(b), 1'b0};
    longint kept = -(longint'(1) <<< t);
    longint total = 0;
    longint row, error;
    int digit, cut = 0;
    if (!fits(b, 2 * digits)) range_broken($sformatf("multiplier %0d wider than %0d digits", b, digits));
    for (int i = 0; i < digits; i++) begin
      digit = int'(multiplier[2 * i]) + int'(multiplier[2 * i + 1]) - 2 * int'(multiplier[2 * i + 2]);
      row = (digit < 0 ? -longint'(digit) : longint'(digit)) * a * (longint'(1) <<< (2 * i));
      row = row & kept;
      total = multiplier[2 * i + 2] ? total - row : total + row;
      if (2 * i < t) cut++;
    end
    error = a * b - total;
    if (error < 0) error = -error;
    if (error != 0 && (a == 0 || error >= (longint'(cut) <<< t)))
      range_broken($sformatf("fw(%0d, %0d, %0d) = %0d, error %0d", a, b, t, total, error));
    return total;
  endfunction

  // RANGES
  // The claims of the arithmetic specification, section Ranges, for an update from a positive semidefinite P, and
  // the extremes that such updates reached. The limit cases must reach the ends of the ranges that they claim.
  longint range_updates = 0;
  longint range_g = 0, range_h = 0, range_hf = 0, range_j = 0, range_d_low = 0, range_d_high = 0;
  int range_k_lowest = 0;

  function automatic void range_restart();
    range_updates = 0;
    range_g = 0;
    range_h = 0;
    range_hf = 0;
    range_j = 0;
    range_d_low = longint'(1) <<< 40;
    range_d_high = 0;
    range_k_lowest = 0;
  endfunction

  function automatic longint magnitude(longint a);
    return a < 0 ? -a : a;
  endfunction

  function automatic longint larger(longint a, longint b);
    return a > b ? a : b;
  endfunction

  longint fit_a1 = 0, fit_a2 = 0, fit_p11 = 0, fit_p12 = 0, fit_p22 = 0, fit_x1 = 0, fit_x2 = 0;

  // One sample of the tracker update. With exact set, every product is exact and q is rounded half up, which is the
  // arithmetic without fixed-width products; that fit only tells which results the fixed-width products change.
  function automatic void fit_step(longint x0, int forgetting, bit update, bit exact = 1'b0);
    longint g1, g2, e, q, lam, d, m, r, low, h11, h12, h22, j1, j2;
    longint pf11, pf12, pf22, hf11, hf12, hf22, bound, gain1, gain2, form;
    int k, i, gain_cut, form_cut, covariance_cut, coefficient_cut;
    bit forget, covariance;
    if (update) begin
      gain_cut = exact ? 0 : 11;
      form_cut = exact ? 0 : 22;
      covariance_cut = exact ? 0 : 14;
      coefficient_cut = exact ? 0 : 16;
      covariance = !exact && fit_p11 >= 0 && fit_p22 >= 0 && fit_p12 * fit_p12 <= fit_p11 * fit_p22;
      gain1 = fit_p11 * fit_x1 + fit_p12 * fit_x2;
      gain2 = fit_p12 * fit_x1 + fit_p22 * fit_x2;
      form = fit_p11 * fit_x1 * fit_x1 + 2 * fit_p12 * fit_x1 * fit_x2 + fit_p22 * fit_x2 * fit_x2;
      g1 = rnd(fixed_width(fit_p11, fit_x1, 6, gain_cut) + fixed_width(fit_p12, fit_x2, 6, gain_cut), 16);
      g2 = rnd(fixed_width(fit_p12, fit_x1, 6, gain_cut) + fixed_width(fit_p22, fit_x2, 6, gain_cut), 16);
      if (covariance) begin
        range_updates++;
        range_g = larger(range_g, larger(magnitude(g1), magnitude(g2)));
        if (!fits(g1, 20) || !fits(g2, 20)) range_broken($sformatf("g %0d %0d outside Q7.12", g1, g2));
        if (8 * magnitude(g1 * 65536 - gain1) >= 7 * 65536 || 8 * magnitude(g2 * 65536 - gain2) >= 7 * 65536)
          range_broken($sformatf("g %0d %0d from P phi %0d %0d in Q.28", g1, g2, gain1, gain2));
      end
      g1 = sat(g1, 20);
      g2 = sat(g2, 20);
      e = sat(rnd(x0 * 8192 - (fit_a1 * fit_x1 + fit_a2 * fit_x2), 11), 16);
      q = (fixed_width(fit_p11, fit_x1 * fit_x1, 12, form_cut) + fixed_width(2 * fit_p12, fit_x1 * fit_x2, 12, form_cut)
           + fixed_width(fit_p22, fit_x2 * fit_x2, 12, form_cut) + (exact ? 32768 : 0)) >>> 16;
      lam = forgetting > 0 ? (longint'(1) <<< 23) - ((longint'(1) <<< 23) >>> forgetting) : (longint'(1) <<< 23);
      d = lam + q;
      if (covariance) begin
        range_d_low = d < range_d_low ? d : range_d_low;
        range_d_high = larger(range_d_high, d);
        if (d < (longint'(1) <<< 22) - 2112 || q >= (longint'(1) <<< 31))
          range_broken($sformatf("d %0d with q %0d and F %0d", d, q, forgetting));
      end
      if (d < (longint'(1) <<< 21)) d = longint'(1) <<< 21;
      k = bit_length(d) - 24;
      m = d >>> (7 + k);
      i = int'((m >>> 11) & 31);
      low = m & 2047;
      r = RECIPROCAL_SEED[i] - ((RECIPROCAL_SLOPE[i] * low) >>> 11);
      h11 = rnd(g1 * g1, 7 + k);
      h12 = rnd(g1 * g2, 7 + k);
      h22 = rnd(g2 * g2, 7 + k);
      j1 = rnd(g1 * e, 8 + k);
      j2 = rnd(g2 * e, 8 + k);
      if (covariance) begin
        if (k < range_k_lowest) range_k_lowest = k;
        range_h = larger(range_h, larger(h11, larger(h22, magnitude(h12))));
        range_j = larger(range_j, larger(magnitude(j1), magnitude(j2)));
        if (k == -2 && (forgetting != 1 || form >= (longint'(1) <<< 27)))
          range_broken($sformatf("k = -2 with F %0d and phi' P phi %0d in Q.39", forgetting, form));
        if (!fits(h11, 25) || !fits(h12, 25) || !fits(h22, 25))
          range_broken($sformatf("h %0d %0d %0d outside Q7.17", h11, h12, h22));
        if (!fits(j1, 24) || !fits(j2, 24) || (k == -2 && (magnitude(j1) >= 262144 || magnitude(j2) >= 262144)))
          range_broken($sformatf("j %0d %0d outside its range at k = %0d", j1, j2, k));
      end
      h11 = sat(h11, 25);
      h12 = sat(h12, 25);
      h22 = sat(h22, 25);
      j1 = sat(j1, 24);
      j2 = sat(j2, 24);
      forget = forgetting > 0
               && fits(fit_p11 + (fit_p11 >>> forgetting), 24)
               && fits(fit_p12 + (fit_p12 >>> forgetting), 24)
               && fits(fit_p22 + (fit_p22 >>> forgetting), 24);
      pf11 = fit_p11;
      pf12 = fit_p12;
      pf22 = fit_p22;
      hf11 = h11;
      hf12 = h12;
      hf22 = h22;
      if (forget) begin
        pf11 = fit_p11 + (fit_p11 >>> forgetting);
        pf12 = fit_p12 + (fit_p12 >>> forgetting);
        pf22 = fit_p22 + (fit_p22 >>> forgetting);
        hf11 = h11 + (h11 >>> forgetting);
        hf12 = h12 + (h12 >>> forgetting);
        hf22 = h22 + (h22 >>> forgetting);
      end
      if (covariance) begin
        range_hf = larger(range_hf, larger(hf11, larger(hf22, magnitude(hf12))));
        if (!fits(hf11, 26) || !fits(hf12, 26) || !fits(hf22, 26))
          range_broken($sformatf("hf %0d %0d %0d outside Q8.17", hf11, hf12, hf22));
      end
      // r is the multiplier of nine digits, read as an 18-bit two's-complement number
      fit_p11 = sat(pf11 - rnd(fixed_width(hf11, r, 9, covariance_cut), 16), 24);
      fit_p12 = sat(pf12 - rnd(fixed_width(hf12, r, 9, covariance_cut), 16), 24);
      fit_p22 = sat(pf22 - rnd(fixed_width(hf22, r, 9, covariance_cut), 16), 24);
      fit_a1 = sat(fit_a1 + rnd(fixed_width(j1, r, 9, coefficient_cut), 20), 16);
      fit_a2 = sat(fit_a2 + rnd(fixed_width(j2, r, 9, coefficient_cut), 20), 16);

      // covariance bound
      if (fit_p11 < 0) fit_p11 = 0;
      if (fit_p22 < 0) fit_p22 = 0;
      bound = fit_p11 < fit_p22 ? fit_p11 : fit_p22;
      if (fit_p12 > bound) fit_p12 = bound;
      if (fit_p12 < -bound) fit_p12 = -bound;
    end
    fit_x2 = fit_x1;
    fit_x1 = x0;
  endfunction

  function automatic void extract(longint a1, longint a2, longint x1, longint x2,
                                  output bit oscillatory, output int frequency,
                                  output int damping, output int amplitude);
    longint disc, x, y, z, next_x, radius, s;
    disc = (-a2) * 8192 - ((a1 * a1) >>> 2);
    oscillatory = disc > 0;
    frequency = 0;
    damping = 0;
    amplitude = 0;
    if (!oscillatory) return;
    x = a1;
    y = 2 * isqrt(disc);
    z = 0;
    if (x < 0) begin
      next_x = y;
      y = -x;
      x = next_x;
      z = 32768;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        next_x = x + (y >>> i);
        y = y - (x >>> i);
        z = z + ARCTANGENT[i];
      end else begin
        next_x = x - (y >>> i);
        y = y + (x >>> i);
        z = z - ARCTANGENT[i];
      end
      x = next_x;
    end
    frequency = int'(z < 0 ? 0 : (z > 65535 ? 65535 : z));
    radius = (x * 39797) >>> 16;
    radius = 65536 - 4 * radius;
    damping = int'(radius < 0 ? 0 : (radius > 65535 ? 65535 : radius));
    s = x1 * x1 * 8192 - a1 * x1 * x2 - a2 * x2 * x2;
    if (s > 0) begin
      s = s >>> 3;
      if (s > 64'hFFFF_FFFF) s = 64'hFFFF_FFFF;
      s = isqrt(s);
      amplitude = int'(s > 65535 ? 65535 : s);
    end
  endfunction

  // REGISTER EXPECTATIONS
  int revision = 0;
  logic [31:0] register_value[3][64];
  bit register_known[3][64];

  function automatic logic [31:0] register_reset(int address);
    case (address)
      0: return 32'h4E4D_0002 | (32'(revision) << 4);
      2: return 32'h0000_3808;
      3: return 32'h0000_0005;
      4: return 32'h0010_0000;
      5: return 32'h0000_0400;
      6: return 32'h0000_0100;
      7: return 32'h0000_1000;
      16: return 32'h0000_0FFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_stored(int address, logic [31:0] data);
    int settle, length;
    case (address)
      1: return data & (revision != 0 ? 32'h3 : 32'h1);
      2: begin
        settle = int'(data[7:0]);
        length = int'(data[15:8]);
        if (settle + length < 32) length = 32 - settle;
        return {16'h0, 8'(length), 8'(settle)};
      end
      3: return data & 32'hF;
      4: return data & 32'hFF_FFFF;
      5, 6, 7: return data & 32'hFFFF;
      8: return data & 32'h3FF;
      9, 10: return data;
      16: return data[11:0] < 64 ? 32'd64 : {20'h0, data[11:0]};
      default: return 32'h0;
    endcase
  endfunction

  function automatic void registers_after_reset(int target);
    for (int a = 0; a < 64; a++) begin
      register_value[target][a] = register_reset(a);
      register_known[target][a] = a != 11;
    end
  endfunction

  function automatic void register_written(int target, int address, logic [31:0] data);
    if (address == 11 && data == 4) begin
      for (int a = 12; a < 16; a++) register_known[target][a] = 1'b0;
      register_known[target][17] = 1'b0;
    end
    if (address == 0 || (address >= 11 && address != 16)) return;
    register_value[target][address] = register_stored(address, data);
    register_known[target][address] = !(address == 10 && data[31:25] != 0);
  endfunction

  function automatic int window_settle();
    return int'(register_value[DUT][2][7:0]);
  endfunction

  function automatic int window_length();
    return int'(register_value[DUT][2][7:0]) + int'(register_value[DUT][2][15:8]);
  endfunction

  // RING HOST
  logic [47:0] received_frames[$];
  logic [47:0] receive_shift = '0;
  int receive_count = 0;
  int broken_runs = 0;
  real frame_r7_time = 0.0;
  event frame_r7;

  always @(posedge ring_clk) begin
    if (host_rx_valid === 1'b1) begin
      receive_shift = {receive_shift[39:0], host_rx_data};
      receive_count++;
    end else begin
      if (receive_count == 6) received_frames.push_back(receive_shift);
      else if (receive_count != 0) broken_runs++;
      receive_count = 0;
    end
  end

  // Bytes leave on host edges H0 to H5, so the controller samples them at H1 to H6 and the idle cycle at H7.
  task automatic ring_send(logic [47:0] frame);
    @(posedge ring_clk);
    for (int k = 0; k < 6; k++) begin
      host_valid <= 1'b1;
      host_data <= frame[47 - 8 * k -: 8];
      @(posedge ring_clk);
    end
    host_valid <= 1'b0;
    host_data <= 8'(random_word());
    @(posedge ring_clk);
    frame_r7_time = $realtime;
    -> frame_r7;
  endtask

  function automatic int hop_of(int target);
    if (!chained) return 1;
    return target == PREV ? 1 : (target == DUT ? 2 : 3);
  endfunction

  function automatic int returned_hop(int target);
    if (!chained) return 8'hFF;
    return target == PREV ? 8'hFD : (target == DUT ? 8'hFE : 8'hFF);
  endfunction

  task automatic ring_access(input int target, input bit write, input int address, input logic [31:0] data,
                             output bit returned, output bit done, output logic [31:0] value,
                             input int timeout = 0);
    logic [47:0] frame;
    int waited = 0;
    if (timeout == 0) timeout = chained ? 160 : 100;
    received_frames.delete();
    ring_send({8'(hop_of(target)), 1'b0, write, 6'(address), data});
    while (received_frames.size() == 0 && waited < timeout) begin
      @(posedge ring_clk);
      waited++;
    end
    returned = received_frames.size() != 0;
    done = 1'b0;
    value = 32'h0;
    if (!returned) return;
    frame = received_frames.pop_front();
    done = frame[39];
    value = frame[31:0];
    if (frame[38] !== write || frame[37:32] !== 6'(address))
      fail($sformatf("ring frame to %0h came back as %012h", address, frame));
    if (frame[47:40] !== 8'(returned_hop(target)))
      fail($sformatf("ring frame to %0h came back with hop count %0h", address, frame[47:40]));
    if ((write || !done) && value !== data)
      fail($sformatf("ring frame to %0h came back with data %0h, sent %0h", address, value, data));
  endtask

  task automatic register_write(int address, logic [31:0] data, int target = DUT);
    bit returned, done;
    logic [31:0] value;
    ring_access(target, 1'b1, address, data, returned, done, value);
    if (!returned || !done) fail($sformatf("write of %0h to register %0h not done", data, address));
    else register_written(target, address, data);
  endtask

  task automatic register_read(int address, output logic [31:0] value, input int target = DUT);
    bit returned, done;
    ring_access(target, 1'b0, address, 32'h0, returned, done, value);
    if (!returned || !done) fail($sformatf("read of register %0h not done", address));
  endtask

  task automatic register_check(int address, int target = DUT);
    logic [31:0] value;
    register_read(address, value, target);
    if (register_known[target][address] && value !== register_value[target][address])
      fail($sformatf("controller %0d register %0h reads %0h, expected %0h", target, address, value,
                     register_value[target][address]));
    if (address == 11 && value[31:1] != 0) fail($sformatf("COMMAND reads %0h", value));
  endtask

  task automatic check_registers(int target = DUT, int count = 18);
    for (int a = 0; a < count; a++) register_check(a, target);
  endtask

  task automatic wait_command(int target = DUT);
    logic [31:0] value;
    int polls = 0;
    do begin
      register_read(11, value, target);
      polls++;
    end while (value[0] === 1'b1 && polls < 200);
    if (value[0] !== 1'b0) fail("command still busy");
  endtask

  // RETURN FRAMES
  real return_start = 0.0;

  always @(posedge dut_ring_out_valid) return_start = $realtime;

  // RECORDS
  bit record_known[NOZZLES];
  logic [31:0] record_low[NOZZLES];
  logic [31:0] record_high[NOZZLES];
  bit record_lost_learn[NOZZLES];
  bit tolerance_known = 1'b1;

  task automatic clear_records();
    register_write(11, 3);
    wait_command();
    for (int n = 0; n < NOZZLES; n++) begin
      record_known[n] = 1'b1;
      record_low[n] = 32'h0;
      record_high[n] = 32'h0;
      record_lost_learn[n] = 1'b0;
    end
  endtask

  task automatic record_write(int nozzle, logic [31:0] low, logic [31:0] high);
    register_write(8, nozzle);
    register_write(9, low);
    register_write(10, high);
    register_write(11, 2);
    wait_command();
    record_known[nozzle] = 1'b1;
    record_low[nozzle] = low;
    record_high[nozzle] = high;
  endtask

  // Without classifier traffic a record read ends long before the next frame arrives, so no poll is needed.
  task automatic record_read(int nozzle, output logic [31:0] low, output logic [31:0] high, input bit poll = 1'b1);
    register_write(8, nozzle);
    register_write(11, 1);
    if (poll) wait_command();
    register_read(9, low);
    register_read(10, high);
    register_value[DUT][9] = low;
    register_value[DUT][10] = high;
    register_known[DUT][9] = 1'b1;
    register_known[DUT][10] = 1'b1;
  endtask

  function automatic bit record_allowed(int nozzle, logic [31:0] low, logic [31:0] high);
    if (record_known[nozzle]) return low === record_low[nozzle] && high === record_high[nozzle];
    if (low === record_low[nozzle] && high === record_high[nozzle]) return 1'b1;
    if (record_lost_learn[nozzle]) return high[31:16] === 16'h0100;
    return low === record_low[nozzle] && high[31:24] === record_high[nozzle][31:24]
           && high[15:0] === record_high[nozzle][15:0];
  endfunction

  task automatic check_records(int first, int last, bit poll = 1'b0);
    logic [31:0] low, high;
    for (int n = first; n <= last; n++) begin
      record_read(n, low, high, poll);
      if (!record_allowed(n, low, high))
        fail($sformatf("record %0d reads %08h %08h, expected %08h %08h", n, high, low, record_high[n], record_low[n]));
      record_known[n] = 1'b1;
      record_low[n] = low;
      record_high[n] = high;
      record_lost_learn[n] = 1'b0;
    end
  endtask

  // DESCRIPTORS AND FIRINGS
  int id_nozzle[IDS];
  bit id_learn[IDS];
  bit id_restart[IDS];
  bit id_taken[IDS];
  bit id_done[IDS];
  bit id_lost[IDS];
  int id_take_cycle[IDS];
  int id_result_cycle[IDS];
  int id_verdict[IDS];
  int id_frequency[IDS];
  int id_damping[IDS];
  int id_amplitude[IDS];
  int id_count[IDS];
  int id_launch_count[IDS];
  int id_launch_delay[IDS];
  int id_launch_phase[IDS];
  int id_launch_spacing[IDS];
  bit id_launch_paired[IDS];
  int id_gap_after[IDS];
  int id_gap_cycles[IDS];
  int id_sent[IDS];
  int id_first_sent[IDS];
  int id_window[IDS];
  int id_release_at[IDS];
  bit id_fired[IDS];
  int id_expect[IDS];
  real id_angle[IDS];
  bit prediction_made[IDS];
  bit prediction_oscillatory[IDS];
  int prediction_frequency[IDS];
  int prediction_damping[IDS];
  int prediction_amplitude[IDS];
  int next_id = 0;

  localparam int EXPECT_UNKNOWN = -1;
  localparam int EXPECT_NORMAL = 0;
  localparam int EXPECT_EARLY = 1;
  localparam int EXPECT_MISSED = 2;

  int descriptor_queue[$];
  int channel_order[16][$];
  int channel_bindings[16];
  bit release_on_close = 1'b0;
  bit descriptor_hold = 1'b0;
  int launch_not_before = 0;
  int stream_end[16];
  int stage_data[16][$];
  int sense_due[16][$];
  int sense_data[16][$];
  bit sense_mark[16][$];
  int sense_id[16][$];
  int open_firings[16][$];

  int cycle = 0;
  int outstanding = 0;
  int taken_total = 0;
  int results_total = 0;
  int lost_total = 0;
  int samples_sent = 0;
  int ready_percent = 100;
  int ready_low_until = 0;
  bit nozzle_ready[NOZZLES];

  // STATE PREDICTION
  bit state_known[NOZZLES];
  longint state_a1[NOZZLES];
  longint state_a2[NOZZLES];
  longint state_p11[NOZZLES];
  longint state_p12[NOZZLES];
  longint state_p22[NOZZLES];
  int ringing[4096];
  // The same chain of windows with exact products, followed where compare_exact is set.
  bit compare_exact = 1'b0;
  bit exact_known[NOZZLES];
  longint exact_state[NOZZLES][5];
  bit prediction_exact_differs[IDS];

  initial begin
    for (int c = 0; c < 16; c++) begin
      channel_bindings[c] = 0;
      stream_end[c] = 0;
    end
    for (int n = 0; n < NOZZLES; n++) begin
      nozzle_ready[n] = 1'b0;
      state_known[n] = 1'b0;
      exact_known[n] = 1'b0;
      state_a1[n] = 0;
      state_a2[n] = 0;
      state_p11[n] = 0;
      state_p12[n] = 0;
      state_p22[n] = 0;
      record_known[n] = 1'b0;
      record_low[n] = 32'h0;
      record_high[n] = 32'h0;
      record_lost_learn[n] = 1'b0;
    end
    for (int i = 0; i < IDS; i++) begin
      id_taken[i] = 1'b0;
      id_done[i] = 1'b0;
      id_lost[i] = 1'b0;
      prediction_made[i] = 1'b0;
    end
    for (int i = 0; i < 4096; i++) ringing[i] = 0;
    for (int t = 0; t < 3; t++) begin
      for (int a = 0; a < 64; a++) begin
        register_value[t][a] = 32'h0;
        register_known[t][a] = 1'b0;
      end
    end
  end

  function automatic int channel_of(int nozzle);
    return nozzle / 64;
  endfunction

  function automatic void make_ringing(int offset, int count, real angle, real radius, real amplitude, real noise);
    real envelope = amplitude;
    real phase = random_real(0.0, 6.283);
    real value;
    int sample;
    for (int i = 0; i < count; i++) begin
      value = envelope * $cos(angle * i + phase) + random_real(-noise, noise);
      sample = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
      if (sample > 2047) sample = 2047;
      if (sample < -2048) sample = -2048;
      ringing[offset + i] = sample;
      envelope = envelope * radius;
    end
  endfunction

  function automatic void make_random_ringing(int offset, int count);
    make_ringing(offset, count, random_real(0.25, 2.9), random_real(0.90, 0.995),
                 random_real(300.0, 1900.0), random_real(0.0, 20.0));
  endfunction

  // REFERENCE FIT OF A CLEAN WINDOW
  function automatic void predict_window(int id, int available);
    int nozzle = id_nozzle[id];
    int settle = window_settle();
    int length = window_length();
    int forgetting = int'(register_value[DUT][3][3:0]);
    longint p0 = longint'($signed(register_value[DUT][4][23:0]));
    bit oscillatory, exact_oscillatory;
    int frequency, damping, amplitude, exact_frequency, exact_damping, exact_amplitude;
    prediction_made[id] = 1'b0;
    prediction_exact_differs[id] = 1'b0;
    if (available < length || (!id_restart[id] && !state_known[nozzle])) begin
      state_known[nozzle] = 1'b0;
      exact_known[nozzle] = 1'b0;
      return;
    end
    // The window with exact products, from the state that they left, tells whether the fixed-width products show.
    if (compare_exact && (id_restart[id] || exact_known[nozzle])) begin
      if (id_restart[id]) exact_state[nozzle] = '{0, 0, p0, 0, p0};
      fit_a1 = exact_state[nozzle][0];
      fit_a2 = exact_state[nozzle][1];
      fit_p11 = exact_state[nozzle][2];
      fit_p12 = exact_state[nozzle][3];
      fit_p22 = exact_state[nozzle][4];
      fit_x1 = 0;
      fit_x2 = 0;
      for (int i = 0; i < length; i++) fit_step(longint'(ringing[i]), forgetting, i >= (settle > 2 ? settle : 2), 1'b1);
      exact_state[nozzle] = '{fit_a1, fit_a2, fit_p11, fit_p12, fit_p22};
      exact_known[nozzle] = 1'b1;
      extract(fit_a1, fit_a2, fit_x1, fit_x2, exact_oscillatory, exact_frequency, exact_damping, exact_amplitude);
    end else begin
      exact_known[nozzle] = 1'b0;
    end
    if (id_restart[id]) begin
      fit_a1 = 0;
      fit_a2 = 0;
      fit_p11 = p0;
      fit_p12 = 0;
      fit_p22 = p0;
    end else begin
      fit_a1 = state_a1[nozzle];
      fit_a2 = state_a2[nozzle];
      fit_p11 = state_p11[nozzle];
      fit_p12 = state_p12[nozzle];
      fit_p22 = state_p22[nozzle];
    end
    fit_x1 = 0;
    fit_x2 = 0;
    for (int i = 0; i < length; i++) fit_step(longint'(ringing[i]), forgetting, i >= (settle > 2 ? settle : 2));
    state_known[nozzle] = 1'b1;
    state_a1[nozzle] = fit_a1;
    state_a2[nozzle] = fit_a2;
    state_p11[nozzle] = fit_p11;
    state_p12[nozzle] = fit_p12;
    state_p22[nozzle] = fit_p22;
    extract(fit_a1, fit_a2, fit_x1, fit_x2, oscillatory, frequency, damping, amplitude);
    if (exact_known[nozzle])
      prediction_exact_differs[id] = exact_oscillatory != oscillatory
                                     || (oscillatory && (exact_frequency != frequency || exact_damping != damping
                                                         || exact_amplitude != amplitude));
    prediction_made[id] = 1'b1;
    prediction_oscillatory[id] = oscillatory;
    prediction_frequency[id] = frequency;
    prediction_damping[id] = damping;
    prediction_amplitude[id] = amplitude;
  endfunction

  function automatic int new_descriptor(int nozzle, bit learn, bit restart);
    int id = next_id;
    next_id = (next_id + 1) % IDS;
    id_nozzle[id] = nozzle;
    id_learn[id] = learn;
    id_restart[id] = restart;
    id_taken[id] = 1'b0;
    id_done[id] = 1'b0;
    id_lost[id] = 1'b0;
    id_launch_count[id] = 0;
    id_launch_delay[id] = 0;
    id_launch_phase[id] = -1;
    id_launch_spacing[id] = 8;
    id_launch_paired[id] = 1'b0;
    id_gap_after[id] = -1;
    id_gap_cycles[id] = 0;
    id_sent[id] = 0;
    id_window[id] = window_length();
    id_release_at[id] = 1 << 30;
    id_fired[id] = 1'b0;
    id_expect[id] = EXPECT_UNKNOWN;
    id_angle[id] = -1.0;
    prediction_made[id] = 1'b0;
    return id;
  endfunction

  // Stages count samples of the ringing buffer for the descriptor's channel; they leave once it is taken.
  function automatic void attach_firing(int id, int count, int delay, int phase = -1, int spacing = 8);
    int ch = channel_of(id_nozzle[id]);
    for (int i = 0; i < count; i++) stage_data[ch].push_back(ringing[i]);
    id_launch_count[id] = count;
    id_launch_delay[id] = delay;
    id_launch_phase[id] = phase;
    id_launch_spacing[id] = spacing;
  endfunction

  task automatic offer(int id, bit wait_binding = 1'b1);
    int ch = channel_of(id_nozzle[id]);
    if (wait_binding) begin
      while (channel_bindings[ch] >= 2) @(posedge clk);
    end
    channel_bindings[ch]++;
    descriptor_queue.push_back(id);
  endtask

  task automatic wait_done(int id, int limit = 20000);
    int waited = 0;
    while (!id_done[id] && !id_lost[id] && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!id_done[id] && !id_lost[id]) fail($sformatf("no result for nozzle %0d", id_nozzle[id]));
  endtask

  task automatic wait_all_results(int limit = 40000);
    int waited = 0;
    while ((outstanding != 0 || descriptor_queue.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding != 0 || descriptor_queue.size() != 0)
      fail($sformatf("%0d descriptors still outstanding and %0d not taken", outstanding, descriptor_queue.size()));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void launch(int id);
    int ch = channel_of(id_nozzle[id]);
    int due = cycle + id_launch_delay[id];
    id_fired[id] = 1'b1;
    if (id_launch_count[id] > 0) open_firings[ch].push_back(id);
    if (due < stream_end[ch]) due = stream_end[ch];
    if (due < launch_not_before) due = launch_not_before;
    if (id_launch_phase[id] >= 0) begin
      while (due % 8 != id_launch_phase[id]) due++;
    end
    for (int i = 0; i < id_launch_count[id]; i++) begin
      int at = due + id_launch_spacing[id] * (id_launch_paired[id] && i > 0 ? i - 1 : i);
      if (id_gap_after[id] >= 0 && i > id_gap_after[id]) at += id_gap_cycles[id];
      if (!(id_launch_paired[id] && i == 1) && sense_due[ch].size() > 0 && at <= sense_due[ch][$]) at = sense_due[ch][$] + 1;
      sense_due[ch].push_back(at);
      sense_data[ch].push_back(stage_data[ch].pop_front());
      sense_mark[ch].push_back(i == 0);
      sense_id[ch].push_back(id);
      stream_end[ch] = at + id_launch_spacing[id];
    end
  endfunction

  // CLASSIFIER EXPECTATION
  function automatic int resonance_code(real angle);
    return $rtoi(angle / 3.14159265 * 65536.0 + 0.5);
  endfunction

  function automatic int resonance_error(int frequency, real angle);
    int difference = frequency - resonance_code(angle);
    return difference < 0 ? -difference : difference;
  endfunction

  function automatic void check_result(int id, int verdict, int frequency, int damping, int amplitude, int count);
    int nozzle = id_nozzle[id];
    bit valid_flag = record_high[nozzle][24];
    int base_frequency = int'(record_low[nozzle][15:0]);
    int base_damping = int'(record_low[nozzle][31:16]);
    int base_amplitude = int'(record_high[nozzle][15:0]);
    int faults = int'(record_high[nozzle][23:16]);
    int expected, expected_faults;
    bit out;
    if (verdict == 3 && (frequency != 0 || damping != 0 || amplitude != 0))
      fail($sformatf("nozzle %0d verdict 3 with measures %0h %0h %0h", nozzle, frequency, damping, amplitude));
    if (id_expect[id] == EXPECT_EARLY) begin
      if (verdict != 3 || count != 0)
        fail($sformatf("nozzle %0d verdict %0d count %0d, expected an early end", nozzle, verdict, count));
      return;
    end
    if (id_expect[id] == EXPECT_MISSED && verdict != 3)
      fail($sformatf("nozzle %0d verdict %0d after a missed slot, expected 3", nozzle, verdict));
    if (id_angle[id] >= 0.0 && verdict != 3 && resonance_error(frequency, id_angle[id]) > 2000)
      fail($sformatf("nozzle %0d rings at %0d, its firing at %0d", nozzle, frequency, resonance_code(id_angle[id])));
    if (prediction_made[id]) begin
      if (prediction_oscillatory[id] != (verdict != 3))
        fail($sformatf("nozzle %0d verdict %0d, reference fit oscillatory %0d", nozzle, verdict, prediction_oscillatory[id]));
      else if (verdict != 3 && (frequency != prediction_frequency[id] || damping != prediction_damping[id]
                                || amplitude != prediction_amplitude[id]))
        fail($sformatf("nozzle %0d measures %0h %0h %0h, reference %0h %0h %0h", nozzle, frequency, damping,
                       amplitude, prediction_frequency[id], prediction_damping[id], prediction_amplitude[id]));
    end
    if (verdict == 3) begin
      // An early end reports a count of 0 whatever the record holds.
      if (record_known[nozzle] && count != faults && !(id_expect[id] == EXPECT_UNKNOWN && count == 0))
        fail($sformatf("nozzle %0d verdict 3 reports count %0d, record holds %0d", nozzle, count, faults));
      return;
    end
    if (record_known[nozzle] && tolerance_known) begin
      out = (frequency > base_frequency ? frequency - base_frequency : base_frequency - frequency) > int'(register_value[DUT][5])
            || (damping > base_damping ? damping - base_damping : base_damping - damping) > int'(register_value[DUT][6])
            || (amplitude > base_amplitude ? amplitude - base_amplitude : base_amplitude - amplitude) > int'(register_value[DUT][7]);
      expected = !valid_flag ? 2 : (out ? 1 : 0);
      expected_faults = expected == 1 ? (faults == 255 ? 255 : faults + 1) : faults;
      if (verdict != expected)
        fail($sformatf("nozzle %0d verdict %0d, expected %0d from its record", nozzle, verdict, expected));
      if (count != (id_learn[id] ? 0 : expected_faults))
        fail($sformatf("nozzle %0d fault count %0d, expected %0d", nozzle, count, id_learn[id] ? 0 : expected_faults));
      if (!id_learn[id]) record_high[nozzle][23:16] = 8'(expected_faults);
    end else if (!id_learn[id]) begin
      record_known[nozzle] = 1'b0;
    end
    if (id_learn[id]) begin
      record_known[nozzle] = 1'b1;
      record_lost_learn[nozzle] = 1'b0;
      record_low[nozzle] = {16'(damping), 16'(frequency)};
      record_high[nozzle] = {7'h0, 1'b1, 8'h0, 16'(amplitude)};
    end
  endfunction

  // CORE SIDE OF THE BENCH
  int reset_low_edges = 0;
  int edges_since_release = 100;
  bit taken_last_edge = 1'b0;
  bit full_last_edge = 1'b0;
  bit result_held = 1'b0;
  logic [65:0] held_result = '0;
  int held_since = 0;

  function automatic logic [65:0] dut_result_fields();
    return {dut_result_nozzle, dut_result_verdict, dut_result_frequency, dut_result_damping,
            dut_result_amplitude, dut_result_fault_count};
  endfunction

  // Everything the core reset drops: taken descriptors, their bindings, and the samples already on their way.
  function automatic void core_reset_flush();
    for (int c = 0; c < 16; c++) begin
      while (channel_order[c].size() > 0) begin
        int id = channel_order[c].pop_front();
        int nozzle = id_nozzle[id];
        id_lost[id] = 1'b1;
        lost_total++;
        state_known[nozzle] = 1'b0;
        if (record_known[nozzle]) begin
          record_known[nozzle] = 1'b0;
          record_lost_learn[nozzle] = id_learn[id];
        end else begin
          record_lost_learn[nozzle] = record_lost_learn[nozzle] | id_learn[id];
        end
      end
      channel_bindings[c] = 0;
      sense_due[c].delete();
      sense_data[c].delete();
      sense_mark[c].delete();
      sense_id[c].delete();
      open_firings[c].delete();
      stream_end[c] = cycle;
    end
    foreach (descriptor_queue[i]) channel_bindings[channel_of(id_nozzle[descriptor_queue[i]])]++;
    outstanding = 0;
    registers_after_reset(DUT);
  endfunction

  // An early end skips the extractor, so its result can overtake a normal close of the same channel.
  function automatic bit result_fits(int id, bit early_shape);
    if (id_expect[id] == EXPECT_EARLY) return early_shape;
    if (id_expect[id] == EXPECT_NORMAL && prediction_made[id] && prediction_oscillatory[id]) return !early_shape;
    return 1'b1;
  endfunction

  function automatic void take_result();
    int ch = channel_of(int'(dut_result_nozzle));
    int id, position;
    bit early_shape = dut_result_verdict == 2'd3 && dut_result_frequency == 0 && dut_result_damping == 0
                      && dut_result_amplitude == 0 && dut_result_fault_count == 0;
    position = -1;
    foreach (channel_order[ch][k])
      if (position < 0 && id_nozzle[channel_order[ch][k]] == int'(dut_result_nozzle)
          && result_fits(channel_order[ch][k], early_shape)) position = k;
    if (position < 0)
      foreach (channel_order[ch][k])
        if (position < 0 && id_nozzle[channel_order[ch][k]] == int'(dut_result_nozzle)) position = k;
    if (position < 0) begin
      fail($sformatf("result for nozzle %0d without a descriptor", dut_result_nozzle));
      return;
    end
    for (int k = 0; k < position; k++)
      if (!early_shape || id_expect[channel_order[ch][k]] == EXPECT_EARLY)
        fail($sformatf("result for nozzle %0d, channel %0d expects nozzle %0d next", dut_result_nozzle, ch,
                       id_nozzle[channel_order[ch][k]]));
    id = channel_order[ch][position];
    channel_order[ch].delete(position);
    id_done[id] = 1'b1;
    id_result_cycle[id] = cycle;
    id_verdict[id] = int'(dut_result_verdict);
    id_frequency[id] = int'(dut_result_frequency);
    id_damping[id] = int'(dut_result_damping);
    id_amplitude[id] = int'(dut_result_amplitude);
    id_count[id] = int'(dut_result_fault_count);
    check_result(id, id_verdict[id], id_frequency[id], id_damping[id], id_amplitude[id], id_count[id]);
    if (id_restart[id] && id_verdict[id] != 3) nozzle_ready[id_nozzle[id]] = 1'b1;
    outstanding--;
    results_total++;
    if (!release_on_close && channel_bindings[ch] > 0) channel_bindings[ch]--;
  endfunction

  always @(posedge clk) begin : core_bench
    int first, second, id;
    bit taken, result_taken;

    // RESET TRACKING
    if (rst_n === 1'b0) begin
      reset_low_edges++;
      edges_since_release = 0;
    end else begin
      if (reset_low_edges > 0) edges_since_release = 0;
      reset_low_edges = 0;
      edges_since_release++;
    end
    if (compare_core && (reset_low_edges >= 4 || (reset_low_edges == 0 && edges_since_release <= 2 && cycle > 8))) begin
      if (dut_desc_ready !== 1'b0) fail("desc_ready high during core reset");
      if (dut_result_valid !== 1'b0) fail("result_valid high during core reset");
    end

    // HANDSHAKE RULES
    taken = compare_core && desc_valid === 1'b1 && dut_desc_ready === 1'b1;
    result_taken = compare_core && dut_result_valid === 1'b1 && result_ready === 1'b1;
    if (compare_core && reset_low_edges == 0 && edges_since_release > 3) begin
      if (taken_last_edge && dut_desc_ready === 1'b1) fail("desc_ready high in the cycle after a take");
      if (full_last_edge && dut_desc_ready === 1'b1) fail("desc_ready high with 48 descriptors outstanding");
      if (result_held && (dut_result_valid !== 1'b1 || dut_result_fields() !== held_result))
        fail("result changed before it was taken");
    end

    // TAKEN RESULT
    if (result_taken) take_result();

    // TAKEN DESCRIPTOR
    if (taken) begin
      if (descriptor_queue.size() == 0) begin
        fail("descriptor taken while none was offered");
      end else begin
        id = descriptor_queue.pop_front();
        id_taken[id] = 1'b1;
        id_take_cycle[id] = cycle;
        channel_order[channel_of(id_nozzle[id])].push_back(id);
        outstanding++;
        taken_total++;
        if (id_launch_count[id] > 0 && !id_fired[id]) launch(id);
      end
    end
    if (reset_low_edges == 3) core_reset_flush();
    taken_last_edge = taken;
    full_last_edge = outstanding >= 48;
    result_held = compare_core && dut_result_valid === 1'b1 && !result_taken && reset_low_edges == 0;
    held_result = dut_result_fields();

    // ESTIMATED BINDING END
    for (int c = 0; c < 16; c++) begin
      while (open_firings[c].size() > 0 && id_release_at[open_firings[c][0]] <= cycle) begin
        void'(open_firings[c].pop_front());
        if (release_on_close && channel_bindings[c] > 0) channel_bindings[c]--;
      end
    end

    // DESCRIPTOR PORT
    if (descriptor_queue.size() > 0 && !descriptor_hold) begin
      id = descriptor_queue[0];
      desc_valid <= 1'b1;
      desc_nozzle <= 10'(id_nozzle[id]);
      desc_learn <= id_learn[id];
      desc_restart <= id_restart[id];
    end else begin
      desc_valid <= 1'b0;
      desc_nozzle <= 10'(random_word());
      desc_learn <= random_word() & 1;
      desc_restart <= random_word() & 1;
    end

    // RESULT PORT
    if (cycle < ready_low_until) result_ready <= 1'b0;
    else result_ready <= random_below(100) < ready_percent;

    // SENSE STREAM
    first = -1;
    second = -1;
    for (int c = 0; c < 16; c++) begin
      if (sense_due[c].size() > 0 && sense_due[c][0] <= cycle) begin
        if (first < 0 || sense_due[c][0] < sense_due[first][0]) begin
          second = first;
          first = c;
        end else if (second < 0 || sense_due[c][0] < sense_due[second][0]) begin
          second = c;
        end
      end
    end
    if (first >= 0 && second < 0 && sense_due[first].size() > 1 && sense_due[first][1] <= cycle) second = first;
    sense_valid <= {second >= 0, first >= 0};
    sense_channel <= 8'(random_word());
    sense_sample <= 24'(random_word());
    sense_first <= 2'(random_word());
    if (first >= 0) begin
      sense_channel[3:0] <= 4'(first);
      sense_sample[11:0] <= 12'(sense_data[first][0]);
      sense_first[0] <= sense_mark[first][0];
      send_sample(first);
    end
    if (second >= 0) begin
      sense_channel[7:4] <= 4'(second);
      sense_sample[23:12] <= 12'(sense_data[second][0]);
      sense_first[1] <= sense_mark[second][0];
      send_sample(second);
    end

    cycle <= cycle + 1;
  end

  // A binding ends once its window has taken W samples or the next marker of its channel has been taken.
  function automatic void send_sample(int ch);
    int id = sense_id[ch][0];
    if (id >= 0) begin
      if (id_sent[id] == 0) id_first_sent[id] = cycle;
      if (sense_mark[ch][0]) begin
        foreach (open_firings[ch][k])
          if (open_firings[ch][k] != id && id_release_at[open_firings[ch][k]] > cycle + 24)
            id_release_at[open_firings[ch][k]] = cycle + 24;
        id_release_at[id] = cycle + 8 * id_window[id] + 40;
      end
      if (id_sent[id] == id_window[id] - 1 && id_release_at[id] > cycle + 24) id_release_at[id] = cycle + 24;
      id_sent[id]++;
    end
    void'(sense_due[ch].pop_front());
    void'(sense_data[ch].pop_front());
    void'(sense_mark[ch].pop_front());
    void'(sense_id[ch].pop_front());
    samples_sent++;
  endfunction

  // RESETS
  function automatic bit near_edge();
    real since_ring = $realtime - last_ring_rise;
    real since_clk = $realtime - last_clk_rise;
    return since_ring < 1.5 || ring_period - since_ring < 1.5 || since_clk < 0.6 || clk_period - since_clk < 0.6;
  endfunction

  // Asynchronous edges are kept away from both clocks, so the design and the model cannot resolve a race differently.
  task automatic wait_quiet();
    while (near_edge()) #0.25;
  endtask

  task automatic pulse_core_reset(int edges = 4);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (edges) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic pulse_ring_reset(real length = 120.0);
    wait_quiet();
    ring_rst_n = 1'b0;
    #(length);
    wait_quiet();
    ring_rst_n = 1'b1;
  endtask

  task automatic start_up(int core_edges = 4);
    fork
      begin
        repeat (core_edges) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
        compare_core = 1'b1;
      end
      begin
        #120.0;
        wait_quiet();
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
        compare_ring = 1'b1;
        repeat (4) @(posedge ring_clk);
      end
    join
    registers_after_reset(DUT);
  endtask

  task automatic read_identity(int target = DUT);
    logic [31:0] value;
    register_read(0, value, target);
    if (value[31:16] !== 16'h4E4D || value[15:8] !== 8'h00 || value[3:0] !== 4'd2 || value[7:4] > 1)
      fail($sformatf("ID reads %08h", value));
    revision = int'(value[7:4]);
    registers_after_reset(target);
  endtask

  task automatic prepare();
    start_up();
    read_identity();
    clear_records();
    register_write(1, 1);
  endtask

  // FIRINGS
  task automatic fire(output int id, input int nozzle, input bit learn, input bit restart,
                      input int count, input int delay, input int phase, input bit predict);
    id = new_descriptor(nozzle, learn, restart);
    if (predict) predict_window(id, count);
    else state_known[nozzle] = 1'b0;
    if (prediction_made[id]) id_expect[id] = EXPECT_NORMAL;
    attach_firing(id, count, delay, phase);
    offer(id);
  endtask

  function automatic int front_end_phase(int ch);
    return ch / 2;
  endfunction

  task automatic snapshot(output logic [31:0] taken, output logic [31:0] dropped,
                          output logic [31:0] windows, output logic [31:0] cycles,
                          output logic [31:0] discarded);
    register_write(11, 4);
    register_read(12, taken);
    register_read(13, dropped);
    register_read(14, windows);
    register_read(15, cycles);
    register_read(17, discarded);
  endtask

  // Every valid sample is taken, dropped or discarded once the buffers are empty.
  task automatic check_sample_balance(string when);
    logic [31:0] taken, dropped, windows, cycles, discarded;
    snapshot(taken, dropped, windows, cycles, discarded);
    if (taken + dropped + discarded !== 32'(samples_sent))
      fail($sformatf("%s: %0d taken, %0d dropped and %0d discarded of %0d samples sent", when, taken, dropped,
                     discarded, samples_sent));
    if (windows !== 32'(results_total))
      fail($sformatf("%s: STAT_WINDOWS %0d after %0d results", when, windows, results_total));
  endtask

  int threads_done = 0;
  bit ring_thread_done = 1'b0;
  bit traffic_on = 1'b0;
  bit traffic_hold = 1'b0;
  bit channel_clean[16] = '{default: 1'b1};

  task automatic wait_threads(int count, int limit = 200000);
    int waited = 0;
    while (threads_done < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (threads_done < count) fail("traffic threads did not finish");
    threads_done = 0;
  endtask

  // One channel of random traffic; anomalies turn prediction off for the rest of the phase.
  task automatic random_channel(int ch, int firings, int anomaly_percent);
    int id, nozzle, count, delay, kind, spacing;
    bit restart, learn, clean;
    for (int k = 0; k < firings && traffic_on; k++) begin
      while (traffic_hold) @(posedge clk);
      nozzle = ch * 64 + random_below(32);
      restart = !nozzle_ready[nozzle] || random_below(10) == 0;
      learn = random_below(3) == 0;
      count = window_length();
      delay = random_range(2, 60);
      spacing = 8;
      make_random_ringing(0, count + 8);
      kind = random_below(100);
      clean = kind >= anomaly_percent;
      if (!clean) begin
        case (random_below(5))
          0: count -= random_range(1, 6);
          1: count += random_range(1, 4);
          2: spacing = 16;
          3: delay = random_range(520, 640);
          default: ;
        endcase
      end
      id = new_descriptor(nozzle, learn, restart);
      if (!clean) channel_clean[ch] = 1'b0;
      if (channel_clean[ch]) predict_window(id, count);
      else state_known[nozzle] = 1'b0;
      attach_firing(id, count, delay, front_end_phase(ch), spacing);
      if (!clean && kind % 5 == 4) begin
        id_gap_after[id] = random_range(4, count - 8);
        id_gap_cycles[id] = 8 * random_range(2, 10);
      end
      offer(id);
      wait_cycles(random_below(3) == 0 ? random_range(0, 300) : random_range(0, 20));
    end
    threads_done++;
  endtask

  task automatic start_random_traffic(int firings, int anomaly_percent);
    traffic_on = 1'b1;
    for (int c = 0; c < 16; c++) begin
      fork
        automatic int ch = c;
        random_channel(ch, firings, anomaly_percent);
      join_none
    end
  endtask

  task automatic stop_traffic(int threads = 16);
    traffic_on = 1'b0;
    wait_threads(threads);
    wait_all_results();
    ready_low_until = 0;
  endtask

  task automatic random_configuration();
    int settle = random_below(3) == 0 ? random_range(0, 3) : random_range(4, 20);
    int length = random_range(10, 90);
    register_write(2, {16'h0, 8'(length), 8'(settle)});
    register_write(3, random_below(4) == 0 ? random_range(0, 15) : random_range(3, 8));
    register_write(4, random_below(2) == 0 ? 32'h10_0000 >> random_below(6) : random_range(32'h1000, 32'h7F_FFFF));
    register_write(5, random_range(16'h0080, 16'h1000));
    register_write(6, random_range(16'h0040, 16'h0800));
    register_write(7, random_range(16'h0200, 16'h4000));
    register_write(16, random_range(64, 72));
    for (int a = 2; a < 8; a++) register_check(a);
    register_check(16);
  endtask

  // Register traffic that stays clear of the nozzles in use and of settings read by the pipeline.
  task automatic random_ring(int operations);
    logic [31:0] value, low, high;
    int nozzle;
    for (int k = 0; k < operations && traffic_on; k++) begin
      nozzle = random_below(16) * 64 + 32 + random_below(32);
      case (random_below(10))
        0, 1, 2: register_check(random_below(3) == 0 ? random_below(64) : random_below(16));
        3: register_write(11, 4);
        4: begin
          check_records(nozzle, nozzle, 1'b1);
        end
        5: begin
          low = random_word();
          high = {7'h0, 1'(random_word()), 24'(random_word())};
          record_write(nozzle, low, high);
        end
        6: begin
          register_write(1, 0);
          wait_cycles(random_range(20, 300));
          register_write(1, 1);
        end
        7: register_write(random_range(18, 63), random_word());
        8: register_write(8, random_below(1024));
        default: wait_cycles(random_range(10, 200));
      endcase
    end
    ring_thread_done = 1'b1;
  endtask

  // A short firing leaves its channel's buffer empty, whatever an earlier firing left in it.
  task automatic sweep_channel(int ch);
    int id, length;
    length = window_length();
    make_random_ringing(0, length / 4);
    fire(id, ch * 64 + 31, 1'b0, 1'b1, length / 4, 4, -1, 1'b0);
    wait_done(id);
    if (id_done[id] && id_verdict[id] != 3) fail("a short firing gave a valid window");
    channel_clean[ch] = 1'b1;
  endtask

  // PROTOCOL TEST
  task automatic expect_verdict(int id, int verdict, int count = -1);
    wait_done(id);
    if (!id_done[id]) return;
    if (id_verdict[id] != verdict)
      fail($sformatf("nozzle %0d verdict %0d, expected %0d", id_nozzle[id], id_verdict[id], verdict));
    if (count >= 0 && id_count[id] != count)
      fail($sformatf("nozzle %0d fault count %0d, expected %0d", id_nozzle[id], id_count[id], count));
  endtask

  task automatic test_protocol();
    logic [31:0] patterns[5] = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0};
    int addresses[9] = '{1, 3, 4, 5, 6, 7, 8, 9, 16};
    logic [31:0] value, low, high, taken, dropped, windows, cycles, discarded;
    int id, id2, length;

    // RESET VALUES AND ID
    start_up();
    read_identity();
    check_registers(DUT, 64);

    // READ-WRITE REGISTERS
    patterns[4] = random_word();
    foreach (addresses[i]) begin
      foreach (patterns[j]) begin
        register_write(addresses[i], patterns[j]);
        register_check(addresses[i]);
      end
      register_write(addresses[i], register_reset(addresses[i]));
    end
    register_write(10, 32'h01FF_FFFF);
    register_check(10);
    register_write(10, 32'h0155_AA55);
    register_check(10);
    register_write(10, 32'hFFFF_FFFF);
    register_read(10, value);
    if (value !== 32'hFFFF_FFFF && value !== 32'h01FF_FFFF) fail($sformatf("RECORD_HIGH reads %08h", value));
    register_write(10, 32'h0);

    // WINDOW CLAMP
    register_write(2, 32'h0000_0000);
    register_check(2);
    register_write(2, 32'h0000_0A05);
    register_check(2);
    register_write(2, 32'hFFFF_001F);
    register_check(2);
    register_write(2, 32'h0000_0028);
    register_check(2);
    register_write(2, 32'h0000_1F00);
    register_check(2);
    register_write(2, 32'h0000_FFFF);
    register_check(2);
    register_write(2, 32'h0000_3808);
    register_check(2);

    // MARKER TIMEOUT CLAMP
    foreach (patterns[j]) if (j < 4) begin
      register_write(16, 32'h3F + j);
      register_check(16);
    end
    register_write(16, 32'hFFFF_F020);
    register_check(16);
    register_write(16, 32'h0000_1FFF);
    register_check(16);
    register_write(16, 32'h0000_0FFF);

    // READ-ONLY, UNUSED AND IGNORED CODES
    register_write(0, 32'h1234_5678);
    register_write(12, 32'hFFFF_FFFF);
    register_write(15, 32'hFFFF_FFFF);
    register_write(17, 32'hFFFF_FFFF);
    register_write(18, 32'hFFFF_FFFF);
    register_write(42, 32'h5555_5555);
    register_write(63, 32'hFFFF_FFFF);
    foreach (patterns[j]) if (j < 4) register_write(11, j == 0 ? 0 : 4 + j);
    check_registers(DUT, 64);

    // RECORD COMMANDS
    clear_records();
    record_write(5, 32'h1234_5678, 32'h01AB_CDEF);
    record_write(700, 32'hFEDC_BA98, 32'h0000_0102);
    check_records(4, 6);
    check_records(699, 701);
    check_records(188, 188);
    check_records(188 + 512, 188 + 512);
    register_write(8, 9);
    register_write(9, 32'hDEAD_BEEF);
    register_write(10, 32'h0100_0042);
    register_write(11, 3);
    register_write(11, 2);
    wait_command();
    for (int n = 0; n < NOZZLES; n++) begin
      record_low[n] = 32'h0;
      record_high[n] = 32'h0;
    end
    check_records(9, 9);
    check_records(5, 5);
    check_records(700, 700);

    // DESCRIPTOR PORT CLOSED UNTIL ENABLED
    length = window_length();
    make_ringing(0, length, 0.9, 0.97, 1500.0, 0.0);
    fire(id, 130, 1'b1, 1'b1, length, 6, -1, 1'b1);
    wait_cycles(200);
    if (id_taken[id]) fail("descriptor taken with CONTROL.enable clear");
    register_write(1, 1);
    expect_verdict(id, 2, 0);

    // HEALTHY, FAULT, NO BASELINE
    make_ringing(0, length, 0.9, 0.97, 1500.0, 0.0);
    fire(id, 130, 1'b0, 1'b1, length, 4, -1, 1'b1);
    expect_verdict(id, 0, 0);
    make_ringing(0, length, 1.6, 0.96, 1200.0, 3.0);
    fire(id, 130, 1'b0, 1'b1, length, 11, -1, 1'b1);
    expect_verdict(id, 1, 1);
    make_ringing(0, length, 1.6, 0.96, 1200.0, 3.0);
    fire(id, 130, 1'b0, 1'b0, length, 3, -1, 1'b1);
    expect_verdict(id, 1, 2);
    make_ringing(0, length, 2.2, 0.95, 900.0, 5.0);
    fire(id, 650, 1'b0, 1'b1, length, 9, -1, 1'b1);
    expect_verdict(id, 2, 0);

    // INVALID WINDOWS
    make_ringing(0, length, 1.1, 0.97, 1400.0, 2.0);
    id = new_descriptor(835, 1'b1, 1'b1);
    attach_firing(id, length, 5);
    id_gap_after[id] = 20;
    id_gap_cycles[id] = 40;
    offer(id);
    expect_verdict(id, 3, 0);
    for (int i = 0; i < length; i++) ringing[i] = $rtoi(1500.0 * $pow(0.95, i));
    fire(id, 132, 1'b1, 1'b1, length, 7, -1, 1'b1);
    expect_verdict(id, 3, 0);
    make_ringing(0, length, 0.9, 0.97, 1500.0, 0.0);
    id = new_descriptor(130, 1'b1, 1'b0);
    state_known[130] = 1'b0;
    attach_firing(id, length, 5);
    id_gap_after[id] = 30;
    id_gap_cycles[id] = 30;
    offer(id);
    expect_verdict(id, 3, 2);
    check_records(130, 132);
    check_records(835, 835);
    sweep_channel(2);
    sweep_channel(13);

    // FAULT COUNT SATURATION
    record_write(260, 32'h0100_2000, 32'h01FE_0300);
    for (int k = 0; k < 2; k++) begin
      make_ringing(0, length, 2.2, 0.95, 1500.0, 1.0);
      fire(id, 260, 1'b0, 1'b1, length, 6, -1, 1'b1);
      expect_verdict(id, 1, 255);
    end

    // SETTINGS REACH THE LANE
    register_write(3, 0);
    register_write(2, 32'h0000_2801);
    register_write(4, 32'h0020_0000);
    register_write(5, 32'h0040);
    length = window_length();
    make_ringing(0, length, 0.5, 0.98, 1000.0, 1.0);
    fire(id, 900, 1'b1, 1'b1, length, 3, -1, 1'b1);
    make_ringing(0, length, 2.3, 0.95, 900.0, 1.0);
    fire(id2, 901, 1'b0, 1'b1, length, 17, -1, 1'b1);
    expect_verdict(id, 2, 0);
    expect_verdict(id2, 2, 0);
    register_write(3, 15);
    register_write(2, 32'h0000_1000);
    length = window_length();
    make_ringing(0, length, 1.3, 0.99, 1900.0, 8.0);
    fire(id, 900, 1'b0, 1'b0, length, 3, -1, 1'b1);
    wait_done(id);
    for (int a = 2; a < 6; a++) register_write(a, register_reset(a));

    // TWO SAMPLES OF ONE CHANNEL IN A CYCLE
    length = window_length();
    make_ringing(0, length, 1.4, 0.97, 1300.0, 2.0);
    id = new_descriptor(470, 1'b1, 1'b1);
    predict_window(id, length);
    attach_firing(id, length, 5);
    id_launch_paired[id] = 1'b1;
    offer(id);
    expect_verdict(id, 2, 0);

    // BOTH LANES AT ONCE, SAMPLES ON UNBOUND CHANNELS, RESULT BACK-PRESSURE
    ready_percent = 30;
    length = window_length();
    for (int c = 0; c < 16; c += 3) begin
      make_random_ringing(0, length);
      fire(id, c * 64 + 17, 1'b1, 1'b1, length, random_range(3, 30), -1, 1'b1);
    end
    for (int k = 0; k < 40; k++) begin
      sense_due[14].push_back(cycle + 5 + 3 * k);
      sense_data[14].push_back(random_range(-2048, 2047));
      sense_mark[14].push_back(k == 0);
      sense_id[14].push_back(-1);
    end
    wait_all_results();
    ready_percent = 100;
    snapshot(taken, dropped, windows, cycles, discarded);
    if (dropped !== 0) fail($sformatf("STAT_DROPPED %0d", dropped));
    if (discarded < 40) fail($sformatf("STAT_DISCARDED %0d after 40 samples on an unbound channel", discarded));
    if (cycles === 0) fail("STAT_CYCLES is zero");
    check_sample_balance("protocol");
    check_registers(DUT, 18);
  endtask

  // REVIEW TEST
  task automatic clean_channel(int ch, int firings, int first_nozzle, bit learn, bit restart, bit predict);
    int id, length;
    for (int k = 0; k < firings; k++) begin
      while (traffic_hold) @(posedge clk);
      length = window_length();
      make_ringing(0, length, random_real(0.5, 2.5), random_real(0.93, 0.99), random_real(800.0, 1800.0),
                   random_real(0.0, 4.0));
      fire(id, ch * 64 + (first_nozzle + k) % 64, learn, restart, length, 0, front_end_phase(ch), predict);
    end
    threads_done++;
  endtask

  task automatic record_traffic_channel(int ch);
    int id, length, k;
    k = 0;
    while (traffic_on) begin
      while (traffic_hold) @(posedge clk);
      length = window_length();
      make_random_ringing(0, length);
      fire(id, ch * 64 + k % 64, 1'b1, 1'b1, length, random_range(0, 12), -1, 1'b0);
      k++;
    end
    threads_done++;
  endtask

  task automatic test_review();
    int id, length, taken_before, results_before;
    int ids[16];
    int delay;
    prepare();

    // WINDOW OPENS ON THE FIRST SAMPLE
    length = window_length();
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < 16; c++) begin
        delay = 3 + 16 * round + c;
        ids[c] = -1;
        if (delay <= 20) begin
          make_ringing(0, length, random_real(0.5, 2.5), random_real(0.93, 0.99), random_real(800.0, 1800.0), 2.0);
          fire(ids[c], c * 64 + 40 + round, 1'b0, 1'b1, length, delay, -1, 1'b1);
        end
      end
      wait_all_results();
      for (int c = 0; c < 16; c++) begin
        if (ids[c] >= 0 && id_done[ids[c]]) begin
          if (id_verdict[ids[c]] == 3) fail($sformatf("window with ringing %0d cycles after its descriptor is invalid",
                                                      3 + 16 * round + c));
          if (!prediction_made[ids[c]]) fail("no reference for a window");
        end
      end
    end

    // MINIMUM WINDOW, BACK TO BACK
    register_write(2, 32'h0000_0A04);
    register_check(2);
    length = window_length();
    if (length != 32) fail($sformatf("clamped window holds %0d slots", length));
    release_on_close = 1'b1;
    taken_before = taken_total;
    results_before = results_total;
    launch_not_before = cycle + 80;
    for (int c = 0; c < 16; c++) begin
      fork
        automatic int ch = c;
        clean_channel(ch, ch < 4 ? 7 : 6, 0, 1'b1, 1'b1, 1'b1);
      join_none
    end
    wait_threads(16);
    wait_all_results();
    if (taken_total - taken_before != 100 || results_total - results_before != 100)
      fail($sformatf("%0d descriptors taken and %0d results for 100 windows", taken_total - taken_before,
                     results_total - results_before));
    wait_cycles(40);
    release_on_close = 1'b0;

    // CORE RESET DURING RECORD WRITES
    traffic_on = 1'b1;
    for (int c = 0; c < 16; c++) begin
      fork
        automatic int ch = c;
        record_traffic_channel(ch);
      join_none
    end
    for (int r = 0; r < 5; r++) begin
      wait_cycles(random_range(300, 700));
      traffic_hold = 1'b1;
      pulse_core_reset(4 + r % 3);
      register_write(2, 32'h0000_0A04);
      register_write(1, 1);
      traffic_hold = 1'b0;
    end
    wait_cycles(400);
    stop_traffic();
    check_records(0, NOZZLES - 1);
  endtask

  // RING TEST
  task automatic ring_reset_sweep(bit write, int address, int last, bit full_check);
    bit returned, done;
    logic [31:0] value, old_value, new_value;
    for (int d = 0; d <= last; d++) begin
      old_value = register_value[DUT][address];
      new_value = write ? register_stored(address, 32'(32'h0100 + 37 * d + address)) : old_value;
      fork
        ring_access(DUT, write, address, write ? new_value : 32'h0, returned, done, value, 90);
        begin
          @(frame_r7);
          repeat (d) @(posedge clk);
          #1.0;
          pulse_ring_reset();
        end
      join
      repeat (6) @(posedge ring_clk);
      received_frames.delete();
      register_read(address, value);
      if (value !== old_value && value !== new_value)
        fail($sformatf("register %0h reads %0h after a ring reset, neither %0h nor %0h", address, value, old_value, new_value));
      if (returned && done && value !== new_value) fail("access returned done but not performed");
      register_value[DUT][address] = value;
      if (full_check) check_registers(DUT, 18);
    end
  endtask

  task automatic set_ring_reset(int target, logic level);
    if (target == PREV) prev_ring_rst_n = level;
    else if (target == DUT) ring_rst_n = level;
    else next_ring_rst_n = level;
  endtask

  // The swept release lands from before the frame's first byte at the controller to after its last.
  task automatic framing_case(int target, int addressed, int position, int serial);
    int arrival = target == PREV ? 1 : (target == DUT ? 9 : 17);
    logic [31:0] new_value = 32'h2000 + serial;
    logic [31:0] value;
    logic [47:0] frame;
    bit returned, done;
    int waited;
    int hop = addressed + 1;
    real start;
    received_frames.delete();
    @(posedge ring_clk);
    start = $realtime;
    fork
      begin
        repeat (8) @(posedge ring_clk);
        ring_send({8'(hop), 1'b0, 1'b1, 6'd7, new_value});
      end
      begin
        #20.0;
        wait_quiet();
        set_ring_reset(target, 1'b0);
        #(start + (9 + arrival + position) * ring_period - 20.0 - $realtime);
        wait_quiet();
        set_ring_reset(target, 1'b1);
      end
    join
    waited = 0;
    while (received_frames.size() == 0 && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    returned = received_frames.size() != 0;
    done = returned ? received_frames[0][39] : 1'b0;
    repeat (4) @(posedge ring_clk);
    received_frames.delete();
    if (addressed > 2) begin
      if (returned && done) fail("a frame addressed past the ring came back done");
      return;
    end
    addressed = addressed == 0 ? PREV : (addressed == 1 ? DUT : NEXT);
    register_read(7, value, addressed);
    if (value !== register_value[addressed][7] && value !== new_value)
      fail($sformatf("controller %0d TOL_AMP reads %0h after release at byte %0d", addressed, value, position));
    if (returned && done && value !== new_value) fail("a frame came back done without its write");
    register_value[addressed][7] = value;
  endtask

  task automatic test_ring();
    int serial = 0;
    prepare();

    // CORE RESET ALONE AFTER A WRITE
    register_write(1, 1);
    register_write(6, 32'h0155);
    register_check(1);
    pulse_core_reset(4);
    wait_cycles(4);
    check_registers(DUT, 18);
    register_write(1, 1);

    // RING RESET IN EACH CORE CYCLE OF A HANDSHAKE
    ring_reset_sweep(1'b1, 7, 44, 1'b1);
    ring_reset_sweep(1'b0, 2, 44, 1'b1);

    // THREE CONTROLLERS ON ONE RING
    repeat (4) @(posedge ring_clk);
    chained = 1'b1;
    @(negedge clk);
    side_core_on = 1'b1;
    @(negedge ring_clk);
    side_ring_on = 1'b1;
    repeat (6) @(posedge ring_clk);
    wait_quiet();
    prev_ring_rst_n = 1'b1;
    next_ring_rst_n = 1'b1;
    @(posedge clk);
    side_rst_n <= 1'b1;
    repeat (8) @(posedge ring_clk);
    read_identity(PREV);
    read_identity(NEXT);
    for (int t = 0; t < 3; t++) begin
      register_write(5, 32'h0300 + t, t);
      register_write(7, 32'h0700 + t, t);
      register_write(3, 9 + t, t);
    end
    for (int t = 0; t < 3; t++) check_registers(t, 18);
    for (int target = 0; target < 3; target++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int position = -4; position <= 7; position++) begin
          int ring_index = target == PREV ? 0 : (target == DUT ? 1 : 2);
          framing_case(target, ring_index + kind, position, serial);
          serial++;
        end
      end
      for (int t = 0; t < 3; t++) check_registers(t, 18);
    end
    repeat (4) @(posedge ring_clk);
    chained = 1'b0;
    check_registers(DUT, 18);
  endtask

  // RESETS TEST
  task automatic background_channel(int ch);
    int id, nozzle, length;
    bit restart;
    while (traffic_on) begin
      while (traffic_hold) @(posedge clk);
      nozzle = ch * 64 + random_below(8);
      restart = !nozzle_ready[nozzle];
      length = window_length();
      make_random_ringing(0, length);
      fire(id, nozzle, random_below(2), restart, length, random_range(2, 40), -1, 1'b0);
      wait_cycles(random_range(0, 120));
    end
    threads_done++;
  endtask

  task automatic enable_again();
    bit returned, done;
    logic [31:0] value;
    for (int k = 0; k < 4 && register_value[DUT][1] != 1; k++) begin
      ring_access(DUT, 1'b1, 1, 1, returned, done, value);
      if (returned && done) register_value[DUT][1] = 1;
    end
    register_check(1);
  endtask

  // The enable write is timed so that its request meets the end of the core reset.
  task automatic core_reset_with_access(int edges, int offset);
    bit returned, done;
    logic [31:0] value;
    fork
      ring_access(DUT, 1'b1, 1, 1, returned, done, value);
      begin
        @(frame_r7);
        repeat (offset) @(posedge clk);
        rst_n <= 1'b0;
        repeat (edges) @(posedge clk);
        rst_n <= 1'b1;
      end
    join
    wait_cycles(2);
    register_read(1, value);
    if (!(returned && done) && value !== 0)
      fail($sformatf("enable write %0s but performed, core reset %0d cycles after its idle cycle",
                     returned ? "returned not done" : "lost", offset));
    register_value[DUT][1] = value;
    enable_again();
  endtask

  task automatic ring_reset_with_access(int offset);
    bit returned, done;
    logic [31:0] value;
    int results_before = results_total;
    fork
      ring_access(DUT, 1'b0, 3, 0, returned, done, value, 60);
      begin
        repeat (offset) @(posedge ring_clk);
        pulse_ring_reset();
      end
    join
    ring_access(DUT, 1'b0, 2, 0, returned, done, value, 60);
    if (returned && done && value !== register_value[DUT][2]) fail("WINDOW read wrong after a ring reset");
    register_check(1);
    register_check(2);
    if (results_total == results_before) fail("no results while the ring side was in reset");
  endtask

  task automatic core_reset_sweep(int last);
    bit returned, done;
    logic [31:0] value;
    for (int d = 0; d <= last; d++) begin
      fork
        ring_access(DUT, 1'b1, 1, 1, returned, done, value, 90);
        begin
          @(frame_r7);
          repeat (d) @(posedge clk);
          rst_n <= 1'b0;
          repeat (4) @(posedge clk);
          rst_n <= 1'b1;
        end
      join
      repeat (6) @(posedge ring_clk);
      received_frames.delete();
      register_read(1, value);
      // A write returned done may have been performed after the reset; one not done must have left no trace.
      if (!(returned && done) && value !== 0)
        fail($sformatf("CONTROL reads %0h after a core reset %0d cycles after the idle cycle of its write (%0s)", value, d,
                       !returned ? "lost" : "not done"));
      register_value[DUT][1] = value;
    end
    enable_again();
  endtask

  task automatic test_resets();
    prepare();
    ready_percent = 70;
    traffic_on = 1'b1;
    for (int c = 0; c < 16; c++) begin
      fork
        automatic int ch = c;
        background_channel(ch);
      join_none
    end
    wait_cycles(1500);

    // EACH RESET ALONE IN TRAFFIC
    for (int k = 0; k < 12; k++) begin
      core_reset_with_access(4 + k % 2, k);
      wait_cycles(random_range(200, 600));
    end
    for (int k = 0; k < 6; k++) begin
      ring_reset_with_access(2 + 3 * k);
      wait_cycles(random_range(100, 300));
    end

    // MINIMUM LENGTHS ALONE AND TOGETHER
    pulse_core_reset(4);
    enable_again();
    wait_cycles(300);
    pulse_ring_reset();
    repeat (4) @(posedge ring_clk);
    register_check(1);
    wait_cycles(300);
    fork
      pulse_core_reset(4);
      begin
        #3.0;
        pulse_ring_reset();
      end
    join
    enable_again();
    wait_cycles(300);
    fork
      pulse_ring_reset();
      begin
        repeat (3) @(posedge clk);
        pulse_core_reset(4);
      end
    join
    enable_again();
    wait_cycles(300);
    fork
      pulse_core_reset(4);
      begin
        repeat (4) @(posedge clk);
        #2.0;
        pulse_ring_reset();
      end
    join
    enable_again();
    check_registers(DUT, 18);

    // RESET IN EACH CYCLE OF A TRANSFER
    core_reset_sweep(30);
    ring_reset_sweep(1'b1, 6, 44, 1'b0);
    ring_reset_sweep(1'b0, 3, 44, 1'b0);
    check_registers(DUT, 18);
    wait_cycles(500);
    ready_percent = 100;
    stop_traffic();
    check_registers(DUT, 18);
  endtask

  // BACK-PRESSURE TEST
  task automatic held_channel(int ch, int firings);
    int id;
    for (int k = 0; k < firings; k++)
      fire_nozzle(id, ch * 64 + k, k < 2, 1'b1, window_length() + (k % 2) * 20, EXPECT_NORMAL);
    threads_done++;
  endtask

  // The scheduler fires nozzle 327 while desc_ready is low. Its descriptor then binds the next firing, nozzle 329's.
  task automatic early_firing_channel(int ch);
    int early, next;
    int length = window_length();
    while ((outstanding < 48 || dut_desc_ready !== 1'b0) && cycle < ready_low_until) @(posedge clk);
    if (outstanding < 48) fail("back-pressure did not fill the 48 credits");
    ready_low_until = cycle + 8 * length + 100;
    make_nozzle_ringing(length, ch * 64 + 7);
    early = new_descriptor(ch * 64 + 7, 1'b1, 1'b1);
    attach_firing(early, length, 0, front_end_phase(ch));
    launch(early);
    offer(early);
    while (!id_taken[early]) @(posedge clk);
    if (id_sent[early] != length) fail("the early firing was not sent before its descriptor was taken");
    make_nozzle_ringing(length, ch * 64 + 9);
    predict_window(early, length);
    id_expect[early] = EXPECT_NORMAL;
    id_angle[early] = nozzle_angle(ch * 64 + 9);
    next = new_descriptor(ch * 64 + 9, 1'b0, 1'b1);
    state_known[ch * 64 + 9] = 1'b0;
    id_expect[next] = EXPECT_EARLY;
    attach_firing(next, length, 0, front_end_phase(ch));
    offer(next);
    wait_done(next);
    if (id_done[early] && resonance_error(id_frequency[early], nozzle_angle(ch * 64 + 7)) < 4000)
      fail("a descriptor taken after its firing reports that firing");
    check_record_resonance(ch * 64 + 7, nozzle_angle(ch * 64 + 9));
  endtask

  task automatic test_backpressure();
    int id, results_before, taken_before, length;
    prepare();
    release_on_close = 1'b1;
    ready_low_until = 1 << 30;
    results_before = results_total;
    launch_not_before = cycle + 100;
    for (int c = 0; c < 16; c++) begin
      fork
        automatic int ch = c;
        clean_channel(ch, 3, 0, 1'b1, 1'b1, 1'b1);
      join_none
    end
    wait_threads(16);
    while (outstanding < 48) @(posedge clk);
    length = window_length();
    make_random_ringing(0, length);
    fire(id, 3, 1'b1, 1'b1, length, 0, front_end_phase(0), 1'b1);
    wait_cycles(3000);
    if (results_total != results_before) fail("a result was taken with result_ready low");
    if (id_taken[id]) fail("a 49th descriptor was taken");
    if (outstanding != 48) fail($sformatf("%0d descriptors outstanding", outstanding));
    if (!dut_result_valid) fail("result_valid low with a full result queue");
    ready_low_until = 0;
    ready_percent = 100;
    wait_all_results();
    if (results_total - results_before != 49) fail($sformatf("%0d results for 49 descriptors", results_total - results_before));
    release_on_close = 1'b0;

    // LONGER FIRINGS HELD BY BACK-PRESSURE, AND ONE FIRED AHEAD OF ITS DESCRIPTOR
    register_write(2, 32'h0000_0A04);
    register_write(16, 64);
    results_before = results_total;
    taken_before = taken_total;
    release_on_close = 1'b1;
    launch_not_before = cycle + 60;
    ready_low_until = cycle + 160;
    for (int c = 0; c < 16; c++) begin
      if (c == 5) continue;
      fork
        automatic int ch = c;
        held_channel(ch, 5);
      join_none
    end
    while (cycle < ready_low_until) @(posedge clk);
    ready_low_until = cycle + 1500;
    early_firing_channel(5);
    wait_threads(15);
    wait_all_results();
    launch_not_before = 0;
    release_on_close = 1'b0;
    if (results_total - results_before != taken_total - taken_before)
      fail($sformatf("%0d results for %0d descriptors", results_total - results_before, taken_total - taken_before));
    sweep_all();
    register_write(16, 4095);
    check_sample_balance("back-pressure");
  endtask

  // CASES TEST
  // The gap empties the buffer for three slots, from slot 1 on channel 0 to slot W-2 on channel 15. Slot W-1 always
  // takes a sample, so the verdict depends on the miss being kept until the close. The invalid window rings at
  // another nozzle's angle, so a learn that it should have dropped shows in the next judgement.
  task automatic missed_slot_channel(int ch);
    int id, judged;
    int nozzle = ch * 64 + 40;
    int length = window_length();
    fire_nozzle(id, nozzle, 1'b1, 1'b1, length, EXPECT_NORMAL);
    fire_nozzle(id, nozzle, 1'b1, 1'b1, length, EXPECT_MISSED, -1, 0, nozzle + 1, ch * (length - 5) / 15, 24);
    fire_nozzle(judged, nozzle, 1'b0, 1'b1, length, EXPECT_NORMAL);
    wait_done(judged);
    if (id_done[judged] && id_verdict[judged] != 0)
      fail($sformatf("nozzle %0d verdict %0d after its window with a missed slot", nozzle, id_verdict[judged]));
    threads_done++;
  endtask

  // LIMIT CASES
  // Windows at the ends of the ranges that the arithmetic specification claims in its section Ranges, where the
  // fixed-width products also change the results seen at the ports. Each pattern fills a window:
  //   0 constant 2047, 1 constant -2048, 2 alternating from -2048, 3 alternating from 2047, 4 ringing clipped to
  //   full scale, 5 the cycle 0, 181, -2048, 6 constant 1, 7 alternating from -1.
  // A constant input leaves P to grow by forgetting along the direction that it does not excite, and alternating
  // input then drives P phi, q and h towards their limits; small inputs after large ones, or from a small P_INIT
  // with F = 1, give d below 2^22 and k = -2; the cycle of pattern 5 drives j up.
  function automatic void make_limit_window(int pattern, int count);
    case (pattern)
      4: make_ringing(0, count, 0.9, 0.995, 2600.0, 0.0);
      default:
        for (int i = 0; i < count; i++)
          case (pattern)
            0: ringing[i] = 2047;
            1: ringing[i] = -2048;
            2: ringing[i] = i % 2 ? 2047 : -2048;
            3: ringing[i] = i % 2 ? -2048 : 2047;
            5: ringing[i] = i % 3 == 0 ? 0 : (i % 3 == 1 ? 181 : -2048);
            6: ringing[i] = 1;
            default: ringing[i] = i % 2 ? 1 : -1;
          endcase
    endcase
  endfunction

  task automatic limit_cases();
    logic [23:0] starts[9] = '{24'h7F_FFFF, 24'h7F_FFFF, 24'h7F_FFFF, 24'h7F_FFFF, 24'h01_0000, 24'h00_0000,
                               24'h80_0000, 24'hF0_0000, 24'hFF_FFFF};
    int shifts[9] = '{5, 1, 0, 15, 1, 5, 5, 1, 15};
    // The windows of each channel, the first a restart window and the others warm.
    string orders[4] = '{"02134", "20413", "5252", "2760"};
    int ids[4][5];
    int differs, changed, windows;
    logic [31:0] window, tracker, start;
    window = register_value[DUT][2];
    tracker = register_value[DUT][3];
    start = register_value[DUT][4];
    register_write(2, 32'h0000_FF08);
    range_restart();
    compare_exact = 1'b1;
    changed = 0;
    windows = 0;
    foreach (starts[s]) begin
      register_write(4, {8'h00, starts[s]});
      register_write(3, shifts[s]);
      for (int c = 0; c < 4; c++)
        for (int w = 0; w < orders[c].len(); w++) begin
          make_limit_window(int'(orders[c][w]) - 48, window_length());
          fire(ids[c][w], (4 * c + 1) * 64 + 50, 1'b0, w == 0, window_length(), 4, front_end_phase(4 * c + 1), 1'b1);
        end
      wait_all_results();
      differs = 0;
      for (int c = 0; c < 4; c++)
        for (int w = 0; w < orders[c].len(); w++) begin
          windows++;
          if (!id_done[ids[c][w]])
            fail($sformatf("no result for limit window %0d of nozzle %0d", w, (4 * c + 1) * 64 + 50));
          else if (prediction_exact_differs[ids[c][w]]) differs++;
        end
      $display("limits: P_INIT %06h, F %0d: %0d windows whose results exact products would change", starts[s],
               shifts[s], differs);
      changed += differs;
    end
    compare_exact = 1'b0;
    $display("limits: %0d windows, %0d of them changed by exact products; from a positive semidefinite P, %0d updates",
             windows, changed, range_updates);
    $display("limits: largest |g| %0d, h %0d, hf %0d, |j| %0d; d from %0d to %0d; smallest k %0d", range_g, range_h,
             range_hf, range_j, range_d_low, range_d_high, range_k_lowest);
    // The ends that the cases must reach: g above 125, h above 123, d above 251, k = -2 and j above 11.
    if (changed == 0) fail("no limit window tells the fixed-width products from exact ones");
    if (range_g < 125 * 4096 || range_h < 123 * 131072 || range_d_high < 251 * 8388608 || range_k_lowest != -2
        || range_j < 11 * 131072)
      fail("the limit cases fell short of the ends of the ranges");
    register_write(2, window);
    register_write(3, tracker);
    register_write(4, start);
  endtask

  task automatic test_cases();
    int id, ids[4], id_first, id_second, gap;
    int nozzles[2] = '{200, 600};
    real angles[2] = '{0.7, 2.1};
    logic [31:0] low, high, old_low, old_high, new_low, new_high;
    bit returned, done;
    logic [31:0] value;
    prepare();

    // ZEROS ON A BOUND NOZZLE, THEN RINGING
    for (int pass = 0; pass < 2; pass++) begin
      register_write(3, pass == 0 ? 5 : 3);
      register_write(2, 32'h0000_FF08);
      for (int i = 0; i < 2; i++) begin
        for (int s = 0; s < 200; s++) ringing[s] = 0;
        make_ringing(200, 63, angles[i], 0.97, 1500.0, 2.0);
        fire(ids[2 * i], nozzles[i] + pass, 1'b1, 1'b1, window_length(), 5, -1, 1'b1);
        make_ringing(0, window_length(), angles[i], 0.97, 1500.0, 2.0);
        fire(ids[2 * i + 1], nozzles[i] + pass, 1'b0, 1'b0, window_length(), 5, -1, 1'b1);
      end
      wait_all_results();
      for (int i = 0; i < 2; i++) begin
        if (id_done[ids[2 * i + 1]] && id_verdict[ids[2 * i + 1]] == 3)
          fail($sformatf("fit of nozzle %0d not oscillatory after a run of zeros", nozzles[i] + pass));
      end
    end
    register_write(2, 32'h0000_3808);
    register_write(3, 5);

    // A CHANNEL STOPS DELIVERING
    for (int c = 0; c < 16; c++) begin
      if (c != 5) begin
        fork
          automatic int ch = c;
          clean_channel(ch, 2, 8, 1'b1, 1'b1, 1'b1);
        join_none
      end
    end
    register_write(16, 64);
    make_random_ringing(0, 30);
    fire(id_first, 320, 1'b0, 1'b1, 30, 4, -1, 1'b0);
    fire(id_second, 321, 1'b0, 1'b1, 0, 0, -1, 1'b0);
    id_expect[id_second] = EXPECT_EARLY;
    wait_threads(15);
    wait_all_results();
    if (id_verdict[id_first] != 3 || id_verdict[id_second] != 3) fail("stopped channel gave a valid window");
    // The first window misses its slots from sample 30 to slot 63, and the pending binding is armed from slot 64.
    gap = id_result_cycle[id_second] - id_first_sent[id_first];
    if (gap < 8 * 127 || gap > 8 * 127 + 16) fail($sformatf("time-out result %0d cycles after the first sample before it", gap));
    register_write(16, 4095);

    // A MISSED SLOT ON EVERY CHANNEL
    for (int c = 0; c < 16; c++) begin
      fork
        automatic int ch = c;
        missed_slot_channel(ch);
      join_none
    end
    wait_threads(16);
    wait_all_results();

    // CORE RESET DURING A RECORD WRITE
    for (int d = 0; d < 14; d++) begin
      int nozzle = (d * 77 + 13) % NOZZLES;
      old_low = record_low[nozzle];
      old_high = record_high[nozzle];
      new_low = 32'hC0DE_0000 + d;
      new_high = {7'h0, 1'b1, 8'(d), 16'h1234};
      register_write(8, nozzle);
      register_write(9, new_low);
      register_write(10, new_high);
      fork
        ring_access(DUT, 1'b1, 11, 2, returned, done, value, 90);
        begin
          @(frame_r7);
          repeat (d) @(posedge clk);
          rst_n <= 1'b0;
          repeat (4) @(posedge clk);
          rst_n <= 1'b1;
        end
      join
      repeat (6) @(posedge ring_clk);
      received_frames.delete();
      record_read(nozzle, low, high);
      if (!((low === old_low && high === old_high) || (low === new_low && high === new_high)))
        fail($sformatf("record %0d reads %08h %08h after a reset %0d cycles into its write", nozzle, high, low, d));
      record_known[nozzle] = 1'b1;
      record_low[nozzle] = low;
      record_high[nozzle] = high;
    end
    enable_again();
    check_records(0, NOZZLES - 1);

    // NEGATIVE START VALUE
    // The slots ahead of the first update carry a negative p0 unclamped, and the model must agree.
    value = register_value[DUT][4];
    register_write(4, 32'h00F0_0000);
    make_ringing(0, window_length(), angles[0], 0.97, 1500.0, 2.0);
    fire(id, 700, 1'b0, 1'b1, window_length(), 5, -1, 1'b1);
    wait_all_results();
    if (!id_done[id]) fail("no result for a window with a negative start value");
    register_write(4, value);

    limit_cases();
  endtask

  // WORKLOAD TEST
  real workload_angle[NOZZLES];
  real workload_radius[NOZZLES];

  task automatic workload_channel(int ch, int firings);
    int id, nozzle, length;
    bit learn;
    real angle;
    for (int k = 0; k < firings; k++) begin
      nozzle = ch * 64 + k % 5;
      learn = k < 5;
      if (learn) begin
        workload_angle[nozzle] = random_real(0.4, 2.6);
        workload_radius[nozzle] = random_real(0.94, 0.99);
      end
      angle = workload_angle[nozzle];
      if (!learn && random_below(5) == 0) angle = angle + 0.4;
      length = window_length();
      make_ringing(0, length, angle, workload_radius[nozzle], random_real(900.0, 1800.0), 6.0);
      fire(id, nozzle, learn, learn, length, 0, front_end_phase(ch), 1'b1);
    end
    threads_done++;
  endtask

  task automatic test_workload();
    logic [31:0] taken[2], dropped[2], windows[2], cycles[2], discarded[2];
    real start_ns, end_ns;
    longint rate;
    prepare();
    release_on_close = 1'b1;
    launch_not_before = cycle + 120;
    for (int c = 0; c < 16; c++) begin
      fork
        automatic int ch = c;
        workload_channel(ch, 10);
      join_none
    end
    while (cycle < launch_not_before + 600) @(posedge clk);
    snapshot(taken[0], dropped[0], windows[0], cycles[0], discarded[0]);
    start_ns = $realtime;
    wait_cycles(3400);
    snapshot(taken[1], dropped[1], windows[1], cycles[1], discarded[1]);
    end_ns = $realtime;
    wait_threads(16);
    wait_all_results();
    release_on_close = 1'b0;
    if (cycles[1] <= cycles[0]) begin
      fail("STAT_CYCLES did not advance");
      rate = 0;
    end else begin
      rate = (longint'(taken[1] - taken[0]) * 1000 + longint'(cycles[1] - cycles[0]) / 2) / longint'(cycles[1] - cycles[0]);
    end
    $display("FIGURE samples_per_kcycle %0d", rate);
    $display("FIGURE dropped_samples %0d", dropped[1]);
    $display("FIGURE snapshot_start_ns %0d", $rtoi(start_ns));
    $display("FIGURE snapshot_end_ns %0d", $rtoi(end_ns));
    if (rate < 2000) fail($sformatf("%0d samples per 1000 cycles, below 2000", rate));
    if (dropped[1] != 0) fail($sformatf("%0d samples dropped", dropped[1]));
    if (discarded[1] != 0) fail($sformatf("%0d samples discarded with firings as long as the window", discarded[1]));
    if (windows[1] - windows[0] == 0) fail("no windows closed between the snapshots");
  endtask

  // MARKER HELPERS
  // Each nozzle of a channel rings at its own angle, so a window bound to the wrong firing shows in its frequency.
  function automatic real nozzle_angle(int nozzle);
    return 0.45 + 0.4 * (nozzle % 5) + 0.012 * (nozzle / 64);
  endfunction

  function automatic void make_nozzle_ringing(int count, int nozzle);
    real envelope = 1500.0;
    real phase = 0.3 + 0.1 * (nozzle % 7);
    for (int i = 0; i < count; i++) begin
      ringing[i] = $rtoi(envelope * $cos(nozzle_angle(nozzle) * i + phase));
      envelope = envelope * 0.975;
    end
  endfunction

  // The ringing is the source nozzle's, which is the fired nozzle unless a test binds another firing on purpose.
  task automatic fire_nozzle(output int id, input int nozzle, input bit learn, input bit restart, input int count,
                             input int expect_kind, input int phase = -1, input int delay = 0, input int source = -1,
                             input int gap_after = -1, input int gap_cycles = 0);
    int ch = channel_of(nozzle);
    if (source < 0) source = nozzle;
    make_nozzle_ringing(count, source);
    id = new_descriptor(nozzle, learn, restart);
    if (expect_kind == EXPECT_NORMAL) predict_window(id, count);
    else state_known[nozzle] = 1'b0;
    if (prediction_made[id]) id_angle[id] = nozzle_angle(source);
    id_expect[id] = expect_kind;
    attach_firing(id, count, delay, phase < 0 ? front_end_phase(ch) : phase);
    id_gap_after[id] = gap_after;
    id_gap_cycles[id] = gap_cycles;
    offer(id);
  endtask

  task automatic wait_until(int target);
    while (cycle < target) @(posedge clk);
  endtask

  // A short firing on every channel takes whatever an earlier firing left in the buffers. A second round is needed
  // where a marker was left behind, because the first firing then opens on that marker and its own marker ends it.
  task automatic sweep_all();
    int id;
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < 16; c++) begin
        make_random_ringing(0, 8);
        fire(id, c * 64 + 31, 1'b0, 1'b1, 8, 4, front_end_phase(c), 1'b0);
      end
      wait_all_results();
    end
    for (int c = 0; c < 16; c++) channel_clean[c] = 1'b1;
  endtask

  task automatic check_record_resonance(int nozzle, real angle);
    check_records(nozzle, nozzle);
    if (record_high[nozzle][24] !== 1'b1 || resonance_error(int'(record_low[nozzle][15:0]), angle) > 2000)
      fail($sformatf("baseline of nozzle %0d at %0d, valid %0d, expected near %0d", nozzle, record_low[nozzle][15:0],
                     record_high[nozzle][24], resonance_code(angle)));
  endtask

  // Counter deltas over traffic that starts and ends with empty buffers.
  logic [31:0] mark_taken, mark_dropped, mark_windows, mark_cycles, mark_discarded;
  int mark_sent;

  task automatic mark_counters();
    snapshot(mark_taken, mark_dropped, mark_windows, mark_cycles, mark_discarded);
    mark_sent = samples_sent;
  endtask

  task automatic check_all_taken(string when);
    logic [31:0] taken, dropped, windows, cycles, discarded;
    snapshot(taken, dropped, windows, cycles, discarded);
    if (taken - mark_taken !== 32'(samples_sent - mark_sent) || dropped != mark_dropped || discarded != mark_discarded)
      fail($sformatf("%s: %0d sent, %0d taken, %0d dropped, %0d discarded", when, samples_sent - mark_sent,
                     taken - mark_taken, dropped - mark_dropped, discarded - mark_discarded));
  endtask

  // Firings back to back on one channel. Every firing but the last is ended by the next one's marker.
  task automatic chain_channel(int ch, int firings, int count, int phase);
    int id;
    for (int k = 0; k < firings; k++)
      fire_nozzle(id, ch * 64 + k % 5, 1'b0, 1'b1, k == firings - 1 ? window_length() : count,
                  k == firings - 1 ? EXPECT_NORMAL : EXPECT_EARLY, phase);
    threads_done++;
  endtask

  // MARKERS TEST
  int pair_ids[2][4];

  task automatic pair_channel(int side, int firings, int count);
    for (int k = 0; k < firings; k++)
      fire_nozzle(pair_ids[side][k], (side == 0 ? 6 : 14) * 64 + k, 1'b0, 1'b1, k == firings - 1 ? window_length() : count,
                  k == firings - 1 ? EXPECT_NORMAL : EXPECT_EARLY, 3);
    threads_done++;
  endtask

  // The nozzle learns, a firing one sample short of the window must leave its record alone, and then it is judged.
  task automatic last_slot_channel(int ch);
    int id;
    fire_nozzle(id, ch * 64 + 2, 1'b1, 1'b1, window_length(), EXPECT_NORMAL);
    fire_nozzle(id, ch * 64 + 2, 1'b1, 1'b1, window_length() - 1, EXPECT_EARLY, -1, 0, ch * 64 + 4);
    fire_nozzle(id, ch * 64 + 2, 1'b0, 1'b1, window_length(), EXPECT_NORMAL);
    wait_done(id);
    if (id_done[id] && id_verdict[id] != 0) fail($sformatf("nozzle %0d verdict %0d against its own baseline", ch * 64 + 2,
                                                           id_verdict[id]));
    threads_done++;
  endtask

  // The second descriptor of each channel arrives within a few cycles of the first window's last slot.
  task automatic end_edge_channel(int ch);
    int first, second;
    fire_nozzle(first, ch * 64 + 1, 1'b0, 1'b1, window_length(), EXPECT_NORMAL, -1, 40 + 26 * ch);
    while (!id_fired[first] || id_sent[first] == 0) @(posedge clk);
    wait_until(id_first_sent[first] + 8 * (window_length() - 1) + ch + 2);
    fire_nozzle(second, ch * 64 + 3, 1'b0, 1'b1, window_length(), EXPECT_NORMAL, -1, 0);
    threads_done++;
  endtask

  int judge_ids[16][4];

  task automatic long_firing_channel(int ch, int count);
    int id;
    for (int k = 0; k < 4; k++) fire_nozzle(id, ch * 64 + k, 1'b1, 1'b1, count, EXPECT_NORMAL);
    for (int k = 0; k < 4; k++) fire_nozzle(judge_ids[ch][k], ch * 64 + k, 1'b0, 1'b1, count, EXPECT_NORMAL);
    threads_done++;
  endtask

  task automatic test_markers();
    prepare();

    // FIRINGS SHORTER THAN THE WINDOW
    register_write(2, 32'h0000_0A04);
    mark_counters();
    launch_not_before = cycle + 60;
    for (int c = 0; c < 16; c++) begin
      if (c == 6 || c == 14) continue;
      fork
        automatic int ch = c;
        if (ch == 9) last_slot_channel(ch);
        else chain_channel(ch, 4, 20, ch == 7 ? 7 : front_end_phase(ch));
      join_none
    end
    fork
      pair_channel(0, 4, 20);
      pair_channel(1, 4, 20);
    join_none
    wait_threads(16);
    wait_all_results();
    launch_not_before = 0;
    check_all_taken("short firings");
    // Both lanes end a window at the same edge, and lane 0 goes first.
    for (int k = 0; k < 3; k++)
      if (id_result_cycle[pair_ids[0][k]] >= id_result_cycle[pair_ids[1][k]])
        fail($sformatf("early end of channel 14 at %0d ahead of channel 6 at %0d", id_result_cycle[pair_ids[1][k]],
                       id_result_cycle[pair_ids[0][k]]));
    check_record_resonance(9 * 64 + 2, nozzle_angle(9 * 64 + 2));

    // A DESCRIPTOR ARRIVES AS THE WINDOW ENDS
    for (int c = 0; c < 16; c++) begin
      fork
        automatic int ch = c;
        end_edge_channel(ch);
      join_none
    end
    wait_threads(16);
    wait_all_results();

    // FIRINGS LONGER THAN THE WINDOW, LEARN THEN JUDGE
    register_write(2, 32'h0000_3808);
    sweep_all();
    mark_counters();
    for (int c = 0; c < 16; c++) begin
      fork
        automatic int ch = c;
        long_firing_channel(ch, 100);
      join_none
    end
    wait_threads(16);
    wait_all_results();
    for (int c = 0; c < 16; c++)
      for (int k = 0; k < 4; k++) begin
        if (id_done[judge_ids[c][k]] && id_verdict[judge_ids[c][k]] != 0)
          fail($sformatf("nozzle %0d verdict %0d against its own baseline", c * 64 + k, id_verdict[judge_ids[c][k]]));
        if (k < 2) check_record_resonance(c * 64 + k, nozzle_angle(c * 64 + k));
      end
    sweep_all();
    begin
      logic [31:0] taken, dropped, windows, cycles, discarded;
      snapshot(taken, dropped, windows, cycles, discarded);
      if (taken - mark_taken != 16 * 8 * 64 + 2 * 16 * 8 || discarded - mark_discarded != 16 * 8 * 36)
        fail($sformatf("firings of 100 samples: %0d taken and %0d discarded, expected %0d and %0d", taken - mark_taken,
                       discarded - mark_discarded, 16 * 8 * 64 + 2 * 16 * 8, 16 * 8 * 36));
    end
    check_sample_balance("markers");
  endtask

  // LOAD TEST
  task automatic timeout_channel(int ch, int firings, int count, int last_expect);
    int id;
    for (int k = 0; k < firings; k++)
      fire_nozzle(id, ch * 64 + k, 1'b0, 1'b1, count, k == firings - 1 ? last_expect : EXPECT_NORMAL);
    threads_done++;
  endtask

  task automatic test_load();
    int ids[3];
    int elapsed;
    prepare();

    // FULL LOAD, FIRINGS OF 8 AND 31 SAMPLES IN WINDOWS OF 32
    register_write(2, 32'h0000_0A04);
    for (int pass = 0; pass < 2; pass++) begin
      mark_counters();
      launch_not_before = cycle + 60;
      for (int c = 0; c < 16; c++) begin
        fork
          automatic int ch = c;
          chain_channel(ch, pass == 0 ? 10 : 5, pass == 0 ? 8 : 31, front_end_phase(ch));
        join_none
      end
      wait_threads(16);
      wait_all_results();
      launch_not_before = 0;
      check_all_taken(pass == 0 ? "firings of 8" : "firings of 31");
      wait_cycles(2);
      if (dut_desc_ready !== 1'b1) fail("desc_ready low after the load");
    end

    // FIRINGS OF W + 100 SAMPLES AGAINST THE MARKER TIMEOUT
    // The next descriptor is armed from the slot after the window's last, and its marker comes P - W slots later.
    register_write(2, 32'h0000_3808);
    for (int pass = 0; pass < 3; pass++) begin
      register_write(16, pass == 0 ? 200 : (pass == 1 ? 101 : 100));
      launch_not_before = cycle + 60;
      for (int c = 0; c < 16; c++) begin
        fork
          automatic int ch = c;
          timeout_channel(ch, pass == 0 ? 3 : 2, window_length() + 100, pass == 2 ? EXPECT_EARLY : EXPECT_NORMAL);
        join_none
      end
      wait_threads(16);
      wait_all_results();
      launch_not_before = 0;
    end

    // A DEAD CHANNEL TIMES OUT
    register_write(16, 64);
    for (int k = 0; k < 3; k++) begin
      ids[k] = new_descriptor(3 * 64 + 20 + k, 1'b1, 1'b1);
      state_known[3 * 64 + 20 + k] = 1'b0;
      id_expect[ids[k]] = EXPECT_EARLY;
      offer(ids[k]);
      if (k == 0) wait_done(ids[k], 2000);
    end
    wait_all_results();
    elapsed = id_result_cycle[ids[0]] - id_take_cycle[ids[0]];
    if (elapsed < 8 * 64 - 8 || elapsed > 8 * 64 + 8) fail($sformatf("time-out after %0d cycles, marker timeout 64", elapsed));
    elapsed = id_result_cycle[ids[2]] - id_result_cycle[ids[1]];
    if (elapsed < 8 * 64 - 2 || elapsed > 8 * 64 + 2) fail($sformatf("pending binding timed out %0d cycles after the active", elapsed));

    sweep_all();
    register_write(16, 4095);
    check_sample_balance("load");
  endtask

  // RANDOM TEST
  task automatic test_random();
    int phases = 3;
    int firings = 6;
    void'($value$plusargs("firings=%d", firings));
    prepare();
    for (int phase = 0; phase < phases; phase++) begin
      if (phase > 0) random_configuration();
      ready_percent = phase == 0 ? 100 : (phase == 1 ? 50 : 85);
      start_random_traffic(firings, 20);
      ring_thread_done = 1'b0;
      fork
        random_ring(1000);
      join_none
      if (phase == 2) begin
        wait_cycles(1500);
        ready_low_until = cycle + 1500;
      end
      wait_threads(16);
      traffic_on = 1'b0;
      while (!ring_thread_done) @(posedge clk);
      wait_all_results();
      ready_low_until = 0;
      register_write(1, 1);
      for (int c = 0; c < 16; c++) if (!channel_clean[c]) sweep_channel(c);
      check_registers(DUT, 18);
    end
  endtask

  // TRACKING TEST
  localparam int SWEEP_NOZZLES = 241;
  localparam int SWEEP_WINDOWS = 12;
  localparam int SWEEP_JUDGED_FROM = 3;
  // In the sweep the fit's own errors reach 49 codes of frequency and 109 of damping, near Nyquist, and the bounds
  // allow 2.6 and 1.8 times that. After the silent window it lands 4 and 0 codes from the true pole. A locked fit is
  // thousands of codes off, or not oscillatory at all.
  localparam int SWEEP_FREQUENCY_TOLERANCE = 128;
  localparam int SWEEP_DAMPING_TOLERANCE = 192;
  localparam int SILENCE_TOLERANCE = 64;
  int sweep_ids[SWEEP_NOZZLES][SWEEP_WINDOWS];

  function automatic void make_decay(int count, real angle, real radius, real phase);
    real value;
    for (int k = 0; k < count; k++) begin
      value = 2047.0 * 0.8 * $pow(radius, k) * $cos(angle * k + phase);
      ringing[k] = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    end
  endfunction

  function automatic int sweep_nozzle(int index);
    return (index % 16) * 64 + index / 16;
  endfunction

  function automatic real sweep_start(int index);
    return real'(50 + index) / 100.0;
  endfunction

  // Each window moves the resonance by up to 3 percent, in a fixed order over eleven steps.
  function automatic real sweep_angle(int index, int window);
    return sweep_start(index) * (1.0 + 0.03 * real'((37 * window) % 11 - 5) / 5.0);
  endfunction

  function automatic int distance(int a, int b);
    return a > b ? a - b : b - a;
  endfunction

  task automatic resonance_channel(int ch);
    int id;
    for (int window = 0; window < SWEEP_WINDOWS; window++)
      for (int index = ch; index < SWEEP_NOZZLES; index += 16) begin
        make_decay(window_length(), sweep_angle(index, window), 0.98, 0.2 + 0.3 * window);
        fire(id, sweep_nozzle(index), 1'b0, window == 0, window_length(), 4, front_end_phase(ch), 1'b1);
        sweep_ids[index][window] = id;
      end
    threads_done++;
  endtask

  task automatic test_tracking();
    int ids[3];
    int id, nozzle, damping, frequency, bad_windows, bad_nozzles, silent_nozzles;
    int worst_frequency, worst_damping;
    bit bad;
    prepare();

    // WARM START AFTER A SILENT WINDOW
    // A silent window leaves the covariance to grow by forgetting alone; the fit must still follow the next ringing.
    register_write(2, 32'h0000_F808);
    register_write(3, 5);
    register_write(4, 32'h0010_0000);
    nozzle = 5 * 64 + 21;
    for (int window = 0; window < 3; window++) begin
      if (window == 0) make_decay(window_length(), 2.53, 0.99, 0.2);
      else if (window == 1) for (int k = 0; k < window_length(); k++) ringing[k] = 0;
      else make_decay(window_length(), 0.9, 0.995, 0.3);
      fire(ids[window], nozzle, 1'b0, window == 0, window_length(), 4, front_end_phase(5), 1'b1);
    end
    wait_all_results();
    frequency = resonance_code(0.9);
    damping = $rtoi(0.005 * 65536.0 + 0.5);
    if (id_done[ids[2]] && (id_verdict[ids[2]] == 3 || distance(id_frequency[ids[2]], frequency) > SILENCE_TOLERANCE
                            || distance(id_damping[ids[2]], damping) > SILENCE_TOLERANCE))
      fail($sformatf("nozzle %0d after a silent window: verdict %0d, frequency %0d and damping %0d for %0d and %0d",
                     nozzle, id_verdict[ids[2]], id_frequency[ids[2]], id_damping[ids[2]], frequency, damping));
    $display("tracking after a silent window: verdict %0d, frequency %0d (true %0d), damping %0d (true %0d)",
             id_verdict[ids[2]], id_frequency[ids[2]], frequency, id_damping[ids[2]], damping);

    // RESONANCE SWEEP WITH WARM STARTS
    register_write(2, 32'h0000_FF08);
    launch_not_before = cycle + 60;
    for (int c = 0; c < 16; c++) begin
      fork
        automatic int ch = c;
        resonance_channel(ch);
      join_none
    end
    wait_threads(16, 600000);
    wait_all_results();
    launch_not_before = 0;

    // JUDGEMENT AGAINST THE TRUE RESONANCE
    // The first windows are left out, since the restart window's fit is still settling from P = p0 I.
    damping = $rtoi(0.02 * 65536.0 + 0.5);
    bad_windows = 0;
    bad_nozzles = 0;
    silent_nozzles = 0;
    worst_frequency = 0;
    worst_damping = 0;
    for (int index = 0; index < SWEEP_NOZZLES; index++) begin
      bad = 1'b0;
      for (int window = SWEEP_JUDGED_FROM; window < SWEEP_WINDOWS; window++) begin
        id = sweep_ids[index][window];
        frequency = resonance_code(sweep_angle(index, window));
        if (!id_done[id]) continue;
        if (id_verdict[id] != 3 && distance(id_frequency[id], frequency) > worst_frequency)
          worst_frequency = distance(id_frequency[id], frequency);
        if (id_verdict[id] != 3 && distance(id_damping[id], damping) > worst_damping)
          worst_damping = distance(id_damping[id], damping);
        if (id_verdict[id] == 3 || distance(id_frequency[id], frequency) > SWEEP_FREQUENCY_TOLERANCE
            || distance(id_damping[id], damping) > SWEEP_DAMPING_TOLERANCE) begin
          fail($sformatf("nozzle %0d (w0 %0.2f) window %0d: verdict %0d, frequency %0d and damping %0d for %0d and %0d",
                         sweep_nozzle(index), sweep_start(index), window, id_verdict[id], id_frequency[id],
                         id_damping[id], frequency, damping));
          bad_windows++;
          bad = 1'b1;
        end
      end
      if (bad) bad_nozzles++;
      if (id_done[sweep_ids[index][SWEEP_WINDOWS - 1]] && id_verdict[sweep_ids[index][SWEEP_WINDOWS - 1]] == 3)
        silent_nozzles++;
    end
    $display("tracking sweep: %0d windows out of bounds on %0d of %0d nozzles, %0d not oscillatory in the last window",
             bad_windows, bad_nozzles, SWEEP_NOZZLES, silent_nozzles);
    $display("tracking sweep: largest errors of the valid windows judged, frequency %0d and damping %0d",
             worst_frequency, worst_damping);
    for (int a = 2; a < 5; a++) register_write(a, register_reset(a));
  endtask

  // ANSWERS TEST
  // Reads of RECORD_LOW with a core reset that first acts at the edge at which the acknowledge would rise, or 1 to 15
  // edges later. The frame carries the complement of the register value, so that each byte tells where it came from.
  task automatic test_answers();
    bit returned, done;
    logic [31:0] value, expected, sent;
    real reset_start;
    string when;
    int lengths[2] = '{4, 12};
    int runs = 0;
    int answered_resets = 0;
    prepare();
    foreach (lengths[l]) begin
      for (int offset = 0; offset <= 15; offset++) begin
        expected = {8'hC3, 8'(64 + 16 * l + offset), 8'h5A, 8'(lengths[l])};
        sent = ~expected;
        register_write(9, expected);
        fork
          ring_access(DUT, 1'b0, 9, sent, returned, done, value, 120);
          // The request rises at this ring edge and the acknowledge at the third core edge after it. The reset
          // moves at falling edges, so that no simulator can take it as a change before or after a rising edge.
          begin
            @(frame_r7);
            @(posedge ring_clk);
            if (offset > 0) begin
              repeat (offset) @(posedge clk);
              @(negedge clk);
            end
            rst_n <= 1'b0;
            reset_start = $realtime;
            repeat (lengths[l]) @(posedge clk);
            @(negedge clk);
            rst_n <= 1'b1;
          end
        join
        repeat (6) @(posedge ring_clk);
        received_frames.delete();
        runs++;

        // A read that comes back done although the reset began before the frame started back was answered
        // before the reset acted, and the reset reached the core while the ring side was still to load the answer.
        if (returned && done && reset_start < return_start) answered_resets++;
        when = $sformatf("core reset of %0d cycles from %0d edges after the acknowledge", lengths[l], offset);
        if (!returned) fail($sformatf("read lost, %s", when));
        else if (done && value !== expected)
          fail($sformatf("read returned done with %08h, register holds %08h, %s", value, expected, when));
        else if (!done && value !== sent)
          fail($sformatf("read returned not done with %08h, request held %08h, %s", value, sent, when));
      end
    end
    $display("answers: %0d reads, %0d answered before a core reset that began before the frame came back", runs,
             answered_resets);
    if (answered_resets == 0) fail("no core reset came between an answer and the frame's return");
    enable_again();
    check_registers(DUT, 18);
  endtask

  // RUN SELECTION
  initial begin
    string test;
    int seed;
    test = "protocol";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    for (int k = 0; k < test.len(); k++) random_state = random_state * 33 + 32'(test[k]);
    void'(random_word());
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, clk_period);
    case (test)
      "protocol": test_protocol();
      "random": test_random();
      "review": test_review();
      "ring": begin
        test_ring();
        test_answers();
      end
      "resets": test_resets();
      "backpressure": test_backpressure();
      "cases": begin
        test_cases();
        test_tracking();
      end
      "workload": test_workload();
      "markers": test_markers();
      "load": test_load();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (broken_runs != 0 && test != "ring" && test != "resets")
      fail($sformatf("%0d runs of ring bytes that were not frames", broken_runs));
    $display("%0d descriptors taken, %0d results, %0d lost in resets, %0d samples sent",
             taken_total, results_total, lost_total, samples_sent);
    finish_run();
  end

endmodule
