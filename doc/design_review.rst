Design review
=============

The plan was reviewed once before design work, by reviewers who saw only the
requirements and the plan, a second reading of the plan raised five more
cases, and the amendment that added the first-of-firing marker was read once
more against the requirements. Each finding below gives the failing case, its severity, what changed,
and the test or run that covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - N1
     - S1, S2 and S5 as drawn (fused 24x12 products, full-width adds) take 8.7 to 9.8 ns at ss against 8.6 ns
     - serious
     - operands recoded a stage ahead, products split over two stages where needed, sums that feed adders kept in carry-save form, the quadratic form of d taken from P and the squared regressors so it does not wait for g
     - one lane synthesized alone with slack by stage, then the placed full design within 5% of the period
   * - N2
     - the macro has a typical view only, so the S0 read budget is an estimate
     - serious
     - sign-off derates the typical view by 10%, S0 holds only capture and recoding, and every macro-path figure is marked as an estimate
     - S0 slack reported apart in every timing record
   * - N3, L6
     - driving the macro pins from S5's arithmetic leaves no room for the revision B clamp
     - moderate
     - the write register stays, and S6 keeps at least 3 ns of slack in revision A
     - trial ECO on the first routed database, with S6 slack
   * - N4
     - a window on an idle channel was marked invalid by the first slot after binding
     - moderate
     - a window opens on the first buffered sample after binding, and unbound samples are discarded uncounted
     - ``+test=review`` (ringing 3 to 20 cycles after the descriptor)
   * - L1
     - a one-sided reset replays or invents a ring transfer
     - serious
     - four-phase level handshake, each side idle until the other's signal is low, a request unanswered at the first edge after a core reset answered as discarded, acknowledge and return register held through a core reset, buffer without reset, core reset state passed into the ring domain
     - ``+test=ring``, ``+test=resets``
   * - L2
     - byte-count framing loses alignment after a mid-frame ring reset
     - serious
     - a frame is six consecutive valid bytes between idle cycles, other runs are discarded, and the decoder waits for idle after reset
     - ``+test=ring`` (three controllers, resets at every byte position)
   * - L3
     - an asynchronous core reset clears the record address and data in the macro's setup window
     - serious
     - ``rst_n`` asserts and releases on ``clk`` edges, and every core register is reset synchronously
     - ``+test=review`` and ``+test=cases`` (reset during record writes, all records read back)
   * - L4
     - with one lane, channels 8 to 15 had no slot
     - moderate
     - slot s serves channel s or s+8 as one channel pair
     - the one-lane testbench (outside sign-off, since it sets the parameter)
   * - L5
     - windows of 24 samples overrun the extractor and leak a credit
     - moderate
     - windows of at least 32 slots, a shorter setting clamped in the register
     - ``+test=review`` (100 minimum windows), ``+test=protocol`` (register clamp)
   * - B1
     - an outline under 7 mm2 and 56% utilization cannot both hold with the kit's macro
     - serious
     - utilization and aspect decide the outline, and the README reports the outline against 7 mm2
     - the floorplan check in CI
   * - B2
     - S1 and S5 miss at ss before any wire
     - serious
     - as N1
     - as N1
   * - B3
     - SRAM address and mask pins cannot meet their 40 ps limit
     - moderate
     - a strong driver next to each pin, the pins listed as macro pins with their figure, a run-time copy of the view without the limit for repair
     - electrical check at ss in the first full sign-off run
   * - B4
     - clock insertion from the west edge has no margin
     - moderate
     - ``clk`` enters at the middle of the north edge over the central column, with a written stage budget and no clock gate on a far branch
     - insertion and skew script after the first clock tree
   * - B5
     - the block takes the whole 3% drop budget
     - moderate
     - designed for 2%, and the integration notes give the figure
     - static drop with 8 mW per macro on the routed block

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - forgetting applied to each covariance term and saturated alone turns P indefinite after long zero input, and warm start keeps it
     - serious
     - forgetting is applied to all three terms or to none; the gain and the outer products are sized for the whole range of P (20 and 25 bits), and each update bounds p12 by the smaller diagonal term and keeps both diagonal terms non-negative, so P stays positive semidefinite and g and h never saturate (arithmetic specification, section Ranges)
     - ``+test=cases`` (long zero run, then ringing; a warm window after a silent window; 241 nozzles over 12 warm windows each, judged against the true frequency and damping)
   * - 2
     - a pending binding opens on the previous nozzle's remaining ringing when the front end sends more samples than the window takes
     - moderate
     - fixed after RTL freeze: ``sense_first`` marks the first sample of each firing and a binding opens only on a marked sample (see the amendment below)
     - ``+test=markers`` (firings of 100 samples in windows of 64, learn then judge, every baseline from its own nozzle)
   * - 3
     - sixteen credits cannot cover sixteen active and sixteen pending bindings, so samples are lost at full load
     - serious
     - 48 outstanding descriptors and a result queue of 48 entries
     - ``+test=workload``, ``+test=backpressure``
   * - 4
     - asynchronous clears through a slow tree reach macro inputs near the next edge
     - serious
     - synchronous reset on every core register
     - ``+test=cases`` (reset during record writes), structural review of the netlist
   * - 5
     - one channel without samples holds its binding, and the descriptor port stalls for all channels
     - serious
     - an armed binding times out after ``MARKER_TIMEOUT`` slots (64 at the least) and an open window counts missed slots, so every window closes
     - ``+test=cases`` and ``+test=load`` (dead channel)

