# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Met4 is also a signal layer, so its straps are sparse: 60 tracks per pair.
# Met5 carries no signals and its straps are the block's supply pins, on the
# pitch that chip integration lays its own met5 straps over.
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 55.2 -offset 13.8
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMS
# Met5 straps cross each macro and land on the met4 sides of its ring. Core
# met4 straps stop at the keep-out, clear of the macro's met4 pins.
define_pdn_grid -name sram -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {5.52 5.44} \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
