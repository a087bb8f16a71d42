// Sixteen-step CORDIC in vectoring mode, one step per cycle.
module cordic_vectoring (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               test_mode,
  input  logic               start,
  input  logic signed [15:0] x_start,       // a1, read as Q.14 it is a1/2
  input  logic [14:0]        y_start,       // isqrt of the discriminant, Q.13
  output logic signed [17:0] x,
  output logic signed [17:0] angle
);

  logic [3:0]         step;
  logic               running;
  logic               unit_enable;
  logic               unit_clock;
  logic signed [17:0] y;

  logic signed [17:0] x_in;
  logic signed [17:0] y_in;
  logic signed [17:0] angle_in;
  logic [3:0]         shift;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic signed [17:0] arctangent;

  function automatic logic [14:0] arctangent_table(input logic [3:0] index);
    case (index)
      4'd0:    arctangent_table = 15'd16384;
      4'd1:    arctangent_table = 15'd9672;
      4'd2:    arctangent_table = 15'd5110;
      4'd3:    arctangent_table = 15'd2594;
      4'd4:    arctangent_table = 15'd1302;
      4'd5:    arctangent_table = 15'd652;
      4'd6:    arctangent_table = 15'd326;
      4'd7:    arctangent_table = 15'd163;
      4'd8:    arctangent_table = 15'd81;
      4'd9:    arctangent_table = 15'd41;
      4'd10:   arctangent_table = 15'd20;
      4'd11:   arctangent_table = 15'd10;
      4'd12:   arctangent_table = 15'd5;
      4'd13:   arctangent_table = 15'd3;
      default: arctangent_table = 15'd1;
    endcase
  endfunction

  // STEP CONTROL
  always_ff @(posedge clk) begin
    if (core_reset) begin
      step <= '0;
      running <= 1'b0;
    end else if (start) begin
      step <= 4'd1;
      running <= 1'b1;
    end else if (running) begin
      step <= step + 4'd1;
      running <= (step != 4'd15);
    end
  end

  assign unit_enable = start || running;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (unit_enable),
    .test_enable(test_mode),
    .gated_clk  (unit_clock)
  );

  // PRE-ROTATION
  // A vector in the left half-plane is turned by -90 degrees first, which puts it in the right
  // half-plane and starts the angle at 32768.
  always_comb begin
    if (start) begin
      if (x_start < 0) begin
        x_in = 18'(2 * y_start);
        y_in = -18'(x_start);
        angle_in = 18'sd32768;
      end else begin
        x_in = 18'(x_start);
        y_in = 18'(2 * y_start);
        angle_in = '0;
      end
      shift = 4'd0;
    end else begin
      x_in = x;
      y_in = y;
      angle_in = angle;
      shift = step;
    end
  end

  // ROTATION STEP
  always_comb begin
    x_shifted = x_in >>> shift;
    y_shifted = y_in >>> shift;
    arctangent = 18'(arctangent_table(shift));
  end

  always_ff @(posedge unit_clock) begin
    if (y_in >= 0) begin
      x <= x_in + y_shifted;
      y <= y_in - x_shifted;
      angle <= angle_in + arctangent;
    end else begin
      x <= x_in - y_shifted;
      y <= y_in + x_shifted;
      angle <= angle_in - arctangent;
    end
  end

endmodule