Amendment: first-of-firing marker
---------------------------------

Case 2 of the second reading was fixed after RTL freeze by a marker on the
sense port. One more reading of the amended plan gave these findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A1
     - with ``result_ready`` low for 600 cycles, a descriptor held past its marker opens on the next firing, another nozzle's, and with ``desc_learn`` stores it as baseline
     - serious
     - the binding contract of the interface specification: a descriptor binds its channel's first marked sample after it is taken, and the scheduler fires a nozzle only once its descriptor is taken; the outcome when the contract is broken is stated. A firing tag on the ports was not taken, since neither neighbour defines one
     - ``+test=backpressure`` (1,000 cycles of back-pressure with a contract-following scheduler, and one firing before acceptance with its stated outcome)
   * - A2
     - a timeout of 64 slots is shorter than a firing period of 100, so the pending binding opens on the wrong firing every time, and a marker in the timeout's last slot has no stated winner
     - serious
     - ``MARKER_TIMEOUT`` in slots, at least 64, reset value 4095 above the longest firing period, counting only while the binding is next to open, and the marker winning in the last slot
     - ``+test=load`` (firings of W + 100 with T of 200, the marker in slot T-1, a dead channel timing out)
   * - A3
     - firings of 8 samples in windows of 32 end sixteen windows early every 64 cycles, faster than the extractor's one per 16, so results and credits are lost
     - serious
     - an early end needs no extraction and goes through a 48-entry early-end queue, one entry for every credit, straight to the result queue
     - ``+test=load`` (firings of 8 and 31 samples at full load, one result per descriptor, ``desc_ready`` high again)
   * - A4
     - with one lane, the partner channel's marker ends every window of the pair
     - serious
     - a marker counts only on the channel of the pair's active binding, and a pending binding on the partner channel opens on its first marker after the active binding ends
     - the one-lane testbench (both channels of a pair marked in one cycle, then alternate firings)
   * - A5
     - skipping forgetting on P alone leaves 1/lambda in the correction and turns p11 negative
     - none for the design as built
     - the arithmetic specification already skips the factor on the correction with the three P terms, and its reciprocal uses d = lambda + q
     - ``+test=cases`` (long zero run, then ringing)

Revision A1's spare pool
------------------------

