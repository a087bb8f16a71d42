Revision B's synthesis built like revision A's, and release 1.3's runs
======================================================================

Revision B's whole run r29b2 was open on one item: sign-off's equivalence
check of its final netlist against the synthesis of its patched RTL left the
next states of bits 10 to 40 of ``u_extractor.envelope`` undecided, and the
item stood in signoff/pending as a 'tool:' row. This run finds that the
cause lay in the project's synthesis, not in the prover, mends it, and runs
every design's whole sign-off by the release bars.

Cause
-----

The prover's folder of r29b2 shows one call of its SAT engine with a
conflict bound of 50,000 on what the first pass leaves. A run of the
equivalence check alone with ``patience = 4`` in a scratch copy of the
configuration (r30p) called it with the same bound and ended the same way,
31 registers undecided, in 518 s: the bound does not follow the time-out.

The ECO keeps revision A's gates wherever it changes nothing, while
revision B's reference was a synthesis of the patched RTL on its own. The
extractor's text is the same in both revisions, but synthesis of the whole
design built its 41-bit multiply and subtract from other gates (1,310
cells in the envelope registers' cones against revision A's 1,218, r29),
so the prover had to match two structures of one multiply.

Change (cb19303, c84963d, a0c3bdf)
----------------------------------

- Synthesis writes its operator choices beside each netlist
  (``choices.txt``) and, where a design names another run's file, builds
  its operators as that run built them, where they are the same and lead to
  the same registers and ports (tools/README.rst). Revision B's synthesis
  takes revision A's file, which is also an input of its content stamp.
- Revision A's, A1's and ``nozzle_monitor_lp``'s synthesis runs again with
  the new script and writes the same netlists byte for byte (md5
  4bddc4cd..., 112ba067... and 4bddc4cd... before and after), so their
  layouts stand. The flow now copies a synthesized netlist or SDC into the
  layout's folder only where its content differs, so such a run leaves the
  layout as it is.
- Revision B's synthesis: 150 of 156 operators follow revision A's file;
  83,736 cells by synthesis's own count (sign-off counts 83,724, against
  82,730 for r29b2's netlist), the clock met by the estimate with 0.02 ns
  to spare.
- signoff/pending is removed, with the cone compare and its bad input
  (scripts/cone_compare.py, tests/faults/swap_inputs.py), which stood in for
  the item. ``make revb-synth-equivalence`` now proves revision B's
  synthesized netlist alone against its RTL.
- a0c3bdf: the first call of ``make revb-synth-equivalence`` built revision
  B's netlist through the proof's own sub-make, which did not pass revision
  A's choices file, so it began a synthesis without it. It was stopped
  after two minutes, before it wrote a netlist (the netlist's md5 stayed
  9a9b750c...); its log, stamp and run record were overwritten, and the next
  ``make revb-synth`` wrote them again. The proof's sub-make now passes the
  same settings as ``revb-synth``.

Runs
----

r30l: the equivalence check alone (``--only equiv``) on a scratch copy of
the configuration whose reference is the new synthesis: 6 of 6 items
passed in 50 s.

r30a: revision A, ``signoff run signoff/nozzle_monitor.toml --release -j 7``
on r28a's layout, at c84963d::

    SIGNOFF PASS nozzle_monitor: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... synth_cells=82810 die_area_um2=7.5043e+06 cell_area_um2=1.0456e+06
    power_mw=315.49 setup_slack_ns=0.10454 hold_slack_ns=0.059311

r30b1: revision B's first release run, started beside r30a (each with
``-j 7``), was killed by the kernel for memory about 40 minutes in, in its
rtl check, when its main process held 12.0 GiB; 18 checks had passed,
equiv among them (6 of 6 in 783 s).

r30a1x: revision A1's release run, started beside r30b2 with ``-j 6`` and a
higher claim to be killed for memory than r30b2, was killed by the kernel
for memory 19 minutes in (main process 11.8 GiB), after its first eight
checks had passed (frozen 11 of 11 among them). Whole runs of this design
no longer fit two at a time on this machine's 47 GB.

