Rebuild of revision A with the first-of-firing marker
=====================================================

The RTL of the first-of-firing marker (20612d4) was taken from an empty build
folder through synthesis, placement, the clock tree, routing and the GDS at 8
threads, and the whole sign-off command was run on it with ``--record``
(configuration of 249ba80, static drop fed at the met5 strap ends). Synthesis
took about a minute and the flow from netlist to GDS 3 min 33 s. The sign-off
run took 37 minutes, most of it in DRC.

Report excerpt::

    PASS  equiv        6 of 6 items passed, 268 s
    PASS  bench        16 of 16 items passed, 549 s
    PASS  crossings    8 of 8 items passed, 594 s
    PASS  coverage     3 of 3 items passed, 617 s
    PASS  slack        45 of 45 items passed, 1012 s
            note: paths that touch sky130_sram_2kbyte_1rw1r_32x512_8 are
            estimates: the timing views are typical only
    PASS  clocks       16 of 16 items passed, 1166 s
    PASS  ir           2 of 2 items passed, 1224 s
            note: static, with ideal supplies: VDD at the 89 points of
            power.sources; VSS at the 88 points of power.sources
    PASS  lvs          10 of 10 items passed, 1279 s
    PASS  mutants      2 of 2 items passed, 1415 s
    PASS  drc          3 of 3 items passed, 2199 s
            note: density was not checked
    SIGNOFF PASS nozzle_monitor: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Placement
---------

The placed design missed the judging target of 5% of the period (-0.463 ns):
placed WNS was -1.229 ns and TNS -142.1 ns, against -0.261 ns for the r05
netlist. The new RTL adds 902 cells outside the lanes, yet the lane 0 S5
group lost 1 ns. Its worst path, ``s5_r[4][4]`` to ``s6_a2[1]``, drives
0.130 pF from an ``inv_4`` five gates in::

     5    0.130    0.357    0.554    1.688 v _075124_/Y (sky130_fd_sc_hd__inv_4)
                                    -1.229   slack (VIOLATED)

The placer had put lane 0's write registers in the middle band, by the write
faces of the quad's lower row (median y 1194 um), while the S5 registers stay
in the read band (median y 1790 um), so S5 paid the 600 um that the plan
gives to S6. Two trials held each lane's write registers in place with an
inclusive region:

* r08a, the read band only: S5 rose to +0.086 ns and TNS to -10.6 ns, but two
  S1 registers were legalized south of a macro (S0 -1.483 ns), and global
  routing stopped on congestion in the read band (GRT-0232).
* r08b, the quad's whole outline (read band and column gap): placed WNS fell
  to -4.507 ns and the routed estimate to -1.15 ns.

Neither was kept. Without a region, timing repair after the clock tree
closed the design, as it had for r05: the extracted slack below is positive
in every group. The placed figure stands as a miss of the judging target,
not of a sign-off limit.

Timing
------

Worst paths of each mode, from sign-off's reports (5% OCV, extracted)::

    func  ss setup +0.173  result_ready -> u_classifier.u_result_queue.head[41]
    func  ss hold  +0.455  u_ring_reset...stage2 -> u_ring.ring_out_data[2]
    func  ff setup +2.870  result_ready -> u_result_queue.g_entry[18] clock gate
    func  ff hold  +0.078  u_result_queue.g_entry[39].data[48] -> g_entry[45].data[48]
    shift ss setup +0.788  rst_n -> u_sequencer.command_early[0]
    shift ss hold  +0.472  g_entry[39].data[48] -> g_entry[45].data[48]
    shift ff setup +3.373  rst_n -> result_valid
    shift ff hold  +0.078  g_entry[39].data[48] -> g_entry[45].data[48]

Slack by stage group at ss on the routed layout with sign-off's parasitics
(``make stage-slack``, func mode). S0 and S6 end on the state macros, whose
only view is typical, so their figures are estimates. The port path from
``result_ready`` reads -0.062 ns in this script against +0.173 ns in
sign-off, because the script takes the input delay's reference clock arrival
late and removes no pessimism::

    group  endpoints  worst_ns
    S0          1152     1.210   (estimate)
    S1          2520     0.232
    S2          1020     0.631
    S3          1374     0.470
    S4          1320     0.179
    S5           604     0.391
    S6           688     3.748   (estimate)
    command      796     0.757
    record       416     5.034   (estimate)

S6 keeps 3.75 ns for the revision B clamp (the plan asks for 3 ns). The ports
meet their budgets with a port skew of 0.174 ns, and the eight listed
crossings pass in both modes.

Clock, power and drop
---------------------

* Insertion delay 3.121 ns at ss (1.728 tt, 1.150 ff), skew 0.461 ns in
  sign-off; the project's clock report on the tree database gives 3.272 ns
  and 0.268 ns over all registers and the 24 macro clock pins.
* Power 324 mW on the workload at tt, of which macros 168 mW and clock
  28 mW.
* Static drop fed at the 89 and 88 met5 strap ends on the outline: 14.2 mV,
  0.790% of 1.80 V. Fed over all 46 met5 pin shapes of each net instead, as
  sign-off does without sources (a copy of the configuration without the
  feed points, ``--only power,ir``): 1.74 mV, 0.097%. The chip's straps feed
  the block at the outline, so the first figure is the one to budget.

Before and after
----------------

==============================  ==============  ==============
figure                          r07             r08
==============================  ==============  ==============
synthesized cells               81,154          82,056
placed cells                    97,166          102,932
die                             7,524,850 um2   7,549,781 um2
utilization, starting           56.9%           56.9%
utilization, final (sign-off)   not recorded    60.4%
placed WNS                      -0.261 ns       -1.229 ns
setup slack, ss                 +0.241 ns       +0.173 ns
hold slack, ff                  +0.087 ns       +0.078 ns
insertion delay, skew (ss)      2.94, 0.437 ns  3.12, 0.461 ns
power (tt, workload)            316 mW          324 mW
drop, strap ends                not run         0.790%
drop, all met5 pins             0.096%          0.097%
lines, branches covered         99.2%, 98.7%    99.4%, 98.9%
mutants caught (main, control)  29/30, 20/20    27/30, 19/20
==============================  ==============  ==============

The die stays under the goal of 7,600,000 um2. The project's own checks on
this layout pass: floorplan and scan targets (and the bad floorplan fails),
scan shift through all eight chains of 1,744 and 121 flops (and the cut chain
fails), clock insertion and skew (and the skipped branch fails), the
four-state reset check (and the check without the core reset fails), the
one-lane bench, and the placed netlist's equivalence with the RTL.

Release run
-----------

``signoff run --release`` on 5306cb4, which adds the bench's missed slot on
every channel to this build, gave ``SIGNOFF PASS nozzle_monitor: 30 passed;
not applicable: frozen, rebuilt, levels, faults``, the record within its
bounds, and 20 of 20 control mutants (r08r). Before the rebuild, the same
feed points on the layout of r07 had given a drop of 0.787% (r07i).

Not done or weak
----------------

* Three mutants survived in the main draw and one in the control draw. Two
  (24, 27) change only what a core reset writes into a binding's nozzle and
  slot count, which are never read before a descriptor loads them again; the
  classifier's nozzle bit 9 (31) is unobservable as before. The control
  survivor (110) holds channel 14's missed-slot flag clear: no run had a
  missed slot on that channel, and a better test followed.
* DRC does not check density, and the macros are black boxes in DRC and LVS.
