Revision A1: the spares can't build it
======================================

Revision A1 adds the command-lost flag to revision A by a change of the metal
layers alone (interface specification, section "Revision A1"). Run r17 is
the ECO stage (``make reva1-eco``) on revision A's routed database, rebuilt in
this build folder from the sources of d1997ab (RTL and flow as for r08) and
signed off again as r17a. The stage connects the floorplan's spares, times
the change with sign-off's extraction of revision A and the global route
of the changed nets, and writes the connected layout. Its judgement
(``make reva1-judge``) fails, so the changed nets were not routed and no cell
was added: revision A1 has no layout, views or release.

The logic
---------

The finder (eco/reva1_nets.py) simulates revision A's routed netlist on
8,192 random words and names the nets that equal a function of the register
decode. It finds the write strobe, the ``COMMAND`` and ``ID`` address decodes,
busy, the core reset and the start strobes of the record commands and of the
snapshot. It finds no net for a code of 1 to 4 in any form (alone, with the
address, with the write strobe, or with busy), because the code is decoded
only inside the two start strobes, which also need the core to be idle. So
the flag is set by every write to ``COMMAND`` while busy, as the
specification states.

The ECO builds this from the control group, whose eight gates it takes whole,
and one mux2 of the nearest lane group:

====================  ========  =====================================================
cell                  kind      function
====================  ========  =====================================================
spare_control_4       nor2      ``COMMAND`` address and busy
spare_control_2       nand2     not (that and the write strobe), the set term
spare_control_5       nor2      no start strobe
spare_control_3       nand2     not (flag and no start), the hold term
spare_control_0       mux2      hold term ? not set : core reset
spare_control_6       inv       the flag's next value
spare_control_8       sdfrtp_1  the flag, reset pin tied high, on the clock leaf of
                                lane 1's write registers and at the head of chain 2
spare_control_7       inv       the flag inverted
spare_control_1       mux2      ``COMMAND`` bit 1 of the read data, into the return
                                register's next value
spare_lane1_upper_0   mux2      ``ID`` bit 5 (revision field 2) of the read data
====================  ========  =====================================================

Sign-off proves the connected netlist equal to revision A1's synthesized RTL
and to its RTL (run r17b, equiv and rtl pass, with the RTL's flag register
matched to the spare flop). The function is right, and only distance is
wrong. The scan shift on the connected layout (``make reva1-scan-shift``)
passes, with the flag at the head of chain 2::

    Chain 2: 1745 flops, 1761 bits checked, 0 wrong.
    Scan shift PASSED: 8 chains, 1761 bits each.

Why it fails
------------

The control group stands at (1585, 49) um, by the ring pins, where the plan
put the ring and its register loading. The placer put the ``COMMAND``
decode, the start strobes and the return registers in the middle band, around
(2100, 1160). Every net between them spans 1.2 to 1.7 mm, and carries about
0.27 pF at ss. The ECO's own timing, from ``eco.log``::

    Net for not command_address: _019218_, driven 1650 um from the spares
    Net for not busy: _019187_, driven 1689 um from the spares
    Net for write: net7843, driven 1574 um from the spares
    Net for start_record: _047186_, driven 1715 um from the spares
    Net for start_snapshot: _047329_, driven 1681 um from the spares
    Net for core_reset: net11260, driven 1192 um from the spares
    Worst slack before: setup -0.062 ns, hold 0.078 ns
    Worst slack after: setup -16.549 ns, hold 0.078 ns

    changed_setup_slack_ns -16.549
    added_slew_violations 49
    added_capacitance_violations 11

The worst path runs from busy through the snapshot strobe (a nor4_1, now at
0.273 pF and a 17.7 ns slew) to the flag. Revision A's own paths through the
same nets fail too, such as the snapshot register's.

=====================  ===========  =========  ==============  =============
driver                 kind         limit pF   load before pF  load after pF
=====================  ===========  =========  ==============  =============
_118176_ (snapshot)    nor4_1       0.020      0.003           0.27
_118033_ (record)      nor3_1       0.029      0.003           0.28
_092248_ (busy)        nor2_1       0.050      0.013           0.28
_092279_ (address)     nand2b_1     0.094      0.015           0.28
rebuffer7843 (write)   inv_2        0.210      0.034           0.28
spare_control_1        mux2_2       0.187      none            0.26
spare_lane1_upper_0    mux2_2       0.187      none            0.28
=====================  ===========  =========  ==============  =============

No placement of the wires helps: even on met2, the lowest-capacitance layer,
1.6 mm is 0.22 pF, above every spare's limit. The ECO's session reads the
start layout's worst path 0.2 ns below sign-off's (a result queue path), so
its judgement compares the whole layout with its own start and the changed
nets with zero.

What would work
---------------

- A change of the metal layers alone needs, in one place and within about
  70 um of the snapshot strobe, one scan flop, three mux2, two nand2, two
  nor2 and two inverters, and a tie cell. The snapshot strobe's nor4_1 has 17
  fF left, which a spare's pin and about 70 um of wire take. The control
  group has these kinds but one mux2, so even beside its logic it falls one
  mux2 short for the ``ID`` bit.
