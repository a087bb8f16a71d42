Revision B on the fixed-width RTL: compares at the write faces
==============================================================

On r28's layout of revision A the ECO of revision B needed 414 cells in its
first stage against the bound of 400 (runs/r28). This run moves the floor
compares to the state macros' write faces, builds revision B on r28a's
routed database, and runs its whole sign-off. It also repeats revision A1's
whole run and runs CI from a clean clone.

Cause
-----

Each compare stood at the roomy point nearest its term's write registers,
outside the read bands and channels. Lane 1's ``s6_p11`` registers stand in
its read band at about (708..740, 473..528) um, whose nearest open point was
in the middle band at (705, 1105), 600 um away, while the term's write data
pins are on the south face of macro 1, at (1301..1435, 46). Every value bit
then needed a tap of its own, and the keep nets ran up to 1,734 um back to
the faces (eco.log of r28: "Lane 1 p11 macro 1: keep from a inv_16, 1734
um").

Change (cb182df)
----------------

Every write data pin's own net carries the value that its compare needs, and
each pin gets a multiplexer anyway. Each compare's carry chain now stands bit
by bit on the row outside the write face of the macro that holds the term's
low bits, each cell at its bit's pin, and the gates of bits 15 to 23 at the
face that holds bit 23. For p22 that is the other macro of the row (bits 0
to 15 on word 2, 16 to 23 on word 3, about 1,040 um apart): its two upper
terms cross to the carry's face through buf_12 repeaters, since they are
ready well before the carry. The groups take true values throughout (their
lowest bit an and2 or an or2 in place of a nor2b or nand2b with the inverted
value), so no tap inverts. The clamp enable repeaters stand between the two
compares' upper gates.

==============================  ==================  ===================
first stage (cells)             released (r28, 60   write faces (r29)
                                um a unit of drive)
==============================  ==================  ===================
carry chains and selects        128                 128
multiplexers                    96                  96
floor copies                    64                  64
value taps                      70                  3
upper bits' gates, keep         42                  42
drivers
repeaters                       2                   6
clamp enable and read-back      12                  12
total                           414                 351
==============================  ==================  ===================

A first try of the change (r29bx, not committed) left the upper bits' gates
without repeaters and read their bit-15 tap at the bit's own pin: 344
cells, and S6 at -1.108 ns at global route, from an o21ai_4 driving the
1,040 um to the other face at a slew of 2.1 ns and a revision A net loaded
from there. The slew repair took it to +0.219 ns with a buffer on that net.
The committed version reads bit 15 where the upper gates stand and puts a
buf_12 on each of the two terms that cross.

Compare sites: lane 0 p11 at (1368, 2371) in the north channel, p22 at
(377, 1304) in the middle band; lane 1 p11 at (1368, 34) in the south
channel, p22 at (377, 1103). Worst S6 slack at the global-route estimate
+0.600 ns (from 5.297 before the ECO), at ``g_lane[1]...g_word[1]/din0[19]``
behind the four-bit ripple of the last group. r28's variant with taps of
100 um a unit of drive read +1.104 ns there and -0.352 ns after its first
mend, whose buffers went on revision A's nets that the compares loaded.
cb182df's message gives 5 value taps: the first stage has 3, and the mends
resize two of them.

Build
-----

``make revb-mend``, then ``make revb-finish`` (NUM_CORES=4), on r28a's
routed database, 09:10 to 09:28:

- First stage: 351 cells added, 0 moved; 508 changed nets, 632 freed around
  new cells, routed with every other wire held. The first round left 2
  router violations, whose nets and areas were freed; the second was clean.
  1,212 nets spliced, 277 other nets rerouted, no cell added by the router.
- First mend: 6 buffers on six of lane 0's south floor copies (2 or 3 far
  loads each) and the two p22 bit-15 taps from buf_4 to buf_6; 48 nets
  spliced.
- Second mend: the two bit-15 taps to buf_8; 33 nets spliced.
- 357 cells added in all (the picture's count, ``make revb-picture``: 357
  cells, 512 nets).

Whole runs
----------

A first whole run without ``--record`` was stopped after 11 minutes, with
every check so far passing, and started again with it (r29b1).

