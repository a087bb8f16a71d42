// Reduction of rows to a sum and a carry word by levels of 3:2 compressors, modulo 2^WIDTH.
module carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int LEFT = ROWS % 3;
  localparam int NEXT = 2 * GROUPS + LEFT;

  if (ROWS == 1) begin : g_single
    assign sum = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_pair
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] reduced;

    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        a = rows[3*g];
        b = rows[3*g+1];
        c = rows[3*g+2];
        reduced[2*g] = a ^ b ^ c;
        reduced[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int i = 0; i < LEFT; i++) begin
        reduced[2*GROUPS+i] = rows[3*GROUPS+i];
      end
    end

    carry_save_tree #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (reduced),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
