Tracker lock and ring return register: the mend and the new layouts
====================================================================

Two design faults needed RTL changes in a design that was laid out. The
tracker fit locked at the saturation limits after samples without ringing,
and a core reset could change the register ring's return register while the
ring side was loading it. Commit 8affe8f mends both in the RTL, the model,
the bench's own fit and the documents; this run record covers the choice of
the arithmetic, the tests and the layouts that followed.

Arithmetic
----------

A bit-exact prototype of the tracker update (Python, outside the
repository) reproduced the fault: with the issue's case A, window 3 ends at
a1 = -32768, a2 = 32767, p11 = p22 = -8388608, p12 = 8388607, and 12 of the
241 nozzles of case B lock within 12 windows. Sizing the gain for P's whole
range (g 20 bits) and the outer products for the range a positive
semidefinite P allows (h 25 bits, 26 after forgetting) cleared both cases,
but a random sweep of 240 nozzles of 10 windows each (forgetting shifts 0 to 15, start values
from 1 to 0x7FFFFF, window lengths 32 to 511, constant, alternating,
random, small and ringing inputs, random warm and restart windows) still
left P indefinite on constant and alternating inputs::

    P = (241, -241, 241)  ->  (241, -242, 241)      F = 14, x = 2047, 2047, 2047

The exact update keeps P singular there. The floor rounding of the
forgetting adds -1 to a negative p12 and nothing to a small positive
diagonal term, and forgetting then grows the negative eigenvalue during
samples without ringing until h leaves its range. Each update now keeps
p11 and p22 non-negative and bounds |p12| by the smaller of them, which
keeps every written P positive semidefinite. With the bound the sweep found
no saturation of g, h or j and no indefinite P in 14,400 nozzles, and a
third case (reset-value windows of 64 samples, two silent windows between
two ringings at r = 0.98, 729 pairs of angles) locks none; 3 pairs at
2.9 rad are not oscillatory in the first window after the silence and
track from the next.

The bound is stricter than positive semidefinite. It also cuts p12 in the
first updates after the settle, where P is strongly correlated with unequal
diagonal terms, by 4 to 12%. The model's accuracy run gives, at 64 samples,
errors against the real-valued RLS of at most 94 units of 2^-13 in a1 and
a2, 36 codes of frequency, 417 of damping and 79 of amplitude, against 42,
17, 181 and 17 before; against the true values, errors over 100 units move
by 2 to 16% either way (model notes, section Accuracy of the tracker lane).
An exact test (p12^2 > p11 p22) would take two 24 by 24 products per lane
in a stage without room for them, and was not tried.

Tests
-----

=================================  ===================================  ================================
run, RTL and model                 1b7175f                              8affe8f
=================================  ===================================  ================================
cases: after a silent window       verdict 3, measures 0                verdict 2, 18777 and 332 (true 18775 and 328)
cases: 241-nozzle sweep            66 windows out of bounds on 12       none; worst 59 and 85 codes
                                   nozzles, 11 not oscillatory
ring: reads with a core reset      return_hold_check fires 34 times     passes; 32 reads, 25 answered
                                   (32 in these reads)                  before a reset that began before
                                                                        the frame came back
=================================  ===================================  ================================

The old RTL was run with the new bench and model and with
``return_hold_check`` added to its ``config_ring``. Function sign-off on
8affe8f (lock, design, bench, coverage, mutants) passed, with survivors 27
and 31 as in earlier runs. Coverage leaves the gain's saturation arms
uncovered: they act only where P is not positive semidefinite, that is a
negative ``P_INIT`` or the undefined state of a nozzle that never had a
restart window.

Revision A's layout
-------------------

The mend takes synthesis from 82,056 to 89,920 cells, most of it in the
lanes' outer products and gain. The first layout of the new RTL (t1) put the
p12 bound in S6 as two comparisons in series, which synthesis built as a
ripple, and the placed S6 group fell from +4.148 to -0.222 ns before repair.
The committed RTL compares p12 with both diagonal terms at once. Its layouts
then failed sign-off on paths that earlier layouts had passed by a margin:

