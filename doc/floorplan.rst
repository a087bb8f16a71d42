Floorplan
=========

The block is a flat sky130hd level with twelve 512x32 SRAMs (683.1 by 416.54
um each, 3.41 mm2 together). The floorplan follows the data flow of the plan
(section Floorplan): each lane's four state macros form a quad around its read
band, the record macros stand in a column on the east side, and the logic that
joins them sits in a central column and a middle band. The hooks find every
macro by its master and its hierarchical name and derive each position from
the core outline, so the same scripts serve any outline that synthesis gives.

Outline
-------

The core is sized from the first synthesis so that cells (with scan flops,
SRAM drivers and spares) plus macros fill 56% of it, at 1.3 wide to tall
(design review, item B1). The first cut was about 3,150 by 2,420 um, and the
first synthesis gave a core of 3,107 by 2,391 um. The flow sizes the core
before flops become scan flops, so the swap adds about 0.9 points: the check
measured 56.8% on the first placement.

Macros
------

All positions are in core coordinates. The quads and the record column take
these widths, and the central column and middle band get what is left.

=====================  ==========  =============================================
item                   size (um)   reason
=====================  ==========  =============================================
west channel           120         port-0 side pins (addr0, csb0, web0, clk0) of
                                   the west column, their drivers and the write
                                   address wiring
column gap             60          least SRAM spacing that has routed on this
                                   kit, for the port-1 side pins of both columns
                                   and the write data to the write faces
read band              200         dout1 of four macros, the S0 registers and
                                   the first stages, and a clock branch
write channel          40          din0, wmask0 and addr0[1:0] of the outer row,
                                   with rows tall enough for taps
east channel           40          port-1 side pins of the record column
quad                   1426.2 x    2 x 683.1 + 60 by 2 x 416.54 + 200
                       1033.1
central column         880.7       3150 - 120 - 1426.2 - 683.1 - 40
middle band            273.8       2420 - 2 x (40 + 1033.1)
=====================  ==========  =============================================

Every state macro turns its dout1 edge to its quad's read band and its port-1
side edge (addr1[6:2], csb1) to the column gap. Upper rows are therefore MX
(west) and R180 (east), lower rows R0 and MY. Lane 0's quad hangs from the
north write channel and lane 1's stands on the south one, its mirror image.

Each lane's record pair takes the rows of its state quad, R0 below and MX
above, so the lane's read band continues east between the pair and one clock
branch along it reaches both banks. The lower macro of lane 0's pair and the
upper one of lane 1's turn their write faces to the middle band, where the
classifier sits at the result pins. Port-1 side edges face the east channel.

No macro is flush with a core edge, because every edge of the macro carries
pins. Rows are searched up to 15 um toward the middle band for one that puts
the macro's top edge 0.8 to 1.5 um above a multiple of 6.9 um (the global
routing grid), where SRAM edges have routed well on this kit. Where no such
row exists the nominal row stays, so channels and bands never shrink and the
middle band pays. On the first synthesis six of the twelve macros found such
a row (0.9 and 1.1 um), the others stayed at 0.5 and 3.0 um, and the middle
band came out at 225 um and the central column at 838 um.

Keep-outs and blockages
-----------------------

- Rows are cut 5.52 um (12 sites) beside and 5.44 um (2 rows) above and below
  each macro, so no cell blocks the router's access to the macro pins. The
  macro halo is the same value.
- Soft blockages cover the column gaps, the write channels and the east
  channel. Global placement keeps logic out of them, while repair buffers and
  hand-placed cells may still go there.
- The read bands and the central column carry no blockage, so the clock trunk
  and its branches can be placed there later.

Pins
----

==========  =================================  =====  =====  ==========================
edge        ports                              layer  pitch  place
==========  =================================  =====  =====  ==========================
west        ``sense_*``                        met3   2.72   middle of the edge
north       ``desc_*``, ``clk``, ``rst_n``     met2   2.76   ``clk`` at the middle
east        ``result_*``                       met3   2.72   middle of the edge
south       ``ring_*``, ``scan_*``             met2   2.76   middle of the edge
==========  =================================  =====  =====  ==========================

The pitch is one row on the side edges and six met2 tracks on the others, so
each port's first cell gets its own row or column. The middle of the north
edge lies in the central column, where the clock trunk starts (review B4). The
east group (70 pins, 190 um) fits inside the middle band next to the
classifier.

Power grid
----------

- met1 follow-pin rails, 0.48 um.
- met4 straps 1.6 um wide, one VDD and one VSS every 55.2 um (60 met4 tracks).
  Met4 is also a signal layer, so we keep its straps sparse: they take about
  10% of its tracks. They stop at the macro keep-outs, clear of the macros'
  met4 pins.
