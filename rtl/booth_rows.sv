// Partial products of a signed multiplicand under recoded Booth digits, modulo 2^WIDTH.
module booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 24,
  parameter int DIGITS = 6,
  parameter int WIDTH = 36
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [DIGITS-1:0]             negative,
  input  logic [DIGITS-1:0]             single,
  input  logic [DIGITS-1:0]             double,
  output logic [DIGITS:0][WIDTH-1:0]    rows
);

  logic signed [WIDTH-1:0] once;
  logic signed [WIDTH-1:0] twice;

  assign once = WIDTH'($signed(multiplicand));
  assign twice = once <<< 1;

  // A negative digit inverts its row, and its carry-in goes into the last row.
  always_comb begin
    rows[DIGITS] = '0;
    for (int j = 0; j < DIGITS; j++) begin
      logic [WIDTH-1:0] chosen;
      chosen = ({WIDTH{single[j]}} & once) | ({WIDTH{double[j]}} & twice);
      rows[j] = (chosen ^ {WIDTH{negative[j]}}) << (2 * j);
      rows[DIGITS][2*j] = negative[j];
    end
  end

endmodule
