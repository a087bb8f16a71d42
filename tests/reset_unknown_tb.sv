// Four-state check that no control output is unknown once both resets have acted.
module reset_unknown_tb;
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        desc_ready;
  logic        result_valid;
  logic [9:0]  result_nozzle;
  logic [1:0]  result_verdict;
  logic [15:0] result_frequency;
  logic [15:0] result_damping;
  logic [15:0] result_amplitude;
  logic [7:0]  result_fault_count;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;
  int          reset_cycles = 4;
  int          unknown = 0;

  always #4.6295 clk = !clk;
  always #20 ring_clk = !ring_clk;

  nozzle_monitor dut (
    .clk(clk), .rst_n(rst_n),
    .sense_valid(2'b00), .sense_channel(8'h00), .sense_sample(24'h000000), .sense_first(2'b00),
    .desc_valid(1'b0), .desc_ready(desc_ready), .desc_nozzle(10'd0), .desc_learn(1'b0), .desc_restart(1'b0),
    .result_valid(result_valid), .result_ready(1'b1), .result_nozzle(result_nozzle), .result_verdict(result_verdict),
    .result_frequency(result_frequency), .result_damping(result_damping), .result_amplitude(result_amplitude),
    .result_fault_count(result_fault_count),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_valid(1'b0), .ring_in_data(8'h00),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  // CONTROL OUTPUTS AFTER RESET
  task automatic check(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknown++;
      $display("%0t ns: %s is unknown (%b)", $time, name, value);
    end
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    if ($test$plusargs("skip_core_reset")) rst_n = 1'b1;
    repeat (reset_cycles) @(posedge clk);
    repeat (3) @(posedge ring_clk);
    #1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      check("desc_ready", 32'(desc_ready));
      check("result_valid", 32'(result_valid));
      check("ring_out_valid", 32'(ring_out_valid));
      check("scan_out", 32'(scan_out));
    end
    if (unknown == 0) $display("Reset check PASSED: no control output unknown after reset");
    else $fatal(1, "Reset check FAILED: %0d unknown samples", unknown);
    $finish;
  end
endmodule