- met5 straps 3.2 um wide, one pair every 54.4 um. They are the block's supply
  pins, and chip integration lays its own met5 straps on this pitch.
- Each macro joins the grid through met4-met5 vias where the met5 straps cross
  the met4 sides of its ring, about eight straps of each net per macro.
- The grid adds a short met5 strap in each 40 um write channel, where the
  met4 straps are cut off from one net's met5 strap by the keep-out.

We designed for 2% static drop per rail, which leaves the chip a third of the
3% limit (review B5). The power is an estimate until a power run exists. On
the first placement, before the clock tree, the cells gave 0.087 W at ss and
1.60 V with 20% input activity, and each macro was given 8 mW. A second
estimate spread 0.34 W of cell power, about four times as much, evenly over the
rows of a trial layout with the same macros, pins and grid.

==========================================  ========  ==========  ===========
feed                                        power W   worst mV    % of 1.60 V
==========================================  ========  ==========  ===========
every met5 pin (as sign-off feeds it)       0.18      4.7         0.29
met5 strap ends only, east and west edges   0.18      15.5        0.97
strap ends only, 0.34 W of cells            0.50      29.3        1.83
==========================================  ========  ==========  ===========

With full feed the worst points are the macros' own pins. Fed from the ends
only, the drop is that of the met5 straps themselves, which is why they are
3.2 um wide.

Cells placed with the floorplan
-------------------------------

- Every flop is replaced by its scan twin under the same name, with its scan
  enable on ``scan_en``. Its scan input takes its own output until the chains
  are stitched.
- Each addr0, addr1 and wmask0 pin of every macro (264 pins) gets its own
  buf_12 on the nearest free site outside the keep-out, mirrored so that its
  output faces the pin (review B3). On the first placement the outputs were
  7 to 12.6 um from their pins. The buffers are fixed and dont_touch.
- Spare cells are fixed in five groups: one halfway along each
  column gap, where a lane's write data runs to its macros, and one in the
  central column by the ring pins, where the control register is loaded. A
  lane group holds two mux2, one each of nand2, nor2, inv, xnor2, a21oi and
  o21ai, and one scan flop with reset. The control group holds eight gates and two such
  flops. Inputs are tied low, and gates are dont_touch. Flops are not, because
  the clock tree builder stops at a dont_touch flop.

Spare pool
----------

The pool holds 46 cells in five groups, with a tie cell in each. Neither
revision B nor revision A1 takes any of them. Revision B's compares stand at
the state macros' write faces, about 700 um from the lane groups, and its
clamp enable repeaters are cells of its own. Revision A1's trial (runs/r17)
showed that this pool can't build its flag.

=====================  ==============  ======================================  ==========  ====
group                  place (um)      cells                                   revision B  left
=====================  ==============  ======================================  ==========  ====
``spare_control``      1585, 49        2 mux2, 2 nand2, 2 nor2, 2 inv,         none        10
                                       2 scan flops with reset
``spare_lane0_upper``  829, 2152       2 mux2, nand2, nor2, inv, xnor2,        none        9
                                       a21oi, o21ai, scan flop with reset
``spare_lane0_lower``  829, 1531       as above                                none        9
``spare_lane1_upper``  832, 876        as above                                none        9
``spare_lane1_lower``  829, 248        as above                                none        9
=====================  ==============  ======================================  ==========  ====

The control group was placed by the ring pins, where the plan put the ring
and its register loading. The placer put that logic in the middle band
instead: the ``COMMAND`` decode, the start strobes and the return registers
lie about 1.6 mm from the group, around (2100, 1160). A net of that length
carries about 0.27 pF at ss, more than any spare (0.19 pF for a mux2_2, 0.21
pF for an inv_2) or any of the decode's gates can drive. The start strobe of
the snapshot comes from a nor4_1 with 17 fF left below its 20 fF limit, so
a spare that takes it must stand within about 70 um of it.

Revision A1's pool
~~~~~~~~~~~~~~~~~~

Revision A1 gets new base layers: a second pool is added to revision A's
routed layout by a stage of its own (``make reva1-pool``), and the
command-lost flag is then made from it on the metal layers alone. Revision A's
pool stays as it is. The rules are those that the trial taught.

- A group is placed on the routed layout, beside the logic that it serves,
  and that logic is found by query.
- A group is sized for the largest change it is kept for, plus one cell of
  each kind it holds.
- Small groups with repeaters cover the rest of the cell area on a pitch of
  about 400 um, for changes whose nets are not known yet.

