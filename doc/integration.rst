Integration notes
=================

The nozzle monitor is a hard block of 3120.635 by 2404.730 um in sky130hd,
one per head module. It holds twelve ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros and 109,303 placed cells (fill, decap and taps aside), runs its core
on ``clk`` at 108 MHz and its register ring on ``ring_clk`` at 25 MHz, and
draws its supplies from met5 straps that the chip's own met5 straps
continue. Two revisions are delivered with the same outline, pins, grid and
clock tree: ``nozzle_monitor`` (revision A) and ``nozzle_monitor_revb``
(revision B), which adds the covariance floor described below. The interface
specification gives the behaviour at the ports and registers, and these
notes give what the chip needs around it. The figures are from revision A's
routed layout of run r28a (commit 490b1ff), whose views ``make views``
builds, and from sign-off's report on it; the sections on the other designs
give their own layouts' figures.

Outline and pins
----------------

Signal pins lie on the die edge, grouped at the middle of their edge, met3 on
the side edges at a pitch of 2.72 um and met2 on the north and south edges at
2.76 um. Buses run in bit order, bit 0 first (lowest y on the side edges,
lowest x on the others).

=====  =====  ======================================================================  ==========================
edge   layer  pins, in order                                                          span (um)
=====  =====  ======================================================================  ==========================
west   met3   ``sense_valid``, ``sense_first``, ``sense_channel``,                    y 1154.98 to 1250.18
              ``sense_sample``
north  met2   ``desc_nozzle``, ``clk``, ``rst_n``, ``desc_valid``,                    x 1532.49 to 1573.89
              ``desc_ready``, ``desc_learn``, ``desc_restart``
east   met3   ``result_valid``, ``result_ready``, ``result_nozzle``,                  y 1108.74 to 1296.42
              ``result_verdict``, ``result_frequency``, ``result_damping``,
              ``result_amplitude``, ``result_fault_count``
south  met2   ``ring_clk``, ``ring_rst_n``, ``ring_in_data``, ``ring_in_valid``,      x 1509.03 to 1611.15
              ``ring_out_data``, ``ring_out_valid``, ``scan_en``, ``scan_mode``,
              ``scan_in``, ``scan_out``
=====  =====  ======================================================================  ==========================

``clk`` enters at x 1560.09 um on the north edge, over the central column,
where the block's clock trunk starts. Signals inside the block use met1 to
met4, so the chip may route over it on met5 only, between the supply straps.

Supplies
--------

``VDD`` and ``VSS`` are horizontal met5 straps 3.2 um wide on a pitch of
54.4 um, offset 13.6 um from the core, and every strap is a pin. The met4
straps beneath them (1.6 um on 55.2 um) and the met1 rails carry the current
down to the cells and to each macro's ring. The chip's met5 straps must
continue the block's at the outline: 89 ``VDD`` and 88 ``VSS`` strap ends
reach it on the east and west edges.

Clocks and budgets
------------------

==================  =========  =========  =========  ==========================
figure              ss         tt         ff         note
==================  =========  =========  =========  ==========================
``clk`` insertion   3.243 ns   1.797 ns   1.193 ns   mean arrival at the registers
``clk`` skew        0.363 ns                         limit 0.6 ns at ss
``ring_clk``        1.851 ns   1.045 ns   0.706 ns   mean arrival
==================  =========  =========  =========  ==========================

The front end and the scheduler balance their own clocks against the
insertion delay at each corner. Port budgets count from the mean clock
arrival at the registers, so a neighbour sees the block as if its registers
were clocked at the root plus that delay.

=================================  ==========================  ============
ports                              budget                      minimum
=================================  ==========================  ============
sense inputs                       4.2 ns input delay          0 ns
descriptor inputs, ``desc_ready``  3.7 ns in and out           0 ns
``result_ready``, result outputs   4.6 ns in and out           0 ns
ring inputs and outputs            16 ns of 40 ns              0 ns
scan ports (shift)                 16 ns of 40 ns              0 ns
=================================  ==========================  ============

