# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]

# RING CLOCK
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# MARGINS
set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CROSSINGS
# One core period, whatever the mode, since the limit on crossings is set in mission terms.
set crossing_bound 9.259

# The ring and core clocks are asynchronous. Every path between them ends on a two-flop
# synchronizer or on a core register that loads the transfer buffer while the buffer is held by
# the four-phase handshake, so the data delay is bounded to one core period and hold is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold across the asynchronous crossing from the ring domain has no meaning (see the bound above).
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The core answers through the acknowledge level, its synchronized reset state and the read data,
# which the ring domain samples only through synchronizers or after the acknowledge has crossed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold across the asynchronous crossing into the ring domain has no meaning (see the bound above).
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
