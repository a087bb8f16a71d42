Routed clock tree of the mended netlist
=======================================

Revision A's layout of 6cd5b6a (r25, layout v98) passed sign-off's clock
checks but missed the project's routed clock report: 3.738 ns insertion and
0.755 ns skew against 0.6, at ss with sign-off's parasitics. The tree
database read 0.244 ns. This run finds where the routed tree departs from
the estimate it was balanced on, and mends the flow after the tree.

Cause
-----

Arrivals by tap and clock gate, at the tree (estimate), on global routes
and on the routed layout, put the result queue's gated trees latest (3.4 to
3.74 ns routed against 3.13 to 3.31 estimated) and the record column's macro
branch earliest (2.98 ns against 3.12). On the latest path, that of
``g_entry[8]``, the gate and its tree buffers match the estimate except the
net below the first tree buffer::

    stage                       estimate                routed
    clkbuf_0__000777_/X         0.160 pF  0.444 ns      0.322 pF  0.563 ns
    clkbuf_2_1__f__000777_/X    0.078 pF  0.365 ns      0.099 pF  0.597 ns

Each of the 48 queue entries has a gate for 68 registers spread over 500 by
550 um of the middle band beside the record column, so 48 trees of that size
lie over one another there, where signal routing is densest. The router led
their top nets round the crowd to twice their estimated length. The macro
branches run on the tree's wide upper-layer wires, which the estimate
does not know, and come out early.

Trials
------

Each trial took v98's tree database through global and detailed routing.
"Flow" is the flow's own extraction with the kit's maximum rules, which
reads less than sign-off's.

=====  =========================================================  ===========  ===========
trial  change after the tree                                      skew, flow   skew, sign-off
=====  =========================================================  ===========  ===========
v98    none                                                       0.644        0.755
r26x1  clock nets held to met3 and met4                           0.985
r26x3  each clock net at most 1.1 times its pins' spanning tree   0.563        0.650
r26    r26x3, then delay cells at early points on routed wires    0.359        0.419
=====  =========================================================  ===========  ===========

Holding the clock nets to the upper layers moved all their wire there (99%)
but made the queue's trees later still (3.93 ns in the flow's extraction).
Bounding each net's length makes the router take the clock nets first, and
took the latest sink from 3.584 to 3.499 ns in the flow's extraction. The
remaining spread lies between the queue and the macro branches, and no
bound on wire can close it. The router's own tree repair on routed wires was
tried once on v98: it counts the clock gates' own clock pins in its skew
(933 ps), so its first round made that figure worse and was undone (r26ct1).

A first version of the balance with a window of 0.45 ns, run on r26x3's
routed database (r26ct2), added 14 cells and read 0.437 ns in the flow's
extraction; with sign-off reading about 0.09 ns more than the flow on r26x3,
the window was narrowed to 0.38 ns.

The balance on routed wires (``flow/post_route.tcl``) delays each tap, gate
or macro buffer whose earliest sink lies more than 0.38 ns ahead of the
latest sink. On r26 it added 30 cells ahead of 24 points in its first round
and none in its second: ten macro pin buffers (the record
column's and the outer corners') and 14 clock gates of the early-end queue.
Timing repair then ran as before.

Result
------

Whole sign-off run r26 on the layout of d14d231::

    SIGNOFF OPEN nozzle_monitor (not signed off): 29 passed; open: goals
    fail die_area_um2: 7.6482e+06 (at most 7.6e+06)          (pending, runs/r25)
    figures: setup_slack_ns=0.054531 hold_slack_ns=0.12953 power_mw=335.72
             cell_area_um2=1.158e+06 wire_length_um=5.168e+06 clock_skew_ns=0.3995

The routed clock report with that run's parasitics passes: 3.629 ns
insertion, 0.419 ns skew (registers 3.210 to 3.629 ns, macro clock pins
3.222 to 3.402 ns). Revision A's own checks (floorplan 56.9%, scan shift of
eight chains, the tree report 3.317/0.244 ns, reset check, one-lane bench)
and the views check pass. runs/signoff.csv holds r26's figures.

Revision A1
-----------

Both of revision A1's stages ran on r26's layout (r26a1). The pool stage
placed 649 spares and 47 ties in 47 groups and passed sign-off's layout and
timing checks. The metal-layer stage took nine spares and the tie: the flag
is ``spare_register_1`` (an ``sdfrtp_1``), ahead of
``u_registers.stat_cycles[4]`` in its scan chain. The changed nets read
+1.124 ns setup and +0.284 ns hold before routing; 23 changed and 117 freed
nets were routed with every other wire held. The whole sign-off run::

    SIGNOFF FAIL nozzle_monitor_reva1 (not signed off): 29 passed; failed: faults, record; open: goals
    fail moved_spare: the command exited with 2 and did not print 'cells: 156150 of 156151 in place'
    fail power_mw: 335.75, recorded as 323.67   (and cell area, synthesized cells, wire length, excepted ends)
    fail die_area_um2: 7.6482e+06 (at most 7.6e+06)          (pending)
    figures: setup_slack_ns=0.054365 hold_slack_ns=0.12953 power_mw=335.75 cell_area_um2=1.1646e+06

