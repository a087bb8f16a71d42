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

endmodule
