include = "signoff/nozzle_monitor.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/nozzle_monitor.v"
def = "build/flow/results/sky130hd/nozzle_monitor/base/6_final.def"
gds = "build/flow/results/sky130hd/nozzle_monitor/base/6_final.gds"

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
