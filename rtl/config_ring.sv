// Register ring controller with its four-phase handshake into the core.
module config_ring (
  // RING
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // CORE
  input  logic        clk,
  input  logic        core_reset,
  output logic        reg_access,
  output logic        reg_write,
  output logic [5:0]  reg_address,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_ARM,   // frame loaded, request rises at the next edge
    RING_WAIT,  // request high, waiting for the acknowledge
    RING_SEND   // driving the buffer onto the ring
  } ring_state_t;

  // FRAME DECODER
  logic        frame_end;
  logic [47:0] frame;

  ring_decoder u_decoder (
    .ring_clk  (ring_clk),
    .ring_reset(ring_reset),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .frame_end (frame_end),
    .frame     (frame)
  );

  // CROSSINGS INTO THE RING DOMAIN
  logic acknowledge;
  logic acknowledge_seen;
  logic core_in_reset;

  sync_cell #(
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk  (ring_clk),
    .reset(ring_reset),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  // Starts from "in reset" so that nothing is sent to the core before the first real sample.
  sync_cell #(
    .RESET_VALUE(1'b1)
  ) u_core_reset_sync (
    .clk  (ring_clk),
    .reset(ring_reset),
    .d    (core_reset),
    .q    (core_in_reset)
  );

  // RING CONTROL
  ring_state_t state;
  logic [2:0]  send_index;
  logic        request;
  logic        take;
  logic        addressed;
  logic [7:0]  next_hop;
  logic        answer;
  logic        emit;
  logic [7:0]  send_byte;

  assign next_hop = frame[47:40] - 8'd1;
  assign addressed = next_hop == 8'd0;
  assign take = frame_end && state == RING_IDLE && !acknowledge_seen;
  assign answer = state == RING_WAIT && acknowledge_seen;
  assign emit = state == RING_SEND || answer;

  always_ff @(posedge ring_clk or posedge ring_reset) begin
    if (ring_reset) begin
      state <= RING_IDLE;
      send_index <= 3'd0;
      request <= 1'b0;
    end else begin
      case (state)
        RING_IDLE: begin
          if (take && addressed && !core_in_reset)
            state <= RING_ARM;
          else if (take)
            state <= RING_SEND;
        end
        RING_ARM: begin
          request <= 1'b1;
          state <= RING_WAIT;
        end
        // Wait for the acknowledge whatever the core reset does, so the done bit tells what the core answered.
        RING_WAIT: begin
          if (answer) begin
            request <= 1'b0;
            state <= RING_SEND;
          end
        end
        default: ;
      endcase

      if (emit && send_index == 3'd5) begin
        send_index <= 3'd0;
        state <= RING_IDLE;
      end else if (emit) begin
        send_index <= send_index + 3'd1;
        state <= RING_SEND;
      end
    end
  end

  // TRANSFER BUFFER
  // No reset: the core reads address and data only while the request holds them.
  logic [7:0]  buffer_hop;
  logic        buffer_done;
  logic        buffer_write;
  logic [5:0]  buffer_address;
  logic [31:0] buffer_data;
  logic        return_done;
  logic [31:0] return_data;

  always_ff @(posedge ring_clk) begin
    if (take) begin
      buffer_hop <= addressed ? 8'hFF : next_hop;
      buffer_done <= addressed ? 1'b0 : frame[39];
      buffer_write <= frame[38];
      buffer_address <= frame[37:32];
      buffer_data <= frame[31:0];
    end else if (answer) begin
      buffer_done <= return_done;
      if (return_done && !buffer_write)
        buffer_data <= return_data;
    end
  end

  // RING OUTPUT
  always_comb begin
    case (send_index)
      3'd0: send_byte = buffer_hop;
      3'd1: send_byte = {buffer_done, buffer_write, buffer_address};
      3'd2: send_byte = buffer_data[31:24];
      3'd3: send_byte = buffer_data[23:16];
      3'd4: send_byte = buffer_data[15:8];
      default: send_byte = buffer_data[7:0];
    endcase
  end

  always_ff @(posedge ring_clk or posedge ring_reset) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= emit;
      ring_out_data <= emit ? send_byte : 8'd0;
    end
  end

  // CORE SIDE
  logic request_seen;
  logic reset_recent;  // core was in reset before the previous edge
  logic discard;

  // No reset here: the first edge after a core reset must still see a request left high.
  sync_cell #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk  (clk),
    .reset(1'b0),
    .d    (request),
    .q    (request_seen)
  );

  // A request still unanswered at the first edge after a core reset may have been sent to the core
  // in reset, so it is answered as discarded rather than performed.
  assign reg_access = request_seen && !acknowledge && !core_reset && !reset_recent;
  assign discard = request_seen && !acknowledge && !core_reset && reset_recent;
  assign reg_write = buffer_write;
  assign reg_address = buffer_address;
  assign reg_wdata = buffer_data;

  // The acknowledge and the return register ignore the core reset: the ring side may be loading
  // the answer until its request falls, and only then may the acknowledge fall.
  always_ff @(posedge clk) begin
    reset_recent <= core_reset;

    if (!request_seen)
      acknowledge <= 1'b0;
    else if (reg_access || discard)
      acknowledge <= 1'b1;
  end

  // RETURN REGISTER
  always_ff @(posedge clk) begin
    if (reg_access) begin
      return_done <= 1'b1;
      return_data <= reg_rdata;
    end else if (discard) begin
      return_done <= 1'b0;
    end
  end

  // The ring side loads the answer until its request falls, and only then can the acknowledge fall
  // and rise again, so a change with no rising acknowledge may be caught half loaded.
  return_hold_check: assert property (@(posedge clk) ($changed(return_done) || $changed(return_data)) |-> $rose(acknowledge))
    else $error("return_hold_check: the return register changed with no rising acknowledge");

endmodule
