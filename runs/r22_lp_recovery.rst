Recovered implementation nozzle_monitor_lp
==========================================

Runs r22 built ``nozzle_monitor_lp`` (doc/recovery.rst): revision A's
netlist, outline, pins, macros and grid, with placement and repair settings
of its own in ``flow/lp/config.mk``. Each trial started from a copy of an
earlier one at the stage named, in build/lp, and was judged at global route
and then by sign-off's slack, electrical and power checks on its routed
layout. Cell area is the standard cells without taps and fill, before fill
(``flow/report_placed.tcl`` on the routed database). Revision A (r21) reads
1,048,632 um2 there and 323.65 mW in sign-off.

Trials
------

=====  ===========================================  =========  =========  =======  =======
trial  change, on the trial before it               cell area  power      setup    hold
                                                    (um2)      (mW)       ss (ns)  ff (ns)
=====  ===========================================  =========  =========  =======  =======
t5     revision A's placement; setup repaired on    1,011,815  not run    routed   routed
       wires forecast from the extraction rules                           +0.073   +0.107
       after the tree and on global routes; routed
       repair to 0.05 ns
t6     placement keeps no buffers or sizes          993,407    314.25     -0.010   +0.065
t7     t6 with a hold margin of 0.11 ns             997,782    315.92     +0.024   +0.046
t8     t6 with slack spent for area and power       972,374    312.80     +0.050   +0.050
t9     t8 with no register grown for drive          982,233    313.86     +0.056   +0.107
t10    t8 with the tree's leaves built without      983,394    311.01     +0.026   +0.058
       clkbuf_16; constraints read again on
       extracted wires before the routed repair
t11    t10 with the leaves aimed at 190 ps of       not read   309.96     -0.080   +0.088
       slew, not 163 ps
t12    t10 on revision A's placement (buffers       not read   not run    routed   routed
       kept)                                                              -0.118   -0.055
=====  ===========================================  =========  =========  =======  =======

Setup and hold are sign-off's worst in ``func`` (t5: the routed repair's own
reading, no sign-off run).

* t5: with the forecast, the design reached global route at +0.123 ns and
  global-route repair had nothing to do; 37,000 um2 less than revision A at
  that point.
* t6: the placement's kept buffers, which made no difference with revision
  A's repair (r21, t1), save 18,400 um2 more here. Sign-off failed setup by
  0.010 ns on ``result_ready`` to the clock gate enable of
  ``u_result_queue.g_entry[15]``, which the routed repair had read at +0.056
  ns: its constraints still held the port delays' reference from the global
  routes' clock arrival (review finding R1). The hook now reads the
  constraints again on extracted wires (t10 on).
* t7: a smaller hold margin saved nothing (hold cells take 0.06 mW) and left
  hold at +0.046 ns. Not kept.
* t8: with slack spent for area and power, global-route repair resized
  14,427 cells down (-0.1% area) instead of up.
* t9: 1,500 fewer large registers (228 ``sdfxtp_2`` and 117 ``sdfxtp_4``
  against 1,366 and 397 in t8) took 1.72 mW off the registers, but their
  outputs took 1,800 more repair buffers (+3.42 mW) and the tree 0.70 mW
  more, 1.06 mW more in all. Not kept.
* t10: the tree builder's leaf buffers were 1,049 ``clkbuf_16`` in t8, each
  driving about 12 registers, for 9.2 mW of internal power. Built from
  ``clkbuf_4`` and ``clkbuf_8`` they are 1,504 ``clkbuf_8`` and 149
  ``clkbuf_4``, and the tree takes 23.64 mW against 26.36. Insertion rose
  from 3.183 to 3.662 ns and skew from 0.265 to 0.293 ns in the clock report
  on the tree database, and hold repair added 880 more cells. On the routed
  layout with sign-off's parasitics, though, the report failed: the gated
  registers of the result queue arrive at 4.179 ns, for 0.860 ns of skew,
  where t8 reads 3.419 and 0.591 ns and revision A 3.546 and 0.592 ns. Not
  kept, and the routed clock report joined the recovered design's own
  checks. A first final run with these leaves was stopped in its sign-off
  when this was found.
