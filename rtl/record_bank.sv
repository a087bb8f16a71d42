// Fault record memory of one lane, a 64-bit word over 32-bit macros.
module record_bank #(
  parameter int DEPTH_BITS = 9
) (
  input  logic                  clk,

  // WRITE PORT
  input  logic                  csb0,
  input  logic                  web0,
  input  logic [DEPTH_BITS-1:0] addr0,
  input  logic [63:0]           din0,

  // READ PORT
  input  logic                  csb1,
  input  logic [DEPTH_BITS-1:0] addr1,
  output logic [63:0]           dout1
);

  localparam int HALVES = 1 << (DEPTH_BITS - 9);

  logic [31:0] half_data [HALVES][2];

  // MACROS
  for (genvar W = 0; W < 2 * HALVES; W++) begin : g_word
    localparam int HALF = W / 2;
    localparam int SLICE = W % 2;

    logic write_deselect;
    logic read_deselect;

    if (HALVES == 1) begin : g_single
      assign write_deselect = csb0;
      assign read_deselect = csb1;
    end else begin : g_paired
      assign write_deselect = csb0 || (addr0[DEPTH_BITS-1] != HALF[0]);
      assign read_deselect = csb1 || (addr1[DEPTH_BITS-1] != HALF[0]);
    end

    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
      .clk0   (clk),
      .csb0   (write_deselect),
      .web0   (web0),
      .wmask0 (4'b1111),
      .addr0  (addr0[8:0]),
      .din0   (din0[32*SLICE +: 32]),
      .dout0  (),
      .clk1   (clk),
      .csb1   (read_deselect),
      .addr1  (addr1[8:0]),
      .dout1  (half_data[HALF][SLICE])
    );
  end

  // READ SELECT
  if (HALVES == 1) begin : g_direct
    assign dout1 = {half_data[0][1], half_data[0][0]};
  end else begin : g_select
    // Read data follows the falling edge, so the half comes from the address the macros captured.
    logic read_high;

    always_ff @(posedge clk) begin
      if (!csb1) begin
        read_high <= addr1[DEPTH_BITS-1];
      end
    end

    assign dout1 = read_high ? {half_data[1][1], half_data[1][0]} : {half_data[0][1], half_data[0][0]};
  end

endmodule
