kind = "block"
kit = "sky130hd"
cells = 156000                     # twice the planned 78,000 placed cells

[timing]
max_delay_ns = 9.259               # crossings and asynchronous inputs, one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.259                  # 108 MHz
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz on the core clock pin
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40.0                   # 25 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.28]

[[timing.port]]
name = "sense_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "desc_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "result_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]            # 16 ns in shift

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

[[goal]]
figure = "bench_samples_per_kcycle"
min = 2000

[[goal]]
figure = "bench_dropped_samples"
max = 0

[[goal]]
figure = "die_area_um2"
max = 7600000                      # outline at 56% starting utilization and 1.3 to 1, set at RTL freeze
