`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime SHIFT_PERIOD = 40ns;
  localparam int REPORTED_MISMATCHES = 10;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [1:0]  sense_valid = '0;
  logic [7:0]  sense_channel = '0;
  logic [23:0] sense_sample = '0;
  logic [1:0]  sense_first = '0;
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [9:0]  desc_nozzle = '0;
  logic        desc_learn = 1'b0;
  logic        desc_restart = 1'b0;
  logic        result_valid;
  logic        result_ready = 1'b0;
  logic [9:0]  result_nozzle;
  logic [1:0]  result_verdict;
  logic [15:0] result_frequency;
  logic [15:0] result_damping;
  logic [15:0] result_amplitude;
  logic [7:0]  result_fault_count;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  nozzle_monitor dut (.*);

  int length [CHAINS];
  int longest;
  int pattern_bits;
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failures;
  int position;
  logic [31:0] state;

  initial begin
    // CHAIN LENGTHS
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $fatal(1, "No length for scan chain %0d (+chain_length%0d=N).", c, c);
      end
      longest = length[c] > longest ? length[c] : longest;
    end
    pattern_bits = longest + 16;

    // PATTERN
    // One 32-bit Galois LFSR per chain, each from its own seed.
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[pattern_bits];
      state = 32'h1 + 32'h9e37_79b9 * (c + 1);
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
        pattern[c][bit_index] = state[0];
      end
      scan_in[c] = pattern[c][0];
    end

    // SHIFT
    // Inputs change and outputs are read on the falling edge, half a period after the rising edge
    // that moved the chains. After rising edge r, the last flop of a chain of length L holds the
    // bit that was at scan_in for rising edge r - L + 1.
    for (int edge_index = 0; edge_index < pattern_bits + longest - 1; edge_index++) begin
      #(SHIFT_PERIOD / 2);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk = 1'b0;
      ring_clk = 1'b0;

      for (int c = 0; c < CHAINS; c++) begin
        position = edge_index - length[c] + 1;
        if (position >= 0 && position < pattern_bits) begin
          checked[c]++;
          if (scan_out[c] !== pattern[c][position]) begin
            if (mismatches[c] < REPORTED_MISMATCHES) begin
              $display("Chain %0d, bit %0d: scan_out %b, expected %b.", c, position, scan_out[c],
                       pattern[c][position]);
            end
            mismatches[c]++;
          end
        end
        scan_in[c] = edge_index + 1 < pattern_bits ? pattern[c][edge_index + 1] : 1'b0;
      end
    end

    // SUMMARY
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("Chain %0d: %0d flops, %0d bits checked, %0d wrong.", c, length[c], checked[c],
               mismatches[c]);
      if (mismatches[c] != 0 || checked[c] != pattern_bits) failures++;
    end
    if (failures != 0) begin
      $fatal(1, "Scan shift FAILED: %0d of %0d chains.", failures, CHAINS);
    end
    $display("Scan shift PASSED: %0d chains, %0d bits each.", CHAINS, pattern_bits);
    $finish;
  end

endmodule
