Power and area recovery
=======================

``nozzle_monitor_lp`` is revision A's function on a second implementation that
takes less cell area and power. It uses revision A's RTL, its synthesized
netlist, outline, pins, macro placement, power grid and clock tree scripts
unchanged, so it drops into the chip in revision A's place. Only the
placement and repair settings differ. They are set in ``flow/lp/config.mk``,
and the layout is built into ``build/lp`` by the ``lp-*`` targets.

The bounds are revision A's limits and goals, plus 310 mW on the release
workload at tt and 1,000,000 um2 of cell area (revision A reads 323.6 mW and
1,048,760 um2).

Baseline
--------

Revision A grows from 82,068 synthesized cells to 102,932 placed ones. The
flow's logs and databases of revision A's rebuild (runs/r21) give the growth
by step:

=================================  ========  ==============  =================
step                               cells     cell area um2   added area um2
=================================  ========  ==============  =================
placed, scan stitched              92,327    928,086
clock tree, before repair          93,799    959,323         31,237
repair after the tree              98,725    987,294         27,971
repair on global routes            102,839   1,048,327       61,033
=================================  ========  ==============  =================

Cell area counts standard cells without taps and fill. Of the 1,048,760 um2,
the scan swap takes 77,135 um2, resizing of synthesized cells 39,374 um2,
setup repair 137,836 um2 (92,095 in buffers and inverters, 45,741 in rebuilt
logic) and the clock tree 33,810 um2. The placed figure
already holds 9,907 ``rebuffer`` cells that timing-driven placement kept
from its repair passes on a half-spread placement (+63,200 um2 at the first
pass, by its log).

Power on the release workload at tt is 323.6 mW. The macros take 168 mW (72 mW
from their Liberty and 96 mW stated as 8 mW a macro). Of the other 156 mW,
sign-off's instance power gives 48 mW to the registers, 44 mW to the
synthesized logic (42 mW of it in the two lanes), 28 mW to the clock tree
and gates, and 34 mW to the cells of setup repair (29.7 mW for 14,958 buffers
and inverters and 4.3 mW for 6,583 cells of rebuilt logic).
``scripts/area_power_tables.py`` gives the whole split by origin and by
unit (runs/r21).

Causes
------

We timed revision A's final netlist three ways and compared every endpoint
with sign-off's extracted parasitics (``scripts/estimate_error.tcl``):

=====================================  ==========  ===========  ============
setup at ss, estimate minus extracted  mean (ns)   worst ends   1st to 99th
                                                   (under 0.5)  percentile
=====================================  ==========  ===========  ============
placement, fitted wire values          +0.040      +0.146       -0.18..+0.41
global routes, fitted wire values      -0.135      -0.163       -0.69..+0.16
placement, kit's extraction rules      -0.047      +0.013       -0.32..+0.24
global routes, kit's extraction rules  -0.051      -0.009       -0.29..+0.14
=====================================  ==========  ===========  ============

* Repair on global routes works against an estimate that reads setup 0.135 ns
  worse than extraction. On revision A it started from -0.865 ns and resized
  33,694 cells (28,130 up) and added 5,863 buffers, for 61,000 um2, the
  largest single growth. On the same netlist extraction reads +0.174 ns where
  that estimate reads +0.023 ns.
* Repair after the tree works on a placement estimate that reads the worst
  endpoints 0.15 ns too well, so it leaves paths that the global routes then
  over-repair.
* Timing-driven placement keeps the buffers and sizes that it tries on a
  half-spread placement. Alone this is no cause: with the kept changes
  dropped (trial t1) the repair after the tree added them back, and the
  design reached global route with the same area.
* The clock gates of the result queue stand at the middle of their registers
  (doc/clock_tree.rst), up to 600 um from the logic of their enables. Behind
  the tree their enables are the worst paths (-2.58 ns, with 2.5 ns of slew on
  the enable nets), but they are 47 nets and a few dozen repair cells.
* The lanes' write registers stand by the macros' write faces, and S5 carries
  the wire (-1.23 ns placed, -1.59 ns behind the tree). Trials r08a and r08b
  held them in the read band or the quad and failed on congestion or timing.
* Hold repair pads ends to 0.15 ns, against an estimate that reads hold at
  most 0.11 ns too well at placement and on global routes. It adds 1,852
  cells (8,009 um2), almost all on scan paths, at 0.07 mW.
* Repair grew about 1,200 registers to a larger size for drive (1,367
  ``sdfxtp_2`` and 496 ``sdfxtp_4`` against 488 and 162 synthesized), and a
  larger register pays at its clock pin in every cycle.
* The port paths and the state macros' clock arrival are not among the worst
  paths before repair. The worst port path (``result_ready``) has +0.17 ns at
  sign-off, and S0 and S6 keep 1.3 and 3.7 ns behind the tree.

Recovery
--------

1. Setup is repaired on wires forecast from the kit's maximum extraction rules,
   which sign-off uses at ss, both after the tree and on global routes. Hold
   is repaired on the fitted values at both corners, as in revision A,
   because a session's extraction rules serve every corner alike and the
   maximum rules read hold at ff up to 0.39 ns too well. On revision A's own
   placement this took the design to global route with +0.12 ns and no setup
   repair there, and 37,000 um2 less cell area (trial t5).
