// Sense stream registers and the two-entry sample buffer of each channel.
module ingress (
  input  logic              clk,
  input  logic              core_reset,

  // SENSE STREAM
  input  logic [1:0]        sense_valid,
  input  logic [7:0]        sense_channel,
  input  logic [23:0]       sense_sample,
  input  logic [1:0]        sense_first,

  // SEQUENCER
  input  logic [15:0]       channel_bound,
  input  logic [15:0]       channel_take,
  output logic [15:0]       channel_has_sample_next,  // buffer not empty after this edge
  output logic [16*12-1:0]  channel_head_next,        // oldest entry after this edge
  output logic [15:0]       channel_marked_next,      // marker bit of that entry

  // COUNTERS
  output logic [1:0]        sample_dropped,
  output logic [1:0]        ingress_discarded
);

  typedef struct packed {
    logic [1:0]  fill;
    logic [12:0] newest;  // marker bit above the sample
    logic [12:0] oldest;
  } buffer_t;

  function automatic buffer_t push(buffer_t buffer, logic [12:0] sample);
    buffer_t result;
    result = buffer;
    result.newest = sample;
    case (buffer.fill)
      2'd0: begin
        result.oldest = sample;
        result.fill = 2'd1;
      end
      2'd1: begin
        result.fill = 2'd2;
      end
      default: begin
        result.oldest = buffer.newest;
      end
    endcase
    return result;
  endfunction

  // INPUT REGISTERS
  logic [1:0]  capture_valid;
  logic [7:0]  capture_channel;
  logic [23:0] capture_sample;
  logic [1:0]  capture_first;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture_valid <= 2'b00;
    end else begin
      capture_valid <= sense_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_channel <= sense_channel;
    capture_sample <= sense_sample;
    capture_first <= sense_first;
  end

  // CHANNEL DECODE
  logic [15:0] write_first;
  logic [15:0] write_second;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      write_first[c] = capture_valid[0] && capture_channel[3:0] == 4'(c) && channel_bound[c];
      write_second[c] = capture_valid[1] && capture_channel[7:4] == 4'(c) && channel_bound[c];
    end
  end

  // BUFFERS
  buffer_t     buffer [16];
  buffer_t     buffer_next [16];
  buffer_t     after_take [16];
  buffer_t     after_first [16];
  logic [15:0] drop_first;
  logic [15:0] drop_second;

  // The take comes before both writes, and sample 0 is written before sample 1.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      after_take[c] = buffer[c];
      if (channel_take[c]) begin
        after_take[c].oldest = buffer[c].newest;
        after_take[c].fill = buffer[c].fill - 2'd1;
      end

      after_first[c] = after_take[c];
      drop_first[c] = write_first[c] && after_take[c].fill == 2'd2;
      if (write_first[c]) begin
        after_first[c] = push(after_take[c], {capture_first[0], capture_sample[11:0]});
      end

      buffer_next[c] = after_first[c];
      drop_second[c] = write_second[c] && after_first[c].fill == 2'd2;
      if (write_second[c]) begin
        buffer_next[c] = push(after_first[c], {capture_first[1], capture_sample[23:12]});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      buffer[c].oldest <= buffer_next[c].oldest;
      buffer[c].newest <= buffer_next[c].newest;
      if (core_reset) begin
        buffer[c].fill <= 2'd0;
      end else begin
        buffer[c].fill <= buffer_next[c].fill;
      end
    end
  end

  // OUTPUTS
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      channel_has_sample_next[c] = buffer_next[c].fill != 2'd0;
      channel_head_next[12*c +: 12] = buffer_next[c].oldest[11:0];
      channel_marked_next[c] = buffer_next[c].oldest[12];
    end
  end

  assign sample_dropped[0] = |drop_first;
  assign sample_dropped[1] = |drop_second;

  // Samples for no buffer
  assign ingress_discarded[0] = capture_valid[0] && !(|write_first);
  assign ingress_discarded[1] = capture_valid[1] && !(|write_second);

endmodule
