# The tester shifts at 25 MHz on the core clock pin.
set core_period 40.0
source constraints/clocks.sdc

# MODE
# Shift holds the scan enable high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift bypasses the reset synchronizers and forces the clock gates on.
set_case_analysis 1 [get_ports scan_mode]

source constraints/margins.sdc
source constraints/interfaces.sdc