2. Timing-driven placement keeps no buffers and sizes from its passes. With
   the forecast repair this saves another 19,000 um2 at global route (trial
   t6), where without it it saved nothing (t1).
3. After detailed routing the constraints are read again on extracted wires,
   so that the port delays count from the clock arrival that sign-off
   measures, and setup is repaired once more to a margin of 0.10 ns. On t6,
   with the global routes' clock arrival, this stage read a ``result_ready``
   path 0.067 ns better than sign-off and left it at -0.010 ns. The shift
   mode's constraints are then read and repaired in a second pass, since the
   flow's constraints hold ``scan_mode`` at 0 and leave out the paths from
   ``rst_n`` through the synchronizers' scan bypass, which the recovery
   otherwise leaves small (-0.436 ns in shift on run r28).
4. Repair may give slack beyond its target for area and power (t8: 972,000
   um2 and 312.8 mW, against 993,000 um2 and 314.3 mW for t6).
5. The hold margin stays at 0.15 ns. With 0.11 ns (t7) sign-off read hold
   +0.046 ns against +0.064 ns, for 0.06 mW of hold cells in all.
6. The clock gates, write registers and tree stay as in revision A.
   Insertion delay and skew are judged by revision A's clock report against
   4.0 and 0.6 ns, on the tree database and on the routed layout with
   sign-off's parasitics (``make lp-clock-report-routed``).
7. Before global routing the tree's upper nets lose their wide,
   double-spaced rule, and revision A's clock net lengths and balance on
   routed wires follow. With the rule, the first net below a result queue
   gate ran to 4.3 times its pins' spanning tree despite its bound, the
   queue's registers came 0.6 ns later than the tree's estimate, and the
   balance had to move 145 points, which broke setup by 0.8 ns (run r26lp).
   Without it the balance moved 28 points with 34 cells, and the routed
   report read 3.524 ns and 0.410 ns (r26lp2).
8. Every stage that legalizes keeps a site free beside each ``conb_1`` tie,
   which breaks the kit's npc.2 rule where it abuts an ``o21ai_0`` (two
   markers on run r28's first layout).

Tried and not kept:

* a register may not grow for drive (t9): the registers took 1.7 mW less and
  the repair buffers on their outputs 3.4 mW more;
* the tree's leaves built from ``clkbuf_4`` and ``clkbuf_8`` (t10): the tree
  took 2.7 mW less (311.0 mW in all) and passed the clock report on the tree
  database (3.662 and 0.293 ns), but on the routed layout with sign-off's
  parasitics the gated registers of the result queue arrived at 4.179 ns,
  for a skew of 0.860 ns, against 3.419 and 0.591 ns with revision A's
  leaves (t8);
* leaves aimed at a slower slew (t11): 309.96 mW, but setup -0.080 ns into
  the result queue's clock gates and 1.012 ns of slew on a gated clock net;
* revision A's placement with these repairs (t12): the routed repair ended at
  -0.118 ns setup and -0.055 ns hold.

Result (runs/r22): 972,649 um2 of cell area and 312.8 mW, against
1,048,760 um2 and 323.6 mW for revision A. The power goal was missed there;
on the fixed-width RTL of release 1.3 it is met (run r28lp: 960,980 um2
and 304.0 mW). The repair cells' power is mostly the switching of the nets they
drive, which stays with the drivers when a repeater goes, so removing about
half of them saved about 11 mW. The rest would have to come from the
registers' clock pins (48 mW) and the tree (26 mW), through clock gating in
the RTL or a tree whose gated branches close with smaller leaves.

Clock gating trial (runs/r24): synthesis turned the enables of 2,111
register bits that no gate of the RTL covers into 155 gates
(``LP_CLOCK_GATE``), with their test pins on ``scan_en``, and the tree
script hangs them in groups of 16 on gate taps of each part's branch. The
registers fell from 48.2 to 37.8 mW and the design to 303.6 mW, under the
goal, and scan shift passed. But the tree, balanced on placement estimates
to 3.410/0.258 ns, read 4.005/0.810 ns on the routed layout and setup
missed by 0.40 ns. Two causes were traced: the first net below each result
queue gate crosses the macro rows to the entry's 68 registers and is
routed round the macros, up to 0.6 ns later than estimated; and the delay
cells that bring the register taps up to the later gates hang on branch
nets of about 1.6 mm with 0.44 to 0.52 ns of slew, and came 0.10 to 0.31 ns
late. A greatest length on the clock nets, trunk nets held to met3 and
met4, the layout tool's routed tree repair and balancing on global routes
did not mend it. The gates stay off until the tree is rebuilt for them:
gated trees that keep within a macro row, and taps balanced from a buffer
beside them.

Checks
------

* The bench, coverage, mutants and equivalence run on the same RTL and its
  netlist, so the function is revision A's.
* Sign-off in both modes, the project's own checks (floorplan, scan shift,
  clock report) and the views check, whose LEF pins and outline are compared
  with revision A's (``--same-as``).
* S6 keeps at least 3 ns for the revision B clamp, read from the stage-slack
  report on the routed layout.
* The design review of this plan is in doc/design_review.rst (R1 to R8).