r30b: revision B, ``signoff run signoff/nozzle_monitor_revb.toml --release
-j 8`` on r29b's layout, at a0c3bdf, sharing the machine with r30a1x and
r30ci for part of its 96 minutes::

    PASS  equiv        6 of 6 items passed, 783 s
    PASS  rtl          7 of 7 items passed, 882 s
    PASS  frozen       10 of 10 items passed, 520 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 12 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=83724 ... cell_area_um2=1.0505e+06 power_mw=315.96
    setup_slack_ns=0.095655 hold_slack_ns=0.059134 ... eco_cells=357
    SIGNOFF PASS nozzle_monitor_revb: 32 passed; not applicable: rebuilt, levels

The layout's figures equal r29b2's: coverage 98.66% of lines and 97.56% of
branches, mutants 28 of 30 (28 and 33 survive) and 19 of 20 (control 94
survives), drop 0.775%, clock slew 148.33 ps at tt, mean ``clk`` arrival
3.257, 1.803 and 1.196 ns at ss, tt and ff.

r30bc: ``make revb-checks`` at a0c3bdf, exit 0: 13 bench runs pass, the
floor check fails on forbidden ``P_INIT`` writes as it must, scan shift
passes on 8 chains of 1,641 bits, the clock report reads 3.448/0.384 ns on
revision A and 3.453/0.384 ns on revision B, the placement compare finds 12
of 12 macros and 161,396 of 161,396 cells in place, and the project's
equivalence checker proves revision B's synthesized netlist equal to its RTL.
The step synthesized revision B again, since the stopped call above had
left another stamp, and wrote the same netlist (md5 9a9b750c...).

r30ci: ``bash .ci/run`` on a clean clone of a0c3bdf with an empty HOME,
beside r30b: 18 of 18 steps pass in 35 minutes, and the routed DEF equals
r28a's (md5 84e9b0c3...).

runs/signoff.csv keeps revision B's figures of r29b2, which r30b's record
check compared with; its synthesized cells are now 83,724 against the
recorded 82,730 (1.2%, within the check's 2%), and every other figure is
the same.

r30a1: revision A1, ``signoff run signoff/nozzle_monitor_reva1.toml
--release -j 12`` on r28a1's layout, at a0c3bdf, alone but for r30lpx for
its last 23 minutes::

    PASS  frozen       11 of 11 items passed, 478 s
    PASS  faults       1 of 1 items passed, 17 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=83339 ... cell_area_um2=1.052e+06 power_mw=315.51
    setup_slack_ns=0.1043 hold_slack_ns=0.059314 ...
    SIGNOFF PASS nozzle_monitor_reva1: 32 passed; not applicable: rebuilt, levels

r30lpx: ``nozzle_monitor_lp``'s release run, started with ``-j 4`` beside
r30a1 and a higher claim to be killed for memory, was stopped by hand 36
minutes in, after its equivalence check had passed, to start it again alone
with ``-j 14`` (r30lp).

r30lp: ``nozzle_monitor_lp``, ``signoff run signoff/nozzle_monitor_lp.toml
--release -j 14`` on r28lp's layout, at a0c3bdf, alone, 39 minutes::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=82810 ... cell_area_um2=9.6098e+05 power_mw=303.97
    setup_slack_ns=0.18387 hold_slack_ns=0.10338 ...
    SIGNOFF PASS nozzle_monitor_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every design of release 1.3 thus passes its whole sign-off run by the
release bars: revision A (r30a), revision B (r30b), revision A1 (r30a1) and
``nozzle_monitor_lp`` (r30lp), each on the layout that its own run built in
the working build (r28a, r29b, r28a1, r28lp). CI rebuilt revision A's layout
from a clean clone and found it the same (r30ci); the other three were not
rebuilt from a clean checkout.
