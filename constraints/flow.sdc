set core_period 9.259
source constraints/clocks.sdc

# MODE
# scan_mode only bypasses the reset synchronizers and opens the clock gates, and it is a
# constant in every sign-off mode. Left free it would time the core reset pin straight to the
# result outputs at the mission clock, a path that exists in no mode.
set_case_analysis 0 [get_ports scan_mode]

source constraints/margins.sdc
source constraints/interfaces.sdc

# SCAN ENABLE
# Layout leaves scan_en free, so that shift paths get hold repair and the enable a buffer tree.
# Sign-off holds it by case analysis in each mode.
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
