module model_accuracy_tb;
  import nozzle_arithmetic::*;

  localparam real PI           = 3.14159265358979323846;
  localparam int  FORGET_SHIFT = 5;
  localparam int  P_INIT       = 24'h100000;
  localparam int  SETTLE       = 8;
  localparam int  SAMPLES      = 256;

  // REAL HELPERS
  function automatic real square_root(real a);
    real y;
    if (a <= 0.0) return 0.0;
    y = (a > 1.0) ? a : 1.0;
    for (int i = 0; i < 80; i++) y = 0.5 * (y + a / y);
    return y;
  endfunction

  function automatic real cosine(real a);
    real term, sum;
    while (a > PI) a = a - 2.0 * PI;
    while (a < -PI) a = a + 2.0 * PI;
    term = 1.0;
    sum  = 1.0;
    for (int n = 1; n < 20; n++) begin
      term = -term * a * a / ((2.0 * n - 1.0) * (2.0 * n));
      sum  = sum + term;
    end
    return sum;
  endfunction

  function automatic real sine(real a);
    return cosine(a - PI / 2.0);
  endfunction

  // Halve the argument twice before the series so that it converges fast.
  function automatic real arctangent(real t);
    real sum, term, t2;
    logic invert = 1'b0;
    logic negative = (t < 0.0);
    if (negative) t = -t;
    if (t > 1.0) begin
      t      = 1.0 / t;
      invert = 1'b1;
    end
    t  = t / (1.0 + square_root(1.0 + t * t));
    t  = t / (1.0 + square_root(1.0 + t * t));
    t2 = t * t;
    term = t;
    sum  = t;
    for (int n = 1; n < 30; n++) begin
      term = -term * t2;
      sum  = sum + term / (2.0 * n + 1.0);
    end
    sum = 4.0 * sum;
    if (invert) sum = PI / 2.0 - sum;
    return negative ? -sum : sum;
  endfunction

  function automatic real angle_of(real x, real y);
    if (x > 0.0) return arctangent(y / x);
    if (x < 0.0) return PI - arctangent(-y / x);
    return PI / 2.0;
  endfunction

  function automatic real magnitude(real a);
    return (a < 0.0) ? -a : a;
  endfunction

  // REAL-VALUED RLS
  typedef struct {
    real a1, a2, p11, p12, p22, x1, x2;
  } real_state_t;

  function automatic real_state_t real_update(real_state_t s, real x0, real lambda);
    real_state_t n = s;
    real g1 = s.p11 * s.x1 + s.p12 * s.x2;
    real g2 = s.p12 * s.x1 + s.p22 * s.x2;
    real d  = lambda + s.x1 * g1 + s.x2 * g2;
    real e  = x0 - s.a1 * s.x1 - s.a2 * s.x2;
    n.a1  = s.a1 + g1 * e / d;
    n.a2  = s.a2 + g2 * e / d;
    n.p11 = (s.p11 - g1 * g1 / d) / lambda;
    n.p12 = (s.p12 - g1 * g2 / d) / lambda;
    n.p22 = (s.p22 - g2 * g2 / d) / lambda;
    n.x2  = s.x1;
    n.x1  = x0;
    return n;
  endfunction

  // measures in the 16-bit codes of the result port
  function automatic void real_measures(real a1, real a2, real x1, real x2,
                                        output real frequency, output real damping, output real amplitude);
    real disc = -a2 - a1 * a1 / 4.0;
    real s    = x1 * x1 - a1 * x1 * x2 - a2 * x2 * x2;
    frequency = angle_of(a1 / 2.0, square_root(disc)) / PI * 65536.0;
    damping   = (1.0 - square_root(-a2)) * 65536.0;
    amplitude = square_root(s) * 65536.0;
  endfunction

  // CASES
  real angles [5] = '{0.05, 0.3, 1.0, 1.8, 2.5};
  real radii  [3] = '{0.9, 0.98, 0.995};
  real worst [10];

  initial begin
    tracker_state_t fixed;
    real_state_t    reference;
    measures_t      ms;
    real            lambda, omega, radius, envelope, value, x0_real;
    real            true_a1, true_a2, true_f, true_d, true_amp;
    real            ref_f, ref_d, ref_amp;
    real            row [10];
    logic signed [11:0] code;
    longint         rounded;

    lambda = 1.0 - 1.0 / real'(1 << FORGET_SHIFT);
    for (int k = 0; k < 10; k++) worst[k] = 0.0;
    $display("Pole angle and radius, samples, then errors as |fixed - real RLS| / |fixed - true|:");
    $display("a1 and a2 in 2^-13, frequency, damping and amplitude in codes of the result port.");
    $display("angle  radius  n    a1           a2           frequency      damping        amplitude");

    foreach (angles[ai]) foreach (radii[ri]) begin
      omega  = angles[ai];
      radius = radii[ri];
      fixed = '0;
      fixed.p11 = P_INIT;
      fixed.p22 = P_INIT;
      reference = '{0.0, 0.0, real'(P_INIT) / 131072.0, 0.0, real'(P_INIT) / 131072.0, 0.0, 0.0};
      envelope = 0.9;
      true_a1 = 2.0 * radius * cosine(omega);
      true_a2 = -radius * radius;

      for (int i = 0; i < SAMPLES; i++) begin
        value   = envelope * cosine(omega * i + 0.3);
        rounded = longint'(value * 2048.0);
        if (rounded > 2047) rounded = 2047;
        if (rounded < -2048) rounded = -2048;
        code    = 12'(rounded);
        x0_real = real'(code) / 2048.0;

        if (i >= SETTLE) begin
          fixed     = tracker_update(fixed, code, 4'(FORGET_SHIFT));
          reference = real_update(reference, x0_real, lambda);
        end else begin
          fixed     = tracker_shift(fixed, code);
          reference.x2 = reference.x1;
          reference.x1 = x0_real;
        end

        if (i == 63 || i == SAMPLES - 1) begin
          ms = extract(fixed.a1, fixed.a2, fixed.x1, fixed.x2);
          real_measures(reference.a1, reference.a2, reference.x1, reference.x2, ref_f, ref_d, ref_amp);
          true_f   = omega / PI * 65536.0;
          true_d   = (1.0 - radius) * 65536.0;
          true_amp = envelope * sine(omega) * 65536.0;
          row[0] = magnitude(real'(fixed.a1) - reference.a1 * 8192.0);
          row[1] = magnitude(real'(fixed.a1) - true_a1 * 8192.0);
          row[2] = magnitude(real'(fixed.a2) - reference.a2 * 8192.0);
          row[3] = magnitude(real'(fixed.a2) - true_a2 * 8192.0);
          row[4] = magnitude(real'(ms.frequency) - ref_f);
          row[5] = magnitude(real'(ms.frequency) - true_f);
          row[6] = magnitude(real'(ms.damping) - ref_d);
          row[7] = magnitude(real'(ms.damping) - true_d);
          row[8] = magnitude(real'(ms.amplitude) - ref_amp);
          row[9] = magnitude(real'(ms.amplitude) - true_amp);
          if (!ms.oscillatory)
            $display("%5.2f  %5.3f  %3d  not oscillatory (real RLS discriminant %0.5f)", omega, radius, i + 1,
                     -reference.a2 - reference.a1 * reference.a1 / 4.0);
          else $display("%5.2f  %5.3f  %3d  %5.1f %6.1f  %5.1f %6.1f  %6.1f %7.1f  %6.1f %7.1f  %6.1f %7.1f",
                        omega, radius, i + 1, row[0], row[1], row[2], row[3], row[4], row[5],
                        row[6], row[7], row[8], row[9]);
          if (i == 63 && ms.oscillatory) for (int k = 0; k < 10; k++) if (row[k] > worst[k]) worst[k] = row[k];
        end
        envelope = envelope * radius;
      end
    end

    $display("worst at 64, oscillatory fits   %5.1f %6.1f  %5.1f %6.1f  %6.1f %7.1f  %6.1f %7.1f  %6.1f %7.1f",
             worst[0], worst[1], worst[2], worst[3], worst[4], worst[5], worst[6], worst[7], worst[8], worst[9]);
  end
endmodule
