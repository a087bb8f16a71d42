include = ["signoff/nozzle_monitor_revb.limits.toml", "signoff/nozzle_monitor.sources.toml"]
design = "build/revb/design.json"

[files]
synth = "build/revb/flow/synth/nozzle_monitor.v"
def = "build/revb/flow/results/sky130hd/nozzle_monitor/revb/6_final.def"
gds = "build/revb/flow/results/sky130hd/nozzle_monitor/revb/6_final.gds"

[frozen]
start = "build/flow/results/sky130hd/nozzle_monitor/base/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
except = [
  "revb_cell_*",
  "u_registers.clamp_enable*",
  "u_registers.read_*",
  "u_registers.enable$_DFFE_PP_",
  "u_ring.return_data[1]$_DFFE_PP_",
  "u_ring.return_data[4]$_DFFE_PP_",
  "g_lane[0].u_lane.u_state.g_word[1].u_sram",
  "g_lane[0].u_lane.u_state.g_word[2].u_sram",
  "g_lane[0].u_lane.u_state.g_word[3].u_sram",
  "g_lane[1].u_lane.u_state.g_word[1].u_sram",
  "g_lane[1].u_lane.u_state.g_word[2].u_sram",
  "g_lane[1].u_lane.u_state.g_word[3].u_sram",
]
reason = "the revision B ECO: revb_cell_* are the floor compares with their value taps and keep inverters, the floor copies, the clamp enable repeaters, the multiplexers and the buffers that take ECO loads off revision A nets, u_registers.clamp_enable* the CONTROL bit 1 register (a new sink on the configuration clock leaf) and its load, u_registers.read_* the read-back of CONTROL bit 1 and ID bit 4; CONTROL.enable takes the new register on its scan input, the two return registers take the read-back on their next-value input and the state macros of p11 and p22 take their write data from the multiplexers"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400

# The frozen check looks past the state macros that the except names, so a move of one of them
# would pass it. The ECO moves no cell of revision A, and this bound holds it to that.
[[goal]]
figure = "cells_moved"
max = 0

# A state macro moved in the final layout passes the frozen check, which the except blinds to it,
# and must fail the compare of revision A's and B's placements.
[[fault]]
name = "moved_state_macro"
build = "python3 tests/faults/move_component.py build/revb/flow/results/sky130hd/nozzle_monitor/revb/6_final.def g_lane[0].u_lane.u_state.g_word[1].u_sram 60"
needs = ["build/flow/results/sky130hd/nozzle_monitor/base/6_final.def", "build/revb/flow/results/sky130hd/nozzle_monitor/revb/6_final.def"]
command = "make -s revb-placement"
says = "macros: 11 of 12 in place"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/revb_floor.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/revb_floor.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["sim/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"

[[timing.macro_pin]]
name = ["*u_sram/addr0[*]", "*u_sram/addr1[*]", "*u_sram/wmask0[*]"]
reason = "the kit's view limits these pins to 40 ps, which no cell meets at ss (43 ps from a buf_12 at the pin); the SDC's limit holds them"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge", "u_ring.request"]
reason = "levels of the four-phase ring handshake, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.g_sync_assert.u_sync.stage2"]
to = ["u_ring.u_core_reset_sync.stage1"]
reason = "the core's reset state, passed into the ring domain as a level so that a frame finding the core in reset returns not done"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.g_async_assert.u_sync.stage1", "u_ring_reset.g_async_assert.u_sync.stage2"]
modes = ["func"]
reason = "the ring reset asserts asynchronously and releases through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.g_sync_assert.u_sync.stage1"]
modes = ["func"]
reason = "the core reset enters through the D input of its two-flop synchronizer, so it asserts and releases on clk edges"

[[crossing]]
scheme = "qualified"
from = ["u_ring.return_done", "u_ring.return_data"]
reason = "the core's answer is held from its acknowledge until the request falls, and the ring side loads it only when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.buffer_address", "u_ring.buffer_data", "u_ring.buffer_write"]
reason = "the transfer buffer is held from R7 until the acknowledge is seen, and the core reads it only at the edge its synchronized request rises"