Each output except ``desc_ready`` and ``result_valid`` is driven by a
register. Those two are registers gated by the synchronized core reset, and
in scan mode that gate passes ``rst_n`` straight through. The outputs were
timed with a load of 10 fF. ``rst_n`` and ``ring_rst_n`` are asynchronous to
the block: each is bounded to one core period of wire (9.259 ns) and has no
hold relation, and the chip must keep the same bound on them.

Resets
------

``rst_n`` must be low for at least 4 ``clk`` cycles (two cycles of
synchronizer and two in which the synchronous resets act). ``ring_rst_n``
must be low for at least 3 ``ring_clk`` cycles and, while the core runs, for
at least 3 ``clk`` cycles. Either may come alone or with the other, in any
order. Neither clears the macros, so records survive a core reset and must be
cleared by the host (``COMMAND`` = 3) after power-up. The monitor comes out of
a core reset disabled (``CONTROL.enable`` = 0).

Register ring
-------------

Controllers are chained ring-out to ring-in, one per head module, with the
host at both ends. A frame is six consecutive valid bytes between idle
cycles, and its hop count selects the controller. The host sends one frame
at a time and waits for it to return. ``ring_out_valid`` and
``ring_out_data`` are registered on ``ring_clk``, so the next controller can
sit anywhere within 16 ns of wire and logic.

Front end and scheduler
-----------------------

The front end marks the first sample that it sends on a channel after each
firing with ``sense_first``, one bit per sample lane, and marks exactly one
sample per firing. The sense stream has no back-pressure.

The scheduler must present each descriptor ahead of the firing that it
names, and fire that nozzle only once ``desc_ready`` has taken it. A
descriptor binds the first marked sample of its channel after it is taken.
If the scheduler fires before acceptance, or holds a descriptor through a
core reset, the descriptor binds the next marked firing on its channel, which
may be another nozzle's; its result then reports that firing under its own
nozzle, and with ``desc_learn`` that firing becomes the nozzle's baseline.
The block cannot detect this. The scheduler must also not send a descriptor
for a channel that already has two bindings in flight, because the waiting
descriptor holds the port for every channel. Every accepted descriptor
returns exactly one result, so the scheduler can count its credits.

``MARKER_TIMEOUT`` (4095 slots, 303 us, after reset) must stay above the
longest firing period that the head uses.

Power and static drop
---------------------

On the bench's sustained workload at tt the block draws 315 mW, of which the
macros take 168 mW (their Liberty figures and 8 mW each on top) and the clock
tree 27 mW. With the drop fed at the met5 strap ends on the outline, where
the chip's straps join, the worst static drop is 13.9 mV, 0.773% of 1.80 V.
The block is designed for 2% so that the chip's own straps keep the rest of
the 3% budget; this figure is the block's share to add to the chip's drop
up to the outline.

What rests on estimates
-----------------------

The SRAM macro has only a typical view (1.8 V, 25 C), which sign-off derates
by 10% at every corner. Every path that starts or ends on a macro (the state
read in S0, the state write in S6, the record reads and writes), the macros'
power and therefore the drop, and the macros' clock pins' share of the skew
are estimates on that view.

Revisions A and B
-----------------

Revision B floors the covariance terms p11 and p22 at 1/256 of their start
value when ``CONTROL`` bit 1 is set, and its ``ID`` register reads revision
1. With the bit clear (its reset value) it behaves exactly as revision A.
Revision A reads bit 1 as 0 and ignores it. Both revisions have the same
outline, pins, grid and clock tree; revision B was made by an ECO on revision
A's routed database, so its timing views differ only on the lanes' write
paths and the control register. The interface specification's section
"Revision B" gives the floor bit for bit. Both revisions' views name the cell
``nozzle_monitor``, and their files carry the revision's name.

