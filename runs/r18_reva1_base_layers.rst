Revision A1 on new base layers
==============================

Run r17 showed that revision A's spare pool can't build the command-lost
flag on the metal layers alone. Run r18 builds revision A1 in two stages on
revision A's routed layout (r08's, rebuilt by r17a): a pool stage that adds a
second spare pool to the base layers (``make reva1-pool``), and a
metal-layer stage that connects the flag from it (``make reva1-eco``,
``reva1-route``, ``reva1-finish``). The plan is in doc/floorplan.rst (section
Revision A1's pool) and its review in doc/design_review.rst (findings P1 to
P24). Figures below are from the working build at 9dbf6b5 unless a run says
otherwise.

The pool stage
--------------

The stage finds its logic by query on the routed database: the return
registers and the register decode, the decode nets that the flag takes (by
the finder's random simulation of revision A's netlist), each lane's write
register fields, the registers at the ``result_`` and ``desc_`` ports, and a
400 um grid over the core. It removes the fill, places every spare in free
sites nearest its group's target, puts the fill back and routes the 45 tie
nets with every other net held as special wiring.

The site rule took four trials before the router accepted it.

=====  =========================================================  ==========================================
trial  site rule                                                  outcome
=====  =========================================================  ==========================================
r18a1  the cell's whole box clear of held met1, within 60 um      the result group found no room for a flop
r18a2  a met1 pad free on each input pin, rows taken as N only     32 a21oi_2 A1 pins and 7 conb_1 LO pins
                                                                   shut in after six rounds: the flipped
                                                                   rows' pins were tested unflipped
r18a3  the same with MX rows flipped                               pins reached in five rounds, then 28 met1
                                                                   spacing violations, 17 of them between
                                                                   held wires and the flops' and xnor2's own
                                                                   met1
r18a4  the cell's own met1 also 0.14 um clear of held met1,        routed in the fifth round: no violation,
       reach 240 um, spares placed again on the router's word      no net freed, 45 tie nets
=====  =========================================================  ==========================================

The pool holds 613 spares and 45 ties (658 cells): 57 sdfrtp_1, 103 mux2_2,
91 nand2_2, 91 nor2_2, 91 inv_2, 23 xnor2_2, 56 a21oi_2, 23 o21ai_2 and 78
buf_4, in one register group, nine lane groups, the result and descriptor
groups and 33 grid groups. That is 0.64% of revision A's 102,932 placed cells
(0.42% with the taps). Every one of revision A's 155,493 cells and 12 macros
stands in its place (``make reva1-placement``)::

    macros: 12 of 12 in place
    cells: 155493 of 155493 in place

