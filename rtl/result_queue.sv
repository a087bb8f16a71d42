// Result queue, a head register in front of clock-gated storage.
module result_queue #(
  parameter int WIDTH = 68,
  parameter int DEPTH = 48
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] head
);

  localparam int STORE = DEPTH - 1;        // entries behind the head
  localparam int POINTER_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [2**POINTER_BITS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;

  logic head_free;
  logic store_empty;
  logic bypass;
  logic store_write;
  logic store_read;

  assign head_free = !valid || ready;
  assign store_empty = (stored == '0);
  assign bypass = push && head_free && store_empty;
  assign store_write = push && !bypass;
  assign store_read = head_free && !store_empty;

  // STORAGE
  // Each entry is written on its own gated clock, which saves a hold mux on every bit.
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] data;

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (store_write && (write_pointer == POINTER_BITS'(i))),
      .test_enable(test_mode),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= push_data;
    end

    assign entries[i] = data;
  end

  // Pointers stop short of the spare indices, which read as zero to keep the read mux defined.
  for (genvar i = STORE; i < 2**POINTER_BITS; i++) begin : g_spare
    assign entries[i] = '0;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (store_read) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (store_write && !store_read) begin
        stored <= stored + 1'b1;
      end else if (store_read && !store_write) begin
        stored <= stored - 1'b1;
      end
    end
  end

  // HEAD
  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid <= 1'b0;
      head <= '0;
    end else begin
      if (head_free) begin
        valid <= store_read || bypass;
      end
      if (store_read) begin
        head <= entries[read_pointer];
      end else if (bypass) begin
        head <= push_data;
      end
    end
  end

endmodule