Revision B's views describe its layout of run r29b, an ECO on revision A's
layout of r28a. Revision B
gives the paths from each lane's ``P_INIT`` copy through the floor, and from
the clamp enable, to the state macros two cycles
(constraints/revb_floor.sdc, which its standalone SDC files carry); these
paths end inside the block, so its timing models' port arcs are not touched
by them. On the same tree, sign-off reads revision B's mean ``clk`` arrival
as 3.257, 1.803 and 1.196 ns at ss, tt and ff (14, 6 and 2 ps more than
revision A's; the cause, in the extraction of the changed wiring or the new
register on its leaf, was not traced) and its skew as 0.363 ns, as in
revision A; ``ring_clk`` is 1.853, 1.047 and 0.707 ns, 3, 2 and 1 ps more
than revision A's (run r30b). Balance the front end and the scheduler
against the views of the revision that is placed.

Revision A1
-----------

Revision A1 (``nozzle_monitor_reva1``) is revision A with a sticky
command-lost flag in ``COMMAND`` bit 1 and ``ID`` revision 2 (interface
specification, section "Revision A1"). It has its own base layers: revision
A's cells, macros, tree and wiring stay in place, and a second spare pool of
658 cells is added where fill stood (Floorplan, section Revision A1's
pool). The flag is then made from that pool on mcon, met1 to met4 and their
vias alone, so a later change of revision A1 can again be made on the metal
masks. Its pins, outline, supply straps, met5, via4 and clock tree are
revision A's, and one clock leaf gains the flag's register. Its views
describe its layout of run r28a1, on which sign-off reads the mean ``clk``
arrival as 3.244, 1.797 and 1.194 ns at ss, tt and ff (within 1 ps of
revision A's), the skew as 0.363 ns and ``ring_clk`` as 1.847, 1.042 and
0.705 ns, 4, 3 and 2 ps less than revision A's (run r29a1).

Only revision A1 carries the flag and the new base layers. Revisions A and B
read ``COMMAND`` bit 1 as 0 and keep revision A's base layers. Revision A1
does not have revision B's clamp.

Recovered implementation
------------------------

``nozzle_monitor_lp`` is revision A's function on a second layout with less
cell area and power (Power and area recovery). It is built from revision A's RTL and
synthesized netlist, and keeps revision A's outline, pin shapes, macro
placement, supply grid and strap ends, so it drops into the chip in revision
A's place: the views check compares its LEF outline and every pin shape with
revision A's and fails on any difference. Its views name the cell
``nozzle_monitor``, as revision A's do, and its files carry the name
``nozzle_monitor_lp``.

What changes for the chip is timing and power. The placement and the repair
cells differ, and revision A's tree script builds its tree on that
placement, so its timing models, SPEF and netlists are its own. The front end
and the scheduler must be balanced against its insertion delay. Its views
describe its layout of run r28lp, on which sign-off reads the mean ``clk``
arrival as 3.181, 1.768 and 1.165 ns at ss, tt and ff (63, 29 and 28 ps
less than revision A's), the skew as 0.357 ns and ``ring_clk`` as 1.643,
0.929 and 0.629 ns (208, 116 and 78 ps less). Its registers and their scan chains are revision A's, stitched anew
by location, so the chain order differs and test patterns must be generated
from its own netlist. Its power on the release workload is lower, and the
static drop is judged at that power with the same strap-end feeds.

Views
-----

``make views`` builds the views of revision A, and ``make views
VIEWS_DESIGN=nozzle_monitor_revb``, ``VIEWS_DESIGN=nozzle_monitor_reva1`` and
``VIEWS_DESIGN=nozzle_monitor_lp`` those of revisions B and A1 and of the
recovered implementation, each into
``build/views/DESIGN``: the GDS, the LEF abstract, the netlist with and
without supply pins, SPEF and a Liberty timing model at ss, tt and ff, and the
SDC of each mode written out standalone. Each timing model is written in a
session with its one corner loaded, from the mission constraints without a
driving cell on the clock ports, and ``make views-check`` compares the
abstract with the layout and each model's port arcs with flat timing of the
routed netlist at the same corner. The GDS has every pin shape also on its
metal's drawing layer, and the kit's back-end DRC rules are run on a band of
20 um along its outline, where these shapes are. The note "Hand-off views"
gives the details and the tolerances.
