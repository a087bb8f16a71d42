// Verdicts against the nozzle records, record commands and the result port.
module classifier #(
  parameter int  DEPTH_BITS = 9,
  localparam int LANE_COUNT = 1 << (10 - DEPTH_BITS)
) (
  input  logic                             clk,
  input  logic                             core_reset,
  input  logic                             test_mode,

  // MEASURES
  input  logic                             ext_valid,
  input  logic [9:0]                       ext_nozzle,
  input  logic                             ext_learn,
  input  logic                             ext_valid_window,
  input  logic [15:0]                      ext_frequency,
  input  logic [15:0]                      ext_damping,
  input  logic [15:0]                      ext_amplitude,
  input  logic                             classifier_due,

  // EARLY ENDS
  input  logic                             early_valid,
  input  logic [9:0]                       early_nozzle,
  output logic                             early_taken,

  // TOLERANCES
  input  logic [15:0]                      tol_frequency,
  input  logic [15:0]                      tol_damping,
  input  logic [15:0]                      tol_amplitude,

  // RECORD COMMANDS
  input  logic                             cmd_start,
  input  logic [1:0]                       cmd_code,
  input  logic [9:0]                       cmd_index,
  input  logic [31:0]                      cmd_low,
  input  logic [31:0]                      cmd_high,
  output logic                             cmd_busy,
  output logic                             cmd_read_done,
  output logic [31:0]                      cmd_read_low,
  output logic [31:0]                      cmd_read_high,

  // RECORD MACROS
  output logic [LANE_COUNT-1:0]            rec_csb0,
  output logic [LANE_COUNT-1:0]            rec_web0,
  output logic [LANE_COUNT*DEPTH_BITS-1:0] rec_addr0,
  output logic [LANE_COUNT*64-1:0]         rec_din0,
  output logic [LANE_COUNT-1:0]            rec_csb1,
  output logic [LANE_COUNT*DEPTH_BITS-1:0] rec_addr1,
  input  logic [LANE_COUNT*64-1:0]         rec_dout1,

  // RESULT PORT
  output logic                             result_valid,
  input  logic                             result_ready,
  output logic [9:0]                       result_nozzle,
  output logic [1:0]                       result_verdict,
  output logic [15:0]                      result_frequency,
  output logic [15:0]                      result_damping,
  output logic [15:0]                      result_amplitude,
  output logic [7:0]                       result_fault_count
);

  localparam logic [1:0] CODE_READ = 2'd1;
  localparam logic [1:0] CODE_WRITE = 2'd2;
  localparam logic [1:0] CODE_CLEAR = 2'd3;

  localparam logic [1:0] VERDICT_HEALTHY = 2'd0;
  localparam logic [1:0] VERDICT_FAULT = 2'd1;
  localparam logic [1:0] VERDICT_NO_BASELINE = 2'd2;
  localparam logic [1:0] VERDICT_INVALID = 2'd3;

  function automatic logic lane_of(input logic nozzle_top);
    lane_of = (LANE_COUNT == 2) ? nozzle_top : 1'b0;
  endfunction

  function automatic logic beyond(input logic [15:0] measure, input logic [15:0] baseline,
                                  input logic [15:0] tolerance);
    logic [16:0] difference;
    difference = (measure >= baseline) ? 17'(measure) - 17'(baseline) : 17'(baseline) - 17'(measure);
    beyond = difference > 17'(tolerance);
  endfunction

  // CLASSIFIER PHASES
  // phase[k] is high in the cycle after edge P+34+k.
  logic [5:0] phase;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase <= '0;
    end else begin
      phase <= {phase[4:0], ext_valid};
    end
  end

  // ENTRY AT P+34
  logic [9:0]  nozzle;
  logic        learn;
  logic        valid_window;
  logic [15:0] frequency;
  logic [15:0] damping;
  logic [15:0] amplitude;

  always_ff @(posedge clk) begin
    if (ext_valid) begin
      nozzle <= ext_nozzle;
      learn <= ext_learn;
      valid_window <= ext_valid_window;
      frequency <= ext_frequency;
      damping <= ext_damping;
      amplitude <= ext_amplitude;
    end
  end

  // RECORD AT P+36
  logic [63:0] read_word;
  logic [15:0] base_frequency;
  logic [15:0] base_damping;
  logic [15:0] base_amplitude;
  logic [7:0]  fault_count;
  logic        baseline_valid;

  assign read_word = rec_dout1[64*lane_of(nozzle[9]) +: 64];

  always_ff @(posedge clk) begin
    if (phase[1]) begin
      base_frequency <= read_word[15:0];
      base_damping <= read_word[31:16];
      base_amplitude <= read_word[47:32];
      fault_count <= read_word[55:48];
      baseline_valid <= read_word[56];
    end
  end

  // TOLERANCE CHECK AT P+37
  logic out_of_tolerance;

  always_ff @(posedge clk) begin
    if (phase[2]) begin
      out_of_tolerance <= beyond(frequency, base_frequency, tol_frequency) ||
                          beyond(damping, base_damping, tol_damping) ||
                          beyond(amplitude, base_amplitude, tol_amplitude);
    end
  end

  // VERDICT AT P+38
  logic [1:0]  verdict_next;
  logic [7:0]  count_next;
  logic [63:0] record_next;
  logic [1:0]  verdict;
  logic [7:0]  result_count;

  always_comb begin
    if (!valid_window) begin
      verdict_next = VERDICT_INVALID;
    end else if (!baseline_valid) begin
      verdict_next = VERDICT_NO_BASELINE;
    end else if (out_of_tolerance) begin
      verdict_next = VERDICT_FAULT;
    end else begin
      verdict_next = VERDICT_HEALTHY;
    end

    count_next = fault_count;
    if (verdict_next == VERDICT_FAULT && fault_count != 8'hFF) begin
      count_next = fault_count + 8'd1;
    end

    if (learn) begin
      record_next = {7'd0, 1'b1, 8'd0, amplitude, damping, frequency};
    end else begin
      record_next = {7'd0, baseline_valid, count_next, base_amplitude, base_damping, base_frequency};
    end
  end

  always_ff @(posedge clk) begin
    if (phase[3]) begin
      verdict <= verdict_next;
      result_count <= (learn && valid_window) ? 8'd0 : count_next;
    end
  end

  // RECORD COMMANDS
  // A step is issued only where the extractor reports no classifier entry near it, so the
  // macro pins below are never wanted by both sides at one edge.
  logic                  command_busy;
  logic [1:0]            command_code;
  logic [9:0]            command_index;
  logic                  command_lane;
  logic                  command_final;
  logic                  read_capture;
  logic                  command_issue;
  logic                  final_step;
  logic [DEPTH_BITS-1:0] command_address;

  assign command_issue = command_busy && !command_final && !read_capture && !classifier_due;
  assign command_address = command_index[DEPTH_BITS-1:0];
  assign final_step = (command_code != CODE_CLEAR) || (command_address == '1);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_busy <= 1'b0;
      command_final <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      if (!command_busy && cmd_start && cmd_code != 2'd0) begin
        command_busy <= 1'b1;
        command_code <= cmd_code;
        command_index <= (cmd_code == CODE_CLEAR) ? 10'd0 : cmd_index;
      end

      if (command_issue) begin
        command_lane <= lane_of(command_index[9]);
        command_index <= command_index + 10'd1;
        command_final <= final_step;
      end

      if (command_final) begin
        command_final <= 1'b0;
        if (command_code == CODE_READ) begin
          read_capture <= 1'b1;
        end else begin
          command_busy <= 1'b0;
        end
      end

      if (read_capture) begin
        read_capture <= 1'b0;
        command_busy <= 1'b0;
      end
    end
  end

  assign cmd_busy = command_busy;

  // The read word goes from the macros straight into RECORD_LOW and RECORD_HIGH at the edge after
  // the step, on the same path as the baseline read above.
  assign cmd_read_done = read_capture;
  assign cmd_read_low = rec_dout1[64*command_lane +: 32];
  assign cmd_read_high = rec_dout1[64*command_lane+32 +: 32];

  // RECORD MACRO PINS
  for (genvar L = 0; L < LANE_COUNT; L++) begin : g_lane
    logic [DEPTH_BITS-1:0] read_address;
    logic [DEPTH_BITS-1:0] write_address;
    logic [63:0]           write_word;

    assign rec_web0[L] = 1'b0;
    assign rec_addr0[DEPTH_BITS*L +: DEPTH_BITS] = write_address;
    assign rec_din0[64*L +: 64] = write_word;
    assign rec_addr1[DEPTH_BITS*L +: DEPTH_BITS] = read_address;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        rec_csb1[L] <= 1'b1;
        rec_csb0[L] <= 1'b1;
      end else begin
        if (ext_valid) begin
          rec_csb1[L] <= (lane_of(ext_nozzle[9]) != 1'(L));
        end else if (command_issue && command_code == CODE_READ) begin
          rec_csb1[L] <= (lane_of(command_index[9]) != 1'(L));
        end else begin
          rec_csb1[L] <= 1'b1;
        end

        if (phase[3]) begin
          rec_csb0[L] <= !valid_window || (lane_of(nozzle[9]) != 1'(L));
        end else if (command_issue && command_code == CODE_WRITE) begin
          rec_csb0[L] <= (lane_of(command_index[9]) != 1'(L));
        end else if (command_issue && command_code == CODE_CLEAR) begin
          rec_csb0[L] <= 1'b0;
        end else begin
          rec_csb0[L] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (ext_valid) begin
        read_address <= ext_nozzle[DEPTH_BITS-1:0];
      end else if (command_issue && command_code == CODE_READ) begin
        read_address <= command_address;
      end

      if (phase[3]) begin
        write_address <= nozzle[DEPTH_BITS-1:0];
        write_word <= record_next;
      end else if (command_issue) begin
        write_address <= command_address;
        write_word <= (command_code == CODE_WRITE) ? {cmd_high, cmd_low} : 64'd0;
      end
    end
  end

  // RESULT QUEUE AT P+40
  // An early end goes in at any edge at which the classifier does not push.
  logic [67:0] result_entry;
  logic [67:0] early_entry;
  logic        queue_push;
  logic [67:0] queue_entry;
  logic [67:0] result_head;
  logic        queue_valid;

  assign result_entry = {nozzle, verdict, frequency, damping, amplitude, result_count};
  assign early_entry = {early_nozzle, VERDICT_INVALID, 56'd0};
  assign early_taken = early_valid && !phase[5];
  assign queue_push = phase[5] || early_valid;
  assign queue_entry = phase[5] ? result_entry : early_entry;

  result_queue #(
    .WIDTH(68),
    .DEPTH(48)
  ) u_result_queue (
    .clk       (clk),
    .core_reset(core_reset),
    .test_mode (test_mode),
    .push      (queue_push),
    .push_data (queue_entry),
    .ready     (result_ready),
    .valid     (queue_valid),
    .head      (result_head)
  );

  // The queue clears one edge after the reset asserts, so the port is masked at once.
  assign result_valid = queue_valid && !core_reset;

  assign {result_nozzle, result_verdict, result_frequency, result_damping, result_amplitude,
          result_fault_count} = result_head;

endmodule
