Clock gating trial on nozzle_monitor_lp, and the whole runs
===========================================================

Runs r24 (2026-12-24 and 25) rebuilt revision A1 on the new machine, ran
``nozzle_monitor_lp``'s whole sign-off alone with the release bars, and
tried the one lever that the power table of r22 leaves: the registers'
clock pins and the tree. The gating trial reached the power goal but not
the clock report's limits or setup on the routed layout, so it is not part
of release 1.2; its settings are committed off (``LP_CLOCK_GATE`` in
flow/lp.mk) so that the trial can be rebuilt.

Revision A1 (r24a1)
-------------------

``make signoff-reva1 SIGNOFF_FLAGS=--release`` in the working build of
revision A (r21), at e0c8332 with no change in the tree::

    SIGNOFF PASS nozzle_monitor_reva1: 32 passed; not applicable: rebuilt, levels
    figures: cell_area_um2 1.055e+06, power_mw 323.67, setup +0.174 ns, hold +0.078 ns

Its pool stage passed sign-off's partial run (6 passed), the placement
compare kept 12 of 12 macros and 155,493 of 155,493 cells of revision A in
place, the 13 bench runs passed (the random-start resets run among them),
scan shift passed (8 chains of 1,761 bits), the clock report passed and the
views check passed with a clean edge band. The figures equal release 1.1's
(r20). Release 1.1's files are gone with the old machine, so the layouts
can't be compared with r20's byte for byte; these are the reference from
now on::

    5594119945d3a1a5ce5aff4be30ad0136b8efdfc005bda408c25197dd33f3a2b  reva1/6_final.def
    e59e81a1cce8c5627dc5ee4549cdc669ec5120bb6d98d3344cd02e4d37b165e4  pool/pool_spliced.def
    006444fa5edd6ec17b5ef84fcc8dc3afbf512ba434508d0841ec87e0fec05a91  eco/reva1_spliced.def

nozzle_monitor_lp, whole run with the release bars (r24lp)
----------------------------------------------------------

``signoff run signoff/nozzle_monitor_lp.toml --release`` on the layout of
r22 (6_final.def 331fe751), with nothing else on the machine::

    SIGNOFF FAIL nozzle_monitor_lp (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    FAIL  goals        4 of 5 items passed
            fail power_mw: 312.8 (at most 310) [open: ...]
    figures: cell_area_um2 9.7265e+05, power_mw 312.8, setup_slack_ns 0.049946, hold_slack_ns 0.049909

Every check but the power goal passed in one run, the routing check among
them (in r22 the host had killed its router for memory), with the record
check at 19 of 19. The clock report, now reading the parasitics before the
constraints, gives the same figures as before on revision A (routed 3.546
ns, 0.592 ns) and on ``nozzle_monitor_lp`` (tree 3.183 ns, 0.265 ns;
routed 3.419 ns, 0.591 ns).

Clock gating trial
------------------

Cause. In r22's power table the registers take 48.2 mW and the tree 26.4
mW, most of it at the clock pins in every cycle. 2,111 of the 12,329
registers hold their value behind an enable multiplexer that no gate of
the RTL covers (the extractor's queues 1,341 bits, ingress 416, the
classifier 306, the ring 63).

Change. Synthesis turns those enables into clock gates
(``LP_CLOCK_GATE = sky130_fd_sc_hd__sdlclkp_4``; tools/README.rst): 155
gates for 2,111 bits, 195 bits kept their multiplexer for a late or
untimed enable. The gates' test pins go to ``scan_en`` after the floorplan
(flow/lp/post_floorplan.tcl), and scan shift on the placed trial passed, 8
chains (1,744 x 7 and 121 flops), 0 wrong bits. The trial's netlist was
made first by hand and then by ``make lp-synth`` with the committed
settings; the two are equal byte for byte. Trials ran in a build folder of
their own (``LP_BUILD``) from the settings of r22 otherwise.

=====  =================================================  ============  =============  ===============  =========
trial  change                                             power (mW)    clock report,  clock report,    setup ss
                                                                        tree (ns)      routed (ns)      (ns)
=====  =================================================  ============  =============  ===============  =========
cg1    gated netlist, revision A's tree script (inferred  305.94        4.374 / 0.308  not run          not run
       gates on the gate trunk from the pin)                            FAIL
cg2    inferred gates in groups of 16 on gate taps of     303.58        3.410 / 0.258  4.005 / 0.810    -0.402
       each part's branch (flow/cts.tcl)                                               FAIL             (96 ends)
cg4    cg2 with laypnr's repair_clock_tree on the         not run       as cg2         as cg2           as cg2
       routed tree (max skew 0.3 ns)
cg5    cg2 with tree trunk nets held to met3 and met4     not run       as cg2         layout equal     as cg2
       (set_routing_layers -clock)                                                     to cg2's
cg6    cg2 with every clock net given a greatest length   not run       as cg2         3.976 / 0.794    -0.389
       of 1.1 times its spanning tree plus 20 um                                       FAIL