Groups
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 60 10

   * - group
     - placed at the centroid of
     - on revision A
   * - ``spare_register``
     - the return registers (``u_ring.return_data``), the register decode (the cells that read the transfer buffer's address) and the drivers of each decode net that revision A1's flag takes (the ``COMMAND`` select, busy, the write strobe, both start strobes and the ``ID`` select, found by random simulation of revision A's netlist), each taken as one point
     - 1
   * - ``spare_lane<L>_<field>``
     - a field of lane L's write register (``s6_*``) of 8 bits or more; fields are taken in name order, and one whose centroid lies within 200 um of a group's joins it, which then stands at the mean; the group is named after its first field
     - 9
   * - ``spare_result``
     - the registers that drive the ``result_`` ports
     - 1
   * - ``spare_descriptor``
     - the registers that the ``desc_`` ports feed
     - 1
   * - ``spare_grid<i>_<j>``
     - a point of a 400 um grid over the core, taken from south to north and west to east; a point on a macro moves 20 um outside its nearer side, and is then dropped if another group stands within 200 um
     - 33
   * - total
     -
     - 45

A decode net of the flag's that only a gate of drive 1 carries has little
load to spare, so one nor2 of the register group stands beside its driver
instead of at the target. On revision A's layout these are the ``COMMAND``
select (a nand2b_1), busy (a nor2_1) and the snapshot strobe (a nor4_1), and
their nor2 stand 13 to 22 um from them. The record strobe also comes from a
gate of drive 1, but the netlist carries a buffered copy of it.

On revision A's layout lane 0's fields fall into four groups: a1 with a2, p11,
p12 with p22, and the address with the nozzle, x1 and x2. Lane 1's fall into
five, since its a1 and a2 stand 700 um apart and its nozzle 205 um from its
address.

====================  =====  ================================================================
make-up               cells  kinds
====================  =====  ================================================================
register              19     2 sdfrtp_1, 4 mux2_2, 3 nand2_2, 3 nor2_2, 3 inv_2, xnor2_2,
                             a21oi_2, o21ai_2, buf_4
lane and interface    18     2 sdfrtp_1, 3 mux2_2, 2 nand2_2, 2 nor2_2, 2 inv_2, 2 xnor2_2,
                             2 a21oi_2, 2 o21ai_2, buf_4
grid                  12     sdfrtp_1, 2 mux2_2, 2 nand2_2, 2 nor2_2, 2 inv_2, a21oi_2,
                             2 buf_4
====================  =====  ================================================================

Every group also holds one conb_1. The sizes come from the changes that each
group is kept for.

- The register group serves a register change. The largest known is revision
  A1's flag with its read-back: one scan flop, three mux2, two nand2, two nor2
  and two inverters. One of each kind is added to that, and its three nor2
  stand beside the weak decode gates.
- A lane or interface group serves a condition on one field through a net
  that its bits share, such as a write enable or a mask byte, or a change of
  a few bits: a two-bit compare (two xnor2, an a21oi and an o21ai), a flop,
  two mux2, a nand2, a nor2 and an inverter. That is revision A's lane group
  with one of each kind added. A change of every bit of a field, such as
  revision B's clamp, takes hundreds of cells and is a base-layer ECO.
- A grid group serves a small change far from any logic group, and its two
  buf_4 repeat a net that must cross to it.

The pool holds 613 spares and 45 ties, 658 cells: 57 sdfrtp_1, 103 mux2_2,
91 nand2_2, 91 nor2_2, 91 inv_2, 23 xnor2_2, 56 a21oi_2, 23 o21ai_2 and
78 buf_4. That is 0.64% of revision A's 102,932 placed cells, or 0.42%
counting the 52,561 tap cells, in the lower half of the range that a spare
pool usually takes. The grid gives 429 of the cells, so its pitch sets the
count. A tighter pitch would have put groups into the dense write channels,
where the grid groups already take up to 214 um to find room.

Sites
^^^^^

- A spare takes free sites, nearest its group's target first. Fill is
  removed under it, no other cell moves, and fill goes back into the sites
  that the pool left free.
- Each input pin must keep a point where a met1 pad fits clear of every held
  met1 shape (wires and vias, supply rails aside), and the cell's own met1
  (the flops' and xnor2's obstructions and RESET_B) must keep the met1
  spacing from them. Then the tie net reaches every pin with every other
  wire held.
- The tie is placed first and then the widest cells. A grid point with no
  room for its whole group within 240 um is left out, and a logic group
  without room stops the stage.
- The router has the last word: a spare with a pin it can't reach, or in a
  violation with a held wire, is placed again away from that place, in up to
  eight rounds. On revision A's layout the fifth round routed clean.

On revision A's layout most groups stand within 50 um of their targets. The
flops of the groups in the dense write channels and at the result registers
went farther, up to 131 um for a logic group and 214 um for a grid group,
because a flop needs three free met1 tracks over 9 um of row.

Ties and flops
^^^^^^^^^^^^^^

- The conb_1 stands at the group's target. Its LO ties every input of the
  group and its HI stays open for a change. A change disconnects the pin it
  takes, and the tie net is routed again with the changed nets.
- A spare flop's CLK, RESET_B, D, SCD and SCE are tied low, so it holds 0 and
  the clock tree keeps every leaf and its skew as built. A change connects
  CLK to the nearest ungated leaf of ``clk``, RESET_B to the tie's HI, and
  SCD and SCE ahead of the nearest scan flop on that leaf, whose chain it
  joins.
- Every spare and tie is dont_touch. The pool is inert, so revision A's
  slack stands, and the pool stage is held within 10 ps of revision A's
  worst setup and hold slack in each mode at ss and ff.
- The metal-layer set of a later change is mcon, met1 to met4 and their vias.
  Antennas are repaired by jumpers, since no diode can be added.

Reach
^^^^^

A change through a group must keep each new net within its driver's load.
Routed wire in this block carries about 0.17 fF/um at ss (0.27 pF over a
1.6 mm span in the trial), and we allow half of a spare's limit, to leave
room for slew and timing.

========  ==================  ====================
kind      limit at ss (pF)    wire at half (um)
========  ==================  ====================
buf_4     0.353               1,000
inv_2     0.210               600
mux2_2    0.187               550
nand2_2   0.184               540
sdfrtp_1  0.115               340
nor2_2    0.086               250
o21ai_2   0.082               240
a21oi_2   0.078               230
xnor2_2   0.076               220
========  ==================  ====================

A net that a change takes from the design loads its driver with the spare's
input (1.5 to 8.7 fF) and the wire. From a weak gate that is the tighter
bound: the snapshot strobe's nor4_1, with 17 fF left, takes a nand2_2 or
nor2_2 input within about 70 um at its limit and 15 um at half of it. The
trial showed that its slew limit binds first: with the nor2 65 um away the
strobe rose in 1.37 ns against 1.0 ns. Each function of a change therefore
takes the spare of its kind nearest the pins it joins, a weak gate's net is
taken from a buffered copy where the netlist has one, and the change's own
timing, on its global routes, decides. A net
that runs between groups takes a buf_4 for each 1,000 um, from the groups
along its way.

Revision A1's flag
^^^^^^^^^^^^^^^^^^

The flag takes from the register group one scan flop, three mux2, two nand2,
two nor2 and two inverters, with the tie's HI for the flop's reset and its
LO for ``ID`` bit 5. The functions are those of the trial (runs/r17) and of
doc/interface.rst (section Revision A1).

- Two nor2 give the busy write to ``COMMAND`` and the absence of a start,
  two nand2 the set and the hold terms, a mux2 and an inverter the next value
  with the core reset, and the flop holds the flag.
- An inverter and a mux2 put the flag onto ``COMMAND`` [1]'s return register
  when the address is ``COMMAND``.
- A mux2 puts the tie's LO onto the inverted read data of ``ID`` bit 5 when
  the address is ``ID``, so that it reads 1.

The register group keeps one of each kind after it.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads the placed layout, prints one line for
each check and exits with 1 on any failure. It holds the layout to:

- signal layers met1 to met4, in the flow's settings, in the layout and in
  every pin and wire,
- a core 1.3 +- 0.03 wide to tall and a starting utilization of 56 +- 1 %,
  counting the cells that the floorplan left and leaving out those that
  later steps added,
- twelve macros found by role, fixed, unturned, at least 60 um apart, with no
  cell in their keep-outs, and facing their bands and gaps by pin position,
- every port on its edge, each group at the middle of its edge and ``clk`` at
  the middle of the north edge within the central column,
- scan flops only and, once stitched, eight chains (seven on ``clk``, one on
  ``ring_clk``) that take every scan flop and end on no synchronizer's first
  stage.

``tests/cases/floorplan_bad.def`` holds a turned macro, two macros 40 um
apart, a cell in a keep-out, ``clk`` on the east edge, a net on met5 and a
plain flop, and the check must fail on it.

Open points
-----------

- The IR figures rest on power estimates. They are to be redone on the routed
  block with the workload's activity and the clock tree.
- Six macros have their top edge outside the 0.8 to 1.5 um window. If global
  routing overflows at those edges, the core's lower edge or height can be
  moved by a few rows.
- The control register's spare group stands 1.6 mm from the placed register
  decode, too far for any change through it (section Spare pool). Revision
  A1's pool serves the register change instead (section Revision A1's pool).