* t11: t10 with leaves aimed at a slower slew (``-load_ratio 0.7``) met the power
  goal, but the gated branches of the result queue no longer closed: setup
  -0.080 ns from ``result_ready`` to the clock gate enables (26 endpoints)
  and 1.012 ns of slew on a gated clock net at ss. Not kept.
* t12: the t10 settings on revision A's placement, where placement keeps
  its buffers, left the routed repair at -0.118 ns setup and -0.055 ns hold.
  Not kept.

Power by group against revision A (mW, sign-off's instance power):

==================  =========  =========  =========
group               A          t8         t10
==================  =========  =========  =========
macros (Liberty)    71.89      71.87      71.87
registers           48.13      48.18      48.29
logic               44.09      41.99      42.14
clock tree          27.72      26.36      23.64
setup repair        29.66      14.43      15.05
rebuilt logic       4.31       3.81       3.65
electrical repair   0.86       8.95       9.10
other               1.07       1.21       1.27
==================  =========  =========  =========

Electrical repair grows because placement no longer keeps buffers, and the
buffers of the long and heavy nets are then placed by the electrical repair
after placement instead. The repair cells' power is mostly the switching of
the nets they drive, which their drivers would otherwise carry.

Final run
---------

The final settings are t8's: placement keeps no buffers, setup is repaired
on forecast wires after the tree and on global routes, repair spends slack
for area and power, and the routed repair reads the constraints again on
extracted wires. ``make lp-finish`` from the synthesized netlist at cc4ad74
wrote a 6_final.def equal to t8's byte for byte
(sha256 331fe7518bbc69622c1eca942859989eddc653022f8aff6b6fe35b04d23bfcc8),
and ``make signoff-lp SIGNOFF_FLAGS=--record`` judged it::

    SIGNOFF FAIL nozzle_monitor_lp (not signed off): 27 passed; failed: routing; open: goals;
      not applicable: frozen, rebuilt, levels, faults, record
    ERROR routing 5 of 6 items passed: openroad exited with -9 (router check of tile 37)
    fail power_mw: 312.8 (at most 310) [open]
    figures: cell_area_um2 972649, power_mw 312.80, setup +0.050 ns, hold +0.050 ns,
      drop 0.778%, clock latency 3.07 ns, skew 0.454 ns, utilisation 59.4%

The routing check's router was killed by the host (signal 9) while a CI
trial ran beside the sign-off and memory ran short; nothing failed in it.
Run alone afterwards (r22r, ``--only routing``) it passed 6 of 6 in 986 s. Every
other check passed, DRC and LVS included, and the record check wrote the
design's 17 figures to runs/signoff.csv.

The own checks passed: floorplan and scan targets (16 of 16), scan shift
(8 chains of 1,760 bits), the clock report on the tree database (3.183 ns,
0.265 ns) and on the routed layout with sign-off's parasitics (3.419 ns,
0.591 ns). In the same chain the views step stopped before it began: the views include
was read before the recovered design's, so it knew no database for
``nozzle_monitor_lp``. With the includes swapped (867015e) the views check
passed, with the LEF outline and all 162 pins equal to
revision A's, every port arc of the three models within 10 ps of flat
timing, and no violation in the edge band.

Against revision A: cell area 972,649 against 1,048,760 um2 (-7.3%), placed
cells 96,592 against 102,932, power 312.8 against 323.6 mW (-10.8 mW), the
tree 26.65 against 27.98 mW. The starting utilization is revision A's
(56.9%, the same netlist and outline), the final one 59.4% against 60.4%.
S6 keeps 3.405 ns for the revision B clamp (stage-slack report, estimate on the typical SRAM view).

Not run: a ``--release`` run and a run of ``make signoff`` from a clean
checkout with all four designs; revision A1's rebuild on the new machine.
The CI dry run on cc4ad74 passed 16 of 16 steps, in 51 minutes, because the
final sign-off ran beside it on the same cores.