cg7    cg2 with the tree balanced on global routes in     not run       did not        not run          not run
       place of placement estimates                                     converge
=====  =================================================  ============  =============  ===============  =========

Power is sign-off's on the release workload (``--only power`` for cg1,
``--only slack,electrical,power`` for cg2). The clock report is insertion /
skew at ss against 4.0 / 0.6 ns. Routed figures for cg6 are the clock
report and a timing session on a SPEF that openroad extracted from the DEF
with sign-off's rules and order (the views' method); on cg2 that session
read -0.403 ns where sign-off read -0.402 ns.

cg2's power by group (``scripts/area_power_tables.py``) against r22:
registers 37.76 mW (48.18), clock tree 25.47 mW (26.36), clock gates 0.81
mW, logic of the two lanes 39.99 mW (40.1); 446 delay cells in the tree
against 139. Standard cells 976,861 um2 by the area tables (goal 1,000,000). The gain, 9.2 mW, is
the registers' clock pins.

What stopped it, traced on cg2's routed layout:

- The tree is balanced on placement estimates, and every part is delayed to
  the latest gate: round 1 found the result queue's gates latest (entry 26
  at 3.423 ns, against 3.184 ns in r22; cg3, a run of the tree step alone
  with a copy of the script that printed them), so 446 delay cells went in ahead of
  taps and gates.
- Delay cells ahead of register taps hang on the part branches, whose nets
  run about 1.6 mm from the hub with 0.28 to 0.33 pF and 0.44 to 0.52 ns of
  slew. On the routed layout those taps came 0.10 to 0.31 ns later than
  estimated, the western parts most.
- Below the result queue's gates the first net of each tree spans the
  entry's 68 registers over 650 um across the middle band: entry 6's read
  0.35 pF routed against 0.19 pF estimated, 1.7 mm of wire for a spanning
  tree of about 1.0 mm, and its registers came 0.6 ns later than
  estimated (4.005 ns). The router leads it round the macros; a greatest
  length (cg6) did not shorten it, and routing trunk nets on met3 and met4
  changed nothing (they already were).
- With the port budgets counted from the mean arrival, result_ready to
  ``u_sequencer.ready`` missed by 0.40 ns, and lane paths whose capture
  register sits on an early tap by up to 0.22 ns; the routed repair could
  not mend it (its round was undone for too little gain).
- laypnr's repair_clock_tree on the routed tree read 1,050 ps of skew and
  its round ended at 1,182 ps, so it undid it (cg4). Balancing on global
  routes (cg7) raised the target each round (3.763, 4.052, 4.105 ns) as the
  delay cells it added were routed, and was stopped.

Same trial, r22 for comparison: the routed clock report of r22 reads 0.591
ns of skew with its result queue trees up to 0.33 ns late, so the same
estimate error is there, within the limit.

What it would take: clock the result queue's gated registers by trees that
do not cross the macro rows (or place each entry's registers together), and
balance the taps from a buffer near them rather than from the hub's long
branch nets, then judge the tree on the routed layout again. That is a
change to the tree, whose routed skew the review had already named the
weak point (doc/design_review.rst, R2), and it was not made in this run.

The committed tree script hangs inferred gates as in cg2 only where
synthesis made them. Rebuilt from placement with it, revision A's layout
equals bcbe6f25 (r21) and ``nozzle_monitor_lp`` rebuilt from scratch
equals r22's 331fe751 byte for byte.

Correction to commit 714e633. Its message says that the clock report,
reading the constraints before the parasitics, read 5.432 ns on cg2 where
the other order reads 4.005 ns. The order was not the cause: ``make
lp-clock-report-routed`` passed its own sign-off folder to the report
whatever folder the command line named, so cg2's layout was timed with
r22's parasitics, and the report did not notice. flow/lp.mk now takes the
folder from ``LP_SIGNOFF_OUT``, and the report on a routed layout checks
that every clock net's driver takes its parasitics from the file and no
driver takes them only in part (``FAIL parasitics``; with r22's file on
cg2's layout, 256 of 2,161 drivers annotated). ``make
clock-report-routed-bad`` drops the first clock tree net from a copy of
revision A's file and fails on it (1,570 of 1,571). The order of reading
stays as sign-off's; it changes no figure seen here. Trial t10's routed
reading in r22 (4.179 ns, 0.860 ns), on which its tree leaves were dropped,
was taken before this check existed; its layout and sign-off folder were
removed for disk space in this run, so whether it read its own file can't
be checked again. Its figures are of the size that a layout's own file gives
here (cg2 4.005 ns, 0.810 ns), not of the wrong file's (5.432 ns, 2.696 ns).

A first start of cg6 (cg6x) left ``LP_CLOCK_GATE`` at its empty default on
the trial's build folder: synthesis ran again without gates over the
trial's netlist, and it was stopped. A gated build now takes a folder of
its own (``build/lp/flow_CELL``), so the two netlists can't be mixed.

Not run: a clean-checkout ``make signoff`` of all four designs.
