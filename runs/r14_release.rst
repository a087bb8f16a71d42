Release 1.0: both revisions under the release bars
==================================================

Runs r14a and r14b are ``signoff run --release`` on each configuration, both
started at commit 735dc9f, on the layouts of r08 (revision A) and r13
(revision B), with nothing in signoff/pending. The record check compared each
run's main figures with runs/signoff.csv. No check reports the commit it ran
at; the only commit made while they ran (ad68f00) changed tools/README.rst,
which no check reads.

Verdict lines::

    SIGNOFF PASS nozzle_monitor: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

    SIGNOFF PASS nozzle_monitor_revb: 31 passed; not applicable: rebuilt,
    levels, faults

Report excerpts (the lines that differ from r08 and r13 are the record)::

    r14a  PASS  record       19 of 19 items passed
    r14b  PASS  record       21 of 21 items passed

Wall time at ``-j 10``: 34 minutes for revision A and 38 for revision B, one
after the other.

Not run: the kit's DRC on the views' GDS; DRC density (the deck does not
check it).
