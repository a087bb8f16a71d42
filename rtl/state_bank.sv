// Nozzle state memory of one tracker lane, a 128-bit word over 32-bit macros.
module state_bank #(
  parameter int DEPTH_BITS = 9
) (
  input  logic                  clk,

  // WRITE PORT
  input  logic                  write_enable,
  input  logic [DEPTH_BITS-1:0] write_address,
  input  logic [127:0]          write_data,

  // READ PORT
  input  logic                  read_enable,
  input  logic [DEPTH_BITS-1:0] read_address,
  output logic [127:0]          read_data
);

  localparam int HALVES = 1 << (DEPTH_BITS - 9);

  logic [31:0] half_data [HALVES][4];

  // MACROS
  for (genvar W = 0; W < 4 * HALVES; W++) begin : g_word
    localparam int HALF = W / 4;
    localparam int SLICE = W % 4;

    logic write_select;
    logic read_select;

    if (HALVES == 1) begin : g_single
      assign write_select = write_enable;
      assign read_select = read_enable;
    end else begin : g_paired
      assign write_select = write_enable && (write_address[DEPTH_BITS-1] == HALF[0]);
      assign read_select = read_enable && (read_address[DEPTH_BITS-1] == HALF[0]);
    end

    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
      .clk0   (clk),
      .csb0   (!write_select),
      .web0   (!write_select),
      .wmask0 (4'b1111),
      .addr0  (write_address[8:0]),
      .din0   (write_data[32*SLICE +: 32]),
      .dout0  (),
      .clk1   (clk),
      .csb1   (!read_select),
      .addr1  (read_address[8:0]),
      .dout1  (half_data[HALF][SLICE])
    );
  end

  // READ SELECT
  if (HALVES == 1) begin : g_direct
    assign read_data = {half_data[0][3], half_data[0][2], half_data[0][1], half_data[0][0]};
  end else begin : g_select
    // The macros present read data after the falling edge, so the half is taken from the
    // address captured with them.
    logic read_high;

    always_ff @(posedge clk) begin
      if (read_enable) begin
        read_high <= read_address[DEPTH_BITS-1];
      end
    end

    assign read_data = read_high ?
      {half_data[1][3], half_data[1][2], half_data[1][1], half_data[1][0]} :
      {half_data[0][3], half_data[0][2], half_data[0][1], half_data[0][0]};
  end

endmodule