The plan of revision A1's pool (doc/floorplan.rst, section Revision A1's
pool) was read once before its stage was written, by a reviewer who saw only
the interface specification, the plan and the kit's cell data. The reviewer
worked the flag, a change in each lane's write register, a net from a weak
gate and the pool's effects through the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - the flag's section does not name the ``ID`` change (bit 5 set), whose read cone revision A's synthesis removed
     - serious
     - the third mux2 of the register group drives bit 5's return register from the register group's tie when the address is ``ID``; the plan names it
     - ``+test=lost`` reads ``ID``; sign-off's equiv, rtl and gatesim on revision A1
   * - P2
     - the flag's functions rest on nets (a ``COMMAND`` write strobe, busy, the start strobes, the ``COMMAND`` select) that the plan does not show exist
     - moderate
     - the stage finds each net by random simulation of revision A's netlist and stops on one not found; doc/interface.rst explains why the flag can't tell the codes apart
     - the metal stage's log (a line for each net, with its driver's distance)
   * - P3
     - the register make-up is the flag's cells plus one of each kind
     - none
     -
     -
   * - P4
     - the group's target leaves out the busy flop and the start strobes, so its spares may stand far from some of the flag's inputs
     - moderate
     - each function takes the spare of its kind nearest the pins it joins, not the first in the group
     - the metal stage's log (a line for each spare, with its distance)
   * - P5
     - a lane group can't hold or force a field bit by bit: 24 bits need 24 mux2 against 3
     - serious
     - none in the pool: a lane group serves a change through a net that the field's bits share (a write enable, a mask byte) or on a few bits; a change of every bit is a base-layer ECO like revision B's, and the plan says so
     - none; stated in the plan
   * - P6
     - a field spread along a 683 um macro face can put its far bits beyond the reach of a nor2_2 or xnor2_2
     - moderate
     - none in this stage; the plan's reach table gives the limit and the pool stage's log the farthest cell of each group
     - the pool stage's log
   * - P7
     - a new control bit needs a flop and two mux2 in the register group, which keeps one mux2 after the flag, and a route of 0.7 to 2.8 mm to a lane needs one buf_4 per 1,000 um
     - moderate
     - the plan states one buf_4 per 1,000 um of route, taken from the grid groups along it; the make-up is kept, since the flag is the largest register change known
     - none until such a change is made
   * - P8
     - a spare input 70 um from the snapshot strobe's nor4_1 spends its whole 17 fF margin and slows the strobe by about 0.8 ns
     - serious
     - a nor2 of the register group stands beside each decode gate of drive 1 that has no buffered copy, the record strobe is taken from its buffered copy, and the metal stage's judgement refuses any added capacitance or slew violation; with the nor2 65 um away the first trials added six slew violations (1.37 ns)
     - the metal stage's verdict (runs/r18, trials r18c1 to r18c3), and sign-off's electrical and slack checks on revision A1
   * - P9
     - the reach table follows from its basis but omits a21oi_2 and o21ai_2
     - none
     - rows added
     -
   * - P10
     - "clear of every met1 shape" catches the supply rails; no placing order and no failure rule
     - moderate
     - the rails are left out of the rule, the tie is placed first and then the widest cells, a grid point with no room is left out and a logic group without room stops the stage
     - the pool stage's log
   * - P11
     - a change that frees a tie input by a cut could float the pins behind it on the tie net
     - moderate
     - a change disconnects the pin in the database, and the tie net is routed again as a changed net
     - sign-off's routing (opens) and structure checks on revision A1
   * - P12
     - the plan does not say whether mcon is among revision A1's masks, and no spare output can be connected without it
     - moderate
     - mcon, met1 to met4 and via to via3 are the metal-layer set; li1 and the cells below stay as the pool stage left them
     - sign-off's frozen check (base_layers) against the pool stage
   * - P13
     - the pool holds no antenna diode, and a metal-only change can't add one
     - moderate
     - the metal stage repairs antennas by jumpers alone
     - sign-off's antenna check on revision A1
   * - P14
     - the tie nets add wiring where met1 and met2 are busiest
     - minor
     - the pool stage routes them with every other wire held and stops on any violation
     - the pool stage's route (no violation, no net freed)
   * - P15
     - power grid
     - none
     - inert cells on the existing rails
     - sign-off's grid and drop checks on revision A1
   * - P16
     - a flop that joins a leaf adds load to it, so the leaf's hold must be checked again
     - minor
     - none beyond the checks
     - the metal stage's hold slack on the changed nets, and sign-off's hold at ff
   * - P17
     - the chain that the flag joins grows by one
     - minor
     - the flag joins ahead of the nearest scan flop on an ungated leaf; the floorplan check runs on revision A's placed layout, where the pool does not yet exist
     - the scan shift on revision A1's final layout
   * - P18
     - "within 10 ps" needs a metric
     - minor
     - the worst setup and hold slack of each mode at ss and ff from sign-off's slack check, against revision A's
     - the pool stage's sign-off run
   * - P19
     - the cell count (about 600, 0.6%)
     - none
     -
     -
   * - P20
     - "at most one buf_4 between groups" does not follow, and the grid's move and merge order is open
     - moderate
     - the plan gives one buf_4 per 1,000 um of route and the grid's order (south to north, west to east, a point moved off a macro before it is compared with the groups)
     - the pool stage's log lists every grid group
   * - P21
     - 0.17 fF/um rests on one net and on a Manhattan span
     - minor
     - none; the figure is an estimate, and every change is timed on its own routed wires
     - the metal stage's global-route timing
   * - P22
     - the lane make-up text calls two xnor2 with an a21oi and an o21ai a four-bit compare, and revision A's lane group holds one xnor2
     - moderate
     - the text now calls it a two-bit compare, and the make-up is revision A's lane group with one of each kind added
     -
   * - P23
     - the interface specification said revision A1 keeps revision A's base layers
     - moderate
     - doc/interface.rst now states the new base layers and the pool
     -
   * - P24
     - smaller wording gaps (after placement, dont_touch flops, names of shared lane groups)
     - minor
     - reworded in the plan
     -

