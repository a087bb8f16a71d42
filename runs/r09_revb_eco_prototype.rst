Revision B ECO, prototype on r07
================================

This run records the first pass of the revision B stage on the routed layout
of r07 (``6_final.odb`` of the base variant and sign-off's extraction of it).
The stage patches a copy of the sources, synthesizes that copy, edits the
routed database, routes the changed nets with every other net held, and lets
the flow write the database, DEF, netlist and GDS of a ``revb`` variant. The
make targets are ``revb-sources``, ``revb-synth``, ``revb-bench``, ``revb-eco``,
``revb-route``, ``revb-finish``, ``revb-scan-shift`` and ``revb-clock-report``.

What changed from the trial
---------------------------

The trial of r06 failed the sign-off extraction by far once it was measured
properly: -0.730 ns of setup from the lane's P_INIT copy and 151 pins over the
slew limit at ss. One buffer drove each floor bit to both compares and both
rows of multiplexers, up to 735 fF of wire. The structure was redone:

* Each lane makes two copies of every P_INIT bit 8 to 23 at its register, one
  for the p11 region and one for the p22 region, and the p22 copies are
  buffered again at the p22 compare for macro 2. Bits that enter a maj3 are
  copied inverted, so no compare needs its own floor inverters, and macro pins
  of those bits take an ``a2bb2o`` in place of a ``mux2``.
* The clamp enable is folded in ahead of the sign mux, off the carry path, so
  the mux gives the inverted select directly.
* Each compare goes to the roomiest point within 40 um of its write registers,
  and takes each value bit from the net of the register's buffer chain that
  passes nearest.
* CONTROL bit 1 and ID bit 4 are read back (the trial read 0 for both). The
  new register stands ahead of ``u_registers.enable`` on chain 5.
* Every routed net but the changed ones is made special in a session of its
  own, from the patched DEF, and only the changed nets' wiring is spliced back.
  Nets with wires over a new cell on met2 or below are left free so the
  router can reach the new pins, and new cells are kept from under clock
  wires, since those are never freed. The router cures antennas by bridges.

Counts
------

======================================  ==========================
figure                                  value
======================================  ==========================
cells added (script, router)            391, 0
cells moved, resized, removed           0, 0, 0
spare cells used                        2 inverters
nets with changed pins                  637 (393 new)
other nets rerouted                     156 of 1,207 left free
nets rerouted, sign-off figure          784 (changed nets included)
clock nets rerouted                     1 (the leaf that gained the register)
scan chain 5                            1,647 flops (1,646 before)
======================================  ==========================

Slack
-----

==================================  ===========  ==========
sign-off extraction                 before       after
==================================  ===========  ==========
setup, worst of both modes (ss)     +0.241 ns    +0.204 ns
hold, worst (ff)                    +0.087 ns    +0.080 ns
S6, write registers to macro pins   +5.340 ns    +0.851 ns
P_INIT copy to macro pins           ..           +0.351 ns
ECO estimate, S6 / P_INIT copy      +5.340 ns    +1.143 / +0.672 ns
==================================  ===========  ==========

The ECO's own estimate reads sign-off's extraction for every unchanged net and
the global route estimate for the others. It was 0.3 to 0.6 ns more hopeful
than sign-off on the long P_INIT paths, and it did not see the slew that the
new loads add to a write register's output, so sign-off decides. The P_INIT
paths are timed as single-cycle paths and need no exception.

Report excerpt (``--only``, two runs)::

    PASS  frozen       10 of 10 items passed
            note: netlist: frozen.except allows 402 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  goals        3 of 3 items passed
    figures: ... eco_cells=391

design, structure, crossings, placement, macros, grid and parasitics passed as
well. The equivalence target proved the routed netlist equal to the revision B
RTL in 32 s. The scan shift passed on all eight chains, and the clock report
passed on both layouts (skew 0.471 ns on A and 0.417 ns on B with the flow's
extraction, 11,523 registers on B against 11,522).

Sign-off with ``--only`` on the prototype passed frozen, goals
(``eco_cells`` 391), electrical, parasitics, slack, clocks, routing, antenna,
design, structure, placement, equiv, rtl, bench, grid, crossings and macros::

    PASS  frozen       10 of 10 items passed
            note: netlist: frozen.except allows 402 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  slack        45 of 45 items passed
    figures: setup_slack_ns=0.20425 hold_slack_ns=0.080167

The trial's hold figure
-----------------------

The trial read -0.058 ns of hold on the unchanged layout, at
``u_ingress.capture_channel[6]/D`` from ``sense_channel[6]``, where sign-off
reads +0.087 ns. Its session extracted with ``extract_parasitics`` under one
process corner while two timing corners were defined, and that annotates
neither corner: every net was timed at its pin load alone (0 fF of wire on a
clock leaf that carries 0.2 pF). The same session with sign-off's files read
by ``read_spef -corner`` gives +0.087 ns, and the flow's own extraction read
the same way gives +0.093 ns. The ECO script now reads sign-off's files.

Not done or not checked
-----------------------

* Not run on revision B: drc, lvs, power and ir (left to the full run),
  coverage, mutants, gatesim, corners, sdc, constrained, exceptions and the
  record. No exception was added, so the last three should not move.
* The rtl check rests 660 of 35,719 compare points on random cycles, the
  multiplier products of S0 as in revision A.
* The stage ran on r07's database and on sign-off's extraction of it. With a
  rebuilt revision A it needs that run's parasitics (``REVA_PARASITICS``) and
  patches rebased onto the new RTL, and the frozen table's exceptions name
  cells that a rebuilt netlist keeps (registers, macros, spares, new cells).
* The clock leaf that gained the register is rerouted whole. Its wiring is not
  kept, only its cells, places and the other sinks.
* 391 of the 400 cells are used, so a rebuilt revision A that needs more
  buffers for the same structure has little room.
