First route to GDS
==================

The designed clock tree, routing and the GDS were run for the first time, on
the RTL of 21:20, while the ring reset fixes were being made, so this run is a
trial of the back end and not a record of a committed netlist.

* Clock tree: insertion 3.13 ns and skew 0.30 ns at ss on estimated wires,
  against 4.0 and 0.6 ns. Post-tree repair added 1,557 hold buffers.
* Global routing ended without overflow after three rounds of rerouting
  (overflow 181, 515, then 34, cleared). Detailed routing went from 7,112
  violations to 0 in six iterations; antenna repair left 0 violations.
* A sign-off run of the timing, layout and decks groups on this layout passed
  slack (45 items, both modes, three corners), corners, clocks, electrical,
  constrained, exceptions, sdc, routing, antenna, grid, macros and placement.

Two faults came out of it:

* The clock tree hook gave each new net the name of its buffer. A netlist
  cannot hold a cell and a net of one name, so the sign-off netlist reader
  stopped, and rtl, structure, crossings, equiv, power and ir could not run.
  Extraction also left the 120 clock-tree nets without parasitics, so the
  passing slack here does not yet include the tree's own wires. The nets are
  now named after their driver with ``_out`` appended.
* The DRC and LVS decks were run but are recorded with the next full run.
