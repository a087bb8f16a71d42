// Frame decoder of the register ring.
module ring_decoder (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        frame_end,  // idle sampled right after exactly six valid bytes
  output logic [47:0] frame       // byte 0 in the top byte
);

  logic       idle_seen;   // previous sample was idle
  logic [2:0] run_length;  // valid bytes in the current run, 7 for too many

  // RUN LENGTH
  // Both flops reset low, so a run that is already under way at release is ignored.
  always_ff @(posedge ring_clk or posedge ring_reset) begin
    if (ring_reset) begin
      idle_seen <= 1'b0;
      run_length <= 3'd0;
    end else begin
      idle_seen <= !in_valid;
      if (!in_valid)
        run_length <= 3'd0;
      else if (idle_seen)
        run_length <= 3'd1;
      else if (run_length != 3'd0 && run_length != 3'd7)
        run_length <= run_length + 3'd1;
    end
  end

  // BYTES
  always_ff @(posedge ring_clk) begin
    if (in_valid)
      frame <= {frame[39:0], in_data};
  end

  assign frame_end = !in_valid && run_length == 3'd6;

endmodule