Power and area recovery
-----------------------

The recovery plan (doc/recovery.rst) was reviewed once by a reviewer who had
no part in it and saw only the specification, the plan and the baseline data
of revision A and the trials t1 to t6. The reviewer timed trial t6's routed
layout on an extraction of its own, calibrated on revision A.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - on t6 ``result_ready`` to the clock gate enable of ``g_entry[6]`` and ``g_entry[15]`` reads -0.009 ns at ss, where the routed repair read +0.056 ns
     - serious
     - the routed repair reads the constraints again on extracted wires, so that the port delays count from sign-off's mean clock arrival (0.067 ns of the error), and repairs to 0.05 ns
     - sign-off slack on the final layout (runs/r22)
   * - R2
     - late arrivals at ss on t6's extracted layout span 0.625 ns over all registers and macro clock pins, against 0.592 ns on revision A
     - serious
     - the clock report runs on the tree database, as for revision A, and on the routed layout with sign-off's parasitics (``clock-report-routed``, in ``lp-checks``), and the limit applies to both; it failed trial t10 (4.179 ns, 0.860 ns), whose leaves were then dropped, and passes revision A (3.546 ns, 0.592 ns)
     - ``make lp-checks`` (runs/r22)
   * - R3
     - 310 mW is out of reach with the plan's first fixes: 86% of the repair cells' power is switching power of the nets they drive, which stays with the drivers (t6: 314.3 mW)
     - serious
     - two more levers from the baseline: repair spends slack beyond its target for area and power (kept), and may not grow a register for drive (t9, not kept); the reviewer's own proposal, tree leaves without ``clkbuf_16``, saved 2.7 mW (t10) but broke the insertion and skew limits on the routed layout, so it was not kept; the goal is missed and listed pending
     - sign-off power on t8 to t11 and the final layout (runs/r22)
   * - R4
     - nothing holds S6 at the 3 ns that the plan keeps for the revision B clamp; on t6 the worst state macro ``csb0`` falls from 3.748 to 3.264 ns
     - moderate
     - none in the flow, since the recovered design is not the base of revision B; the figure is reported and a value under 3 ns is listed
     - stage-slack report on the final layout
   * - R5
     - placement without kept buffers leaves repair_design 4,324 buffers to legalize in place; global-route overflow rises from 336 to 763 tracks
     - moderate
     - none: detailed routing ends without violations, and the final layout's routing and DRC are judged by sign-off
     - sign-off routing, antenna and drc checks
   * - R6
     - the least SRAM input hold at ff falls from 0.158 to 0.113 ns (t6), and the macros have typical views only
     - moderate
     - none: sign-off derates the macro views by 10% and the slack stays positive; the figure is reported as an estimate
     - sign-off hold at ff
   * - R7
     - nothing checks hold after the routed repair, and the plan said the rules serve one corner
     - minor
     - the plan now says why hold stays on fitted values (one rules file serves every corner of a session); sign-off times hold at ff on the final layout
     - sign-off hold at ff
   * - R8
     - the forecast reads the ``s5_j1`` bank up to 0.61 ns too well at placement
     - minor
     - none in the flow: the routed repair times every endpoint on extracted wires
     - sign-off slack
