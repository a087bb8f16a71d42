# BOARD
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# SENSE STREAM
set sense_inputs [get_ports sense_*]
set_input_delay {*}$core_outside -max 4.2 $sense_inputs
set_input_delay {*}$core_outside -min 0.0 $sense_inputs

# DESCRIPTORS
set desc_inputs [get_ports {desc_valid desc_nozzle[*] desc_learn desc_restart}]
set_input_delay {*}$core_outside -max 3.7 $desc_inputs
set_input_delay {*}$core_outside -min 0.0 $desc_inputs
set_output_delay {*}$core_outside -max 3.7 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports desc_ready]

# RESULTS
set_input_delay {*}$core_outside -max 4.6 [get_ports result_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports result_ready]
set result_outputs [get_ports -filter "direction == output" result_*]
set_output_delay {*}$core_outside -max 4.6 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# REGISTER RING
set_input_delay {*}$ring_outside -max 16.0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 16.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# SCAN
# Chains 0 to 6 shift on clk and chain 7 on ring_clk.
set scan_budget [expr {0.4 * $core_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set ring_scan_budget [expr {0.4 * 40.0}]
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# RESETS
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

# rst_n is sampled by the core reset synchronizer (and passes its scan bypass straight to the
# resets in shift), so it has no timing relation to clk. Its wire is bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# No hold relation to clk exists for the asynchronous core reset input.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n asserts the ring domain asynchronously and releases through its synchronizer, so its
# arrival has no relation to ring_clk. Its wire is bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold or removal relation to ring_clk exists for the asynchronous ring reset input.
set_false_path -hold -from [get_ports ring_rst_n]
