// Cycle-exact reference model of the nozzle monitor, for comparison with the design at its ports.
module nozzle_monitor_model
  import nozzle_arithmetic::*;
#(
  parameter int LANES = 2
) (
  // CORE CLOCK AND RESET
  input  logic        clk,
  input  logic        rst_n,

  // SENSE STREAM
  input  logic [1:0]  sense_valid,
  input  logic [7:0]  sense_channel,
  input  logic [23:0] sense_sample,
  input  logic [1:0]  sense_first,

  // DESCRIPTORS
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [9:0]  desc_nozzle,
  input  logic        desc_learn,
  input  logic        desc_restart,

  // RESULTS
  output logic        result_valid,
  input  logic        result_ready,
  output logic [9:0]  result_nozzle,
  output logic [1:0]  result_verdict,
  output logic [15:0] result_frequency,
  output logic [15:0] result_damping,
  output logic [15:0] result_amplitude,
  output logic [7:0]  result_fault_count,

  // REGISTER RING
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int UNITS         = (LANES == 2) ? 16 : 8;
  localparam int MAX_OUTSTANDING = 48;
  localparam int QUEUE_DEPTH   = 8;
  localparam int EARLY_DEPTH   = 48;
  localparam int FLIGHT        = 3;                   // classifier entries in flight, pops are 16 apart
  localparam int LANE_RECORDS  = 1024 / LANES;

  localparam logic [5:0] ADDR_ID = 6'h00, ADDR_CONTROL = 6'h01, ADDR_WINDOW = 6'h02,
                         ADDR_TRACKER = 6'h03, ADDR_P_INIT = 6'h04, ADDR_TOL_FREQ = 6'h05,
                         ADDR_TOL_DAMP = 6'h06, ADDR_TOL_AMP = 6'h07, ADDR_RECORD_INDEX = 6'h08,
                         ADDR_RECORD_LOW = 6'h09, ADDR_RECORD_HIGH = 6'h0A, ADDR_COMMAND = 6'h0B,
                         ADDR_STAT_SAMPLES = 6'h0C, ADDR_STAT_DROPPED = 6'h0D,
                         ADDR_STAT_WINDOWS = 6'h0E, ADDR_STAT_CYCLES = 6'h0F,
                         ADDR_MARKER_TIMEOUT = 6'h10, ADDR_STAT_DISCARDED = 6'h11;

  localparam logic [2:0] CMD_RECORD_READ = 3'd1, CMD_RECORD_WRITE = 3'd2, CMD_CLEAR = 3'd3,
                         CMD_SNAPSHOT = 3'd4;

  // TYPES
  typedef struct packed {
    logic       valid;
    logic [9:0] nozzle;
    logic       learn;
    logic       restart;
  } descriptor_t;

  typedef struct packed {
    logic       valid;
    logic [9:0] nozzle;
    logic       learn;
    logic       restart;
    logic       open;                                 // window opened, else armed
    logic [8:0] index;                                // slot number i of the next slot
    logic [11:0] armed_slots;                         // slot number j of the next armed slot
    logic       invalid;                              // a slot was missed
  } binding_t;

  typedef struct packed {
    logic               valid;
    logic [9:0]         nozzle;
    logic               learn;
    logic               window_valid;
    logic signed [15:0] a1;
    logic signed [15:0] a2;
    logic signed [11:0] x1;
    logic signed [11:0] x2;
  } completion_t;

  typedef struct packed {
    logic           write;
    logic [9:0]     nozzle;
    tracker_state_t state;
    completion_t    completion;
  } lane_stage_t;

  typedef struct packed {
    logic        valid;
    logic [5:0]  age;
    completion_t entry;
    measures_t   measures;
    judgement_t  judgement;
  } flight_t;

  typedef struct packed {
    logic [9:0]  nozzle;
    logic [1:0]  verdict;
    logic [15:0] frequency;
    logic [15:0] damping;
    logic [15:0] amplitude;
    logic [7:0]  fault_count;
  } result_t;

  // MACRO CONTENTS
  // Both start at zero here; the design's macros power up random and are never reset.
  tracker_state_t state_bank [1024];
  logic [63:0]    record_bank [1024];                 // word 1 in [63:32], word 0 in [31:0]

  initial begin
    for (int n = 0; n < 1024; n++) begin
      state_bank[n]  = '0;
      record_bank[n] = '0;
    end
  end

  // RESETS
  logic [1:0] core_sync   = 2'b00;
  logic [1:0] ring_sync   = 2'b00;
  logic       core_rst_n_eff;
  logic       ring_rst_n_eff;

  always_ff @(posedge clk) core_sync <= {core_sync[0], rst_n};

  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n) ring_sync <= 2'b00;
    else             ring_sync <= {ring_sync[0], 1'b1};

  assign core_rst_n_eff = scan_mode ? rst_n : core_sync[1];
  assign ring_rst_n_eff = scan_mode ? ring_rst_n : ring_sync[1];

  // CORE STATE
  logic [1:0]   sense_valid_q = '0;
  logic [1:0]   sense_first_q = '0;
  logic [7:0]   sense_channel_q = '0;
  logic [23:0]  sense_sample_q = '0;
  logic [2:0]   slot = '0;

  descriptor_t  desc_reg = '0;
  binding_t     active [UNITS];
  descriptor_t  pending [UNITS];
  logic [1:0]   buffer_count [16];
  logic [12:0]  buffer_entry [16][2];                // marker in bit 12

  lane_stage_t  lane_pipe [LANES][7];
  completion_t  completion_queue [LANES][QUEUE_DEPTH];
  logic [3:0]   completion_count [LANES];

  logic [4:0]   pop_gap = 5'd16;
  logic         last_lane = 1'b1;
  flight_t      flight [FLIGHT];

  logic [9:0]   early_queue [EARLY_DEPTH];
  logic [5:0]   early_head = '0;
  logic [5:0]   early_count = '0;

  result_t      result_queue [MAX_OUTSTANDING];
  logic [5:0]   result_head = '0;
  logic [5:0]   result_count = '0;
  logic [5:0]   outstanding = '0;

  // registers
  logic         enable = 1'b0;
  logic [7:0]   settle = 8'h08;
  logic [7:0]   fit = 8'h38;
  logic [3:0]   forget_shift = 4'd5;
  logic [23:0]  p_init = 24'h100000;
  logic [15:0]  tol_frequency = 16'h0400;
  logic [15:0]  tol_damping = 16'h0100;
  logic [15:0]  tol_amplitude = 16'h1000;
  logic [11:0]  marker_timeout = 12'd4095;
  logic [9:0]   record_index = '0;
  logic [31:0]  record_low = '0;
  logic [31:0]  record_high = '0;
  logic         command_busy = 1'b0;
  logic         command_new = 1'b0;                   // written at the last edge, no step yet
  logic [2:0]   command_code = '0;
  logic [9:0]   clear_address = '0;
  logic         read_wait = 1'b0;
  logic [63:0]  read_words = '0;
  logic [31:0]  stat_samples = '0, stat_dropped = '0, stat_windows = '0, stat_cycles = '0;
  logic [31:0]  stat_discarded = '0;
  logic [31:0]  count_samples = '0, count_dropped = '0, count_windows = '0, count_cycles = '0;
  logic [31:0]  count_discarded = '0;

  // core side of the ring handshake
  logic [1:0]   request_sync = '0;
  logic         acknowledge = 1'b0;
  logic         return_done = 1'b0;
  logic [31:0]  return_data = '0;
  logic         first_edge = 1'b1;

  // RING STATE
  typedef enum logic [2:0] {RING_IDLE, RING_START, RING_SEND, RING_REQUEST, RING_WAIT} ring_state_t;

  logic [1:0]   acknowledge_sync = '0;
  logic [1:0]   core_reset_sync = '0;
  logic         previous_valid = 1'b1;
  logic [2:0]   run_length = '0;
  logic [7:0]   receive_byte [6];
  logic [7:0]   send_byte [6];
  logic [2:0]   send_index = '0;
  ring_state_t  ring_state = RING_IDLE;
  logic         request = 1'b0;
  logic [5:0]   transfer_address;
  logic         transfer_write;
  logic [31:0]  transfer_data;
  logic         out_valid = 1'b0;
  logic [7:0]   out_data = '0;

  initial begin
    for (int u = 0; u < UNITS; u++) begin
      active[u]  = '0;
      pending[u] = '0;
    end
    for (int c = 0; c < 16; c++) begin
      buffer_count[c]    = '0;
      buffer_entry[c][0] = '0;
      buffer_entry[c][1] = '0;
    end
    for (int l = 0; l < LANES; l++) begin
      completion_count[l] = '0;
      for (int k = 0; k < 7; k++) lane_pipe[l][k] = '0;
      for (int k = 0; k < QUEUE_DEPTH; k++) completion_queue[l][k] = '0;
    end
    for (int k = 0; k < FLIGHT; k++) flight[k] = '0;
    for (int k = 0; k < MAX_OUTSTANDING; k++) result_queue[k] = '0;
    for (int k = 0; k < EARLY_DEPTH; k++) early_queue[k] = '0;
    for (int k = 0; k < 6; k++) begin
      receive_byte[k] = '0;
      send_byte[k]    = '0;
    end
    transfer_address = '0;
    transfer_write   = 1'b0;
    transfer_data    = '0;
  end

  // OUTPUTS
  assign desc_ready = core_rst_n_eff && enable && !desc_reg.valid && (outstanding < 6'(MAX_OUTSTANDING));
  assign result_valid = core_rst_n_eff && (result_count != 0);
  assign result_nozzle      = result_queue[result_head].nozzle;
  assign result_verdict     = result_queue[result_head].verdict;
  assign result_frequency   = result_queue[result_head].frequency;
  assign result_damping     = result_queue[result_head].damping;
  assign result_amplitude   = result_queue[result_head].amplitude;
  assign result_fault_count = result_queue[result_head].fault_count;
  assign ring_out_valid = out_valid;
  assign ring_out_data  = out_data;
  assign scan_out       = '0;

  // HELPERS
  function automatic int unit_of(logic [9:0] nozzle);
    return (LANES == 2) ? int'(nozzle[9:6]) : int'(nozzle[8:6]);
  endfunction

  function automatic binding_t arm(descriptor_t d);
    binding_t b = '0;
    b.valid   = 1'b1;
    b.nozzle  = d.nozzle;
    b.learn   = d.learn;
    b.restart = d.restart;
    return b;
  endfunction

  function automatic int channel_of(logic [9:0] nozzle);
    return int'(nozzle[9:6]);
  endfunction

  // Slot 0 of a window: state from the bank or the initial state, regressors cleared, the marked sample shifted in.
  function automatic binding_t open_window(binding_t b, logic [11:0] x0, inout lane_stage_t stage);
    tracker_state_t st;
    if (b.restart) begin
      st     = '0;
      st.p11 = p_init;
      st.p22 = p_init;
    end else begin
      st = state_bank[b.nozzle];
    end
    st.x1 = '0;
    st.x2 = '0;
    stage.write  = 1'b1;
    stage.nozzle = b.nozzle;
    stage.state  = tracker_shift(st, x0);
    b.open    = 1'b1;
    b.index   = 9'd1;
    b.invalid = 1'b0;
    return b;
  endfunction

  function automatic logic [31:0] register_value(logic [5:0] address);
    case (address)
      ADDR_ID:           return {16'h4E4D, 8'h00, 4'h0, 4'(LANES)};
      ADDR_CONTROL:      return {31'd0, enable};
      ADDR_WINDOW:       return {16'd0, fit, settle};
      ADDR_TRACKER:      return {28'd0, forget_shift};
      ADDR_P_INIT:       return {8'd0, p_init};
      ADDR_TOL_FREQ:     return {16'd0, tol_frequency};
      ADDR_TOL_DAMP:     return {16'd0, tol_damping};
      ADDR_TOL_AMP:      return {16'd0, tol_amplitude};
      ADDR_RECORD_INDEX: return {22'd0, record_index};
      ADDR_RECORD_LOW:   return record_low;
      ADDR_RECORD_HIGH:  return record_high;
      ADDR_COMMAND:      return {31'd0, command_busy};
      ADDR_STAT_SAMPLES: return stat_samples;
      ADDR_STAT_DROPPED: return stat_dropped;
      ADDR_STAT_WINDOWS: return stat_windows;
      ADDR_STAT_CYCLES:  return stat_cycles;
      ADDR_MARKER_TIMEOUT: return {20'd0, marker_timeout};
      ADDR_STAT_DISCARDED: return stat_discarded;
      default:           return 32'd0;
    endcase
  endfunction

  // CORE DOMAIN
  always @(posedge clk) begin : core
    binding_t       next_active [UNITS];
    descriptor_t    next_pending [UNITS];
    logic [1:0]     next_count [16];
    logic [12:0]    next_entry [16][2];
    logic           take [16];
    logic           ended [UNITS];
    logic           early_valid [LANES];
    logic [9:0]     early_nozzle [LANES];
    logic [9:0]     next_early [EARLY_DEPTH];
    logic [5:0]     next_early_count;
    logic           marked, pending_opened;
    lane_stage_t    stage [LANES];
    completion_t    next_queue [LANES][QUEUE_DEPTH];
    logic [3:0]     next_queue_count [LANES];
    flight_t        next_flight [FLIGHT];
    descriptor_t    next_desc;
    binding_t       b;
    tracker_state_t st;
    completion_t    popped;
    result_t        pushed;
    logic           push_result, pop_result, pop_now, step_allowed, record_step;
    int             u, ch, pop_lane, settle_point, window_length, idx;
    int             taken_now, dropped_now, closed_now, discarded_now;
    logic [11:0]    x0;
    logic [31:0]    data;
    logic [7:0]     new_settle, new_fit;
    logic [11:0]    new_timeout;

    request_sync <= {request_sync[0], request};

    // Macro writes captured at this edge complete even when the core reset acts on it.
    for (int l = 0; l < LANES; l++)
      if (lane_pipe[l][6].write) state_bank[lane_pipe[l][6].nozzle] <= lane_pipe[l][6].state;

    step_allowed = 1'b1;
    for (int k = 0; k < FLIGHT; k++) begin
      if (flight[k].valid && flight[k].age + 1 == 39 && flight[k].judgement.write_record)
        record_bank[flight[k].entry.nozzle] <= record_to_words(flight[k].judgement.record);
      if (flight[k].valid && flight[k].age + 1 >= 28 && flight[k].age + 1 <= 40) step_allowed = 1'b0;
    end

    // record command steps from C+2
    record_step = command_busy && !command_new && !read_wait && step_allowed
                  && (command_code == CMD_RECORD_READ || command_code == CMD_RECORD_WRITE || command_code == CMD_CLEAR);
    if (record_step) begin
      if (command_code == CMD_RECORD_WRITE) record_bank[record_index] <= {record_high, record_low};
      if (command_code == CMD_CLEAR)
        for (int l = 0; l < LANES; l++) record_bank[l * LANE_RECORDS + int'(clear_address)] <= '0;
    end

    if (!core_rst_n_eff) begin
      sense_valid_q <= '0;
      sense_first_q <= '0;
      slot          <= '0;
      desc_reg      <= '0;
      for (int i = 0; i < UNITS; i++) begin
        active[i]  <= '0;
        pending[i] <= '0;
      end
      for (int c = 0; c < 16; c++) buffer_count[c] <= '0;
      for (int l = 0; l < LANES; l++) begin
        completion_count[l] <= '0;
        for (int k = 0; k < 7; k++) lane_pipe[l][k] <= '0;
      end
      pop_gap       <= 5'd16;
      last_lane     <= 1'b1;
      for (int k = 0; k < FLIGHT; k++) flight[k] <= '0;
      early_head    <= '0;
      early_count   <= '0;
      result_head   <= '0;
      result_count  <= '0;
      outstanding   <= '0;
      enable        <= 1'b0;
      settle        <= 8'h08;
      fit           <= 8'h38;
      forget_shift  <= 4'd5;
      p_init        <= 24'h100000;
      tol_frequency <= 16'h0400;
      tol_damping   <= 16'h0100;
      tol_amplitude <= 16'h1000;
      marker_timeout <= 12'd4095;
      record_index  <= '0;
      record_low    <= '0;
      record_high   <= '0;
      command_busy  <= 1'b0;
      command_new   <= 1'b0;
      command_code  <= '0;
      clear_address <= '0;
      read_wait     <= 1'b0;
      stat_samples  <= '0;
      stat_dropped  <= '0;
      stat_windows  <= '0;
      stat_cycles   <= '0;
      stat_discarded <= '0;
      count_samples <= '0;
      count_dropped <= '0;
      count_windows <= '0;
      count_cycles  <= '0;
      count_discarded <= '0;
      first_edge    <= 1'b1;

      // The acknowledge and the return register hold through the core reset, since the ring side may
      // still be taking the answer. Only a fallen request lowers the acknowledge.
      if (!request_sync[1]) acknowledge <= 1'b0;
    end else begin
      taken_now   = 0;
      dropped_now = 0;
      closed_now  = 0;
      discarded_now = 0;
      window_length = int'(settle) + int'(fit);
      settle_point  = (settle > 8'd2) ? int'(settle) : 2;

      for (int i = 0; i < UNITS; i++) begin
        next_active[i]  = active[i];
        next_pending[i] = pending[i];
        ended[i]        = 1'b0;
      end
      for (int c = 0; c < 16; c++) begin
        next_count[c]    = buffer_count[c];
        next_entry[c][0] = buffer_entry[c][0];
        next_entry[c][1] = buffer_entry[c][1];
        take[c]          = 1'b0;
      end

      // tracker slots
      for (int l = 0; l < LANES; l++) begin
        stage[l]        = '0;
        early_valid[l]  = 1'b0;
        early_nozzle[l] = '0;
        u = l * 8 + int'(slot);
        b = active[u];
        pending_opened = 1'b0;
        if (b.valid) begin
          ch     = (LANES == 2) ? u : channel_of(b.nozzle);
          x0     = buffer_entry[ch][0][11:0];
          marked = buffer_count[ch] != 0 && buffer_entry[ch][0][12];
          if (!b.open) begin
            if (buffer_count[ch] != 0) take[ch] = 1'b1;
            if (marked) begin
              taken_now++;
              b = open_window(b, x0, stage[l]);
            end else begin
              if (buffer_count[ch] != 0) discarded_now++;
              // T is read in every armed slot, so a binding that has already waited past a lowered T ends at once.
              if (int'(b.armed_slots) + 1 >= int'(marker_timeout)) begin
                ended[u]        = 1'b1;
                early_valid[l]  = 1'b1;
                early_nozzle[l] = b.nozzle;
              end else begin
                b.armed_slots = b.armed_slots + 12'd1;
              end
            end
          end else if (marked) begin
            // marker end
            take[ch]        = 1'b1;
            ended[u]        = 1'b1;
            early_valid[l]  = 1'b1;
            early_nozzle[l] = b.nozzle;
            if (pending[u].valid && channel_of(pending[u].nozzle) == ch) begin
              taken_now++;
              pending_opened  = 1'b1;
              next_active[u]  = open_window(arm(pending[u]), x0, stage[l]);
              next_pending[u] = '0;
            end else begin
              discarded_now++;
            end
          end else begin
            st  = state_bank[b.nozzle];
            idx = int'(b.index);
            if (buffer_count[ch] != 0) begin
              take[ch] = 1'b1;
              taken_now++;
              if (idx >= settle_point) st = tracker_update(st, x0, forget_shift);
              else                     st = tracker_shift(st, x0);
              stage[l].write  = 1'b1;
              stage[l].nozzle = b.nozzle;
              stage[l].state  = st;
            end else begin
              b.invalid = 1'b1;
            end
            if (idx >= window_length - 1) begin
              ended[u] = 1'b1;
              stage[l].completion.valid        = 1'b1;
              stage[l].completion.nozzle       = b.nozzle;
              stage[l].completion.learn        = b.learn;
              stage[l].completion.window_valid = !b.invalid;
              stage[l].completion.a1           = st.a1;
              stage[l].completion.a2           = st.a2;
              stage[l].completion.x1           = st.x1;
              stage[l].completion.x2           = st.x2;
            end else begin
              b.index = b.index + 9'd1;
            end
          end
          if (!ended[u]) begin
            next_active[u] = b;
          end else if (!pending_opened) begin
            next_active[u]  = pending[u].valid ? arm(pending[u]) : '0;
            next_pending[u] = '0;
          end
        end
      end

      // early-end queue, lane 0 first
      for (int k = 0; k < EARLY_DEPTH; k++) next_early[k] = early_queue[k];
      next_early_count = early_count;
      for (int l = 0; l < LANES; l++)
        if (early_valid[l]) begin
          next_early[(int'(early_head) + int'(next_early_count)) % EARLY_DEPTH] = early_nozzle[l];
          next_early_count = next_early_count + 6'd1;
          closed_now++;
        end

      // lane pipes and completion queues
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < QUEUE_DEPTH; k++) next_queue[l][k] = completion_queue[l][k];
        next_queue_count[l] = completion_count[l];
      end

      pop_now  = 1'b0;
      pop_lane = 0;
      if (pop_gap >= 5'd16) begin
        if (LANES == 2 && completion_count[0] != 0 && completion_count[1] != 0) begin
          pop_now  = 1'b1;
          pop_lane = last_lane ? 0 : 1;
        end else begin
          for (int l = 0; l < LANES; l++)
            if (completion_count[l] != 0 && !pop_now) begin
              pop_now  = 1'b1;
              pop_lane = l;
            end
        end
      end
      popped = '0;
      if (pop_now) begin
        popped = completion_queue[pop_lane][0];
        for (int k = 0; k < QUEUE_DEPTH - 1; k++) next_queue[pop_lane][k] = next_queue[pop_lane][k + 1];
        next_queue[pop_lane][QUEUE_DEPTH - 1] = '0;
        next_queue_count[pop_lane] = next_queue_count[pop_lane] - 4'd1;
        last_lane <= pop_lane[0];
        pop_gap   <= 5'd1;
      end else if (pop_gap < 5'd16) begin
        pop_gap <= pop_gap + 5'd1;
      end

      for (int l = 0; l < LANES; l++) begin
        if (lane_pipe[l][6].completion.valid && next_queue_count[l] < 4'(QUEUE_DEPTH)) begin
          next_queue[l][next_queue_count[l]] = lane_pipe[l][6].completion;
          next_queue_count[l] = next_queue_count[l] + 4'd1;
          closed_now++;
        end
        lane_pipe[l][0] <= stage[l];
        for (int k = 1; k < 7; k++) lane_pipe[l][k] <= lane_pipe[l][k - 1];
        completion_count[l] <= next_queue_count[l];
        for (int k = 0; k < QUEUE_DEPTH; k++) completion_queue[l][k] <= next_queue[l][k];
      end

      // extractor and classifier
      push_result = 1'b0;
      pushed      = '0;
      for (int k = 0; k < FLIGHT; k++) begin
        next_flight[k] = flight[k];
        if (flight[k].valid) begin
          next_flight[k].age = flight[k].age + 6'd1;
          if (next_flight[k].age == 6'd36)
            next_flight[k].judgement = classify(flight[k].entry.window_valid, flight[k].entry.learn,
                                                flight[k].measures,
                                                record_from_words(record_bank[flight[k].entry.nozzle][31:0],
                                                                  record_bank[flight[k].entry.nozzle][63:32]),
                                                tol_frequency, tol_damping, tol_amplitude);
          if (next_flight[k].age == 6'd40) begin
            push_result        = 1'b1;
            pushed.nozzle      = flight[k].entry.nozzle;
            pushed.verdict     = flight[k].judgement.verdict;
            pushed.frequency   = flight[k].judgement.frequency;
            pushed.damping     = flight[k].judgement.damping;
            pushed.amplitude   = flight[k].judgement.amplitude;
            pushed.fault_count = flight[k].judgement.fault_count;
            next_flight[k]     = '0;
          end
        end
      end
      if (pop_now) begin
        for (int k = 0; k < FLIGHT; k++)
          if (!next_flight[k].valid && pop_now) begin
            next_flight[k].valid    = 1'b1;
            next_flight[k].age      = '0;
            next_flight[k].entry    = popped;
            next_flight[k].measures = extract(popped.a1, popped.a2, popped.x1, popped.x2);
            pop_now = 1'b0;
          end
      end
      for (int k = 0; k < FLIGHT; k++) flight[k] <= next_flight[k];

      // sample buffers, take before write
      for (int c = 0; c < 16; c++)
        if (take[c]) begin
          next_entry[c][0] = next_entry[c][1];
          next_count[c]    = next_count[c] - 2'd1;
        end
      for (int k = 0; k < 2; k++)
        if (sense_valid_q[k]) begin
          ch = int'(sense_channel_q[4 * k +: 4]);
          if (active[(LANES == 2) ? ch : ch % 8].valid && (LANES == 2 || int'(active[ch % 8].nozzle[9]) == ch / 8)) begin
            if (next_count[ch] == 2'd2) begin
              next_entry[ch][0] = next_entry[ch][1];
              next_entry[ch][1] = {sense_first_q[k], sense_sample_q[12 * k +: 12]};
              dropped_now++;
            end else begin
              next_entry[ch][next_count[ch]] = {sense_first_q[k], sense_sample_q[12 * k +: 12]};
              next_count[ch] = next_count[ch] + 2'd1;
            end
          end else begin
            discarded_now++;
          end
        end
      for (int c = 0; c < 16; c++) begin
        buffer_count[c]    <= next_count[c];
        buffer_entry[c][0] <= next_entry[c][0];
        buffer_entry[c][1] <= next_entry[c][1];
      end

      // bindings; a descriptor moving in while the active binding ends behaves as a queue of two
      next_desc = desc_reg;
      if (desc_reg.valid) begin
        u = unit_of(desc_reg.nozzle);
        if (!active[u].valid) begin
          next_active[u]  = arm(desc_reg);
          next_desc.valid = 1'b0;
        end else if (!pending[u].valid) begin
          if (ended[u]) next_active[u]  = arm(desc_reg);
          else           next_pending[u] = desc_reg;
          next_desc.valid = 1'b0;
        end
      end
      if (desc_valid && desc_ready) begin
        next_desc.valid   = 1'b1;
        next_desc.nozzle  = desc_nozzle;
        next_desc.learn   = desc_learn;
        next_desc.restart = desc_restart;
      end
      desc_reg <= next_desc;
      for (int i = 0; i < UNITS; i++) begin
        active[i]  <= next_active[i];
        pending[i] <= next_pending[i];
      end

      // An early end enters the result queue at an edge without a classifier push, from the edge after its write.
      if (!push_result && early_count != 0) begin
        push_result        = 1'b1;
        pushed             = '0;
        pushed.nozzle      = early_queue[early_head];
        pushed.verdict     = 2'd3;
        next_early_count   = next_early_count - 6'd1;
        early_head        <= (early_head == 6'(EARLY_DEPTH - 1)) ? 6'd0 : early_head + 6'd1;
      end
      for (int k = 0; k < EARLY_DEPTH; k++) early_queue[k] <= next_early[k];
      early_count <= next_early_count;

      // result queue and credits
      pop_result = result_valid && result_ready;
      if (push_result)
        result_queue[(int'(result_head) + int'(result_count)) % MAX_OUTSTANDING] <= pushed;
      if (pop_result) result_head <= (result_head == 6'(MAX_OUTSTANDING - 1)) ? 6'd0 : result_head + 6'd1;
      result_count <= result_count + 6'(push_result) - 6'(pop_result);
      outstanding  <= outstanding + 6'(desc_valid && desc_ready) - 6'(pop_result);

      // status counters
      count_samples <= count_samples + 32'(taken_now);
      count_dropped <= count_dropped + 32'(dropped_now);
      count_windows <= count_windows + 32'(closed_now);
      count_cycles  <= count_cycles + 32'd1;
      count_discarded <= count_discarded + 32'(discarded_now);

      // register access from the ring
      first_edge <= 1'b0;
      if (request_sync[1] && !acknowledge) begin
        acknowledge <= 1'b1;
        if (first_edge) begin
          return_done <= 1'b0;
        end else begin
          return_done <= 1'b1;
          return_data <= register_value(transfer_address);
          data = transfer_data;
          if (transfer_write)
            case (transfer_address)
              ADDR_CONTROL:      enable <= data[0];
              ADDR_WINDOW: begin
                new_settle = data[7:0];
                new_fit    = data[15:8];
                if (int'(new_settle) + int'(new_fit) < 32) new_fit = 8'(32 - int'(new_settle));
                settle <= new_settle;
                fit    <= new_fit;
              end
              ADDR_TRACKER:      forget_shift  <= data[3:0];
              ADDR_P_INIT:       p_init        <= data[23:0];
              ADDR_TOL_FREQ:     tol_frequency <= data[15:0];
              ADDR_TOL_DAMP:     tol_damping   <= data[15:0];
              ADDR_TOL_AMP:      tol_amplitude <= data[15:0];
              ADDR_MARKER_TIMEOUT: begin
                new_timeout = data[11:0];
                if (new_timeout < 12'd64) new_timeout = 12'd64;
                marker_timeout <= new_timeout;
              end
              ADDR_RECORD_INDEX: record_index  <= data[9:0];
              ADDR_RECORD_LOW:   record_low    <= data;
              ADDR_RECORD_HIGH:  record_high   <= data;
              ADDR_COMMAND:
                if (!command_busy && data >= 32'd1 && data <= 32'd4) begin
                  command_busy  <= 1'b1;
                  command_new   <= 1'b1;
                  command_code  <= data[2:0];
                  clear_address <= '0;
                end
              default: ;
            endcase
        end
      end else if (!request_sync[1]) begin
        acknowledge <= 1'b0;
      end

      // record commands and snapshot, read data over a ring write
      if (command_busy) begin
        command_new <= 1'b0;
        case (command_code)
          CMD_SNAPSHOT: begin
            stat_samples <= count_samples;
            stat_dropped <= count_dropped;
            stat_windows <= count_windows;
            stat_cycles  <= count_cycles;
            stat_discarded <= count_discarded;
            command_busy <= 1'b0;
          end
          CMD_RECORD_READ:
            if (read_wait) begin
              record_low   <= read_words[31:0];
              record_high  <= read_words[63:32];
              read_wait    <= 1'b0;
              command_busy <= 1'b0;
            end else if (record_step) begin
              read_words <= record_bank[record_index];
              read_wait  <= 1'b1;
            end
          CMD_RECORD_WRITE:
            if (record_step) command_busy <= 1'b0;
          CMD_CLEAR:
            if (record_step) begin
              clear_address <= clear_address + 10'd1;
              if (int'(clear_address) == LANE_RECORDS - 1) command_busy <= 1'b0;
            end
          default: command_busy <= 1'b0;
        endcase
      end

      // slot counter and sense registers
      slot            <= slot + 3'd1;
      sense_valid_q   <= sense_valid;
      sense_first_q   <= sense_first;
      sense_channel_q <= sense_channel;
      sense_sample_q  <= sense_sample;
    end
  end

  // RING DOMAIN
  always_ff @(posedge ring_clk) begin
    acknowledge_sync <= {acknowledge_sync[0], acknowledge};
    core_reset_sync  <= {core_reset_sync[0], !core_rst_n_eff};
  end

  always @(posedge ring_clk or negedge ring_rst_n_eff) begin : ring
    logic [7:0] hop;
    if (!ring_rst_n_eff) begin
      previous_valid <= 1'b1;
      run_length     <= '0;
      ring_state     <= RING_IDLE;
      send_index     <= '0;
      request        <= 1'b0;
      out_valid      <= 1'b0;
      out_data       <= '0;
    end else begin
      // frame decoder
      previous_valid <= ring_in_valid;
      if (ring_in_valid) begin
        if (!previous_valid) begin
          run_length      <= 3'd1;
          receive_byte[0] <= ring_in_data;
        end else if (run_length != 3'd0 && run_length != 3'd7) begin
          if (run_length < 3'd6) receive_byte[run_length] <= ring_in_data;
          run_length <= run_length + 3'd1;
        end
      end else begin
        run_length <= '0;
      end

      // output and handshake
      case (ring_state)
        RING_IDLE: begin
          out_valid <= 1'b0;
          out_data  <= '0;
        end
        RING_START: begin
          out_valid  <= 1'b1;
          out_data   <= send_byte[0];
          send_index <= 3'd1;
          ring_state <= RING_SEND;
        end
        RING_SEND: begin
          out_valid <= 1'b1;
          out_data  <= send_byte[send_index];
          if (send_index == 3'd5) ring_state <= RING_IDLE;
          else                    send_index <= send_index + 3'd1;
        end
        RING_REQUEST: begin
          out_data   <= '0;
          request    <= 1'b1;
          ring_state <= RING_WAIT;
        end
        // Once the request has risen, only the acknowledge ends the wait.
        RING_WAIT: begin
          out_data <= '0;
          if (acknowledge_sync[1]) begin
            request      <= 1'b0;
            send_byte[1] <= {return_done, transfer_write, transfer_address};
            if (return_done && !transfer_write) begin
              send_byte[2] <= return_data[31:24];
              send_byte[3] <= return_data[23:16];
              send_byte[4] <= return_data[15:8];
              send_byte[5] <= return_data[7:0];
            end
            out_valid  <= 1'b1;
            out_data   <= send_byte[0];
            send_index <= 3'd1;
            ring_state <= RING_SEND;
          end
        end
        default: ring_state <= RING_IDLE;
      endcase

      // frame taken at R7 when the controller is free
      if (!ring_in_valid && run_length == 3'd6 && ring_state == RING_IDLE && !acknowledge_sync[1]) begin
        hop = receive_byte[0] - 8'd1;
        for (int k = 1; k < 6; k++) send_byte[k] <= receive_byte[k];
        if (hop != 8'd0) begin
          send_byte[0] <= hop;
          ring_state   <= RING_START;
        end else begin
          send_byte[0]     <= 8'hFF;
          send_byte[1]     <= {1'b0, receive_byte[1][6:0]};
          transfer_address <= receive_byte[1][5:0];
          transfer_write   <= receive_byte[1][6];
          transfer_data    <= {receive_byte[2], receive_byte[3], receive_byte[4], receive_byte[5]};
          ring_state       <= core_reset_sync[1] ? RING_START : RING_REQUEST;
        end
      end
    end
  end

endmodule
