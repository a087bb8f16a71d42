// Two-flop synchronizer for one level crossing between clocks.
module sync_cell #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,  // asynchronous, tie low where the domain has none
  input  logic d,
  output logic q
);

  logic stage1;  // the only flop that may go metastable
  logic stage2;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
