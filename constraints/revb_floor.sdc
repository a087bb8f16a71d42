# REVISION B: COVARIANCE FLOOR
# Read after func.sdc or shift.sdc, for revision B only. The floor is P_INIT >>> 8, taken from
# each lane's registered copy of P_INIT (s0_p_init) through the ECO's floor copies, and it acts
# while the clamp enable (CONTROL [1]) is set. Neither changes at an edge after which a lane
# writes its state macros at the next edge, since the interface specification allows P_INIT
# and CONTROL [1] to change only while no descriptor is outstanding: the RTL of revision B
# asserts this in every bench run (floor_change_check), and a run that breaks the rule trips it
# (make revb-floor-check-bad). Their paths to the state macros therefore have two cycles for
# setup.
set floor_registers [get_cells {g_lane*.u_lane.s0_p_init*$_DFF_P_}]
set floor_copies [get_pins -of_objects [get_cells revb_cell_lane*_floor_*] -filter "direction == output"]
set clamp_register [get_cells {u_registers.clamp_enable$_DFFE_PP_}]
set state_inputs [get_pins -of_objects [get_cells {g_lane*.u_lane.u_state.g_word*.u_sram}] -filter "name =~ din0*"]
set_multicycle_path -setup 2 -from $floor_registers -through $floor_copies
set_multicycle_path -setup 2 -from $clamp_register -to $state_inputs
# The hold checks of the same paths stay at the launch edge.
set_multicycle_path -hold 1 -from $floor_registers -through $floor_copies
set_multicycle_path -hold 1 -from $clamp_register -to $state_inputs
