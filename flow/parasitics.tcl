# WIRES BY CORNER
# The platform's fitted values, scaled by the kit's max and min extraction rules against nominal,
# so that the slow corner sees max RC and the fast corner min RC as sign-off does.
foreach {corner layer capacitance resistance} {
  slow li1  1.5500e-04 9.5384e-02
  slow met1 1.8209e-04 1.2010e-03
  slow met2 1.4577e-04 1.2010e-03
  slow met3 2.2631e-04 2.1293e-04
  slow met4 1.6180e-04 2.1293e-04
  slow met5 1.6950e-04 2.2800e-05
  fast li1  1.4076e-04 5.3618e-02
  fast met1 1.6857e-04 6.7580e-04
  fast met2 1.3503e-04 6.7580e-04
  fast met3 2.0152e-04 1.1643e-04
  fast met4 1.4238e-04 1.1643e-04
  fast met5 1.4759e-04 1.3549e-05
} {
  set_layer_rc -corner $corner -layer $layer -capacitance $capacitance -resistance $resistance
}

# VIAS
set_layer_rc -via mcon -resistance 9.249146E-3
set_layer_rc -via via -resistance 4.5E-3
set_layer_rc -via via2 -resistance 3.368786E-3
set_layer_rc -via via3 -resistance 0.376635E-3
set_layer_rc -via via4 -resistance 0.00580E-3

# ESTIMATES
foreach corner {slow fast} {
  set_wire_rc -corner $corner -signal -layer met1
  set_wire_rc -corner $corner -clock -layer met3
}
