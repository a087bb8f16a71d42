// Cycle model of the kit's 512x32 SRAM with one read-write and one read port.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] mem [0:511];

  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [8:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [8:0]  addr1_reg;

  // INPUT REGISTERS
  always_ff @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
  end

  always_ff @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
  end

  // WRITE AND READ AFTER THE FALLING EDGE
  always_ff @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0_reg[b]) mem[addr0_reg][8*b +: 8] <= din0_reg[8*b +: 8];
      end
    end
    if (!csb0_reg && web0_reg) dout0 <= mem[addr0_reg];
  end

  always_ff @(negedge clk1) begin
    if (!csb1_reg) dout1 <= mem[addr1_reg];
  end

endmodule
