// Bit-exact arithmetic of the nozzle monitor's tracker, extractor and classifier.
package nozzle_arithmetic;

  // TYPES
  typedef struct packed {
    logic signed [15:0] a1;
    logic signed [15:0] a2;
    logic signed [23:0] p11;
    logic signed [23:0] p12;
    logic signed [23:0] p22;
    logic signed [11:0] x1;
    logic signed [11:0] x2;
  } tracker_state_t;

  typedef struct packed {
    logic        oscillatory;
    logic [15:0] frequency;
    logic [15:0] damping;
    logic [15:0] amplitude;
  } measures_t;

  typedef struct packed {
    logic [15:0] frequency;
    logic [15:0] damping;
    logic [15:0] amplitude;
    logic [7:0]  fault_count;
    logic        valid;
  } record_t;

  typedef struct packed {
    logic [1:0]  verdict;
    logic [15:0] frequency;
    logic [15:0] damping;
    logic [15:0] amplitude;
    logic [7:0]  fault_count;
    logic        write_record;
    record_t     record;
  } judgement_t;

  // PRIMITIVES
  function automatic longint rnd(longint a, int s);
    return (a + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(longint a, int n);
    longint hi = (longint'(1) <<< (n - 1)) - 1;
    longint lo = -(longint'(1) <<< (n - 1));
    if (a > hi) return hi;
    if (a < lo) return lo;
    return a;
  endfunction

  function automatic longint clamp(longint a, longint lo, longint hi);
    if (a < lo) return lo;
    if (a > hi) return hi;
    return a;
  endfunction

  function automatic longint isqrt(longint a);
    longint root = 0;
    longint rest = a;
    longint bit_value = longint'(1) <<< 62;
    if (a <= 0) return 0;
    while (bit_value > rest) bit_value = bit_value >>> 2;
    while (bit_value != 0) begin
      if (rest >= root + bit_value) begin
        rest = rest - (root + bit_value);
        root = (root >>> 1) + bit_value;
      end else begin
        root = root >>> 1;
      end
      bit_value = bit_value >>> 2;
    end
    return root;
  endfunction

  function automatic int bit_length(longint a);
    int n = 0;
    while (a > 0) begin
      a = a >>> 1;
      n++;
    end
    return n;
  endfunction

  // RECIPROCAL TABLE
  function automatic longint recip_seed(int i);
    case (i)
      0: return 65535;   1: return 63550;   2: return 61681;   3: return 59919;
      4: return 58254;   5: return 56680;   6: return 55188;   7: return 53773;
      8: return 52429;   9: return 51150;  10: return 49932;  11: return 48771;
     12: return 47663;  13: return 46603;  14: return 45590;  15: return 44620;
     16: return 43691;  17: return 42799;  18: return 41943;  19: return 41121;
     20: return 40330;  21: return 39569;  22: return 38836;  23: return 38130;
     24: return 37449;  25: return 36792;  26: return 36158;  27: return 35545;
     28: return 34953;  29: return 34380;  30: return 33825;  default: return 33288;
    endcase
  endfunction

  function automatic longint recip_slope(int i);
    case (i)
      0: return 1986;   1: return 1869;   2: return 1762;   3: return 1664;
      4: return 1574;   5: return 1492;   6: return 1415;   7: return 1344;
      8: return 1279;   9: return 1218;  10: return 1161;  11: return 1108;
     12: return 1059;  13: return 1013;  14: return 970;   15: return 930;
     16: return 892;   17: return 856;   18: return 822;   19: return 791;
     20: return 761;   21: return 733;   22: return 706;   23: return 681;
     24: return 657;   25: return 634;   26: return 613;   27: return 592;
     28: return 573;   29: return 555;   30: return 537;   default: return 520;
    endcase
  endfunction

  function automatic longint reciprocal(longint m);
    int     i   = int'((m >>> 11) & 31);
    longint low = m & 2047;
    return recip_seed(i) - ((recip_slope(i) * low) >>> 11);
  endfunction

  // FIXED-WIDTH PRODUCTS
  // fw(a, b, t) of the arithmetic specification, section Fixed-width products. The multiplier b is
  // read as an n-bit two's-complement number and recoded into n/2 radix-4 digits delta_i with sign
  // flags s_i = b[2i+1]. Each digit's partial product |delta_i| * a * 4^i is truncated to a multiple
  // of 2^t, toward minus infinity, and added with the sign (-1)^s_i.
  function automatic longint fixed_width_product(longint a, longint b, int n, int t);
    longint sum = 0;
    longint below, middle, sign, magnitude, part;
    for (int i = 0; i < n / 2; i++) begin
      below     = (i == 0) ? 0 : ((b >>> (2 * i - 1)) & 1);
      middle    = (b >>> (2 * i)) & 1;
      sign      = (b >>> (2 * i + 1)) & 1;
      magnitude = below + middle - 2 * sign;
      if (magnitude < 0) magnitude = -magnitude;
      part = ((magnitude * a * (longint'(1) <<< (2 * i))) >>> t) * (longint'(1) <<< t);
      sum  = (sign != 0) ? sum - part : sum + part;
    end
    return sum;
  endfunction

  // TRACKER UPDATE
  function automatic tracker_state_t tracker_update(tracker_state_t st, logic signed [11:0] sample,
                                                     logic [3:0] forget_shift);
    tracker_state_t nx;
    longint x0 = sample, x1 = st.x1, x2 = st.x2;
    longint a1 = st.a1, a2 = st.a2;
    longint p11 = st.p11, p12 = st.p12, p22 = st.p22;
    int     f = forget_shift;
    longint g1, g2, e, q, lam, d, m, r;
    longint h11, h12, h22, j1, j2;
    longint pf11, pf12, pf22, hf11, hf12, hf22;
    longint u11, u12, u22, bound;
    int     k;
    logic   forget;

    // gain and error, x1 and x2 as multipliers of six digits
    g1 = sat(rnd(fixed_width_product(p11, x1, 12, 11) + fixed_width_product(p12, x2, 12, 11), 16), 20);
    g2 = sat(rnd(fixed_width_product(p12, x1, 12, 11) + fixed_width_product(p22, x2, 12, 11), 16), 20);
    e  = sat(rnd(x0 * 8192 - (a1 * x1 + a2 * x2), 11), 16);

    // denominator, the exact 24-bit products of the regressors as multipliers of twelve digits
    q   = (fixed_width_product(p11, x1 * x1, 24, 22) + fixed_width_product(2 * p12, x1 * x2, 24, 22)
           + fixed_width_product(p22, x2 * x2, 24, 22)) >>> 16;
    lam = (f > 0) ? (longint'(1) <<< 23) - ((longint'(1) <<< 23) >>> f) : (longint'(1) <<< 23);
    d   = lam + q;
    if (d < (longint'(1) <<< 21)) d = longint'(1) <<< 21;

    // normalization and reciprocal
    k = bit_length(d) - 24;
    m = d >>> (7 + k);
    r = reciprocal(m);

    // outer products
    h11 = sat(rnd(g1 * g1, 7 + k), 25);
    h12 = sat(rnd(g1 * g2, 7 + k), 25);
    h22 = sat(rnd(g2 * g2, 7 + k), 25);
    j1  = sat(rnd(g1 * e, 8 + k), 24);
    j2  = sat(rnd(g2 * e, 8 + k), 24);

    // forgetting, all three terms or none
    forget = (f > 0);
    if (forget) begin
      pf11 = p11 + (p11 >>> f);
      pf12 = p12 + (p12 >>> f);
      pf22 = p22 + (p22 >>> f);
      if (pf11 != sat(pf11, 24) || pf12 != sat(pf12, 24) || pf22 != sat(pf22, 24)) forget = 1'b0;
    end
    if (forget) begin
      hf11 = h11 + (h11 >>> f);
      hf12 = h12 + (h12 >>> f);
      hf22 = h22 + (h22 >>> f);
    end else begin
      pf11 = p11;  pf12 = p12;  pf22 = p22;
      hf11 = h11;  hf12 = h12;  hf22 = h22;
    end

    // update, r read as an 18-bit multiplier of nine digits
    u11 = sat(pf11 - rnd(fixed_width_product(hf11, r, 18, 14), 16), 24);
    u12 = sat(pf12 - rnd(fixed_width_product(hf12, r, 18, 14), 16), 24);
    u22 = sat(pf22 - rnd(fixed_width_product(hf22, r, 18, 14), 16), 24);

    // covariance bound
    if (u11 < 0) u11 = 0;
    if (u22 < 0) u22 = 0;
    bound = (u11 < u22) ? u11 : u22;
    u12   = clamp(u12, -bound, bound);

    nx.p11 = 24'(u11);
    nx.p12 = 24'(u12);
    nx.p22 = 24'(u22);
    nx.a1  = 16'(sat(a1 + rnd(fixed_width_product(j1, r, 18, 16), 20), 16));
    nx.a2  = 16'(sat(a2 + rnd(fixed_width_product(j2, r, 18, 16), 20), 16));
    nx.x2  = st.x1;
    nx.x1  = sample;
    return nx;
  endfunction

  function automatic tracker_state_t tracker_shift(tracker_state_t st, logic signed [11:0] sample);
    tracker_state_t nx = st;
    nx.x2 = st.x1;
    nx.x1 = sample;
    return nx;
  endfunction

  // EXTRACTOR
  function automatic longint cordic_angle(int i);
    case (i)
      0: return 16384;  1: return 9672;  2: return 5110;  3: return 2594;
      4: return 1302;   5: return 652;   6: return 326;   7: return 163;
      8: return 81;     9: return 41;   10: return 20;   11: return 10;
     12: return 5;     13: return 3;    default: return 1;
    endcase
  endfunction

  function automatic measures_t extract(logic signed [15:0] a1_in, logic signed [15:0] a2_in,
                                        logic signed [11:0] x1_in, logic signed [11:0] x2_in);
    measures_t ms;
    longint a1 = a1_in, a2 = a2_in, x1 = x1_in, x2 = x2_in;
    longint disc, y, cx, cy, cz, nx_, ny_, radius, s;

    ms   = '0;
    disc = (-a2) * 8192 - ((a1 * a1) >>> 2);
    if (disc <= 0) return ms;
    ms.oscillatory = 1'b1;

    // pole angle and radius
    y  = isqrt(disc);
    cx = a1;
    cy = 2 * y;
    cz = 0;
    if (cx < 0) begin
      nx_ = cy;
      cy  = -cx;
      cx  = nx_;
      cz  = 32768;
    end
    for (int i = 0; i < 16; i++) begin
      if (cy >= 0) begin
        nx_ = cx + (cy >>> i);
        ny_ = cy - (cx >>> i);
        cz  = cz + cordic_angle(i);
      end else begin
        nx_ = cx - (cy >>> i);
        ny_ = cy + (cx >>> i);
        cz  = cz - cordic_angle(i);
      end
      cx = nx_;
      cy = ny_;
    end
    ms.frequency = 16'(clamp(cz, 0, 65535));
    radius       = (cx * 39797) >>> 16;
    ms.damping   = 16'(clamp(65536 - 4 * radius, 0, 65535));

    // amplitude
    s = x1 * x1 * 8192 - a1 * x1 * x2 - a2 * x2 * x2;
    if (s > 0) begin
      s = s >>> 3;
      if (s > 64'hFFFF_FFFF) s = 64'hFFFF_FFFF;
      ms.amplitude = 16'(clamp(isqrt(s), 0, 65535));
    end
    return ms;
  endfunction

  // CLASSIFIER
  function automatic longint distance(logic [15:0] a, logic [15:0] b);
    longint diff = longint'(a) - longint'(b);
    return (diff < 0) ? -diff : diff;
  endfunction

  function automatic judgement_t classify(logic window_valid, logic learn, measures_t ms, record_t rec,
                                          logic [15:0] tol_frequency, logic [15:0] tol_damping,
                                          logic [15:0] tol_amplitude);
    judgement_t jd;
    logic       out;
    jd        = '0;
    jd.record = rec;
    if (!window_valid || !ms.oscillatory) begin
      jd.verdict     = 2'd3;
      jd.fault_count = rec.fault_count;
      return jd;
    end
    out = distance(ms.frequency, rec.frequency) > tol_frequency
       || distance(ms.damping, rec.damping) > tol_damping
       || distance(ms.amplitude, rec.amplitude) > tol_amplitude;
    jd.verdict      = !rec.valid ? 2'd2 : (out ? 2'd1 : 2'd0);
    jd.frequency    = ms.frequency;
    jd.damping      = ms.damping;
    jd.amplitude    = ms.amplitude;
    jd.write_record = 1'b1;
    if (jd.verdict == 2'd1 && rec.fault_count != 8'd255) jd.record.fault_count = rec.fault_count + 8'd1;
    if (learn) begin
      jd.record.frequency   = ms.frequency;
      jd.record.damping     = ms.damping;
      jd.record.amplitude   = ms.amplitude;
      jd.record.fault_count = 8'd0;
      jd.record.valid       = 1'b1;
    end
    jd.fault_count = jd.record.fault_count;
    return jd;
  endfunction

  // RECORD WORDS
  function automatic record_t record_from_words(logic [31:0] word0, logic [31:0] word1);
    record_t rec;
    rec.frequency   = word0[15:0];
    rec.damping     = word0[31:16];
    rec.amplitude   = word1[15:0];
    rec.fault_count = word1[23:16];
    rec.valid       = word1[24];
    return rec;
  endfunction

  function automatic logic [63:0] record_to_words(record_t rec);
    return {7'd0, rec.valid, rec.fault_count, rec.amplitude, rec.damping, rec.frequency};
  endfunction

endpackage
