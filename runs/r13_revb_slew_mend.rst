Revision B: the slew mend, SIGNOFF PASS
=======================================

Run r13 is the revision B ECO of 8c033d5 on revision A's layout of r08, in two
stages: the first stage of r12, unchanged, and a second stage (the mend, in
eco/revb_mend.tcl) on the first stage's routed layout. It was judged by the
whole sign-off command with the configuration of the same commit, with
``--record``.

Verdict line::

    SIGNOFF PASS nozzle_monitor_revb: 30 passed; not applicable: rebuilt,
    levels, faults, record

Report excerpt::

    PASS  frozen       10 of 10 items passed
            note: netlist: frozen.except allows 406 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  goals        4 of 4 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared

Why r12 missed the slew limit
-----------------------------

Lane 0's ``P_INIT`` copies stand east of macro 3. Each p22 floor copy runs from
them to its gap repeater and on to its multiplexer below macro 2; the gap
repeater's net climbs the gap between macros 2 and 3 to the p22 compare north
of macro 2. The first stage put the gap repeaters inside the mouth of the gap.
That gap, 61 um wide, carries 110 to 120 met2 and 50 to 56 met4 wires across
every height between its mouth and its middle (of about 132 and 66 tracks),
and the global router found no room at the mouth for the copies held to reach
it from the channel. Most copies were therefore routed round macro 3 and down
the gap, 1.6 to 2.1 mm mostly on met1 and met2, and five reached 1.03 to
1.25 ns at ss. The other four nets were registers that the first stage loaded:
three of lane 0's p11 write registers (its compare's carry cells about 70 um
away) and lane 1's ``P_INIT`` copy of bit 16 (two inv_8 floor inverters), all
sdfxtp_1.

The mend
--------

* The 16 gap repeaters of lane 0 move out of the mouth into the channel 30 um
  below the macros' edge, so that each copy runs along the channel to its
  repeater and multiplexer, and only the repeater's own net crosses the mouth.
* The 16 copy drivers of lane 0's p22 region get a stronger cell with a smaller
  input: 11 inv_8 become bufinv_16 (17.6 fF input to 6.8 fF) and 5 buf_12
  become buf_16. That also unloads lane 0's ``P_INIT`` registers.
* Lane 0's p11 write registers of bits 10 to 13 and lane 1's ``P_INIT``
  register of bit 16 each get a buf_4 beside them that takes the loads the
  first stage added.
* The moved and resized cells are first-stage cells, so they add nothing to
  the ECO's count against revision A. No cell of revision A moves (the mend's
  legalization counts 0), and the router added no cell.
* Only the nets of the cells placed by the mend (58) and the nets whose wires
  up to met2 covered them (353 after one round that freed the area round one
  violation) were routed, with every other wire held as in r12; 187 of those
  nets got wiring that differs from the first stage's.

Trials
------

Each judged by ``signoff run --only slack,electrical`` in a scratch folder,
figures at ss in func:

=====  ==========================================================  ==========  =============================
run    change                                                      setup       slew pins
=====  ==========================================================  ==========  =============================
r12    as recorded                                                 +0.143 ns   30 (worst 1.248 ns)
r13a   a buf_8 beside five gap repeaters for the multiplexer;       +0.143 ns   9 at ss, 2 at tt (1.531 ns)
       buf_4 on the four loaded registers
r13b   no p22 repeater; copies and gap nets held to met3 and met4  +0.140 ns   30 (1.531 ns)
r13c   gap repeaters at macro 3's north-east corner, fed from the  +0.144 ns   29 at ss, 2 at tt (1.556 ns)
       p11 copies; stronger drivers
r13d   gap repeaters below the mouth; stronger p22 drivers         +0.146 ns   0 (worst cell pin 0.966 ns)
=====  ==========================================================  ==========  =============================

In r13a bit 1's copy still went round macro 3 (1,980 um), and bits 2 and 10,
untouched, moved just over the limit as their neighbours changed. In r13b the
upper layers had too little room: copies went 2.1 to 2.4 mm and one gap net
3.3 mm. In r13c the gap nets ran 1.4 to 1.8 mm along the channel north of the
macros from a buf_8. r13d was kept, and r13 repeats it exactly: a rerun of
both stages from revision A's layout, in a separate build folder with the
scripts of 8c033d5, gave the same patched, spliced and final DEF.

Counts
------

==============================  ============================================
figure                          value
==============================  ============================================
cells added                     395: 390 by the first stage, 5 by the mend
                                (goal: added and moved at most 400)
cells moved, resized, removed   0, 0, 0 of revision A's cells
first-stage cells changed       16 moved, 16 resized, by the mend
nets rerouted (sign-off)        974 (883 in r12)
clock tree                      the one change that frozen.except allows (the
                                leaf that gained the register), none by the mend
scan chain 4                    1,745 flops (1,744 before), shift passes
==============================  ============================================

Slack before and after, sign-off's extraction::

    figure              r08 (A)     r12 (B)     r13 (B)
    setup, ss, func     +0.173 ns   +0.143 ns   +0.146 ns
    setup, ss, shift    +0.788 ns   +0.788 ns   +0.788 ns
    hold, ff            +0.078 ns   +0.078 ns   +0.078 ns
    slew pins over, ss  0           30          0
    static drop         0.790%      0.794%      0.794%

The worst cell pin's slew at ss is 0.966 ns (net17114, a revision A net that
the mend rerouted), so the margin on the slew limit is 34 ps; the SRAM pins
listed under [[timing.macro_pin]] are held to the SDC's limit as in revision
A. Clock figures by sign-off: latency 3.167 ns and skew 0.514 ns at ss, clock
slew 108 ps at tt; the project's clock report reads 3.403 ns and 0.529 ns on
revision B against 3.297 ns and 0.546 ns on revision A with the flow's
extraction. Power 324 mW; mutants 28 of 30 (93%) in the main draw and 20 of
20 in the control draw, with survivors 27 and 31 as in revision A.

The project's own checks on r13 pass: the bench under the simulator (twelve
runs), the floor check's failure on ``floor_hazard``, the scan shift through
every chain, the clock report, and the hand-off views with their check (worst
arc difference +8.8 ps at ss, clock to output late on ``scan_out[7]``) and its
failure on each bad input.

Not done
--------

* The slew margin is thin on some lane 0 floor nets (0.85 to 0.95 ns at ss);
  a later change near the gap can push them over.
* The DRC deck did not check density, as for revision A.
