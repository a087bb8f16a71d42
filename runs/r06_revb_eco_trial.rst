Revision B clamp, ECO trial
===========================

The clamp was added by ``eco/revb_trial.tcl`` to a copy of the routed
``6_final.odb`` of the base variant, and the result routed again. This is a
trial of the method and of the S6 budget, not a delivery. There is no RTL patch,
no sign-off configuration and no GDS for revision B yet. The script runs in the
place-and-route tool from the checkout, with ``ODB``, ``ECO_RESULTS``,
``MODE_SDC=constraints/func.sdc``, ``PARASITICS=flow/parasitics.tcl``,
``SLOW_LIBS`` and ``FAST_LIBS`` set as for ``flow/report_placed.tcl``.

What was added
--------------

* CONTROL bit 1: one ``sdfxtp_1`` on the configuration clock leaf of
  ``u_registers.enable``, next after it on its scan chain, loaded by a copy of
  the enable's own cone (``o22ai`` and two ``nand2``) with ring data bit 1 in
  place of bit 0, and a ``buf_16`` for the long run to the lanes.
* Each lane takes the enable through the spare ``inv_2`` of one of its spare
  groups and a ``buf_8`` per term. The spare gates elsewhere did not fit: the
  lanes' write registers ended up 200 to 800 um from the lane groups, and the
  control group is 1.1 mm from the CONTROL registers.
* Each lane buffers P_INIT bits 8 to 23 once (``buf_16``) at its P_INIT copy.
  Each of the four terms has a compare of 44 cells (carry select over the low 15
  bits, an OR and an AND of bits 22 to 15, the sign bits folded into an
  ``a211oi`` with the enable), a select driver, and one ``mux2_2`` at every
  write data pin with one select buffer per macro.

A first version with plain ``maj3`` ripples and unbuffered P_INIT bits missed by
15.7 ns at the placement estimate, because one P_INIT flop drove 24 mux inputs
across the lane (10 ns slew). Buffering the floor, folding the sign bits and
the select into one gate and widening the select buffers took the write
register paths to +1.09 ns.

Logic check
-----------

The edited netlist was checked before detailed routing by simulation of the
cone alone: the 369 new cells, the two spare inverters and the 189 existing
buffers between the write registers and the macro pins, with the kit's cell
models in the simulator. 96,000 compares against
``(clamp && a < p0 >>> 8) ? p0 >>> 8 : a`` (random values, values at and next
to the floor, negative and reset-value P_INIT) and the enable's reset, set, hold
and clear all passed. Two changed copies of the netlist (one floor bit not
inverted, one carry select miswired) failed. The enable's decode inputs were
driven as read off the netlist (reset into A1, not-reset and not-selected into
B2), which the check assumes and does not prove.

Results
-------

==================================  ===========  ==========
ss, 100 C, func mode                before       after
==================================  ===========  ==========
S6 to clamped pins, estimate        5.876 ns     1.089 ns
S6, global route estimate           ..           0.821 ns
S6, all write pins, extracted       7.438 ns     2.992 ns
P_INIT copy to pins, extracted      ..           2.643 ns
worst setup, extracted              0.914 ns     0.914 ns
worst hold, extracted               -0.058 ns    -0.058 ns
cells added / moved                 ..           371 / 0
router violations                   0            0
antenna violations                  0            0
==================================  ===========  ==========

Cells added are 369 by the script and 2 antenna diodes by the router
(``GRT-0015 Inserted 2 diodes``, with 82 jumpers on 76 nets). No existing cell
moved: every other instance was locked while the new ones were legalized, and
40 new cells landed more than 12 rows from their target (at most 53.7 um).
Wires were destroyed on 234 nets whose pins changed. Incremental global routing
left 41 gcell edges over their adjusted capacity by 48 tracks in all, and detailed
routing went from 3,323 violations to 0 in two iterations. The script took
23 s on four threads, 15 s of it in detailed routing.

The detailed router ripped up and rerouted 1,257 more existing nets, among them
seven clock nets besides the leaf that gained the flop
(``clkbuf_macros_11_out`` and ``clkbuf_macros_14_out`` among them). The tree's
cells are untouched, but its wires are not frozen by this script.

Not done or not checked
-----------------------

* CONTROL bit 1 still reads 0 over the ring, and the ID revision field still
  reads 0: the read multiplexer was not changed.
* The floor comes from each lane's registered copy of P_INIT, which differs from
  the register only in the cycle after a write, while no descriptor may be
  outstanding. These paths are timed as single cycle (+0.016 ns at global
  route). A multicycle exception with that reason is the alternative.
* The placement estimate shows slew up to 1.26 ns against 1.0 on the floor
  nets to the far macros. Extracted, no slew, capacitance or fanout limit is
  missed.
* Not run: the fast corner, the shift mode and OCV for the new paths, the clock
  skew of the changed leaf, a scan shift through the chain that is one flop
  longer, equivalence against a revision B RTL, the DRC and LVS decks, and the
  GDS. The macro timing rests on the typical-only SRAM view, so every S6 figure
  is an estimate.
