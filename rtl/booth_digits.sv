// Radix-4 Booth recoding of a signed multiplier.
module booth_digits #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0]         multiplier,
  output logic [WIDTH/2-1:0]       negative,
  output logic [WIDTH/2-1:0]       single,
  output logic [WIDTH/2-1:0]       double
);

  logic [WIDTH:0] bits;

  assign bits = {multiplier, 1'b0};

  always_comb begin
    for (int j = 0; j < WIDTH / 2; j++) begin
      negative[j] = bits[2*j+2];
      single[j] = bits[2*j+1] ^ bits[2*j];
      double[j] = (bits[2*j+2] && !bits[2*j+1] && !bits[2*j]) || (!bits[2*j+2] && bits[2*j+1] && bits[2*j]);
    end
  end

endmodule
