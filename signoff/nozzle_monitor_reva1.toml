include = ["signoff/nozzle_monitor_reva1.limits.toml", "signoff/nozzle_monitor.sources.toml"]
design = "$reva1/design.json"

[vars]
reva1 = "build/reva1"

# The spare pool can't build revision A1 (runs/r17), and its changed nets are not routed. The
# layout judged is the ECO's connected database, and the checks that need wires are pending.
[files]
synth = "$reva1/flow/synth/nozzle_monitor.v"
def = "$reva1/eco/reva1_patched.def"
gds = "$reva1/flow/results/sky130hd/nozzle_monitor/reva1/6_final.gds"

[frozen]
start = "build/flow/results/sky130hd/nozzle_monitor/base/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
except = [
  "spare_control_0",
  "spare_control_1",
  "spare_control_2",
  "spare_control_3",
  "spare_control_4",
  "spare_control_5",
  "spare_control_6",
  "spare_control_7",
  "spare_control_8",
  "spare_lane1_upper_0",
  "_120519_",
  "_118143_",
  "g_lane[1].u_lane.s6_p11[19]$_DFF_P_",
]
reason = "the revision A1 ECO: spare_control_0 to 7 are the flag's next-value gates and the read-back of COMMAND bit 1, spare_control_8 the flag's register (a new sink on the clock leaf of lane 1's write registers, at the head of scan chain 2) and spare_lane1_upper_0 the read-back of ID bit 5; _120519_ and _118143_ are the next-value gates of the return registers of bits 1 and 5, which take the read-back on B2, and the scan flop g_lane[1].u_lane.s6_p11[19] takes the flag on its scan input"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# A spare moved in the layout passes the frozen check, which the except blinds to it, and must
# fail the compare of revision A's and A1's placements.
[[fault]]
name = "moved_spare"
build = "python3 tests/faults/move_component.py build/reva1/eco/reva1_patched.def spare_control_0 4.6"
needs = ["build/flow/results/sky130hd/nozzle_monitor/base/6_final.def", "build/reva1/eco/reva1_patched.def"]
command = "make -s reva1-placement"
says = "cells: 155492 of 155493 in place"
