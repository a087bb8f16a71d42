Revision B: the floor's two cycles and repeaters at the macro gap
=================================================================

Run r12 is the revision B stage of 3fa0475 on revision A's layout of r08,
judged by the whole sign-off command with the configuration of the same
commit. Slack now passes in both modes at every corner; 30 pins at ss still
break the slew limit, so revision B does not sign off.

Verdict line::

    SIGNOFF OPEN nozzle_monitor_revb (not signed off): 29 passed; open:
    electrical, record; not applicable: rebuilt, levels, faults

Report excerpt::

    PASS  frozen       10 of 10 items passed
            note: netlist: frozen.except allows 401 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 30 pins over; worst
            revb_cell_lane0_p22_mux_4/A1_N 1.248 ns (at most 1)
            fail slew/shift/ss_100C_1v60: 30 pins over (the same pins)
    PASS  slack        45 of 45 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    OPEN  record       0 of 1 items passed (no row for revision B yet)

What changed from r11
---------------------

* The floor and the clamp enable have two cycles to the state macros
  (constraints/revb_floor.sdc, f2b2597). ``P_INIT`` and ``CONTROL`` [1] change
  only while no descriptor is outstanding, so no lane writes its state macros
  at the edge after either changes. ``floor_change_check`` in revision B's RTL
  asserts that in all twelve bench runs, and the bench's ``floor_hazard`` run,
  which writes ``P_INIT`` while windows are open, trips it
  (``make revb-floor-check-bad``). The interface specification says what a
  write at a forbidden time may do.
* Each p22 floor copy runs along the channel to its multiplexer, and a
  repeater where the gap between macros 2 and 3 meets the channel takes it on
  through the gap to the compare, in place of 2.4 mm routes from the P_INIT
  copies round macro 2.
* Macro 3's select buffer takes macro 2's output; the clamp enable has a
  repeater between its register and the two spare inverters, and each p11
  compare one between the spare and it.
* Carry groups of 3, 4, 4 and 4 bits in place of 2, 2, 2, 3, 3 and 3: 12 cells
  fewer at the same depth. 390 cells added, none moved.
* The router frees every net within 10 um of a violation that a round leaves,
  for up to four rounds, and the long changed nets get a greatest length of a
  quarter over their span plus 50 um (a hook in tools/).

Trials
------

Each judged by ``signoff run --only slack,electrical`` in a scratch folder,
figures at ss in func:

=====  =======================================================  ==========  ==========
run    change                                                   setup       slew pins
=====  =======================================================  ==========  ==========
r11    as recorded                                              -0.700 ns   138
r12a   p22 compare at its write pins, value taken there         -0.343 ns   208 (25 cap)
r12b   p22 floor repeaters at the macro gap                     route left 3 violations
r12c   and the area round each violation freed                  -1.047 ns   55
r12d   and long changed nets held to met3 and met4              -0.790 ns   125 (123 diodes)
r12e   greatest length in place of the layers                   -1.327 ns   32
r12f   and met1 at a tenth of its room, select chained          route left 1 violation
r12g   10 um freed, four rounds, the floor's two cycles         -0.329 ns   66
r12h   the enable's two cycles, repeaters, carry groups         +0.143 ns   30
r12i   p22 copies to the gap repeaters alone                    +0.146 ns   52 (2 cap)
r12j   p11 compare within 60 um of its registers                +0.153 ns   53 (1 cap)
=====  =======================================================  ==========  ==========

r12a put long weak value nets of revision A ahead of the compare. r12d's
layers took the long nets off met1 and met2 but needed 123 antenna diodes,
over the bound of 400. In r12e the two-cycle constraint matched no register
in sign-off's timer (an escaped pattern that the flow's timer accepted); the
pattern was mended in f2b2597. r12g failed on the clamp enable, whose net ran
4.5 mm for a span of 2.0 mm. r12i and r12j each moved a few nets and made
others worse: the router's detours round the held nets change with every
placement. r12h was kept, and r12 repeats it exactly (1,396 nets spliced,
262 other nets rerouted, as in r12h).

Counts
------

==============================  ============================================
figure                          value
==============================  ============================================
cells added                     390 (goal: added and moved at most 400)
cells moved, resized, removed   0, 0, 0
nets rerouted (sign-off)        883
clock nets rerouted             1 (the leaf that gained the register)
scan chain 4                    1,745 flops (1,744 before), shift passes
==============================  ============================================

Slack before and after, sign-off's extraction::

    figure              r08 (A)     r11 (B)     r12 (B)
    setup, ss, func     +0.173 ns   -0.700 ns   +0.143 ns
    setup, ss, shift    +0.788 ns               +0.788 ns
    hold, ff            +0.078 ns   +0.078 ns   +0.078 ns
    slew pins over, ss  0           138         30
    static drop         0.790%      0.795%      0.794%

Clock figures of revision B: insertion 3.17 ns and skew 0.525 ns by
sign-off; the project's clock report reads 3.413 ns and 0.541 ns on revision
B against 3.297 ns and 0.546 ns on revision A with the flow's extraction.
Power 324 mW, mutants 93% of the main draw and 100% of the control draw.

The project's own checks on revision B pass: the bench under the simulator
(twelve runs), the floor check's failure on ``floor_hazard``, the scan shift
through every chain, the clock report, and the hand-off views with their
check (worst arc difference 8.8 ps at ss) and its failure on the bad inputs.

Remaining misses
----------------

The 30 pins sit on nine nets, all at ss only (tt and ff are clean):

* five of lane 0's p22 floor copies (bits 0, 1, 4, 6 and 14), 1.03 to
  1.25 ns, which run about 1.4 mm from lane 0's ``P_INIT`` copy to the
  multiplexers of macro 2 and the gap repeaters;
* three of lane 0's p11 write register outputs (bits 10, 12, 13), 1.09 to
  1.12 ns, which the p11 compare loads about 90 um from the registers, where
  the only buffers near them invert;
* lane 1's ``P_INIT`` copy register of bit 16, 1.06 ns.

Ten cells remain under the bound of 400, enough for a buffer on each of the
nine nets. The next step is an ECO stage of its own on this routed database
that puts one repeater on each net that sign-off lists and routes only
those nets, as the stage here does; it was not done in this session.

Afterwards
----------

CI from a clean clone with an empty HOME passed 16 of 16 steps on 73c8562
(r12c1), the views check now with the GDS pin check among them. The ECO
scripts were then tidied (05cac97: one procedure for a macro's face row and
one for a freed area). Run again on r08's layout, they wrote the same patched
DEF, freed nets, spliced DEF and final DEF (r12v), so the figures above stand
for 05cac97 too.
