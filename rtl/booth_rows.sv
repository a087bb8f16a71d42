// Partial products of a signed multiplicand under recoded Booth digits, modulo 2^WIDTH.
module booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 24,
  parameter int DIGITS = 6,
  parameter int WIDTH = 36,
  parameter int TRUNCATE = 0,
  localparam int MOVED = (TRUNCATE + 1) / 2 < DIGITS ? (TRUNCATE + 1) / 2 : DIGITS,
  localparam int COUNTED = MOVED > 0 ? 1 : 0
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]      multiplicand,
  input  logic [DIGITS-1:0]                  negative,
  input  logic [DIGITS-1:0]                  single,
  input  logic [DIGITS-1:0]                  double,
  output logic [DIGITS+COUNTED:0][WIDTH-1:0] rows
);

  // A row holds MULTIPLICAND_WIDTH + 1 bits and ends in its sign extension: the complemented sign
  // and a one (the sign three times and its complement in the first row). What is left of the
  // extensions is a constant in the last row.
  localparam int TOP = MULTIPLICAND_WIDTH;
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = (TOP + 2 * DIGITS < WIDTH) ? -(WIDTH'(1) << (TOP + 2 * DIGITS)) : '0;
  localparam logic [WIDTH-1:0] KEPT = {WIDTH{1'b1}} << TRUNCATE;

  logic [TOP:0] once;
  logic [TOP:0] twice;

  assign once = (TOP + 1)'($signed(multiplicand));
  assign twice = {multiplicand, 1'b0};

  // A negative digit inverts its row, and its carry-in goes into the last row. Columns below
  // TRUNCATE are dropped, and the carry-ins of the rows that start there move up to TRUNCATE as
  // their count, in a row of their own, so each such row counts its magnitude truncated to a
  // multiple of 2^TRUNCATE.
  logic [4:0] moved_count;

  always_comb begin
    moved_count = '0;
    for (int j = 0; j < MOVED; j++) moved_count = moved_count + 5'(negative[j]);
  end

  always_comb begin
    rows[DIGITS] = SIGN_CONSTANT;
    if (COUNTED > 0) rows[DIGITS+COUNTED] = WIDTH'(moved_count) << TRUNCATE;
    for (int j = 0; j < DIGITS; j++) begin
      logic [TOP:0]   chosen;
      logic [TOP+2:0] row;
      chosen = ({(TOP + 1){single[j]}} & once) | ({(TOP + 1){double[j]}} & twice);
      row[TOP:0] = chosen ^ {(TOP + 1){negative[j]}};
      if (j == 0) row[TOP+2:TOP+1] = {!row[TOP], row[TOP]};
      else row[TOP+2:TOP] = {2'b01, !row[TOP]};
      rows[j] = (WIDTH'(row) << (2 * j)) & KEPT;
      if (j >= MOVED) rows[DIGITS][2*j] = negative[j];
    end
  end

endmodule
