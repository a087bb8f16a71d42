// Bit-serial integer square root, one root bit per cycle.
module square_root #(
  parameter int ROOT_BITS = 16
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   test_mode,
  input  logic                   start,
  input  logic [2*ROOT_BITS-1:0] radicand,
  output logic [ROOT_BITS-1:0]   root
);

  localparam int COUNT_BITS = $clog2(ROOT_BITS);
  localparam int REMAINDER_BITS = ROOT_BITS + 1;
  localparam int TRIAL_BITS = ROOT_BITS + 4;

  logic [COUNT_BITS-1:0]     steps_left;
  logic                      unit_enable;
  logic                      unit_clock;
  logic [2*ROOT_BITS-3:0]    operand;        // radicand bits not yet used
  logic [REMAINDER_BITS-1:0] remainder;

  logic [REMAINDER_BITS-1:0] remainder_in;
  logic [ROOT_BITS-1:0]      root_in;
  logic [1:0]                pair;
  logic [TRIAL_BITS-1:0]     shifted;
  logic [TRIAL_BITS-1:0]     trial;

  // STEP CONTROL
  always_ff @(posedge clk) begin
    if (core_reset) begin
      steps_left <= '0;
    end else if (start) begin
      steps_left <= COUNT_BITS'(ROOT_BITS - 1);
    end else if (steps_left != '0) begin
      steps_left <= steps_left - 1'b1;
    end
  end

  assign unit_enable = start || (steps_left != '0);

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (unit_enable),
    .test_enable(test_mode),
    .gated_clk  (unit_clock)
  );

  // ONE ROOT BIT
  // The first step runs at the start edge on the top pair of the radicand.
  always_comb begin
    remainder_in = start ? '0 : remainder;
    root_in = start ? '0 : root;
    pair = start ? radicand[2*ROOT_BITS-1 -: 2] : operand[2*ROOT_BITS-3 -: 2];
    shifted = TRIAL_BITS'({remainder_in, pair});
    trial = shifted - TRIAL_BITS'({root_in, 2'b01});
  end

  always_ff @(posedge unit_clock) begin
    if (start) begin
      operand <= radicand[2*ROOT_BITS-3:0];
    end else begin
      operand <= {operand[2*ROOT_BITS-5:0], 2'b00};
    end
    if (trial[TRIAL_BITS-1]) begin
      remainder <= shifted[REMAINDER_BITS-1:0];
      root <= {root_in[ROOT_BITS-2:0], 1'b0};
    end else begin
      remainder <= trial[REMAINDER_BITS-1:0];
      root <= {root_in[ROOT_BITS-2:0], 1'b1};
    end
  end

endmodule
