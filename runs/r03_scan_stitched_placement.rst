Placement with scan chains stitched
===================================

The scan chains are now stitched by location after global placement, with
chain 7's ports timed against ``ring_clk`` instead of ``clk``. This run checks
what the 242 link buffers and the rebuilt ``scan_en`` tree cost the functional
paths, and whether the chains hold their flops.

Results
-------

=========================  ==========  ==========
figure                     r02         r03
=========================  ==========  ==========
placed cells (no taps)     91,145      91,061
WNS (ss, ideal clocks)     -0.139 ns   -0.158 ns
TNS                        -1.633 ns   -3.970 ns
hold (ff, ideal clocks)    0.169 ns    0.126 ns
starting utilization       56.8%       56.9%
=========================  ==========  ==========

Worst slack by stage, in the plan's naming::

    S0          1152     1.540        0  g_lane[1].u_lane.s1_p12[8]$_DFF_P_/D
    S1          2520    -0.111        1  g_lane[0].u_lane.s2_error_carry[17]$_DFF_P_/D
    S2          1020     0.094        0  g_lane[0].u_lane.s3_d[21]$_DFF_P_/D
    S3          1374    -0.123        8  g_lane[0].u_lane.s4_outer[2][30]$_DFF_P_/D
    S4          1320    -0.136        8  g_lane[1].u_lane.s5_r[3][15]$_DFF_P_/D
    S5           604    -0.133       44  g_lane[0].u_lane.s6_a1[10]$_DFF_P_/D
    S6           688     4.309        0  g_lane[0].u_lane.u_state.g_word[0].u_sram/csb0

S0 rests on the SRAM's typical view with the 10% derate and is an estimate.
S6, the write register to the state macros, keeps 4.3 ns for the revision B
clamp. The floorplan check passes all 16 items, including the chains (1,655
and 1,656 flops on ``clk``, 121 on ``ring_clk``), and the gate-level shift
passes on every chain and fails on a copy with one scan input tied low. The
early sign-off run passes lock, constrained, exceptions, sdc and placement.
