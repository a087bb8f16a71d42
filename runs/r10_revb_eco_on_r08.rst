Revision B ECO on the layout of r08
===================================

The revision B stage of r09 was run on revision A's rebuilt layout (r08, RTL
20612d4), with the patches rebased onto the marker RTL and sign-off's
extraction of r08 read inside the ECO. The whole sign-off command was then
run on revision B (configuration of efd3093, whose only change from the run's
005905d is the bench list). It does not sign off.

Report excerpt::

    PASS  frozen       10 of 10 items passed
            note: netlist: frozen.except allows 402 changes
            note: clock_tree: frozen.except allows 1 changes
    FAIL  electrical   9 of 19 items passed
            fail slew/func/ss_100C_1v60: 259 pins over; worst
            revb_cell_lane1_p22_any/B 4.045 ns (at most 1)
            fail capacitance/func/ss_100C_1v60: 14 pins over; worst
            g_lane[0].u_lane.s6_p11[5]$_DFF_P_/Q 186.5 fF (at most 102.5)
    FAIL  slack        44 of 45 items passed
            fail setup/func/ss_100C_1v60: -3.9185 ns (at least 0),
            g_lane[1].u_lane.s0_p_init[12]$_DFF_P_/Q to
            g_lane[1].u_lane.u_state.g_word[2].u_sram/din0[18]; 72 of 27460
            endpoints miss
    PASS  equiv        6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL nozzle_monitor_revb (not signed off): 27 passed; failed:
    design, slack, electrical, record

The design check failed on a bench list of 13 runs (at most 12). The floor
run now takes the place of the second resets run (efd3093), and
``--only design,bench`` then passed (16 of 16 bench items).

What the stage needed on the new layout
---------------------------------------

* The patches applied with two hunks rejected, at the new ports of the
  registers and the new bench runs, and were written back from the mended
  copy (``make revb-patches``).
* The copy of CONTROL.enable's loading cone and the read-back both stopped:
  synthesis of the marker RTL loads those registers through other gates. The
  enable's cone is now copied by function (every gate that sees the enable
  or ring data bit 0, buffers left out), and the ring access strobe is built
  from its four registers.
* The router left one spacing violation between a freed net and a held one.
  The stage now frees the held net and routes again (two rounds).

Counts
------

==============================  ==========
figure                          value
==============================  ==========
cells added                     399
cells moved, resized, removed   0, 0, 0
nets rerouted (sign-off)        1,045
clock nets rerouted             1 (the leaf that gained the register)
scan chain 4                    1,745 flops (1,744 before)
==============================  ==========

Slack, before and after, sign-off's extraction at ss (func) and ff::

    figure                    r08 (A)     r10 (B)
    setup, ss                 +0.173 ns   -3.918 ns
    hold, ff                  +0.078 ns   +0.078 ns
    S6 to clamped pins (ECO)  +5.290 ns   +0.562 ns estimated before routing

The project's own checks on revision B pass: the bench under the simulator
(12 runs with the floor), the scan shift through the chain that gained the
register, the clock report on both routed layouts (insertion 3.41 ns, skew
0.533 ns on revision B with the flow's extraction), and the views check.

Cause
-----

The ECO's nets are long where they should be short. The compare of lane 1's
p22 term stands beside its write registers in the read band, yet the net from
``any_high`` to ``any``, 100 um apart, carries 0.106 pF: its route wanders
over met2 to met4 through the read band, which holds the S0 registers and
the read data of four macros. The layout of r08 has 6% more placed cells than
r07's (102,932 against 97,166), and the legalizer moved 117 of the new cells
by more than 12 rows for want of room.

Three routings were tried on the same ECO (runs in a scratch build):

================================  =================  ===============
routing                           setup, ss          slew pins, ss
================================  =================  ===============
other nets held, 1.5 um margin    -3.918 ns          259
other nets held, 10 um margin     -3.860 ns          256
only clock nets held              -2.879 ns          218
================================  =================  ===============

A repair of the ECO's nets (``repair_design`` with every other cell and net
held) added 76 buffers, 475 cells in all, and still missed by 2.04 ns at
global route. Neither was kept.

Next
----

The room has to come from revision A: free rows and routing tracks beside
each lane's write registers and along the write faces (partial placement
blockages kept through revision A's flow), so that the compares and
multiplexers of revision B stand where the trial put them on r05. That
changes revision A's layout, and so its sign-off.