Most groups stand within 50 um of their targets. The flops of the groups in
the dense write channels and at the result registers went up to 131 um, and
one grid group (grid2_4, in lane 0's write channel) up to 214 um, because a
flop needs three free met1 tracks over 9 um of row.

Sign-off's layout and timing checks on the pool stage's layout (run r18b,
``make reva1-pool-signoff``) pass: placement, routing (no open, no short),
antenna, parasitics, slack and electrical. The pool is inert, and the 45
slack items differ from revision A's by 0.5 ps at most.

=========================  ==========  ==========  ========
item                       revision A  pool stage  change
=========================  ==========  ==========  ========
setup, func, ss            0.1730      0.1726      -0.4 ps
hold, func, ss             0.4716      0.4713      -0.3 ps
setup, func, ff            2.8701      2.8703      +0.2 ps
hold, func, ff             0.0782      0.0781      -0.1 ps
setup, shift, ss           0.7881      0.7881      0.0 ps
hold, shift, ff            0.0782      0.0781      -0.1 ps
=========================  ==========  ==========  ========

The metal-layer stage
---------------------

The stage is r17's (eco/reva1_eco.tcl) with the register group's names. It
reads sign-off's extraction of the pool stage, and each of the flag's
functions now takes the spare of its kind nearest the pins it joins. Its
judgement refuses routing on any negative slack or added electrical
violation.

=====  =======================================================  ===========================================
trial  register group and net choice                            judgement
=====  =======================================================  ===========================================
r18c1  at the return registers and the decode                   6 slew and 2 capacitance violations added:
                                                                the start nor2 stood 94 um from the
                                                                snapshot strobe's nor4_1 (1.61 ns)
r18c2  also at the drivers of the flag's decode nets            6 slew violations: nor4_1 at 1.37 ns and
                                                                the record strobe's nor3_1 at 1.35 ns
r18c3  a nor2 beside each decode net's driver that only a       passed: changed nets +0.795 ns setup and
       gate of drive 1 carries; the record strobe taken from    +0.285 ns hold, whole layout +0.174 and
       its buffered copy                                        +0.078 ns, nothing added
=====  =======================================================  ===========================================

The change connects 11 spares and rewires three cells of revision A (the two
return registers' o2bb2ai and the scan input of the flop the flag goes
ahead of). No cell is added, removed, resized or moved. The router routed the
24 changed nets and the 124 nets whose wires crossed the connected spares,
with every other wire held, in one round with no violation. Of the freed
nets, 10 came back with other wiring and 114 as they were.

============================  ========  ====================================================
spare                         kind      function
============================  ========  ====================================================
spare_register_16             nor2      ``COMMAND`` address and busy, beside their drivers
spare_register_17             nor2      no start strobe, beside the snapshot strobe
spare_register_10             nand2     the set term, with the write strobe
spare_register_12             nand2     the hold term
spare_register_3              mux2      hold term ? not set : core reset
spare_register_14             inv       the flag's next value
spare_register_0              sdfrtp_1  the flag, reset tied high, ahead of
                                        u_registers.stat_windows[12] on its clk leaf
spare_register_15             inv       the flag inverted
spare_register_6              mux2      ``COMMAND`` bit 1 of the read data
spare_register_4              mux2      ``ID`` bit 5 of the read data, from the tie's LO
============================  ========  ====================================================

Sign-off of revision A1
-----------------------

The whole sign-off run on the final layout with ``--record`` (run r18e)
passed 30 checks and failed one: the frozen check's except list named the
register group's tie, on which the check counts no change (its HI pin had
no net before). With the tie taken off the list, frozen passes 11 of 11
against the pool stage (cells added, removed, resized and moved 0, 33 nets
rerouted). The run gave::

    PASS  drc          3 of 3 items passed, 2422 s
    PASS  lvs          10 of 10 items passed, 1554 s
    PASS  faults       1 of 1 items passed, 25 s
    figures: ... setup_slack_ns=0.17362 hold_slack_ns=0.078129 ...
    SIGNOFF FAIL nozzle_monitor_reva1 (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, record

The fault moves the flag's spare by 4.6 um, which the frozen check passes,
and the placement compare catches it (``cells: 156150 of 156151 in place``).

Against revision A's layout the same file runs the frozen check with its
start set to revision A (run r18f, ``-D start=``). Ports, placement, pins,
pin order, outline, met5 and via4 pass with no change. The netlist item
lists 648 changes and the clock-tree item 56, all of them added pool cells
(the pool's 658 less the ten that the except names, and its 57 spare flops
less the flag), and base_layers lists 3,276 fill cells gone or placed anew.
Those three fail against revision A by design, since revision A1 has new
base layers.

The ECO session's timing
------------------------

The ECO sessions read revision A's worst setup slack as -0.062 ns where
sign-off reads +0.173 ns. The cause is the order of the load. The port
constraints take as reference pin the register whose clock arrival is nearest
the mean, found when the SDC is read. The sessions read the SDC before
sign-off's parasitics, so the mean came from arrivals without wire (1.895 ns
at ss against 3.122 ns), and the reference was a lane register 0.235 ns
later than sign-off's. With the parasitics read first, both sessions read
+0.174 ns setup at ss and +0.078 ns hold at ff on revision A's layout. On
the result-ready path every arc agrees within 0.7 ps. The stage's timing
still differs from sign-off's in three ways, none on the worst slack: output
port paths read up to 313 ps pessimistic, arcs behind case analysis up to
25 ps optimistic, and hold with joint input switching up to 236 ps
pessimistic. Revision B's ECO timing is reporting only, and its patched DEF
is unchanged by the fix.

The random-start resets run
---------------------------

Each revision's own bench now also runs the second resets run from the
simulator's random start. On revision B it first failed: the floor
assertion fired at the first clock edge, before the core reset had reached
the registers, with the run's verdict still BENCH PASS and the simulator's
exit 1. The bench now arms the design's assertions once the reset has
reached every register, and a run passes only on a zero exit. The forbidden
``P_INIT`` write still trips the assertion (``make revb-floor-check-bad``).

Not done or unchecked
---------------------

- The frozen check's except list covers every keep, so the moved-spare
  fault runs the placement compare, as in r17.
