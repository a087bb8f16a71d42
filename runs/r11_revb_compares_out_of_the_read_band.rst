Revision B with the compares out of the read bands
==================================================

Run r10 showed the ECO's nets wandering through lane 1's read band, where the
floor compares stood, and 117 new cells legalized more than 12 rows from
their places for want of room. The compare site was the point within 40 um of
the term's write registers with the most free room around it. From c5fa192
it is the point within 150 um that costs least, counting a full area as
300 um of distance, so the compares move out of the read bands into free
rows. Nothing else changed: 399 cells added, none moved, and every other net
held as before.

Three experiments in a scratch build came first, each judged by sign-off
with ``--only slack,electrical``:

=====================================================  ==========  ==========  ===========
ECO on r08's layout                                     setup, ss   slew pins   capacitance
=====================================================  ==========  ==========  ===========
compares within 40 um (r10)                             -3.918 ns   259         14 pins
compares within 150 um, full area as 300 um             -0.700 ns   138         clean
as above, p22 floor copies halfway to their registers   -0.834 ns   209         clean
=====================================================  ==========  ==========  ===========

Only 2 new cells were moved more than 12 rows with the wider search. The
third line put a buffer halfway along each floor bit's way west; there was no
room at the halfway points either (36 cells moved, one by 240 um), and it was
not kept.

Whole sign-off run
------------------

The whole sign-off command on the layout of c5fa192::

    PASS  frozen       10 of 10 items passed, 433 s
    PASS  equiv        6 of 6 items passed, 490 s
    OPEN  electrical   13 of 19 items passed, 640 s
            fail slew/func/ss_100C_1v60: 138 pins over; worst
            revb_cell_lane1_p22_floor_onward_13/A 2.301 ns (at most 1)
    OPEN  slack        44 of 45 items passed, 643 s
            fail setup/func/ss_100C_1v60: -0.69983 ns (at least 0),
            g_lane[1].u_lane.s0_p_init[15]$_DFF_P_/Q to
            g_lane[1].u_lane.u_state.g_word[3].u_sram/din0[2]; 48 of 27460
            endpoints miss
    PASS  bench        16 of 16 items passed, 690 s
    PASS  lvs          10 of 10 items passed, 1354 s
    PASS  mutants      2 of 2 items passed, 1559 s
    PASS  drc          3 of 3 items passed, 2088 s
    SIGNOFF OPEN nozzle_monitor_revb (not signed off): 28 passed; open:
    slack, electrical, record; not applicable: rebuilt, levels, faults

==============================  ==============  ==============
figure                          r10             r11
==============================  ==============  ==============
cells added, moved              399, 0          399, 0
nets rerouted (sign-off)        1,045           779
setup, ss                       -3.918 ns       -0.700 ns
hold, ff                        +0.078 ns       +0.078 ns
slew pins over, ss              259             138
capacitance pins over, ss       14              0
static drop, strap ends         0.796%          0.795%
lines, branches covered         99.4%, 99.0%    99.0%, 98.3%
mutants (main, control)         28/30, 20/20    28/30, 20/20
==============================  ==============  ==============

Remaining misses
----------------

The floor bits still run about 1.1 mm from lane 1's ``P_INIT`` copy
(x 1,600 um) to its p22 registers (x 500 um), and the worst slew is at the
p22 compare's onward buffers. The floor changes only while no descriptor is
outstanding (interface specification, "Revision B"), so a multicycle path on
it would be sound with a bench assertion, but the slew limit holds whatever
the timing exception, and every buffer that the long nets would need takes
the ECO past 400 cells. The room for both has to come from revision A's
layout, as runs/r10 says.

The ECO script was tidied afterwards (fdc23e5: one procedure for both
read-back gates, a dead list of placement statuses removed). Run again on
r08's layout, it wrote the same patched DEF and netlist and the same final
DEF (r11v), so the figures above stand for it.
