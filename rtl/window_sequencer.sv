// Descriptor intake, channel bindings, slot rotation, measurement windows and early ends.
module window_sequencer #(
  parameter int LANES = 2,
  parameter int DEPTH_BITS = 9
) (
  input  logic                              clk,
  input  logic                              core_reset,

  // CONFIGURATION
  input  logic                              enable_next,  // CONTROL.enable after this edge
  input  logic [7:0]                        settle,
  input  logic [7:0]                        fit,
  input  logic [11:0]                       marker_timeout,

  // DESCRIPTORS
  input  logic                              desc_valid,
  output logic                              desc_ready,
  input  logic [9:0]                        desc_nozzle,
  input  logic                              desc_learn,
  input  logic                              desc_restart,
  input  logic                              result_taken,

  // INGRESS
  output logic [15:0]                       channel_bound,
  output logic [15:0]                       channel_take,
  input  logic [15:0]                       channel_has_sample_next,
  input  logic [16*12-1:0]                  channel_head_next,
  input  logic [15:0]                       channel_marked_next,

  // SLOT COMMANDS
  output logic [LANES-1:0]                  slot_active,
  output logic [LANES-1:0]                  slot_take,
  output logic [LANES-1:0][11:0]            slot_sample,
  output logic [LANES-1:0][DEPTH_BITS-1:0]  slot_address,
  output logic [LANES-1:0][9:0]             slot_nozzle,
  output logic [LANES-1:0]                  slot_first,
  output logic [LANES-1:0]                  slot_restart,
  output logic [LANES-1:0]                  slot_update,
  output logic [LANES-1:0]                  slot_close,
  output logic [LANES-1:0]                  slot_close_valid,
  output logic [LANES-1:0]                  slot_learn,

  // EARLY ENDS
  output logic [LANES-1:0]                  early_end,
  output logic [LANES-1:0][9:0]             early_nozzle,

  // COUNTERS
  output logic [1:0]                        samples_taken,
  output logic [1:0]                        samples_discarded
);

  localparam int UNITS = 8 * LANES;
  localparam int UNIT_BITS = $clog2(UNITS);
  localparam int OUTSTANDING_LIMIT = 48;

  typedef struct packed {
    logic [9:0] nozzle;
    logic       learn;
    logic       restart;
  } binding_t;

  // SLOT COUNTER
  logic [2:0] slot;
  logic [2:0] slot_next;

  assign slot_next = core_reset ? 3'd0 : slot + 3'd1;

  always_ff @(posedge clk) begin
    slot <= slot_next;
  end

  // DESCRIPTOR INPUT REGISTER
  logic                 desc_take;
  logic                 held_valid;
  binding_t             held;
  logic [UNIT_BITS-1:0] held_unit;

  assign desc_take = desc_valid && desc_ready;
  assign held_unit = held.nozzle[6 +: UNIT_BITS];

  always_ff @(posedge clk) begin
    if (desc_take) begin
      held.nozzle <= desc_nozzle;
      held.learn <= desc_learn;
      held.restart <= desc_restart;
    end
  end

  // BINDINGS
  logic        active_valid [UNITS];
  binding_t    active [UNITS];
  logic        active_open [UNITS];
  logic        active_invalid [UNITS];
  logic [11:0] active_count [UNITS];  // slots while armed, window index once open
  logic        pending_valid [UNITS];
  binding_t    pending [UNITS];

  logic move_active;
  logic move_pending;
  logic held_moves;

  assign move_active = held_valid && !active_valid[held_unit];
  assign move_pending = held_valid && active_valid[held_unit] && !pending_valid[held_unit];
  assign held_moves = move_active || move_pending;

  // OUTSTANDING DESCRIPTORS AND READY
  logic [5:0] outstanding;
  logic [5:0] outstanding_next;
  logic       held_valid_next;
  logic       ready;

  assign outstanding_next = outstanding + 6'(desc_take) - 6'(result_taken);
  assign held_valid_next = desc_take || (held_valid && !held_moves);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held_valid <= 1'b0;
      outstanding <= 6'd0;
      ready <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      outstanding <= outstanding_next;
      ready <= enable_next && !held_valid_next && outstanding_next < 6'(OUTSTANDING_LIMIT);
    end
  end

  // The port falls at the edge at which the core reset asserts, which the
  // register cannot see coming, so the reset masks it after the register.
  assign desc_ready = ready && !core_reset;

  // COMMAND REGISTERS
  logic [LANES-1:0]       command_active;
  logic [LANES-1:0]       command_take;
  logic [LANES-1:0]       command_pop;            // oldest entry leaves the buffer
  logic [LANES-1:0]       command_window;
  logic [LANES-1:0]       command_first;
  logic [LANES-1:0]       command_early;          // marker end or time-out
  logic [LANES-1:0]       command_reopen;         // pending opens on the marker that ends the window
  logic [LANES-1:0]       command_invalid;
  logic [LANES-1:0][11:0] command_index;          // j while armed, i once open
  logic [LANES-1:0][11:0] command_sample;
  logic [LANES-1:0][9:0]  command_early_nozzle;
  binding_t               command_binding [LANES];

  // WINDOW AND MARKER LIMITS
  logic [11:0] window_last;
  logic [11:0] update_first;
  logic [11:0] timeout_last;

  assign window_last = 12'(settle) + 12'(fit) - 12'd1;
  assign update_first = settle < 8'd2 ? 12'd2 : 12'(settle);
  assign timeout_last = marker_timeout - 12'd1;

  // SLOT OUTPUTS
  for (genvar L = 0; L < LANES; L++) begin : g_slot
    assign slot_active[L] = command_active[L];
    assign slot_take[L] = command_take[L];
    assign slot_sample[L] = command_sample[L];
    assign slot_address[L] = command_binding[L].nozzle[DEPTH_BITS-1:0];
    assign slot_nozzle[L] = command_binding[L].nozzle;
    assign slot_first[L] = command_first[L];
    assign slot_restart[L] = command_binding[L].restart;
    assign slot_learn[L] = command_binding[L].learn;
    assign slot_update[L] = command_window[L] && command_index[L] >= update_first;
    // The close compares with >= so that a window shortened by a register write still ends.
    assign slot_close[L] = command_window[L] && command_index[L] >= window_last;
    assign slot_close_valid[L] = command_window[L] && command_take[L] && !command_invalid[L];
    assign early_end[L] = command_early[L];
    assign early_nozzle[L] = command_early_nozzle[L];
  end

  // NEXT SLOT
  // The unit served at the next edge is not served at this one, so only a
  // descriptor moving in can change its bindings before then.
  for (genvar L = 0; L < LANES; L++) begin : g_command
    logic [UNIT_BITS-1:0] unit;
    logic                 moving_in;
    logic                 bound;
    binding_t             binding;
    logic                 open;
    logic [11:0]          count;
    logic                 pending_here;
    binding_t             pending_binding;
    logic                 pending_same;
    logic [3:0]           channel;
    logic                 has_sample;
    logic                 marker;
    logic                 opening;
    logic                 marker_end;
    logic                 reopening;
    logic                 timing_out;
    logic                 window;

    assign unit = UNIT_BITS'(8 * L) | UNIT_BITS'(slot_next);
    assign moving_in = move_active && held_unit == unit;
    assign bound = active_valid[unit] || moving_in;
    assign binding = active_valid[unit] ? active[unit] : held;
    assign open = active_valid[unit] && active_open[unit];
    assign count = active_count[unit];  // zero while the unit has no active binding
    assign pending_here = pending_valid[unit] || (move_pending && held_unit == unit);
    assign pending_binding = pending_valid[unit] ? pending[unit] : held;

    // With one lane a pending binding on the partner channel never opens on this channel's marker.
    if (LANES == 1) begin : g_pair
      assign channel = {binding.nozzle[9], slot_next};
      assign pending_same = pending_binding.nozzle[9] == binding.nozzle[9];
    end else begin : g_channel
      assign channel = {1'(L), slot_next};
      assign pending_same = 1'b1;
    end

    assign has_sample = channel_has_sample_next[channel];
    assign marker = has_sample && channel_marked_next[channel];
    assign opening = bound && !open && marker;
    assign marker_end = open && marker;
    assign reopening = marker_end && pending_here && pending_same;
    assign timing_out = bound && !open && !marker && count >= timeout_last;
    assign window = (open && !marker) || opening || reopening;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        command_active[L] <= 1'b0;
        command_take[L] <= 1'b0;
        command_pop[L] <= 1'b0;
        command_window[L] <= 1'b0;
        command_first[L] <= 1'b0;
        command_early[L] <= 1'b0;
        command_reopen[L] <= 1'b0;
        command_invalid[L] <= 1'b0;
        command_index[L] <= 12'd0;
        command_sample[L] <= 12'd0;
        command_binding[L] <= '0;
      end else begin
        command_active[L] <= window;
        command_take[L] <= window && has_sample;
        command_pop[L] <= bound && has_sample;
        command_window[L] <= window;
        command_first[L] <= opening || reopening;
        command_early[L] <= marker_end || timing_out;
        command_reopen[L] <= reopening;
        command_invalid[L] <= open && !marker && active_invalid[unit];
        command_index[L] <= marker ? 12'd0 : count;
        command_sample[L] <= window && has_sample ? channel_head_next[12*channel +: 12] : 12'd0;
        if (reopening) begin
          command_binding[L] <= pending_binding;
        end else begin
          command_binding[L] <= window || (bound && has_sample) ? binding : '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      command_early_nozzle[L] <= binding.nozzle;
    end
  end

  // BINDING UPDATE
  // A descriptor that enters an empty pending binding at the edge at which the
  // active binding ends is promoted at that edge, so it is never stranded.
  logic [LANES-1:0]       ending;
  logic [LANES-1:0][11:0] index_next;

  for (genvar L = 0; L < LANES; L++) begin : g_ending
    assign ending[L] = slot_close[L] || command_early[L];
    assign index_next[L] = command_index[L] + 12'd1;
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (core_reset) begin
        active_valid[u] <= 1'b0;
        active_open[u] <= 1'b0;
        active_invalid[u] <= 1'b0;
        active_count[u] <= 12'd0;
        pending_valid[u] <= 1'b0;
      end else if (slot == 3'(u % 8) && ending[u / 8]) begin
        active_open[u] <= command_reopen[u / 8];
        active_invalid[u] <= 1'b0;
        active_count[u] <= 12'(command_reopen[u / 8]);
        pending_valid[u] <= 1'b0;
        if (pending_valid[u]) begin
          active[u] <= pending[u];
        end else begin
          active[u] <= held;
        end
        active_valid[u] <= pending_valid[u] || (move_pending && held_unit == UNIT_BITS'(u));
      end else begin
        if (slot == 3'(u % 8) && command_window[u / 8]) begin
          active_open[u] <= 1'b1;
          active_invalid[u] <= active_invalid[u] || !command_take[u / 8];
        end
        if (slot == 3'(u % 8) && active_valid[u]) begin
          active_count[u] <= index_next[u / 8];
        end
        if (move_active && held_unit == UNIT_BITS'(u)) begin
          active_valid[u] <= 1'b1;
          active[u] <= held;
          active_open[u] <= 1'b0;
          active_invalid[u] <= 1'b0;
          active_count[u] <= 12'd0;
        end
        if (move_pending && held_unit == UNIT_BITS'(u)) begin
          pending_valid[u] <= 1'b1;
          pending[u] <= held;
        end
      end
    end
  end

  // INGRESS CONTROL
  always_comb begin
    channel_bound = 16'd0;
    channel_take = 16'd0;
    // With one lane a pair's buffer keeps only the samples of its active binding's channel.
    for (int c = 0; c < 16; c++) begin
      if (LANES == 1) begin
        channel_bound[c] = active_valid[c % UNITS] && active[c % UNITS].nozzle[9] == 1'(c / 8);
      end else begin
        channel_bound[c] = active_valid[c % UNITS];
      end
    end
    for (int L = 0; L < LANES; L++) begin
      if (LANES == 1) begin
        channel_take[{command_binding[L].nozzle[9], slot}] = command_pop[L];
      end else begin
        channel_take[{1'(L), slot}] = command_pop[L];
      end
    end
  end

  // SAMPLES TAKEN AND DISCARDED
  always_comb begin
    samples_taken = 2'd0;
    samples_discarded = 2'd0;
    for (int L = 0; L < LANES; L++) begin
      samples_taken = samples_taken + 2'(command_take[L]);
      samples_discarded = samples_discarded + 2'(command_pop[L] && !command_take[L]);
    end
  end

endmodule
