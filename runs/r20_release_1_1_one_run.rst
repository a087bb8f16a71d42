Release 1.1 in one run
======================

Run r20 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
374e5ae with an empty build folder. It rebuilds revisions A, B and A1 (both
of A1's stages) from the sources, runs each revision's whole sign-off with
the release bars, its own checks and its views check, all on one commit.
Run r19 had needed two runs for this (r19 at 9fc466c for A and B, r19c at
2013dd4 for A1).

The run took 134 minutes (11:49 to 14:03, exit status 0)::

    SIGNOFF PASS nozzle_monitor: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff-reva: passed
    SIGNOFF PASS nozzle_monitor_revb: 32 passed; not applicable: rebuilt, levels
    signoff-revb: passed
    SIGNOFF PARTIAL nozzle_monitor_reva1 (not signed off): 6 passed; ...   (the pool stage's layout checks)
    SIGNOFF PASS nozzle_monitor_reva1: 32 passed; not applicable: rebuilt, levels
    signoff-reva1: passed

Excerpts by revision (sign-off's summary lines)::

    A   mutants 2 of 2 (survivors 24, 27, 31), drc 3 of 3, lvs 10 of 10, ir 2 of 2, record 19 of 19
    B   frozen 10 of 10, faults 1 of 1, record 21 of 21, mutants 2 of 2 (survivors 27, 31)
    A1  frozen 11 of 11, faults 1 of 1, record 19 of 19, slack 45 of 45, electrical 19 of 19,
        drc 3 of 3 ("density was not checked"), lvs 10 of 10, goals 7 of 7 (nets_rerouted = 33),
        mutants 2 of 2 (survivors 27, 31)

Figures from the run's sign-off reports:

=========  ==================  ===============  ========  ==========  =========
revision   setup at ss (ns)    hold at ff (ns)  drop (%)  power (mW)  mutants
=========  ==================  ===============  ========  ==========  =========
A          +0.173              +0.078           0.790     323.6       90.0%
B          +0.146              +0.078           0.794     324.4       93.3%
A1         +0.174              +0.078           0.791     323.7       93.3%
=========  ==================  ===============  ========  ==========  =========

The own checks passed for each revision: A's floorplan check, scan shift,
clock report, reset check and one-lane bench; B's bench (twelve tests and the
random-start resets run), the floor check's failure on its bad input, scan
shift, both clock reports and the placement compare; A1's bench (twelve tests
and the random-start resets run), both placement compares (155,493 of
155,493 and 156,151 of 156,151 cells in place), scan shift (8 chains of 1,761
bits) and clock report. Each revision's views check passed, with no edge band
violation.

Every layout equals that of the working build byte for byte: revision A's
final DEF (equal to r08), revision B's spliced, mend and final DEFs (equal to
r13), and revision A1's pool patched, routed and spliced DEFs, its
metal-layer spliced DEF and its final DEF (equal to r18). The figures of the
release 1.1 tables therefore stand for this run too.

Not run here: the own checks' bad inputs, which CI runs, and the density
rules, which sign-off's DRC does not check.

Stage-slack report (run r20s)
-----------------------------

``make stage-slack`` on revision A's routed layout in the working build,
with sign-off's extracted parasitics, read the worst setup slack as -0.062
ns on ``u_classifier.u_result_queue.head[41]$_DFFE_PP_/D`` while sign-off
reads +0.173 ns: it read the constraints before the parasitics, so the port
delays' reference pin (the mean clock arrival) was picked without wires, the
cause found for the ECO sessions in runs/r18. With the parasitics read first
(f2f38cf) it reads setup +0.174 ns and hold +0.078 ns, and the stage groups
other than ``other`` are unchanged. Only the worst slacks were compared with
sign-off's, not each port path.