=====  =====================================================  ==========  =========  =============================
trial  flow change                                            setup (ss)  hold (ff)  worst slew (limit 1.0 ns)
=====  =====================================================  ==========  =========  =============================
t2     none                                                   met         -0.028     1.195 (45 test enables)
t3     hold margin 0.2 ns, slew margin 20%                    +0.102      +0.018     1.229
t5     scan_mode's nets repaired after the tree               -0.088      +0.086     1.327
t7     and the routed repair, 35% slew margin                 +0.131      +0.161     1.211
t8     and scan_mode's wires estimated before that repair     +0.064      +0.180     met
=====  =====================================================  ==========  =========  =============================

The slew came from the result queue's clock gates, whose test enables are
fed from ``scan_mode`` through an inverter tree. The flow's constraints hold
``scan_mode`` at 0 by case analysis, and the layout tool then neither
estimates the wires of the nets it drives nor repairs them, while sign-off
checks their slew in both modes. In t5 and t7 the post-tree hook lifted the
case analysis but repaired on the estimate made before, in which those
wires had no capacitance, so the test-enable net (an ``inv_2`` on 18 pins,
0.14 pF) was never touched. t8 estimates again after lifting the case
analysis; its repair put 388 buffers on 378 nets. The routed slew of the
test-enable nets came to 1.44 times the placement estimate, hence the 35%
margin. The setup miss of t5 was a port path from ``result_ready`` into a
result queue clock gate, which the routed repair of ``nozzle_monitor_lp``
already covers; revision A now runs it too, without giving slack back.

t8 is the layout of f5c6fbc: ``make finish`` in the working build from that
commit gave the same ``6_final.def`` (sha256 9d1e94f0...). Its whole
sign-off run (r25a)::

    SIGNOFF FAIL nozzle_monitor: 27 passed; failed: routing, goals, record
    error rules: openroad exited with -9           (routing, see below)
    fail die_area_um2: 7.6455e+06 (at most 7.6e+06)
    figures: synth_cells=89920 cell_area_um2=1.1698e+06 power_mw=336.98
             setup_slack_ns=0.063626 hold_slack_ns=0.18046

The routing check's tile job was killed for memory while two other
sign-off runs and three layout sessions shared the machine; it was run again
alone (r25ar). The record failed because runs/signoff.csv still held the
figures of the earlier netlist; it now holds r25a's. The die area is the one
real miss: the limit of 7.6 mm2 is the outline that the requirement's 56%
starting utilization and 1.3 to 1 gave the netlist of RTL freeze, and the
same utilization and aspect give 7.6455 mm2 for the mended netlist. The item
stands in signoff/pending with that reason, for the three designs that
share the outline. The project's floorplan check reads the starting
utilization at 57.0% against 56 +- 1 and fails, for the same cause.

Revision B
----------

Revision B's ECO script ran on r25a's routed database (r25b). It added 404
cells against the bound of 400, and sign-off of the result failed::

    fail setup/func/ss_100C_1v60: -1.0268 ns, g_lane[0].u_lane.s6_p22[3]$_DFF_P_/Q
         to g_lane[0].u_lane.u_state.g_word[3].u_sram/din0[7]; 57 of 27761 endpoints miss
    fail slew/func/ss_100C_1v60: 115 pins over; worst revb_cell_lane1_p22_all_high/D 1.556 ns
    fail capacitance/func/ss_100C_1v60: g_lane[1].u_lane.s6_p22[22]$_DFF_P_/Q 106.5 fF (at most 102.5)

The floor's compare, select and multiplexers take about 4.5 ns from the p22
write registers here, against the 3.45 ns that revision A leaves on those
pins, and the macros' clock arrives 0.56 ns before the registers'. The P_INIT
registers of lane 0 stand 100 to 220 um apart, so 21 of them took a buffer
of their own. A trial (r25b2) gave those buffers only to registers more
than 250 um from the others (384 cells) and left out the slew mend of run
r13, whose repeaters and stronger drivers were placed for the layout of
that release: setup -1.066 ns, 111 pins over the slew limit. Neither was
kept, revision B's scripts are those of release 1.2 (eco/revb_mend.tcl ran
last at 1b7175f), and revision B is not signed off on the new RTL. Its
floor needs a faster compare or taps nearer the macros, and a new slew
mend.