Its frozen table had been written for r25a's spares and was mended before
this run (frozen 11 of 11). The two failures are of the configuration, not
the layout: the fault's expected count was that of release 1.2's layout, and
runs/signoff.csv held release 1.2's figures of revision A1. The fault now
moves ``spare_register_3``, which the frozen table lists, and expects this
layout's count; run alone on the same layout it passes (r26a1f). The record
now holds r26a1's figures. A second whole run on the same layout with the
mended configuration (r26a1c) reads::

    SIGNOFF OPEN nozzle_monitor_reva1 (not signed off): 31 passed; open: goals
    fail die_area_um2: 7.6482e+06 (at most 7.6e+06)          (pending) Revision A1's own checks (13 bench runs, both placement
compares, scan shift of eight chains, clock report 3.327/0.332 ns on the
flow's extraction) and its views check pass.

``nozzle_monitor_lp``
---------------------

``nozzle_monitor_lp``'s first layout with both steps (r26lp) did not close.
Before the balance, its routed tree read 2.79 to 3.80 ns in the flow's
extraction (1.0 ns of skew): the macro branches 0.15 ns earlier and the
result queue up to 0.6 ns later than its tree's estimate (2.946 to
3.205 ns), against 0.2 ns later in revision A. The balance delayed 145
points with 222 cells in two rounds, and setup then missed by 0.80 ns
(0.60 ns after the routed repair), mostly on paths from the state macros,
whose clocks it had moved by up to 0.6 ns. The run was stopped.

The first net below the latest gate, ``g_entry[32]``'s, had been routed to
2,722 um against a spanning tree of 639 um and a bound of 703 um; every
other net of that tree kept within 1.06 times its tree. Revision A's
latest gate showed the same on a smaller scale (1.66 times). These are the
nets that carry the tree's wide, double-spaced non-default rule, which the
router could not fit through the middle band within the bound. With the
rule taken off those 448 nets before global routing (r26lp2, flow/lp), the
balance delayed 28 points with 34 cells and the routed repair kept setup
at +0.057 ns. Whole sign-off run r26lp2::

    SIGNOFF FAIL nozzle_monitor_lp (not signed off): 28 passed; failed: goals, record
    fail cell_area_um2: 1.0553e+06 (at most 1e+06)
    fail power_mw: 323.5 (at most 310)                         (pending)
    fail die_area_um2: 7.6482e+06 (at most 7.6e+06)             (pending)
    figures: setup_slack_ns=0.08261 hold_slack_ns=0.12725 power_mw=323.5 cell_area_um2=1.0553e+06

The routed clock report reads 3.524 ns and 0.410 ns, and the own checks
and the views check pass. The cell area goal was set 4.6% below revision
A's area of release 1.1; revision A now has 1,157,966 um2 and
``nozzle_monitor_lp`` is 8.9% below it, so the item stands in
signoff/pending with that reason. The record failed on release 1.2's
figures of ``nozzle_monitor_lp``; runs/signoff.csv now holds r26lp2's, and
no whole run has judged them since. Revision A keeps the rule, since its
layout passes with it and revisions B and A1 are made on that layout.

Revision B
----------

Revision B's ECO was written again for the mended layout, since release
1.2's floor missed setup by 1.03 ns on it (r25b). On 6cd5b6a's layout the old
floor's worst path took 0.73 ns in the value taps, 3.89 ns in a ripple of
maj3 cells, 1.02 ns in keep and select, and 1.58 ns in select buffers that
ran through another macro's row. The new ECO script:

* compares in five carry-select groups, each in the polarity that needs the
  fewest taps, with one gate joining the upper bits to the carry (about
  3.3 ns from the taps to keep, against 5.6 ns), checked against the RTL
  patch's floor in a bit-level model of every group polarity;
* gives each macro's multiplexers a keep inverter of their own;
* places the compares outside the macros, their halos and the read bands,
  nearest their registers;
* takes each value from the net of the register's buffer tree that reaches
  the compare first with at least 1 ns of slack, since taps on the s6
  registers' outputs cost the p12 bound up to 0.46 ns;
* makes two floor copies a bit and lane beside the P_INIT registers;
* blocks the free tracks beside the clock tree's upper nets while the changed
  nets are routed, after new wires beside the clock spine had moved the mean
  clock arrival, and with it the port budgets, by 62 ps.

The mend now extracts the first stage's routed layout as sign-off does and
sizes up first-stage drivers, or buffers first-stage loads off revision A
nets, where a pin is over the slew or capacitance limit. Trials on 6cd5b6a's
layout took the floor from -1.03 ns to +0.40 ns; the best (t5) missed setup
by 0.020 ns on a revision A path whose nets the first stage had freed and
rerouted, and had 13 pins over the slew limit, with 392 cells.

On r26's layout (r26b) the first stage added 385 cells and routed 4,927
nets in three rounds, and the mend added 4 cells, sized up 22 and routed 725
nets. Sign-off's slack and electrical checks::

    PASS  slack        45 of 45 items passed        setup +0.021 ns, hold +0.130 ns
    FAIL  electrical   17 of 19 items passed
    fail slew/func/ss_100C_1v60: 9 pins over; worst _082479_/A 1.349 ns (at most 1)

Six of the pins lie on lane 1's ``s6_p22[11]`` output, which drives a value
tap of the first stage beside revision A's loads, and three on floor copies
at lane 0's and lane 1's p22 multiplexers (1.03 to 1.09 ns). The mend's own
extraction read them under the limit. A second mend pass on its own routed
layout, and the whole sign-off run, were not made, so revision B is not
signed off.
