include = ["signoff/nozzle_monitor_lp.limits.toml", "signoff/nozzle_monitor.sources.toml"]
design = "design.json"

# The variant names the layout under build/lp; sign-off takes the released one unless -D names a trial.
[vars]
variant = "lp"

[files]
synth = "build/lp/flow/synth/nozzle_monitor.v"
def = "build/lp/flow/results/sky130hd/nozzle_monitor/$variant/6_final.def"
gds = "build/lp/flow/results/sky130hd/nozzle_monitor/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lp/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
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