- With this floorplan, the smallest change that works is a base-layer ECO as
  for revision B: those ten cells added beside the decode, about a dozen
  nets changed, and a new mask set for the base layers.
- doc/floorplan.rst, section Spare pool, gives how the pool would be placed,
  sized and spread in a later revision of the floorplan.

Sign-off of the connected layout
--------------------------------

The whole sign-off command on revision A1's configuration, which names the
ECO's connected layout (run r17d, before the pending rows were written)::

    SIGNOFF FAIL nozzle_monitor_reva1 (not signed off): 27 passed; failed:
    routing, drc, lvs, parasitics, record; not applicable: rebuilt, levels

    FAIL  routing      5 of 6 items passed
            fail opens: 25 of 107714 signal nets open: net11260 ...
    FAIL  parasitics   0 of 3 items passed
            fail ss_100C_1v60: 25 of 107276 loaded nets have no or partial
            parasitics (unrouted or open?): _007549_, _019187_, ...
    ERROR drc, lvs     files.gds: there is no file ...reva1/6_final.gds
    ERROR record       runs/signoff.csv has no row for nozzle_monitor_reva1

Bench (16 of 16), coverage, mutants, gatesim, equiv, rtl, frozen, goals and
faults pass. Slack and electrical pass only because the 25 changed nets have
no wires and so no load; the ECO's global-route timing above is the one that
counts. The five failing checks are listed in signoff/pending with this run, and
the same command then reads (run r17f)::

    SIGNOFF OPEN nozzle_monitor_reva1 (not signed off): 27 passed; open:
    routing, drc, lvs, parasitics, record; not applicable: rebuilt, levels

The frozen check and its fault
------------------------------

Sign-off of the connected layout (r17b, ``--only
design,frozen,goals,equiv,rtl,structure,crossings``) passes frozen with all
eight keeps, base layers and met5 and via4 included::

    PASS  frozen       11 of 11 items passed
            note: netlist: frozen.except allows 13 changes
            note: clock_tree: frozen.except allows 1 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=14

The except names the ten spares used and the three cells rewired: the two
return registers' next-value gates and the scan flop behind the flag. A copy
with spare_control_0 moved 4.6 um still passes frozen, since the except
covers the placement and base-layer keeps too::

    note: placement: frozen.except allows 1 changes
    note: base_layers: frozen.except allows 2 changes
    figures: ... cells_moved=1 ...

The command has one except for all keeps, so it can't be narrowed to the
netlist alone. The goal on ``cells_moved`` fails on that copy, but sign-off
takes no fault on a goal. So the configuration's fault runs
eco/compare_placement.py, which finds the spare moved (``cells: 155492 of
155493 in place``) and passes on the trial. The same gap and the same cover
hold for revision B (below).

Revision B's state macros
-------------------------

Revision B's except names six state macros. A fault that moves one of them
60 um in revision B's final DEF passed frozen (run r17c, ``no item of frozen
went from pass to fail``). Revision B's configuration now holds
``cells_moved`` to 0, and its fault runs the compare of revision A's and B's
final DEFs (``make revb-placement``), which the move fails with ``macros: 11
of 12 in place``. On the rebuilt layouts the compare reads::

    macros: 12 of 12 in place
    cells: 155493 of 155493 in place

where cells are every component of revision A other than macros, fill and
decap. The whole sign-off of revision B with the new goal and fault (run
r17e) passes::

    PASS  goals        5 of 5 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS nozzle_monitor_revb: 32 passed; not applicable: rebuilt, levels Revision B's ECO left 102,617 of them FIXED that revision A had as
PLACED, which neither check counts as a move.

The bench
---------

Revision A1's bench list replaces the second resets run with ``+test=lost``,
which checks the flag against explicit values and the model: a write while
busy for codes 1 to 4, 0, 5, 0xFFFFFFFF and 0x80000003, unknown codes while
idle, the clear at each start code, other addresses while busy, the end of a
clear swept one ring cycle at a time, a ring reset alone and a core reset
alone mid-command, and accesses right after each reset. The ring can't reach
a record read or write or the snapshot while busy: two ring accesses lie
about 40 core cycles apart, and those commands end sooner, so every busy
write meets a clear. A model that sets the flag only for codes 1 to 4 failed
the run (167 mismatches, first ``ring_out_data differs, design 3, model 1``).
Sign-off's bench, coverage and mutants pass on revision A1's sources
(98.99% of lines, 98.54% of branches, 28 of 30 and 20 of 20 mutants; 27 and
31 survive as in revision B). Sign-off drew no mutant on the flag, so 15 were
made by hand in a copy of the model, and ``+test=lost`` caught all 15.

Not done
--------

- The changed nets were not routed, so revision A1 has no GDS, views, LEF,
  Liberty or SPEF, and sign-off's layout checks fail on it (signoff/pending).
- No release 1.1: revision A1 can't pass, and revisions A and B stay at
  release 1.0.
- ``make signoff`` now ends in revision A1's judgement, which fails.