Revision A1
-----------

The pool stage on r25a passed its layout and timing checks. The metal-layer
stage stopped at the read-back: it looked for the return registers' next
value in an o2bb2ai, which the core reset's clear had made, and the mended
return register has no reset. Each return register is now a flop with a
data enable whose D pin takes the read data in true polarity, so the
read-back multiplexers drive D directly, the flag needs no inverter, and
the ID bit takes the tie's high output. The stage then connected nine
spares and the tie (23 nets, changed nets +1.265 ns setup and +0.262 ns hold
before routing) and revision A1's own checks passed (bench 13 of 13,
placement compares, scan shift, clock report). Its frozen table named the
spares and gates of release 1.2's layout and now names this layout's.

The floorplan and the clock tree
--------------------------------

r25a's floorplan check read 57.002% (at the floorplan, after the scan swap,
57.10%), because the flow's 56% counts the synthesized netlist and the
mended netlist grew. A lower setting passes the check (55.98 gives 56.907%,
55.8 and 55.9 gave 56.7% and 56.8%), but every layout of this netlist then
missed the project's routed clock report, and so did r25a by 2 ps::

    layout  setting  skew (ns)  latest sinks                      other misses in sign-off
    t8      56       0.602      lanes' write words (queue early)  floorplan check 57.002%
    t10     55.8     0.954      result queue                      setup -0.190, hold, slew
    t12     55.8     1.020      result queue                      setup -0.055 (-all_gains)
    t13     55.9     1.252      result queue                      setup -0.105, hold
    u92     55.92    1.021      result queue                      port skew 0.503
    u94     55.94    0.993      result queue                      none
    u96     55.96    0.980      result queue                      clock slew 156 ps at tt
    v98     55.98    0.755      result queue                      none
    v99     55.99    0.575      -                                 setup -0.125, clock slew
    t15     55.98    0.686      result queue (0.3 ns early aim)   none

On the tree database the same layouts read 0.25 to 0.33 ns of skew. The
result queue's gated trees cross the macro rows and are routed round them,
and came out 0.45 to 1.0 ns later than the tree's estimate, as the gated
trees of runs/r24 did. Aiming those gates 0.3 ns early (t15) moved the
queue, but its entries then spread 0.6 ns among themselves, so the early aim
was not kept. The tree needs the queue's trees built or balanced on routed
wires; this was not done, and revision A's layout of this commit (v98)
misses the skew limit, which CI checks.

The layout of 6cd5b6a (v98) had a whole sign-off run (r25v98)::

    SIGNOFF FAIL nozzle_monitor: 28 passed; failed: record; open: goals
    fail wire_length_um: 5.1669e+06, recorded as 5.0562e+06     (record, r25a's figures)
    fail die_area_um2: 7.6482e+06 (at most 7.6e+06)             (pending)
    figures: setup +0.035 ns, hold +0.086 ns, power 335.6 mW, cell area 1,157,685 um2

runs/signoff.csv now holds r25v98's figures; the record check was not run
again. Revision A's own checks pass on v98 (floorplan 56.9%, scan shift of
8 chains, clock report on the tree database 3.317/0.244 ns, reset check,
one-lane bench) and so does its views check. Its routed clock report fails
(3.738/0.755 ns), and CI runs that report, so CI fails at this commit.

Several sign-off runs were stopped: r25a's routing check and the whole run
of ``nozzle_monitor_lp`` (r25t6) were killed for memory while four
sign-off runs and layout sessions shared the machine, and the runs of
revision A1 and ``nozzle_monitor_lp`` on the 56% floorplan were stopped when
that floorplan was given up.