r29b1, ``signoff run signoff/nozzle_monitor_revb.toml -j 6 --record`` while
revision A1's whole run and later CI shared the machine (118 minutes)::

    PASS  frozen       10 of 10 items passed
            note: netlist: frozen.except allows 366 changes
    PASS  slack        45 of 45 items passed
    ERROR equiv        5 of 6 items passed
            error registers: 31 of 11486 registers' next states are undecided: u_extractor.envelope[10], ... and 26 more
    PASS  goals        5 of 5 items passed
    PASS  faults       1 of 1 items passed
    figures: ... cell_area_um2=1.0505e+06 power_mw=315.96 setup_slack_ns=0.095655 hold_slack_ns=0.059134 eco_cells=357
    SIGNOFF FAIL nozzle_monitor_revb (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, record

The undecided registers are bits 10 to 40 of the extractor's envelope,
x1_square * 8192 - regression * x2, which the ECO does not touch. Synthesis
of the patched RTL (82,742 cells against revision A's 82,822) built the
envelope's cone from 1,310 cells, revision A's synthesis from 1,218 (fewer
full adders, more nand2), and the prover's bound of 50,000 conflicts ends
before it matches the two multiply structures. The project's equivalence
checker, on the final netlist against the patched RTL and guided by
revision A's synthesis stages (``make equivalence`` with the stages and
netlist given), ran out of its 1,200 s on 60 points, bits 10 to 15 of the
lanes' ``s5_r`` (the reciprocal table's outputs); it reported that the hints
served for data only, likely because the patch shifts the numbered names of
the elaborated registers that they refer to (not traced). Neither is a
proof.

The stand-in (019c8a5 and the commit after it):

- ``scripts/cone_compare.py`` (``make revb-cone-check``) walks the cones of
  the 41 envelope registers in revision A's and B's final netlists and finds
  all 1,388 cells the same, name, master and connections, ending on the same
  registers and ports. ``make revb-cone-check-bad`` swaps the D nets of
  envelope bits 20 and 21 in a copy and fails as it must.
- Revision A's sign-off (r28a) proves its final netlist, those registers
  included, equal to its synthesized netlist.
- ``make revb-synth-equivalence`` proves revision A's synthesized netlist
  equal to its RTL (28 s) and revision B's to the patched RTL (3 minutes,
  with its own synthesis stages); the patch leaves ``rtl/extractor.sv`` as
  it is.

The item stands in signoff/pending as a 'tool:' row.

r29b2, the same command with the pending row, alone on the machine
(``-j 10``, 86 minutes)::

    OPEN  equiv        5 of 6 items passed
    PASS  frozen       10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       1 of 1 items passed
    figures: ... cell_area_um2=1.0505e+06 power_mw=315.96 setup_slack_ns=0.095655 hold_slack_ns=0.059134 eco_cells=357
    SIGNOFF OPEN nozzle_monitor_revb (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, record

Frozen: 0 changes outside the except list in every keep, met5 and via4;
cells added 357, removed, resized and moved 0, nets rerouted 780. Drop
0.775% (VDD) and 0.749% (VSS). Coverage 98.66% of lines and 97.56% of
branches. Mutants: 28 of 30 (28 and 33 survive, as in revision A) and 19 of
20 of the control draw (94 survives: the classifier's load of
``frequency`` held on, which no port can see, since ``ext_frequency`` holds
for 16 edges around each load; doc/verification.rst). Mean ``clk`` arrival
3.257, 1.803 and 1.196 ns at ss, tt and ff, 14, 6 and 3 ps later than
revision A's; skew 0.363 ns and clock slew 148.33 ps at tt, as in revision
A.

Own checks (``make revb-checks``, all eight steps, exit 0; its first run
came before the cone compare and the synthesis proofs were added): 13 bench
runs pass (the floor run and the random-start resets run included), the
floor check fails on forbidden ``P_INIT`` writes as it must, scan shift
passes on 8 chains (1,641 bits each), the clock report reads 3.448/0.384 ns
on revision A and 3.453/0.384 ns on revision B (flow extraction), and the
placement compare finds 12 of 12 macros and 161,396 of 161,396 cells of
revision A in place, the cone compare passes and fails on its bad input, and
both synthesized netlists are proved equal to their RTL. The views check
passes (worst arc +9.0 ps, clock to
output late at ss on ``result_fault_count[5]``; 252 pin shapes on their
drawing layers).

Revision A1
-----------

r29a1, ``signoff run signoff/nozzle_monitor_reva1.toml -j 8 --record`` on
r28a1's layout, with revision B's whole run sharing the machine for most of
it (75 minutes): ``SIGNOFF PASS nozzle_monitor_reva1: 31 passed; not
applicable: rebuilt, levels, record``, routing 6 of 6 included; setup
+0.104 ns, hold +0.059 ns, power 315.51 mW, the figures of r28a1.

CI
--

r29ci, ``HOME`` empty, ``bash .ci/run`` on a clean clone of cb182df beside
the lock, with revision B's whole run sharing the machine (a first start
with the whole environment cleared failed at once for want of the kit's
path, and was stopped): 18 of 18 steps
pass in 35 minutes, and the routed DEF equals the working build's (r28a,
md5 84e9b0c3...). r29ci2, the same on 2a24eda, alone on the machine: 18 of
18 in 35 minutes (the function checks, which run beside the flow, end
last), the same DEF.
