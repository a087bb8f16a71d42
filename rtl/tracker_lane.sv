// Recursive least-squares tracker of the eight channels of one lane.
module tracker_lane #(
  parameter int DEPTH_BITS = 9
) (
  input  logic                  clk,
  input  logic                  core_reset,

  // SLOT COMMAND
  input  logic                  slot_active,
  input  logic                  slot_take,
  input  logic [11:0]           slot_sample,
  input  logic [DEPTH_BITS-1:0] slot_address,
  input  logic [9:0]            slot_nozzle,
  input  logic                  slot_first,
  input  logic                  slot_restart,
  input  logic                  slot_update,
  input  logic                  slot_close,
  input  logic                  slot_close_valid,
  input  logic                  slot_learn,

  // CONFIGURATION
  input  logic [3:0]            forget_shift,
  input  logic [23:0]           p_init,

  // COMPLETION
  output logic                  comp_push,
  output logic [9:0]            comp_nozzle,
  output logic                  comp_learn,
  output logic                  comp_valid,
  output logic [15:0]           comp_a1,
  output logic [15:0]           comp_a2,
  output logic [11:0]           comp_x1,
  output logic [11:0]           comp_x2
);

  // REGRESSOR RING
  // One entry per channel, rotating once per rotation of the slots, so the entry at the
  // head is always the channel served at the next edge.
  logic signed [11:0] ring_x1 [8];
  logic signed [11:0] ring_x2 [8];

  // S0: SLOT COMMAND
  logic                  s0_write;
  logic                  s0_close;
  logic                  s0_close_valid;
  logic                  s0_learn;
  logic                  s0_update;
  logic                  s0_init;
  logic [DEPTH_BITS-1:0] s0_address;
  logic [9:0]            s0_nozzle;
  logic signed [11:0]    s0_x0;
  logic signed [11:0]    s0_x1;
  logic signed [11:0]    s0_x2;
  logic [3:0]            s0_shift;
  logic [23:0]           s0_p_init;

  // S1: STATE READ
  logic                  s1_write;
  logic                  s1_close;
  logic                  s1_close_valid;
  logic                  s1_learn;
  logic                  s1_update;
  logic [DEPTH_BITS-1:0] s1_address;
  logic [9:0]            s1_nozzle;
  logic [3:0]            s1_shift;
  logic signed [11:0]    s1_x0;
  logic [5:0]            s1_x1_negative;
  logic [5:0]            s1_x1_single;
  logic [5:0]            s1_x1_double;
  logic [5:0]            s1_x2_negative;
  logic [5:0]            s1_x2_single;
  logic [5:0]            s1_x2_double;
  logic [11:0]           s1_x11_negative;
  logic [11:0]           s1_x11_single;
  logic [11:0]           s1_x11_double;
  logic [11:0]           s1_x12_negative;
  logic [11:0]           s1_x12_single;
  logic [11:0]           s1_x12_double;
  logic [11:0]           s1_x22_negative;
  logic [11:0]           s1_x22_single;
  logic [11:0]           s1_x22_double;
  logic signed [15:0]    s1_a1;
  logic signed [15:0]    s1_a2;
  logic signed [23:0]    s1_p11;
  logic signed [23:0]    s1_p12;
  logic signed [23:0]    s1_p22;

  // S2: PRODUCTS WITH THE REGRESSORS
  logic                  s2_write;
  logic                  s2_close;
  logic                  s2_close_valid;
  logic                  s2_learn;
  logic                  s2_update;
  logic                  s2_forget;
  logic [DEPTH_BITS-1:0] s2_address;
  logic [9:0]            s2_nozzle;
  logic [3:0]            s2_shift;
  logic signed [20:0]    s2_gain1;         // rounded, not yet saturated
  logic signed [20:0]    s2_gain2;
  logic signed [18:0]    s2_error;
  logic [27:0]           s2_form_sum;      // bits 49 to 22
  logic [27:0]           s2_form_carry;
  logic signed [15:0]    s2_a1;
  logic signed [15:0]    s2_a2;
  logic signed [23:0]    s2_p11;
  logic signed [23:0]    s2_p12;
  logic signed [23:0]    s2_p22;

  // S3: GAIN, ERROR AND DENOMINATOR
  logic                  s3_write;
  logic                  s3_close;
  logic                  s3_close_valid;
  logic                  s3_learn;
  logic                  s3_update;
  logic                  s3_forget;
  logic [DEPTH_BITS-1:0] s3_address;
  logic [9:0]            s3_nozzle;
  logic [3:0]            s3_shift;
  logic signed [19:0]    s3_g1;
  logic signed [19:0]    s3_g2;
  logic signed [15:0]    s3_e;
  logic [9:0]            s3_g1_negative;
  logic [9:0]            s3_g1_single;
  logic [9:0]            s3_g1_double;
  logic [9:0]            s3_g2_negative;
  logic [9:0]            s3_g2_single;
  logic [9:0]            s3_g2_double;
  logic [31:0]           s3_d;
  logic signed [15:0]    s3_a1;
  logic signed [15:0]    s3_a2;
  logic signed [23:0]    s3_p11;
  logic signed [23:0]    s3_p12;
  logic signed [23:0]    s3_p22;

  // S4: OUTER PRODUCTS AND NORMALIZED DENOMINATOR
  logic                  s4_write;
  logic                  s4_close;
  logic                  s4_close_valid;
  logic                  s4_learn;
  logic                  s4_update;
  logic                  s4_forget;
  logic [DEPTH_BITS-1:0] s4_address;
  logic [9:0]            s4_nozzle;
  logic [3:0]            s4_shift;
  logic signed [34:0]    s4_outer [5];     // g1 g1, g1 g2, g2 g2, g1 e, g2 e, rounding added, bits 39 to 5
  logic [3:0]            s4_align;         // 2 + k, from 0 to 10
  logic [3:0]            s4_align_error;   // 3 + k
  logic [4:0]            s4_align_forget;  // 2 + k + F
  logic [15:0]           s4_seed;
  logic [10:0]           s4_slope;
  logic [10:0]           s4_low;
  logic signed [15:0]    s4_a1;
  logic signed [15:0]    s4_a2;
  logic signed [23:0]    s4_p11;
  logic signed [23:0]    s4_p12;
  logic signed [23:0]    s4_p22;

  // S5: RECIPROCAL AND ALIGNED CORRECTIONS
  logic                  s5_write;
  logic                  s5_close;
  logic                  s5_close_valid;
  logic                  s5_learn;
  logic                  s5_update;
  logic [DEPTH_BITS-1:0] s5_address;
  logic [9:0]            s5_nozzle;
  logic [15:0]           s5_r [5];         // one copy for each product
  logic signed [25:0]    s5_h11;
  logic signed [25:0]    s5_h12;
  logic signed [25:0]    s5_h22;
  logic signed [23:0]    s5_j1;
  logic signed [23:0]    s5_j2;
  logic signed [15:0]    s5_a1;
  logic signed [15:0]    s5_a2;
  logic signed [23:0]    s5_p11;
  logic signed [23:0]    s5_p12;
  logic signed [23:0]    s5_p22;

  // S6: WRITE REGISTER
  logic                  s6_write;
  logic                  s6_close;
  logic                  s6_close_valid;
  logic                  s6_learn;
  logic                  s6_update;
  logic [DEPTH_BITS-1:0] s6_address;
  logic [9:0]            s6_nozzle;
  logic signed [15:0]    s6_a1;
  logic signed [15:0]    s6_a2;
  logic signed [23:0]    s6_p11;
  logic signed [23:0]    s6_p12;
  logic signed [23:0]    s6_p22;
  logic signed [11:0]    s6_x1;
  logic signed [11:0]    s6_x2;

  // STATE MEMORY
  logic [127:0] read_word;
  logic [127:0] write_word;

  // COVARIANCE BOUND
  // An update keeps |p12| within the smaller diagonal term, which S5 has already made non-negative.
  // The comparisons run side by side, since this path ends at the macros' setup.
  logic               p11_smaller;
  logic               p12_high;
  logic               p12_low;
  logic signed [23:0] p11_negated;
  logic signed [23:0] p22_negated;
  logic signed [23:0] p12_bounded;

  assign p11_smaller = s6_p11 < s6_p22;
  assign p12_high = s6_update && (s6_p12 > s6_p11 || s6_p12 > s6_p22);
  assign p12_low = s6_update && (25'(s6_p12) + 25'(s6_p11) < 25'sd0 || 25'(s6_p12) + 25'(s6_p22) < 25'sd0);
  assign p11_negated = -s6_p11;
  assign p22_negated = -s6_p22;

  always_comb begin
    if (p12_high) p12_bounded = p11_smaller ? s6_p11 : s6_p22;
    else if (p12_low) p12_bounded = p11_smaller ? p11_negated : p22_negated;
    else p12_bounded = s6_p12;
  end

  assign write_word = {s6_x2, s6_x1, s6_p22, p12_bounded, s6_p11, s6_a2, s6_a1};

  state_bank #(
    .DEPTH_BITS (DEPTH_BITS)
  ) u_state (
    .clk           (clk),
    .write_enable  (s6_write),
    .write_address (s6_address),
    .write_data    (write_word),
    .read_enable   (slot_active && slot_take),
    .read_address  (slot_address),
    .read_data     (read_word)
  );

  // REGRESSOR RING
  // The served entry sits at position 7 during S0 and goes back in at position 6.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      ring_x1[i] <= ring_x1[i+1];
      ring_x2[i] <= ring_x2[i+1];
    end
    ring_x1[7] <= ring_x1[0];
    ring_x2[7] <= ring_x2[0];
    if (s0_write) begin
      ring_x1[6] <= s0_x0;
      ring_x2[6] <= s0_x1;
    end else begin
      ring_x1[6] <= ring_x1[7];
      ring_x2[6] <= ring_x2[7];
    end
  end

  // S0: CAPTURE THE SLOT
  always_ff @(posedge clk) begin
    if (core_reset) begin
      s0_write <= 1'b0;
      s0_close <= 1'b0;
    end else begin
      s0_write <= slot_active && slot_take;
      s0_close <= slot_active && slot_close;
    end
  end

  always_ff @(posedge clk) begin
    s0_close_valid <= slot_close_valid;
    s0_learn <= slot_learn;
    s0_update <= slot_update;
    s0_init <= slot_first && slot_restart;
    s0_address <= slot_address;
    s0_nozzle <= slot_nozzle;
    s0_x0 <= slot_sample;
    s0_x1 <= slot_first ? 12'sd0 : ring_x1[0];
    s0_x2 <= slot_first ? 12'sd0 : ring_x2[0];
    s0_shift <= forget_shift;
    s0_p_init <= p_init;
  end

  // S0: STATE READ AND RECODING
  logic signed [23:0] x11;
  logic signed [23:0] x12;
  logic signed [23:0] x22;
  logic [5:0]  x1_negative;
  logic [5:0]  x1_single;
  logic [5:0]  x1_double;
  logic [5:0]  x2_negative;
  logic [5:0]  x2_single;
  logic [5:0]  x2_double;
  logic [11:0] x11_negative;
  logic [11:0] x11_single;
  logic [11:0] x11_double;
  logic [11:0] x12_negative;
  logic [11:0] x12_single;
  logic [11:0] x12_double;
  logic [11:0] x22_negative;
  logic [11:0] x22_single;
  logic [11:0] x22_double;

  assign x11 = s0_x1 * s0_x1;
  assign x12 = s0_x1 * s0_x2;
  assign x22 = s0_x2 * s0_x2;

  booth_digits #(.WIDTH(12)) u_x1_digits (
    .multiplier (s0_x1),
    .negative   (x1_negative),
    .single     (x1_single),
    .double     (x1_double)
  );

  booth_digits #(.WIDTH(12)) u_x2_digits (
    .multiplier (s0_x2),
    .negative   (x2_negative),
    .single     (x2_single),
    .double     (x2_double)
  );

  booth_digits #(.WIDTH(24)) u_x11_digits (
    .multiplier (x11),
    .negative   (x11_negative),
    .single     (x11_single),
    .double     (x11_double)
  );

  booth_digits #(.WIDTH(24)) u_x12_digits (
    .multiplier (x12),
    .negative   (x12_negative),
    .single     (x12_single),
    .double     (x12_double)
  );

  booth_digits #(.WIDTH(24)) u_x22_digits (
    .multiplier (x22),
    .negative   (x22_negative),
    .single     (x22_single),
    .double     (x22_double)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s1_write <= 1'b0;
      s1_close <= 1'b0;
    end else begin
      s1_write <= s0_write;
      s1_close <= s0_close;
    end
  end

  always_ff @(posedge clk) begin
    s1_close_valid <= s0_close_valid;
    s1_learn <= s0_learn;
    s1_update <= s0_update;
    s1_address <= s0_address;
    s1_nozzle <= s0_nozzle;
    s1_shift <= s0_shift;
    s1_x0 <= s0_x0;
    s1_x1_negative <= x1_negative;
    s1_x1_single <= x1_single;
    s1_x1_double <= x1_double;
    s1_x2_negative <= x2_negative;
    s1_x2_single <= x2_single;
    s1_x2_double <= x2_double;
    s1_x11_negative <= x11_negative;
    s1_x11_single <= x11_single;
    s1_x11_double <= x11_double;
    s1_x12_negative <= x12_negative;
    s1_x12_single <= x12_single;
    s1_x12_double <= x12_double;
    s1_x22_negative <= x22_negative;
    s1_x22_single <= x22_single;
    s1_x22_double <= x22_double;
    s1_a1 <= s0_init ? 16'sd0 : read_word[15:0];
    s1_a2 <= s0_init ? 16'sd0 : read_word[31:16];
    s1_p11 <= s0_init ? s0_p_init : read_word[55:32];
    s1_p12 <= s0_init ? 24'sd0 : read_word[79:56];
    s1_p22 <= s0_init ? s0_p_init : read_word[103:80];
  end

  // S1: PRODUCTS WITH THE REGRESSORS
  logic signed [24:0] forget11;
  logic signed [24:0] forget12;
  logic signed [24:0] forget22;
  logic               forget_fits;
  logic               forget;

  assign forget11 = 25'(s1_p11) + 25'(s1_p11 >>> s1_shift);
  assign forget12 = 25'(s1_p12) + 25'(s1_p12 >>> s1_shift);
  assign forget22 = 25'(s1_p22) + 25'(s1_p22 >>> s1_shift);
  assign forget_fits = (forget11[24] == forget11[23]) && (forget12[24] == forget12[23]) && (forget22[24] == forget22[23]);
  assign forget = s1_update && (s1_shift != 4'd0) && forget_fits;

  // The gain and the error are resolved in this stage, beside the longer quadratic form, which
  // leaves it as sum and carry words.
  logic [7:0][36:0]  gain11_rows;
  logic [7:0][36:0]  gain12_rows;
  logic [7:0][36:0]  gain21_rows;
  logic [7:0][36:0]  gain22_rows;
  logic [6:0][29:0]  predict1_rows;
  logic [6:0][29:0]  predict2_rows;
  logic [13:0][49:0] form11_rows;
  logic [13:0][49:0] form12_rows;
  logic [13:0][49:0] form22_rows;
  logic [36:0]       gain1_sum;
  logic [36:0]       gain1_carry;
  logic [36:0]       gain2_sum;
  logic [36:0]       gain2_carry;
  logic [29:0]       error_sum;
  logic [29:0]       error_carry;
  logic [49:0]       form_sum;
  logic [49:0]       form_carry;

  // gain
  booth_rows #(.MULTIPLICAND_WIDTH(24), .DIGITS(6), .WIDTH(37), .TRUNCATE(11)) u_gain11_rows (
    .multiplicand (s1_p11),
    .negative     (s1_x1_negative),
    .single       (s1_x1_single),
    .double       (s1_x1_double),
    .rows         (gain11_rows)
  );

  booth_rows #(.MULTIPLICAND_WIDTH(24), .DIGITS(6), .WIDTH(37), .TRUNCATE(11)) u_gain12_rows (
    .multiplicand (s1_p12),
    .negative     (s1_x2_negative),
    .single       (s1_x2_single),
    .double       (s1_x2_double),
    .rows         (gain12_rows)
  );

  booth_rows #(.MULTIPLICAND_WIDTH(24), .DIGITS(6), .WIDTH(37), .TRUNCATE(11)) u_gain21_rows (
    .multiplicand (s1_p12),
    .negative     (s1_x1_negative),
    .single       (s1_x1_single),
    .double       (s1_x1_double),
    .rows         (gain21_rows)
  );

  booth_rows #(.MULTIPLICAND_WIDTH(24), .DIGITS(6), .WIDTH(37), .TRUNCATE(11)) u_gain22_rows (
    .multiplicand (s1_p22),
    .negative     (s1_x2_negative),
    .single       (s1_x2_single),
    .double       (s1_x2_double),
    .rows         (gain22_rows)
  );

  carry_save_tree #(.ROWS(17), .WIDTH(37)) u_gain1_tree (
    .rows  ({37'd32768, gain12_rows, gain11_rows}),
    .sum   (gain1_sum),
    .carry (gain1_carry)
  );

  carry_save_tree #(.ROWS(17), .WIDTH(37)) u_gain2_tree (
    .rows  ({37'd32768, gain22_rows, gain21_rows}),
    .sum   (gain2_sum),
    .carry (gain2_carry)
  );

  // error, with the prediction subtracted by negated digits
  booth_rows #(.MULTIPLICAND_WIDTH(16), .DIGITS(6), .WIDTH(30)) u_predict1_rows (
    .multiplicand (s1_a1),
    .negative     (~s1_x1_negative),
    .single       (s1_x1_single),
    .double       (s1_x1_double),
    .rows         (predict1_rows)
  );

  booth_rows #(.MULTIPLICAND_WIDTH(16), .DIGITS(6), .WIDTH(30)) u_predict2_rows (
    .multiplicand (s1_a2),
    .negative     (~s1_x2_negative),
    .single       (s1_x2_single),
    .double       (s1_x2_double),
    .rows         (predict2_rows)
  );

  carry_save_tree #(.ROWS(15), .WIDTH(30)) u_error_tree (
    .rows  ({{{5{s1_x0[11]}}, s1_x0, 13'd1024}, predict2_rows, predict1_rows}),
    .sum   (error_sum),
    .carry (error_carry)
  );

  // quadratic form
  booth_rows #(.MULTIPLICAND_WIDTH(24), .DIGITS(12), .WIDTH(50), .TRUNCATE(22)) u_form11_rows (
    .multiplicand (s1_p11),
    .negative     (s1_x11_negative),
    .single       (s1_x11_single),
    .double       (s1_x11_double),
    .rows         (form11_rows)
  );

  booth_rows #(.MULTIPLICAND_WIDTH(25), .DIGITS(12), .WIDTH(50), .TRUNCATE(22)) u_form12_rows (
    .multiplicand ({s1_p12, 1'b0}),
    .negative     (s1_x12_negative),
    .single       (s1_x12_single),
    .double       (s1_x12_double),
    .rows         (form12_rows)
  );

  booth_rows #(.MULTIPLICAND_WIDTH(24), .DIGITS(12), .WIDTH(50), .TRUNCATE(22)) u_form22_rows (
    .multiplicand (s1_p22),
    .negative     (s1_x22_negative),
    .single       (s1_x22_single),
    .double       (s1_x22_double),
    .rows         (form22_rows)
  );

  carry_save_tree #(.ROWS(42), .WIDTH(50)) u_form_tree (
    .rows  ({form22_rows, form12_rows, form11_rows}),
    .sum   (form_sum),
    .carry (form_carry)
  );

  logic signed [36:0] gain1_word;
  logic signed [36:0] gain2_word;
  logic signed [29:0] error_word;
  logic signed [20:0] gain1_round;
  logic signed [20:0] gain2_round;
  logic signed [18:0] error_round;

  assign gain1_word = gain1_sum + gain1_carry;
  assign gain2_word = gain2_sum + gain2_carry;
  assign error_word = error_sum + error_carry;
  assign gain1_round = 21'(gain1_word >>> 16);
  assign gain2_round = 21'(gain2_word >>> 16);
  assign error_round = 19'(error_word >>> 11);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s2_write <= 1'b0;
      s2_close <= 1'b0;
    end else begin
      s2_write <= s1_write;
      s2_close <= s1_close;
    end
  end

  always_ff @(posedge clk) begin
    s2_close_valid <= s1_close_valid;
    s2_learn <= s1_learn;
    s2_update <= s1_update;
    s2_forget <= forget;
    s2_address <= s1_address;
    s2_nozzle <= s1_nozzle;
    s2_shift <= s1_shift;
    s2_gain1 <= gain1_round;
    s2_gain2 <= gain2_round;
    s2_error <= error_round;
    s2_form_sum <= form_sum[49:22];
    s2_form_carry <= form_carry[49:22];
    s2_a1 <= s1_a1;
    s2_a2 <= s1_a2;
    s2_p11 <= forget ? 24'(forget11) : s1_p11;
    s2_p12 <= forget ? 24'(forget12) : s1_p12;
    s2_p22 <= forget ? 24'(forget22) : s1_p22;
  end

  // S2: GAIN, ERROR AND DENOMINATOR
  logic signed [19:0] gain1;
  logic signed [19:0] gain2;
  logic signed [15:0] error;
  logic signed [19:0] gain1_kept;
  logic signed [19:0] gain2_kept;
  logic [9:0]         g1_negative;
  logic [9:0]         g1_single;
  logic [9:0]         g1_double;
  logic [9:0]         g2_negative;
  logic [9:0]         g2_single;
  logic [9:0]         g2_double;
  logic signed [24:0] lambda;
  logic signed [49:0] form_word;
  logic signed [33:0] denominator;

  always_comb begin
    if (s2_gain1 > 21'sd524287) gain1 = 20'sd524287;
    else if (s2_gain1 < -21'sd524288) gain1 = -20'sd524288;
    else gain1 = 20'(s2_gain1);
    if (s2_gain2 > 21'sd524287) gain2 = 20'sd524287;
    else if (s2_gain2 < -21'sd524288) gain2 = -20'sd524288;
    else gain2 = 20'(s2_gain2);
    if (s2_error > 19'sd32767) error = 16'sd32767;
    else if (s2_error < -19'sd32768) error = -16'sd32768;
    else error = 16'(s2_error);
  end

  assign lambda = (s2_shift == 4'd0) ? 25'sd8388608 : 25'sd8388608 - (25'sd8388608 >>> s2_shift);
  assign form_word = {s2_form_sum + s2_form_carry, 22'd0} + (50'(lambda) <<< 16);
  assign denominator = 34'(form_word >>> 16);

  // A sample that does not update the fit gets no gain, so the correction below vanishes.
  assign gain1_kept = s2_update ? gain1 : 20'sd0;
  assign gain2_kept = s2_update ? gain2 : 20'sd0;

  booth_digits #(.WIDTH(20)) u_g1_digits (
    .multiplier (gain1_kept),
    .negative   (g1_negative),
    .single     (g1_single),
    .double     (g1_double)
  );

  booth_digits #(.WIDTH(20)) u_g2_digits (
    .multiplier (gain2_kept),
    .negative   (g2_negative),
    .single     (g2_single),
    .double     (g2_double)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s3_write <= 1'b0;
      s3_close <= 1'b0;
    end else begin
      s3_write <= s2_write;
      s3_close <= s2_close;
    end
  end

  always_ff @(posedge clk) begin
    s3_close_valid <= s2_close_valid;
    s3_learn <= s2_learn;
    s3_update <= s2_update;
    s3_forget <= s2_forget;
    s3_address <= s2_address;
    s3_nozzle <= s2_nozzle;
    s3_shift <= s2_shift;
    s3_g1 <= gain1_kept;
    s3_g2 <= gain2_kept;
    s3_e <= error;
    s3_g1_negative <= g1_negative;
    s3_g1_single <= g1_single;
    s3_g1_double <= g1_double;
    s3_g2_negative <= g2_negative;
    s3_g2_single <= g2_single;
    s3_g2_double <= g2_double;
    s3_d <= (denominator < 34'sd2097152) ? 32'd2097152 : 32'(denominator);
    s3_a1 <= s2_a1;
    s3_a2 <= s2_a2;
    s3_p11 <= s2_p11;
    s3_p12 <= s2_p12;
    s3_p22 <= s2_p22;
  end

  // S3: OUTER PRODUCTS AND NORMALIZATION
  logic [3:0]  align;
  logic [16:0] mantissa;
  logic [15:0] seed;
  logic [10:0] slope;
  logic [39:0] outer_sum [5];
  logic [39:0] outer_carry [5];
  logic [39:0] rounding_gain;
  logic [39:0] rounding_error;

  // g1 g1, g2 g1, g2 g2, e g1, e g2
  for (genvar n = 0; n < 5; n++) begin : g_outer
    localparam int MULTIPLICAND_WIDTH = (n < 3) ? 20 : 16;

    logic [MULTIPLICAND_WIDTH-1:0] multiplicand;
    logic [9:0]                    negative;
    logic [9:0]                    single;
    logic [9:0]                    double;
    logic [11:0][39:0]             rows;

    assign multiplicand = (n == 0) ? MULTIPLICAND_WIDTH'(s3_g1) : (n < 3) ? MULTIPLICAND_WIDTH'(s3_g2) : MULTIPLICAND_WIDTH'(s3_e);
    assign negative = (n == 0 || n == 1 || n == 3) ? s3_g1_negative : s3_g2_negative;
    assign single = (n == 0 || n == 1 || n == 3) ? s3_g1_single : s3_g2_single;
    assign double = (n == 0 || n == 1 || n == 3) ? s3_g1_double : s3_g2_double;

    booth_rows #(.MULTIPLICAND_WIDTH(MULTIPLICAND_WIDTH), .DIGITS(10), .WIDTH(40)) u_rows (
      .multiplicand (multiplicand),
      .negative     (negative),
      .single       (single),
      .double       (double),
      .rows         (rows[10:0])
    );

    assign rows[11] = (n < 3) ? rounding_gain : rounding_error;

    carry_save_tree #(.ROWS(12), .WIDTH(40)) u_tree (
      .rows  (rows),
      .sum   (outer_sum[n]),
      .carry (outer_carry[n])
    );
  end

  always_comb begin
    align = 4'd5;
    for (int b = 22; b < 32; b++) begin
      if (s3_d[b]) align = 4'(b - 16);
    end
  end

  assign mantissa = 17'(s3_d >> align);

  // The rounding constants of the alignment join the sums of the outer products.
  assign rounding_gain = 40'd1 << (align - 4'd1);
  assign rounding_error = 40'd1 << align;

  reciprocal_table u_table (
    .index (mantissa[15:11]),
    .seed  (seed),
    .slope (slope)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s4_write <= 1'b0;
      s4_close <= 1'b0;
    end else begin
      s4_write <= s3_write;
      s4_close <= s3_close;
    end
  end

  always_ff @(posedge clk) begin
    s4_close_valid <= s3_close_valid;
    s4_learn <= s3_learn;
    s4_update <= s3_update;
    s4_forget <= s3_forget;
    s4_address <= s3_address;
    s4_nozzle <= s3_nozzle;
    s4_shift <= s3_shift;
    for (int n = 0; n < 5; n++) begin
      s4_outer[n] <= 35'((outer_sum[n] + outer_carry[n]) >> 5);
    end
    s4_align <= align - 4'd5;
    s4_align_error <= align - 4'd4;
    s4_align_forget <= 5'(align) - 5'd5 + 5'(s3_shift);
    s4_seed <= seed;
    s4_slope <= slope;
    s4_low <= mantissa[10:0];
    s4_a1 <= s3_a1;
    s4_a2 <= s3_a2;
    s4_p11 <= s3_p11;
    s4_p12 <= s3_p12;
    s4_p22 <= s3_p22;
  end

  // S4: RECIPROCAL, ALIGNMENT AND FORGETTING
  logic [21:0]        interpolation;
  logic [15:0]        reciprocal;
  logic signed [25:0] corrected [5];
  logic signed [24:0] top;
  logic signed [24:0] bottom;

  assign interpolation = s4_slope * s4_low;
  assign reciprocal = s4_seed - 16'(interpolation >> 11);

  assign top = 25'sd16777215 >>> s4_shift;
  assign bottom = -25'sd16777216 >>> s4_shift;

  // Unless it saturates, the forgotten part of a term is the same sum shifted further, so it
  // does not wait for the term.
  // The outer products saturate at 25 bits and the error products at 24.
  for (genvar n = 0; n < 5; n++) begin : g_align
    localparam logic signed [39:0] LIMIT = (n < 3) ? 40'sd16777215 : 40'sd8388607;

    logic signed [39:0] aligned;
    logic signed [24:0] term;
    logic signed [24:0] tail;
    logic               high;
    logic               low;

    assign aligned = s4_outer[n] >>> ((n < 3) ? s4_align : s4_align_error);
    assign high = aligned > LIMIT;
    assign low = aligned < -LIMIT - 40'sd1;
    assign term = high ? 25'(LIMIT) : low ? 25'(-LIMIT - 40'sd1) : 25'(aligned);

    if (n < 3) begin : g_forget
      assign tail = !s4_forget ? 25'sd0 : high ? top : low ? bottom : 25'(s4_outer[n] >>> s4_align_forget);
    end else begin : g_keep
      assign tail = 25'sd0;
    end

    assign corrected[n] = 26'(term) + 26'(tail);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s5_write <= 1'b0;
      s5_close <= 1'b0;
    end else begin
      s5_write <= s4_write;
      s5_close <= s4_close;
    end
  end

  always_ff @(posedge clk) begin
    s5_close_valid <= s4_close_valid;
    s5_learn <= s4_learn;
    s5_update <= s4_update;
    s5_address <= s4_address;
    s5_nozzle <= s4_nozzle;
    for (int n = 0; n < 5; n++) begin
      s5_r[n] <= reciprocal;
    end
    s5_h11 <= corrected[0];
    s5_h12 <= corrected[1];
    s5_h22 <= corrected[2];
    s5_j1 <= 24'(corrected[3]);
    s5_j2 <= 24'(corrected[4]);
    s5_a1 <= s4_a1;
    s5_a2 <= s4_a2;
    s5_p11 <= s4_p11;
    s5_p12 <= s4_p12;
    s5_p22 <= s4_p22;
  end

  // S5: COVARIANCE AND COEFFICIENT UPDATE
  logic signed [42:0] p11_sum;
  logic signed [42:0] p12_sum;
  logic signed [42:0] p22_sum;
  logic signed [40:0] a1_sum;
  logic signed [40:0] a2_sum;
  logic signed [26:0] update11;
  logic signed [26:0] update12;
  logic signed [26:0] update22;
  logic signed [26:0] diagonal_low;
  logic signed [21:0] update1;
  logic signed [21:0] update2;
  logic signed [23:0] p11_next;
  logic signed [23:0] p12_next;
  logic signed [23:0] p22_next;
  logic signed [15:0] a1_next;
  logic signed [15:0] a2_next;
  logic [42:0]        update_sum [5];

  // The old value enters the product sum above the rounding point, so one carry network
  // serves both. Each product has its own copy of r, since one register fanned out to all five
  // recoders cost most of a nanosecond. For P, 2^15 - 1 in place of 2^15 keeps the rounding of the subtrahend half up.
  for (genvar n = 0; n < 5; n++) begin : g_update
    localparam int MULTIPLICAND_WIDTH = (n < 3) ? 26 : 24;
    localparam int TRUNCATE = (n < 3) ? 14 : 16;
    localparam int WIDTH = (n < 3) ? 43 : 41;
    localparam int ROWS = 9 + 3;

    logic [MULTIPLICAND_WIDTH-1:0] multiplicand;
    logic [WIDTH-1:0]              start;
    logic [8:0]                    negative;
    logic [8:0]                    single;
    logic [8:0]                    double;
    logic [ROWS-1:0][WIDTH-1:0]    rows;
    logic [WIDTH-1:0]              sum;
    logic [WIDTH-1:0]              carry;

    assign multiplicand = (n == 0) ? MULTIPLICAND_WIDTH'(s5_h11) : (n == 1) ? MULTIPLICAND_WIDTH'(s5_h12)
                        : (n == 2) ? MULTIPLICAND_WIDTH'(s5_h22) : (n == 3) ? MULTIPLICAND_WIDTH'(s5_j1) : MULTIPLICAND_WIDTH'(s5_j2);
    assign start = (n == 0) ? (WIDTH'(s5_p11) << 16) + WIDTH'(32767) : (n == 1) ? (WIDTH'(s5_p12) << 16) + WIDTH'(32767)
                 : (n == 2) ? (WIDTH'(s5_p22) << 16) + WIDTH'(32767) : (n == 3) ? (WIDTH'(s5_a1) << 20) + WIDTH'(524288)
                 : (WIDTH'(s5_a2) << 20) + WIDTH'(524288);

    booth_digits #(.WIDTH(18)) u_r_digits (
      .multiplier ({2'b00, s5_r[n]}),
      .negative   (negative),
      .single     (single),
      .double     (double)
    );

    // The covariance terms take the product off, by negated digits.
    booth_rows #(.MULTIPLICAND_WIDTH(MULTIPLICAND_WIDTH), .DIGITS(9), .WIDTH(WIDTH), .TRUNCATE(TRUNCATE)) u_rows (
      .multiplicand (multiplicand),
      .negative     ((n < 3) ? ~negative : negative),
      .single       (single),
      .double       (double),
      .rows         (rows[ROWS-2:0])
    );

    assign rows[ROWS-1] = start;

    carry_save_tree #(.ROWS(ROWS), .WIDTH(WIDTH)) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    assign update_sum[n] = 43'(sum + carry);
  end

  assign p11_sum = update_sum[0];
  assign p12_sum = update_sum[1];
  assign p22_sum = update_sum[2];
  assign a1_sum = 41'(update_sum[3]);
  assign a2_sum = 41'(update_sum[4]);
  assign update11 = 27'(p11_sum >>> 16);
  assign update12 = 27'(p12_sum >>> 16);
  assign update22 = 27'(p22_sum >>> 16);
  assign update1 = 22'(a1_sum >>> 20);
  assign update2 = 22'(a2_sum >>> 20);

  // An update also keeps the diagonal terms from going negative. p12 is bounded in S6.
  assign diagonal_low = s5_update ? 27'sd0 : -27'sd8388608;

  always_comb begin
    if (update11 > 27'sd8388607) p11_next = 24'sd8388607;
    else if (update11 < diagonal_low) p11_next = 24'(diagonal_low);
    else p11_next = 24'(update11);
    if (update12 > 27'sd8388607) p12_next = 24'sd8388607;
    else if (update12 < -27'sd8388608) p12_next = -24'sd8388608;
    else p12_next = 24'(update12);
    if (update22 > 27'sd8388607) p22_next = 24'sd8388607;
    else if (update22 < diagonal_low) p22_next = 24'(diagonal_low);
    else p22_next = 24'(update22);
    if (update1 > 22'sd32767) a1_next = 16'sd32767;
    else if (update1 < -22'sd32768) a1_next = -16'sd32768;
    else a1_next = 16'(update1);
    if (update2 > 22'sd32767) a2_next = 16'sd32767;
    else if (update2 < -22'sd32768) a2_next = -16'sd32768;
    else a2_next = 16'(update2);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s6_write <= 1'b0;
      s6_close <= 1'b0;
    end else begin
      s6_write <= s5_write;
      s6_close <= s5_close;
    end
  end

  // The regressors of the served entry are at position 2 of the ring in this cycle.
  always_ff @(posedge clk) begin
    s6_close_valid <= s5_close_valid;
    s6_learn <= s5_learn;
    s6_update <= s5_update;
    s6_address <= s5_address;
    s6_nozzle <= s5_nozzle;
    s6_a1 <= a1_next;
    s6_a2 <= a2_next;
    s6_p11 <= p11_next;
    s6_p12 <= p12_next;
    s6_p22 <= p22_next;
    s6_x1 <= ring_x1[2];
    s6_x2 <= ring_x2[2];
  end

  // COMPLETION
  assign comp_push = s6_close;
  assign comp_nozzle = s6_nozzle;
  assign comp_learn = s6_learn;
  assign comp_valid = s6_close_valid;
  assign comp_a1 = s6_write ? s6_a1 : 16'd0;
  assign comp_a2 = s6_write ? s6_a2 : 16'd0;
  assign comp_x1 = s6_write ? s6_x1 : 12'd0;
  assign comp_x2 = s6_write ? s6_x2 : 12'd0;

endmodule
