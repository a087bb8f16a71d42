// Nozzles of windows that ended early, two writes and one read per edge.
module early_end_queue #(
  parameter int DEPTH = 48
) (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            test_mode,
  input  logic [1:0]      write,          // lane 0 goes ahead of lane 1
  input  logic [1:0][9:0] write_nozzle,
  input  logic            read,
  output logic            not_empty,
  output logic [9:0]      head
);

  // Even entries sit in bank 0 and odd ones in bank 1, so the two writes of an
  // edge always land in different banks and each bank needs only one data bus.
  localparam int ROWS = DEPTH / 2;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int POINTER_BITS = ROW_BITS + 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;  // {row, bank}
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  function automatic logic [ROW_BITS-1:0] next_row(logic [ROW_BITS-1:0] row);
    return (row == ROW_BITS'(ROWS - 1)) ? '0 : row + 1'b1;
  endfunction

  // WRITE PLACEMENT
  logic [ROW_BITS-1:0] write_row;
  logic                write_bank;
  logic [ROW_BITS-1:0] following_row;
  logic                first_write;
  logic                second_write;
  logic [9:0]          first_nozzle;
  logic [1:0]          bank_write;
  logic [1:0][ROW_BITS-1:0] bank_row;
  logic [1:0][9:0]     bank_nozzle;

  assign write_row = write_pointer[POINTER_BITS-1:1];
  assign write_bank = write_pointer[0];
  assign following_row = next_row(write_row);
  assign first_write = |write;
  assign second_write = &write;
  assign first_nozzle = write[0] ? write_nozzle[0] : write_nozzle[1];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (write_bank == 1'(b)) begin
        bank_write[b] = first_write;
        bank_row[b] = write_row;
        bank_nozzle[b] = first_nozzle;
      end else begin
        bank_write[b] = second_write;
        bank_row[b] = (b == 0) ? following_row : write_row;
        bank_nozzle[b] = write_nozzle[1];
      end
    end
  end

  // STORAGE
  logic [9:0] entries [2][2**ROW_BITS];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar r = 0; r < ROWS; r++) begin : g_entry
      logic       entry_clock;
      logic [9:0] data;

      clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (bank_write[b] && bank_row[b] == ROW_BITS'(r)),
        .test_enable(test_mode),
        .gated_clk  (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        data <= bank_nozzle[b];
      end

      assign entries[b][r] = data;
    end

    // Spare rows read as zero to keep the read mux defined.
    for (genvar r = ROWS; r < 2**ROW_BITS; r++) begin : g_spare
      assign entries[b][r] = '0;
    end
  end

  assign head = entries[read_pointer[0]][read_pointer[POINTER_BITS-1:1]];
  assign not_empty = (count != '0);

  // POINTERS
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_next;

  always_comb begin
    write_pointer_next = write_pointer;
    if (second_write) begin
      write_pointer_next = {following_row, write_bank};
    end else if (first_write) begin
      write_pointer_next = write_bank ? {following_row, 1'b0} : {write_row, 1'b1};
    end

    read_pointer_next = read_pointer;
    if (read) begin
      read_pointer_next = read_pointer[0] ? {next_row(read_pointer[POINTER_BITS-1:1]), 1'b0}
                                          : {read_pointer[POINTER_BITS-1:1], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      count <= count + COUNT_BITS'(write[0]) + COUNT_BITS'(write[1]) - COUNT_BITS'(read);
    end
  end

endmodule
