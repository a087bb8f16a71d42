set core_period 9.259
source constraints/clocks.sdc

# MODE
# Mission mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Mission mode runs the reset synchronizers and clock gates normally.
set_case_analysis 0 [get_ports scan_mode]

source constraints/margins.sdc
source constraints/interfaces.sdc
