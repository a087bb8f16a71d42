Release 1.0 from a clean checkout
=================================

Run r15 is ``make signoff`` in a fresh clone of commit d9afb40, with its build
folder linked to an empty folder and the machine's installed tools, and
nothing else taken from earlier builds. Runs r16a and r16b are then
``signoff run --release`` on each configuration in the same clone, after it
was brought to 613b9e2, which changes only the views check, the picture
scripts and documents, none of which a sign-off check reads.

What ``make signoff`` did, with the time each part ended:

=====================================================  ========  =======
step                                                   ended     minutes
=====================================================  ========  =======
synthesis and revision A's flow to GDS                 18:29     3.7
revision A's whole sign-off                            19:08     38.8
revision B's sources, synthesis, both ECO stages, GDS  19:25     16.5
revision B's whole sign-off                            20:08     43.0
the project's own checks and both revisions' views     20:13     5.5
=====================================================  ========  =======

The make exited 0 after 107.6 minutes (``real 107m35.738s``).

Verdict lines::

    SIGNOFF PASS nozzle_monitor: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

    SIGNOFF PASS nozzle_monitor_revb: 31 passed; not applicable: rebuilt,
    levels, faults

The rebuilt layouts equal those that runs r08 and r13 judged: revision A's
final DEF and netlist, and revision B's, are byte for byte the files in the
working build folder. Each record check compared the run's figures with
runs/signoff.csv (19 and 21 items). The ECO stages repeated their counts:
rounds of 19, 3 and 0 cells under clock wires in the first stage, the same
five repeaters in the mend (four on lane 0's ``s6_p11[10..13]``, one on lane
1's ``s0_p_init[16]``), and the frozen check passed 10 of 10.

The project's own checks in the same make, each passing::

    Floorplan check: 16 checks, 0 failed
    Scan shift PASSED: 8 chains, 1760 bits each.
    Clock report PASSED          (revision A after the tree: insertion 3.272 ns, skew 0.268 ns)
    Reset check PASSED: no control output unknown after reset
    BENCH PASS                   (one lane)
    +test=floor: BENCH PASS      (and the other eleven runs of revision B's bench)
    floor_change_check fired     (revision B's floor check on its forbidden writes)
    Views check PASSED           (both revisions)

Revision B's clock report, on the routed layouts with the flow's own
extraction, gave 3.297 ns of insertion and 0.546 ns of skew on revision A and
3.403 and 0.529 ns on revision B. The views' port arcs stayed
within 8.8 ps of the flat timing at every corner.

The mutant draws were those of the earlier runs: 27 of 30 and 19 of 20 caught
in revision A (survivors 24, 27 and 31), and in revision B mutant 24 proved
equivalent and 27 and 31 survived.

Release runs r16a and r16b, one after the other at ``-j 10`` (36 minutes
each), on the layouts that r15 built::

    SIGNOFF PASS nozzle_monitor: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

    SIGNOFF PASS nozzle_monitor_revb: 31 passed; not applicable: rebuilt,
    levels, faults

    r16a  setup_slack_ns=0.17298 hold_slack_ns=0.078197   record 19 of 19
    r16b  setup_slack_ns=0.14626 hold_slack_ns=0.077694   record 21 of 21

Not run in r15: the edge DRC of the views, which came with 613b9e2 after the
clone was made (it passed on the same GDS files in the working build folder),
and the bad inputs of the floorplan, scan, clock, reset and views checks,
which ``make signoff`` does not include (CI runs them). The HOME
was the machine's own, not an empty one as in CI.

A probe of the kit's density deck (``met_min_ca_density.lydrc``) on revision
A's GDS was stopped: it divides by the area of layer 235/4, which in a block
GDS is every standard cell's own boundary rather than the block's outline,
so its figures would not be the block's density. Density stays unchecked.
