// Register map, commands and status counters of the monitor.
module control_registers #(
  parameter int LANE_COUNT = 2
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_mode,

  // RING ACCESS
  input  logic                  reg_access,
  input  logic                  reg_write,
  input  logic [5:0]            reg_address,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,

  // CONFIGURATION
  output logic                  enable,
  output logic [7:0]            settle,
  output logic [7:0]            fit,
  output logic [3:0]            forget_shift,
  output logic [23:0]           p_init,
  output logic [15:0]           tol_frequency,
  output logic [15:0]           tol_damping,
  output logic [15:0]           tol_amplitude,
  output logic [11:0]           marker_timeout,

  // RECORD COMMANDS
  output logic                  cmd_start,
  output logic [1:0]            cmd_code,
  output logic [9:0]            cmd_index,
  output logic [31:0]           cmd_low,
  output logic [31:0]           cmd_high,
  input  logic                  cmd_busy,
  input  logic                  cmd_read_done,
  input  logic [31:0]           cmd_read_low,
  input  logic [31:0]           cmd_read_high,

  // EVENTS
  input  logic [1:0]            samples_taken,      // count at this edge, 0 to 2
  input  logic [1:0]            sample_dropped,     // one bit per dropped sample
  input  logic [1:0]            ingress_discarded,  // one bit per sample discarded at ingress
  input  logic [1:0]            samples_discarded,  // count discarded by the slots, 0 to 2
  input  logic [LANE_COUNT-1:0] comp_push,
  input  logic [LANE_COUNT-1:0] early_end
);

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h01;
  localparam logic [5:0] ADDR_WINDOW = 6'h02;
  localparam logic [5:0] ADDR_TRACKER = 6'h03;
  localparam logic [5:0] ADDR_P_INIT = 6'h04;
  localparam logic [5:0] ADDR_TOL_FREQ = 6'h05;
  localparam logic [5:0] ADDR_TOL_DAMP = 6'h06;
  localparam logic [5:0] ADDR_TOL_AMP = 6'h07;
  localparam logic [5:0] ADDR_RECORD_INDEX = 6'h08;
  localparam logic [5:0] ADDR_RECORD_LOW = 6'h09;
  localparam logic [5:0] ADDR_RECORD_HIGH = 6'h0A;
  localparam logic [5:0] ADDR_COMMAND = 6'h0B;
  localparam logic [5:0] ADDR_STAT_SAMPLES = 6'h0C;
  localparam logic [5:0] ADDR_STAT_DROPPED = 6'h0D;
  localparam logic [5:0] ADDR_STAT_WINDOWS = 6'h0E;
  localparam logic [5:0] ADDR_STAT_CYCLES = 6'h0F;
  localparam logic [5:0] ADDR_MARKER_TIMEOUT = 6'h10;
  localparam logic [5:0] ADDR_STAT_DISCARDED = 6'h11;

  localparam logic [3:0] REVISION = 4'd0;
  localparam logic [31:0] ID_VALUE = {16'h4E4D, 8'd0, REVISION, 4'(LANE_COUNT)};

  localparam logic [31:0] CODE_RECORD_READ = 32'd1;
  localparam logic [31:0] CODE_CLEAR_RECORDS = 32'd3;
  localparam logic [31:0] CODE_SNAPSHOT = 32'd4;

  // WRITE DECODE
  logic write;
  logic config_write;
  logic command_busy;
  logic start_record;
  logic start_snapshot;
  logic snapshot_due;

  assign write = reg_access && reg_write;
  assign config_write = write && (reg_address >= ADDR_CONTROL && reg_address <= ADDR_RECORD_INDEX
                                  || reg_address == ADDR_MARKER_TIMEOUT);
  assign start_record = write && reg_address == ADDR_COMMAND && !command_busy
                        && reg_wdata >= CODE_RECORD_READ && reg_wdata <= CODE_CLEAR_RECORDS;
  assign start_snapshot = write && reg_address == ADDR_COMMAND && !command_busy
                          && reg_wdata == CODE_SNAPSHOT;

  // WINDOW CLAMP
  logic [8:0] window_length;
  logic [7:0] window_fit;

  assign window_length = {1'b0, reg_wdata[7:0]} + {1'b0, reg_wdata[15:8]};
  assign window_fit = window_length < 9'd32 ? 8'd32 - reg_wdata[7:0] : reg_wdata[15:8];

  // MARKER TIMEOUT CLAMP
  logic [11:0] timeout_value;

  assign timeout_value = reg_wdata[11:6] == 6'd0 ? 12'd64 : reg_wdata[11:0];

  // CONFIGURATION REGISTERS
  // Their clock runs only for a ring write or a reset.
  logic config_clk;
  logic clamp_enable;
  logic [9:0] record_index;

  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_write || core_reset),
    .test_enable(scan_mode),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (core_reset) begin
      enable <= 1'b0;
      settle <= 8'h08;
      fit <= 8'h38;
      forget_shift <= 4'd5;
      p_init <= 24'h100000;
      tol_frequency <= 16'h0400;
      tol_damping <= 16'h0100;
      tol_amplitude <= 16'h1000;
      record_index <= 10'd0;
      marker_timeout <= 12'd4095;
    end else begin
      if (config_write && reg_address == ADDR_CONTROL)
        enable <= reg_wdata[0];
      if (config_write && reg_address == ADDR_WINDOW) begin
        settle <= reg_wdata[7:0];
        fit <= window_fit;
      end
      if (config_write && reg_address == ADDR_TRACKER)
        forget_shift <= reg_wdata[3:0];
      if (config_write && reg_address == ADDR_P_INIT)
        p_init <= reg_wdata[23:0];
      if (config_write && reg_address == ADDR_TOL_FREQ)
        tol_frequency <= reg_wdata[15:0];
      if (config_write && reg_address == ADDR_TOL_DAMP)
        tol_damping <= reg_wdata[15:0];
      if (config_write && reg_address == ADDR_TOL_AMP)
        tol_amplitude <= reg_wdata[15:0];
      if (config_write && reg_address == ADDR_RECORD_INDEX)
        record_index <= reg_wdata[9:0];
      if (config_write && reg_address == ADDR_MARKER_TIMEOUT)
        marker_timeout <= timeout_value;
    end
  end

  // Revision B replaces this constant with a flop on the configuration clock.
  assign clamp_enable = 1'b0;

  // RECORD DATA
  // A record read that completes at the edge of a ring write to the same register wins.
  logic [31:0] record_low;
  logic [31:0] record_high;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      record_low <= 32'd0;
      record_high <= 32'd0;
    end else if (cmd_read_done) begin
      record_low <= cmd_read_low;
      record_high <= cmd_read_high;
    end else if (write) begin
      if (reg_address == ADDR_RECORD_LOW)
        record_low <= reg_wdata;
      if (reg_address == ADDR_RECORD_HIGH)
        record_high <= reg_wdata;
    end
  end

  // COMMANDS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      snapshot_due <= 1'b0;
    end else begin
      snapshot_due <= start_snapshot;
    end
  end

  // A record command goes to the classifier in the cycle of the ring write, so that its first step
  // can be taken two edges after the write. The classifier holds busy from the write edge until the
  // command ends, a record read until its data is in RECORD_LOW and RECORD_HIGH.
  assign cmd_start = start_record;
  assign cmd_code = reg_wdata[1:0];
  assign command_busy = snapshot_due || cmd_busy;

  assign cmd_index = record_index;
  assign cmd_low = record_low;
  assign cmd_high = record_high;

  // STATUS COUNTERS
  logic [31:0] count_samples;
  logic [31:0] count_dropped;
  logic [31:0] count_windows;
  logic [31:0] count_cycles;
  logic [31:0] count_discarded;
  logic [1:0]  dropped_now;
  logic [2:0]  discarded_now;
  logic [2:0]  windows_now;

  assign dropped_now = {1'b0, sample_dropped[0]} + {1'b0, sample_dropped[1]};
  assign discarded_now = 3'(ingress_discarded[0]) + 3'(ingress_discarded[1]) + 3'(samples_discarded);

  always_comb begin
    windows_now = '0;
    for (int lane = 0; lane < LANE_COUNT; lane++)
      windows_now = windows_now + 3'(comp_push[lane]) + 3'(early_end[lane]);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count_samples <= 32'd0;
      count_dropped <= 32'd0;
      count_windows <= 32'd0;
      count_cycles <= 32'd0;
      count_discarded <= 32'd0;
    end else begin
      count_samples <= count_samples + 32'(samples_taken);
      count_dropped <= count_dropped + 32'(dropped_now);
      count_windows <= count_windows + 32'(windows_now);
      count_cycles <= count_cycles + 32'd1;
      count_discarded <= count_discarded + 32'(discarded_now);
    end
  end

  // SNAPSHOT
  logic [31:0] stat_samples;
  logic [31:0] stat_dropped;
  logic [31:0] stat_windows;
  logic [31:0] stat_cycles;
  logic [31:0] stat_discarded;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stat_samples <= 32'd0;
      stat_dropped <= 32'd0;
      stat_windows <= 32'd0;
      stat_cycles <= 32'd0;
      stat_discarded <= 32'd0;
    end else if (snapshot_due) begin
      stat_samples <= count_samples;
      stat_dropped <= count_dropped;
      stat_windows <= count_windows;
      stat_cycles <= count_cycles;
      stat_discarded <= count_discarded;
    end
  end

  // READ
  always_comb begin
    case (reg_address)
      ADDR_ID:             reg_rdata = ID_VALUE;
      ADDR_CONTROL:        reg_rdata = {30'd0, clamp_enable, enable};
      ADDR_WINDOW:         reg_rdata = {16'd0, fit, settle};
      ADDR_TRACKER:        reg_rdata = {28'd0, forget_shift};
      ADDR_P_INIT:         reg_rdata = {8'd0, p_init};
      ADDR_TOL_FREQ:       reg_rdata = {16'd0, tol_frequency};
      ADDR_TOL_DAMP:       reg_rdata = {16'd0, tol_damping};
      ADDR_TOL_AMP:        reg_rdata = {16'd0, tol_amplitude};
      ADDR_RECORD_INDEX:   reg_rdata = {22'd0, record_index};
      ADDR_RECORD_LOW:     reg_rdata = record_low;
      ADDR_RECORD_HIGH:    reg_rdata = record_high;
      ADDR_COMMAND:        reg_rdata = {31'd0, command_busy};
      ADDR_STAT_SAMPLES:   reg_rdata = stat_samples;
      ADDR_STAT_DROPPED:   reg_rdata = stat_dropped;
      ADDR_STAT_WINDOWS:   reg_rdata = stat_windows;
      ADDR_STAT_CYCLES:    reg_rdata = stat_cycles;
      ADDR_MARKER_TIMEOUT: reg_rdata = {20'd0, marker_timeout};
      ADDR_STAT_DISCARDED: reg_rdata = stat_discarded;
      default:             reg_rdata = 32'd0;
    endcase
  end

endmodule
