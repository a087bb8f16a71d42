// Descriptor intake, channel bindings, slot rotation and measurement windows.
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

  // COUNTER
  output logic [1:0]                        samples_taken
);

  localparam int UNITS = 8 * LANES;
  localparam int UNIT_BITS = $clog2(UNITS);
  localparam int OUTSTANDING_LIMIT = 48;
  localparam logic [8:0] TIMEOUT_LAST = 9'd63;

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
  logic       active_valid [UNITS];
  binding_t   active [UNITS];
  logic       active_open [UNITS];
  logic       active_invalid [UNITS];
  logic [8:0] active_count [UNITS];  // empty slots while armed, window index once open
  logic       pending_valid [UNITS];
  binding_t   pending [UNITS];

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
  logic [LANES-1:0]       command_window;
  logic [LANES-1:0]       command_first;
  logic [LANES-1:0]       command_timeout;
  logic [LANES-1:0]       command_invalid;
  logic [LANES-1:0][8:0]  command_index;
  logic [LANES-1:0][11:0] command_sample;
  binding_t               command_binding [LANES];

  // WINDOW LIMITS
  logic [8:0] window_last;
  logic [8:0] update_first;

  assign window_last = 9'(settle) + 9'(fit) - 9'd1;
  assign update_first = settle < 8'd2 ? 9'd2 : 9'(settle);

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
    assign slot_close[L] = command_timeout[L] || (command_window[L] && command_index[L] >= window_last);
    assign slot_close_valid[L] = command_window[L] && command_take[L] && !command_invalid[L];
  end

  // NEXT SLOT
  // The unit served at the next edge is not served at this one, so only a
  // descriptor moving in can change its binding before then.
  for (genvar L = 0; L < LANES; L++) begin : g_command
    logic [UNIT_BITS-1:0] unit;
    logic                 moving_in;
    logic                 bound;
    binding_t             binding;
    logic                 open;
    logic [8:0]           count;
    logic [3:0]           channel;
    logic                 has_sample;
    logic                 opening;
    logic                 timing_out;
    logic                 window;

    assign unit = UNIT_BITS'(8 * L) | UNIT_BITS'(slot_next);
    assign moving_in = move_active && held_unit == unit;
    assign bound = active_valid[unit] || moving_in;
    assign binding = active_valid[unit] ? active[unit] : held;
    assign open = active_valid[unit] && active_open[unit];
    assign count = active_valid[unit] ? active_count[unit] : 9'd0;

    if (LANES == 1) begin : g_pair
      assign channel = {binding.nozzle[9], slot_next};
    end else begin : g_channel
      assign channel = {1'(L), slot_next};
    end

    assign has_sample = channel_has_sample_next[channel];
    assign opening = bound && !open && has_sample;
    assign timing_out = bound && !open && !has_sample && count == TIMEOUT_LAST;
    assign window = open || opening;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        command_active[L] <= 1'b0;
        command_take[L] <= 1'b0;
        command_window[L] <= 1'b0;
        command_first[L] <= 1'b0;
        command_timeout[L] <= 1'b0;
        command_invalid[L] <= 1'b0;
        command_index[L] <= 9'd0;
        command_sample[L] <= 12'd0;
        command_binding[L] <= '0;
      end else begin
        command_active[L] <= window || timing_out;
        command_take[L] <= window && has_sample;
        command_window[L] <= window;
        command_first[L] <= opening;
        command_timeout[L] <= timing_out;
        command_invalid[L] <= open && active_invalid[unit];
        command_index[L] <= open ? count : 9'd0;
        command_sample[L] <= window && has_sample ? channel_head_next[12*channel +: 12] : 12'd0;
        command_binding[L] <= window || timing_out ? binding : '0;
      end
    end
  end

  // BINDING UPDATE
  // A descriptor that enters an empty pending binding at the edge at which the
  // active window closes is promoted at that edge, so it is never stranded.
  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (core_reset) begin
        active_valid[u] <= 1'b0;
        active_open[u] <= 1'b0;
        active_invalid[u] <= 1'b0;
        active_count[u] <= 9'd0;
        pending_valid[u] <= 1'b0;
      end else if (slot == 3'(u % 8) && slot_close[u / 8]) begin
        active_open[u] <= 1'b0;
        active_invalid[u] <= 1'b0;
        active_count[u] <= 9'd0;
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
          active_count[u] <= command_index[u / 8] + 9'd1;
        end else if (slot == 3'(u % 8) && active_valid[u]) begin
          active_count[u] <= active_count[u] + 9'd1;
        end
        if (move_active && held_unit == UNIT_BITS'(u)) begin
          active_valid[u] <= 1'b1;
          active[u] <= held;
          active_open[u] <= 1'b0;
          active_invalid[u] <= 1'b0;
          active_count[u] <= 9'd0;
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
        channel_take[{command_binding[L].nozzle[9], slot}] = command_take[L];
      end else begin
        channel_take[{1'(L), slot}] = command_take[L];
      end
    end
  end

  // SAMPLES TAKEN
  always_comb begin
    samples_taken = 2'd0;
    for (int L = 0; L < LANES; L++) begin
      samples_taken = samples_taken + 2'(command_take[L]);
    end
  end

endmodule
