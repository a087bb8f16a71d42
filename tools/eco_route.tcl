# Routing rules for the ECO's long nets, in the place-and-route tool's own command
# (set_net_routing), sourced by eco/revb_route.tcl before its global route. Each entry is a net
# name and its greatest length in microns, which the routers keep to as far as they can: such
# nets are routed first and give way last.
proc eco_route_long_nets { entries } {
  foreach entry $entries {
    lassign $entry name max_length
    set_net_routing -max_length $max_length $name
  }
}
