// Frequency, damping and amplitude of finished windows, one entry every 16 cycles.
module extractor #(
  parameter int  DEPTH_BITS = 9,
  localparam int LANE_COUNT = 1 << (10 - DEPTH_BITS)
) (
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    test_mode,

  // COMPLETIONS
  input  logic [LANE_COUNT-1:0]    comp_push,
  input  logic [LANE_COUNT*10-1:0] comp_nozzle,
  input  logic [LANE_COUNT-1:0]    comp_learn,
  input  logic [LANE_COUNT-1:0]    comp_valid,
  input  logic [LANE_COUNT*16-1:0] comp_a1,
  input  logic [LANE_COUNT*16-1:0] comp_a2,
  input  logic [LANE_COUNT*12-1:0] comp_x1,
  input  logic [LANE_COUNT*12-1:0] comp_x2,

  // MEASURES
  output logic                    ext_valid,
  output logic [9:0]              ext_nozzle,
  output logic                    ext_learn,
  output logic                    ext_valid_window,
  output logic [15:0]             ext_frequency,
  output logic [15:0]             ext_damping,
  output logic [15:0]             ext_amplitude,
  output logic                    classifier_due   // no record command step may be issued at the next edge
);

  localparam int ENTRY_BITS = 68;
  localparam int HISTORY = 38;

  typedef struct packed {
    logic [9:0]         nozzle;
    logic               learn;
    logic               valid;
    logic signed [15:0] a1;
    logic signed [15:0] a2;
    logic signed [11:0] x1;
    logic signed [11:0] x2;
  } entry_t;

  // COMPLETION QUEUES
  logic [LANE_COUNT-1:0] lane_ready;
  logic [LANE_COUNT-1:0] lane_pop;
  entry_t                lane_head [LANE_COUNT];

  for (genvar L = 0; L < LANE_COUNT; L++) begin : g_queue
    entry_t lane_entry;
    logic [ENTRY_BITS-1:0] head_bits;

    assign lane_entry.nozzle = comp_nozzle[10*L +: 10];
    assign lane_entry.learn = comp_learn[L];
    assign lane_entry.valid = comp_valid[L];
    assign lane_entry.a1 = comp_a1[16*L +: 16];
    assign lane_entry.a2 = comp_a2[16*L +: 16];
    assign lane_entry.x1 = comp_x1[12*L +: 12];
    assign lane_entry.x2 = comp_x2[12*L +: 12];

    completion_queue #(
      .WIDTH(ENTRY_BITS)
    ) u_queue (
      .clk       (clk),
      .core_reset(core_reset),
      .push      (comp_push[L]),
      .push_data (lane_entry),
      .pop       (lane_pop[L]),
      .not_empty (lane_ready[L]),
      .head      (head_bits)
    );

    assign lane_head[L] = entry_t'(head_bits);
  end

  // POP ARBITRATION
  // pop_history[k] holds the pop of k edges ago and times every later stage.
  logic [HISTORY-1:0] pop_history;
  logic               pop;
  logic               pop_lane;
  logic               last_lane;

  assign pop = (|lane_ready) && !(|pop_history[14:0]);

  if (LANE_COUNT == 2) begin : g_two_lanes
    assign pop_lane = (lane_ready[0] && lane_ready[1]) ? !last_lane : lane_ready[1];
    assign lane_pop[0] = pop && !pop_lane;
    assign lane_pop[1] = pop && pop_lane;
  end else begin : g_one_lane
    assign pop_lane = 1'b0;
    assign lane_pop[0] = pop;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pop_history <= '0;
      last_lane <= 1'b1;
      classifier_due <= 1'b0;
    end else begin
      pop_history <= {pop_history[HISTORY-2:0], pop};
      if (pop) begin
        last_lane <= pop_lane;
      end
      classifier_due <= |pop_history[37:25];
    end
  end

  // ENTRY AT P
  entry_t entry;

  always_ff @(posedge clk) begin
    if (pop) begin
      entry <= lane_head[pop_lane];
    end
  end

  // DISCRIMINANT AND AMPLITUDE PRODUCTS AT P+1
  logic signed [15:0] a1;
  logic signed [15:0] a2;
  logic signed [11:0] x1;
  logic signed [11:0] x2;
  logic signed [31:0] a1_square;
  logic signed [31:0] discriminant;
  logic signed [28:0] regression_next;
  logic               oscillatory;
  logic signed [28:0] regression;          // a1 x1 + a2 x2
  logic signed [23:0] x1_square;

  assign a1 = entry.a1;
  assign a2 = entry.a2;
  assign x1 = entry.x1;
  assign x2 = entry.x2;

  always_comb begin
    a1_square = 32'(a1) * 32'(a1);
    discriminant = -(32'(a2) * 32'sd8192) - (a1_square >>> 2);
    regression_next = 29'(a1) * 29'(x1) + 29'(a2) * 29'(x2);
  end

  always_ff @(posedge clk) begin
    if (pop_history[0]) begin
      oscillatory <= (discriminant > 32'sd0);
      regression <= regression_next;
      x1_square <= 24'(x1) * 24'(x1);
    end
  end

  // ENVELOPE FORM AT P+2
  logic signed [40:0] envelope_next;
  logic signed [40:0] envelope;            // Q.35

  always_comb begin
    envelope_next = 41'(x1_square) * 41'sd8192 - 41'(regression) * 41'(x2);
  end

  always_ff @(posedge clk) begin
    if (pop_history[1]) begin
      envelope <= envelope_next;
    end
  end

  // ITERATIVE UNITS
  logic [14:0]        pole_root;
  logic signed [17:0] cordic_x;
  logic signed [17:0] cordic_angle;
  logic [31:0]        amplitude_radicand;
  logic [15:0]        amplitude_root;

  square_root #(
    .ROOT_BITS(15)
  ) u_pole_root (
    .clk       (clk),
    .core_reset(core_reset),
    .test_mode (test_mode),
    .start     (pop_history[0]),
    .radicand  (discriminant[29:0]),
    .root      (pole_root)
  );

  cordic_vectoring u_cordic (
    .clk       (clk),
    .core_reset(core_reset),
    .test_mode (test_mode),
    .start     (pop_history[15]),
    .x_start   (a1),
    .y_start   (pole_root),
    .x         (cordic_x),
    .angle     (cordic_angle)
  );

  always_comb begin
    if (envelope <= 41'sd0) begin
      amplitude_radicand = '0;
    end else if (envelope[39:35] != '0) begin
      amplitude_radicand = '1;
    end else begin
      amplitude_radicand = envelope[34:3];
    end
  end

  square_root #(
    .ROOT_BITS(16)
  ) u_amplitude_root (
    .clk       (clk),
    .core_reset(core_reset),
    .test_mode (test_mode),
    .start     (pop_history[16]),
    .radicand  (amplitude_radicand),
    .root      (amplitude_root)
  );

  // TAG AT P+16
  logic [9:0] tag_nozzle;
  logic       tag_learn;
  logic       tag_valid_window;

  always_ff @(posedge clk) begin
    if (pop_history[15]) begin
      tag_nozzle <= entry.nozzle;
      tag_learn <= entry.learn;
      tag_valid_window <= entry.valid && oscillatory;
    end
  end

  // RADIUS AND FREQUENCY AT P+32
  logic signed [17:0] radius;              // Q.14

  always_ff @(posedge clk) begin
    if (pop_history[31]) begin
      radius <= 18'((35'(cordic_x) * 35'sd39797) >>> 16);
      ext_nozzle <= tag_nozzle;
      ext_learn <= tag_learn;
      ext_valid_window <= tag_valid_window;
      if (!tag_valid_window || cordic_angle < 0) begin
        ext_frequency <= '0;
      end else if (cordic_angle > 18'sd65535) begin
        ext_frequency <= 16'hFFFF;
      end else begin
        ext_frequency <= cordic_angle[15:0];
      end
    end
  end

  // DAMPING AND AMPLITUDE AT P+33
  logic signed [19:0] damping_next;

  assign damping_next = 20'sd65536 - 20'(radius) * 20'sd4;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ext_valid <= 1'b0;
    end else begin
      ext_valid <= pop_history[32];
    end
  end

  always_ff @(posedge clk) begin
    if (pop_history[32]) begin
      if (!ext_valid_window || damping_next < 0) begin
        ext_damping <= '0;
      end else if (damping_next > 20'sd65535) begin
        ext_damping <= 16'hFFFF;
      end else begin
        ext_damping <= damping_next[15:0];
      end
      ext_amplitude <= ext_valid_window ? amplitude_root : '0;
    end
  end

endmodule
