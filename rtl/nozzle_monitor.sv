// Residual-vibration nozzle health monitor, top level.
module nozzle_monitor #(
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

  localparam int DEPTH_BITS = LANES == 2 ? 9 : 10;
  localparam logic [5:0] CONTROL_ADDRESS = 6'h01;

  // RESETS
  logic core_reset;
  logic ring_reset;

  reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_core_reset (
    .clk       (clk),
    .reset_n_in(rst_n),
    .test_mode (scan_mode),
    .reset_out (core_reset)
  );

  reset_sync #(
    .ASYNC_ASSERT(1'b1)
  ) u_ring_reset (
    .clk       (ring_clk),
    .reset_n_in(ring_rst_n),
    .test_mode (scan_mode),
    .reset_out (ring_reset)
  );

  // REGISTER RING
  logic        reg_access;
  logic        reg_write;
  logic [5:0]  reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  config_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_reset    (ring_reset),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .clk           (clk),
    .core_reset    (core_reset),
    .reg_access    (reg_access),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  // CONTROL REGISTERS
  logic              enable;
  logic              enable_next;
  logic [7:0]        settle;
  logic [7:0]        fit;
  logic [3:0]        forget_shift;
  logic [23:0]       p_init;
  logic [15:0]       tol_frequency;
  logic [15:0]       tol_damping;
  logic [15:0]       tol_amplitude;
  logic [11:0]       marker_timeout;
  logic              cmd_start;
  logic [1:0]        cmd_code;
  logic [9:0]        cmd_index;
  logic [31:0]       cmd_low;
  logic [31:0]       cmd_high;
  logic              cmd_busy;
  logic              cmd_read_done;
  logic [31:0]       cmd_read_low;
  logic [31:0]       cmd_read_high;
  logic [1:0]        samples_taken;
  logic [1:0]        sample_dropped;
  logic [1:0]        ingress_discarded;
  logic [1:0]        samples_discarded;
  logic [LANES-1:0]  comp_push;
  logic [LANES-1:0]  early_end;

  control_registers #(
    .LANE_COUNT(LANES)
  ) u_registers (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_mode        (scan_mode),
    .reg_access       (reg_access),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .enable           (enable),
    .settle           (settle),
    .fit              (fit),
    .forget_shift     (forget_shift),
    .p_init           (p_init),
    .tol_frequency    (tol_frequency),
    .tol_damping      (tol_damping),
    .tol_amplitude    (tol_amplitude),
    .marker_timeout   (marker_timeout),
    .cmd_start        (cmd_start),
    .cmd_code         (cmd_code),
    .cmd_index        (cmd_index),
    .cmd_low          (cmd_low),
    .cmd_high         (cmd_high),
    .cmd_busy         (cmd_busy),
    .cmd_read_done    (cmd_read_done),
    .cmd_read_low     (cmd_read_low),
    .cmd_read_high    (cmd_read_high),
    .samples_taken    (samples_taken),
    .sample_dropped   (sample_dropped),
    .ingress_discarded(ingress_discarded),
    .samples_discarded(samples_discarded),
    .comp_push        (comp_push),
    .early_end        (early_end)
  );

  // desc_ready is a register that must follow a CONTROL write at the same edge,
  // so the sequencer gets the enable as it will be after the edge.
  assign enable_next = reg_access && reg_write && reg_address == CONTROL_ADDRESS ? reg_wdata[0] : enable;

  // INGRESS
  logic [15:0]      channel_bound;
  logic [15:0]      channel_take;
  logic [15:0]      channel_has_sample_next;
  logic [16*12-1:0] channel_head_next;
  logic [15:0]      channel_marked_next;

  ingress u_ingress (
    .clk                    (clk),
    .core_reset             (core_reset),
    .sense_valid            (sense_valid),
    .sense_channel          (sense_channel),
    .sense_sample           (sense_sample),
    .sense_first            (sense_first),
    .channel_bound          (channel_bound),
    .channel_take           (channel_take),
    .channel_has_sample_next(channel_has_sample_next),
    .channel_head_next      (channel_head_next),
    .channel_marked_next    (channel_marked_next),
    .sample_dropped         (sample_dropped),
    .ingress_discarded      (ingress_discarded)
  );

  // WINDOW SEQUENCER
  logic                             result_taken;
  logic [LANES-1:0]                 slot_active;
  logic [LANES-1:0]                 slot_take;
  logic [LANES-1:0][11:0]           slot_sample;
  logic [LANES-1:0][DEPTH_BITS-1:0] slot_address;
  logic [LANES-1:0][9:0]            slot_nozzle;
  logic [LANES-1:0]                 slot_first;
  logic [LANES-1:0]                 slot_restart;
  logic [LANES-1:0]                 slot_update;
  logic [LANES-1:0]                 slot_close;
  logic [LANES-1:0]                 slot_close_valid;
  logic [LANES-1:0]                 slot_learn;
  logic [LANES-1:0][9:0]            early_nozzle;

  assign result_taken = result_valid && result_ready;

  window_sequencer #(
    .LANES     (LANES),
    .DEPTH_BITS(DEPTH_BITS)
  ) u_sequencer (
    .clk                    (clk),
    .core_reset             (core_reset),
    .enable_next            (enable_next),
    .settle                 (settle),
    .fit                    (fit),
    .marker_timeout         (marker_timeout),
    .desc_valid             (desc_valid),
    .desc_ready             (desc_ready),
    .desc_nozzle            (desc_nozzle),
    .desc_learn             (desc_learn),
    .desc_restart           (desc_restart),
    .result_taken           (result_taken),
    .channel_bound          (channel_bound),
    .channel_take           (channel_take),
    .channel_has_sample_next(channel_has_sample_next),
    .channel_head_next      (channel_head_next),
    .channel_marked_next    (channel_marked_next),
    .slot_active            (slot_active),
    .slot_take              (slot_take),
    .slot_sample            (slot_sample),
    .slot_address           (slot_address),
    .slot_nozzle            (slot_nozzle),
    .slot_first             (slot_first),
    .slot_restart           (slot_restart),
    .slot_update            (slot_update),
    .slot_close             (slot_close),
    .slot_close_valid       (slot_close_valid),
    .slot_learn             (slot_learn),
    .early_end              (early_end),
    .early_nozzle           (early_nozzle),
    .samples_taken          (samples_taken),
    .samples_discarded      (samples_discarded)
  );

  // LANES AND RECORD BANKS
  logic [LANES*10-1:0]         comp_nozzle;
  logic [LANES-1:0]            comp_learn;
  logic [LANES-1:0]            comp_valid;
  logic [LANES*16-1:0]         comp_a1;
  logic [LANES*16-1:0]         comp_a2;
  logic [LANES*12-1:0]         comp_x1;
  logic [LANES*12-1:0]         comp_x2;
  logic [LANES-1:0]            rec_csb0;
  logic [LANES-1:0]            rec_web0;
  logic [LANES*DEPTH_BITS-1:0] rec_addr0;
  logic [LANES*64-1:0]         rec_din0;
  logic [LANES-1:0]            rec_csb1;
  logic [LANES*DEPTH_BITS-1:0] rec_addr1;
  logic [LANES*64-1:0]         rec_dout1;

  for (genvar L = 0; L < LANES; L++) begin : g_lane
    tracker_lane #(
      .DEPTH_BITS(DEPTH_BITS)
    ) u_lane (
      .clk             (clk),
      .core_reset      (core_reset),
      .slot_active     (slot_active[L]),
      .slot_take       (slot_take[L]),
      .slot_sample     (slot_sample[L]),
      .slot_address    (slot_address[L]),
      .slot_nozzle     (slot_nozzle[L]),
      .slot_first      (slot_first[L]),
      .slot_restart    (slot_restart[L]),
      .slot_update     (slot_update[L]),
      .slot_close      (slot_close[L]),
      .slot_close_valid(slot_close_valid[L]),
      .slot_learn      (slot_learn[L]),
      .forget_shift    (forget_shift),
      .p_init          (p_init),
      .comp_push       (comp_push[L]),
      .comp_nozzle     (comp_nozzle[10*L +: 10]),
      .comp_learn      (comp_learn[L]),
      .comp_valid      (comp_valid[L]),
      .comp_a1         (comp_a1[16*L +: 16]),
      .comp_a2         (comp_a2[16*L +: 16]),
      .comp_x1         (comp_x1[12*L +: 12]),
      .comp_x2         (comp_x2[12*L +: 12])
    );

    record_bank #(
      .DEPTH_BITS(DEPTH_BITS)
    ) u_record (
      .clk  (clk),
      .csb0 (rec_csb0[L]),
      .web0 (rec_web0[L]),
      .addr0(rec_addr0[DEPTH_BITS*L +: DEPTH_BITS]),
      .din0 (rec_din0[64*L +: 64]),
      .csb1 (rec_csb1[L]),
      .addr1(rec_addr1[DEPTH_BITS*L +: DEPTH_BITS]),
      .dout1(rec_dout1[64*L +: 64])
    );
  end

  // EXTRACTOR
  logic        ext_valid;
  logic [9:0]  ext_nozzle;
  logic        ext_learn;
  logic        ext_valid_window;
  logic [15:0] ext_frequency;
  logic [15:0] ext_damping;
  logic [15:0] ext_amplitude;
  logic        classifier_due;

  extractor #(
    .DEPTH_BITS(DEPTH_BITS)
  ) u_extractor (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_mode       (scan_mode),
    .comp_push       (comp_push),
    .comp_nozzle     (comp_nozzle),
    .comp_learn      (comp_learn),
    .comp_valid      (comp_valid),
    .comp_a1         (comp_a1),
    .comp_a2         (comp_a2),
    .comp_x1         (comp_x1),
    .comp_x2         (comp_x2),
    .ext_valid       (ext_valid),
    .ext_nozzle      (ext_nozzle),
    .ext_learn       (ext_learn),
    .ext_valid_window(ext_valid_window),
    .ext_frequency   (ext_frequency),
    .ext_damping     (ext_damping),
    .ext_amplitude   (ext_amplitude),
    .classifier_due  (classifier_due)
  );

  // EARLY-END QUEUE
  logic [1:0]      early_write;
  logic [1:0][9:0] early_write_nozzle;
  logic            early_valid;
  logic [9:0]      early_head;
  logic            early_taken;

  if (LANES == 2) begin : g_early_two
    assign early_write = early_end;
    assign early_write_nozzle = early_nozzle;
  end else begin : g_early_one
    assign early_write = {1'b0, early_end[0]};
    assign early_write_nozzle = {10'd0, early_nozzle[0]};
  end

  early_end_queue #(
    .DEPTH(48)
  ) u_early_end (
    .clk         (clk),
    .core_reset  (core_reset),
    .test_mode   (scan_mode),
    .write       (early_write),
    .write_nozzle(early_write_nozzle),
    .read        (early_taken),
    .not_empty   (early_valid),
    .head        (early_head)
  );

  // CLASSIFIER AND RESULT PORT
  classifier #(
    .DEPTH_BITS(DEPTH_BITS)
  ) u_classifier (
    .clk               (clk),
    .core_reset        (core_reset),
    .test_mode         (scan_mode),
    .ext_valid         (ext_valid),
    .ext_nozzle        (ext_nozzle),
    .ext_learn         (ext_learn),
    .ext_valid_window  (ext_valid_window),
    .ext_frequency     (ext_frequency),
    .ext_damping       (ext_damping),
    .ext_amplitude     (ext_amplitude),
    .classifier_due    (classifier_due),
    .early_valid       (early_valid),
    .early_nozzle      (early_head),
    .early_taken       (early_taken),
    .tol_frequency     (tol_frequency),
    .tol_damping       (tol_damping),
    .tol_amplitude     (tol_amplitude),
    .cmd_start         (cmd_start),
    .cmd_code          (cmd_code),
    .cmd_index         (cmd_index),
    .cmd_low           (cmd_low),
    .cmd_high          (cmd_high),
    .cmd_busy          (cmd_busy),
    .cmd_read_done     (cmd_read_done),
    .cmd_read_low      (cmd_read_low),
    .cmd_read_high     (cmd_read_high),
    .rec_csb0          (rec_csb0),
    .rec_web0          (rec_web0),
    .rec_addr0         (rec_addr0),
    .rec_din0          (rec_din0),
    .rec_csb1          (rec_csb1),
    .rec_addr1         (rec_addr1),
    .rec_dout1         (rec_dout1),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_nozzle     (result_nozzle),
    .result_verdict    (result_verdict),
    .result_frequency  (result_frequency),
    .result_damping    (result_damping),
    .result_amplitude  (result_amplitude),
    .result_fault_count(result_fault_count)
  );

  // SCAN
  // The chains are stitched in layout, so scan_en and scan_in have no load here.
  assign scan_out = 8'd0;

endmodule
