Release 1.1 from a clean checkout
=================================

Run r19 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
9fc466c with an empty build folder, so that each revision's whole sign-off
run is judged by the release bars on the layout that the run itself built.

Revisions A and B
-----------------

The run took 97 minutes. Both revisions pass, and their own checks and views
checks pass with them::

    SIGNOFF PASS nozzle_monitor: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff-reva: passed
    SIGNOFF PASS nozzle_monitor_revb: 32 passed; not applicable: rebuilt, levels
    signoff-revb: passed

The record check compared 19 and 21 figures, revision B's frozen check
passed 10 of 10 and its fault was caught. Revision A's final DEF and netlist
and revision B's patched and final DEFs equal those of release 1.0 byte for
byte, so the reordered load of the ECO sessions and the shared route
procedures changed no layout.

Revision A1
-----------

In the same run revision A1 stopped at the pool stage's sign-off, which reads
revision A1's design file, and no rule had made that file yet in a clean
checkout (the working build had it from earlier runs)::

    ERROR parasitics   0 of 1 items passed, 0 s
            error run: design: there is no file build/reva1/design.json

Every later step of revision A1 failed after it, and the target ended with
``signoff-reva1: open``, while revisions A and B went on as the target
intends. Commit 2013dd4 adds the prerequisite. Revision A1 was then rebuilt
in the same clone at 2013dd4 with its build folder removed first
(``make signoff-reva1 SIGNOFF_FLAGS=--release``, run r19c): the pool stage,
its sign-off, the metal-layer stage, the whole sign-off with the release
bars, its own checks and its views check.

Run r19c took 63 minutes and passed every step::

    SIGNOFF PARTIAL nozzle_monitor_reva1 (not signed off): 6 passed; ...   (the pool stage's layout checks)
    SIGNOFF PASS nozzle_monitor_reva1: 32 passed; not applicable: rebuilt, levels
    cells: 155493 of 155493 in place
    cells: 156151 of 156151 in place
    Scan shift PASSED: 8 chains, 1761 bits each.
    Clock report PASSED
    PASS edge band: no violation within 19 um of the outline

The record check compared 19 figures with those of r18e (setup +0.1736 ns,
hold +0.0781 ns, 323.67 mW), the frozen check passed 11 of 11 and the
moved-spare fault was caught. The pool stage's, the spliced and the final
DEFs equal those of the working build byte for byte.

Not done: ``make signoff`` did not run end to end in one piece on one
commit. Revisions A and B come from the run at 9fc466c and revision A1 from
the rerun of its target at 2013dd4, whose one change is revision A1's
prerequisite.

Run r20 (runs/r20) later ran ``make signoff SIGNOFF_FLAGS=--release`` in
one piece on 374e5ae from a clean checkout, and all three revisions passed.
