include = ["signoff/nozzle_monitor_reva1.limits.toml", "signoff/nozzle_monitor.sources.toml"]
design = "$reva1/design.json"

# The pool stage's layout is judged by this file with layout set to its DEF, and the frozen
# parts of the final layout against revision A's with start set to that.
[vars]
reva1 = "build/reva1"
layout = "build/reva1/flow/results/sky130hd/nozzle_monitor/reva1/6_final.def"
start = "build/reva1/pool/pool_spliced.def"

[files]
synth = "$reva1/flow/synth/nozzle_monitor.v"
def = "$layout"
gds = "$reva1/flow/results/sky130hd/nozzle_monitor/reva1/6_final.gds"

[frozen]
start = "$start"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
except = [
  "spare_register_0",
  "spare_register_3",
  "spare_register_4",
  "spare_register_5",
  "spare_register_10",
  "spare_register_11",
  "spare_register_12",
  "spare_register_14",
  "spare_register_16",
  "spare_register_18",
  "u_ring.return_data[1]$_DFFE_PP_",
  "u_ring.return_data[5]$_DFFE_PP_",
  "u_registers.stat_windows[20]$_DFFE_PP_",
]
reason = "the revision A1 change on the metal layers: spare_register_0 is the flag's register (a new sink on an ungated clk leaf, ahead of u_registers.stat_windows[20] in its scan chain, which takes the flag on its scan input), spare_register_10 (nand2) joins the two decode nets whose AND is the COMMAND address, 18 and 16 (nor2), 11 and 12 (nand2), 4 (mux2) and 14 (inv) make its next value, 3 (mux2) its read-back on COMMAND bit 1 and 5 (mux2) the read-back of ID bit 5; the group's tie gives the flag's reset and the ID read-back their high level from its HI pin, which the check does not count as a change; u_ring.return_data[1] and [5], the return registers of bits 1 and 5, take the read-backs on their D pins"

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
# fail the compare of the pool stage's and the final placements.
[[fault]]
name = "moved_spare"
build = "python3 tests/faults/move_component.py build/reva1/flow/results/sky130hd/nozzle_monitor/reva1/6_final.def spare_register_3 4.6"
needs = ["build/flow/results/sky130hd/nozzle_monitor/base/6_final.def", "build/reva1/pool/pool_spliced.def", "build/reva1/flow/results/sky130hd/nozzle_monitor/reva1/6_final.def"]
command = "make -s reva1-placement"
says = "cells: 162079 of 162080 in place"
