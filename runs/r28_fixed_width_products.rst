Fixed-width products in the tracker lanes
=========================================

The mend of the tracker fit (runs/r25) widened g to 20 bits and h to 25, so
each lane's five outer products grew from 16 by 16 to 20 by 20 bits.
Synthesis went from 82,056 to 89,932 cells, every design on revision A's
outline grew past the 7.6 mm2 die goal (7.648 mm2), and
``nozzle_monitor_lp`` ended at 1,055,321 um2 of cells against 1,000,000 and
323.5 mW against 310 (312.8 mW before the mend). This run takes the cost
back in the arithmetic and the RTL, keeps the formats that the mend needs,
and lays out and signs off every design again.

Where the area was
------------------

One lane synthesized alone (``tracker_lane`` with its four state macros,
the project's synthesis script, hierarchy kept so that each module is
counted apart):

==============================  ===================  ===================
logic of one lane (um2)         mended RTL, 0e0b04e  fixed-width RTL
==============================  ===================  ===================
carry-save trees                81,946               84,431
Booth rows and digits           46,419               53,127
registers, adders, S5 products  160,225              96,022
total                           288,590              233,580
flat, as the design is built    268,900              220,618
registers                       2,429                1,940
==============================  ===================  ===================

The lane's top level held the five products of r in S5, which synthesis
built as full multipliers, the squares of the regressors, and the
registers. Each Booth row was sign-extended to the full product width, so a
24 by 24 product carried 468 row bits where 324 hold its value.

Changes
-------

Arithmetic specification, section Fixed-width products: every product that
is rounded well above its lowest bit is a compensated fixed-width modified
Booth product (Fixed-width modified Booth multiplier with error
compensation, sections 2 and 3). Columns below t are dropped and the
carry-in of a negative row that starts below t moves up to column t, so the
error is the sum of the dropped parts with their digits' signs, below
c * 2^t, and 0 when the multiplicand is 0. A slot that does not update the
fit therefore still leaves P and the coefficients as they are.

===================  ================  ==  ============================================
product              multiplier        t   error bound
===================  ================  ==  ============================================
g (P x)              x, 6 digits       11  3/8 of g's last bit, both products together
q (P x x)            x x, 12 digits    22  2112 units of d (Q8.23)
P update (hf r)      r, 9 digits       14  7/4 of P's last bit
a update (j r)       r, 9 digits       16  1/2 of a's last bit
===================  ================  ==  ============================================

The outer products h and j and the error e stay exact. Section Ranges
carries the bounds through: g never saturates (the negative corner of
P phi lies 1/16 of a last bit inside Q7.12, and the error is 3/8), h stays
below 128, and d reaches k = -2 only at F = 1 with phi' P phi below 2^-12.

RTL, for the same arithmetic:

* ``booth_rows``: each row holds the multiplicand's width plus one bit and
  ends in its sign extension (a constant takes the rest), truncation below
  ``TRUNCATE``, and the moved carry-ins as their count in one row.
* The products of r in S5 are Booth rows and a carry-save tree with the old
  value and the rounding constant as a row.
* The gain and the error are rounded in S1 beside the quadratic form, whose
  three products share one tree. S2 holds 19 to 21 bits for each in place of
  sum and carry words, and the form's sum and carry from column 22 up.
* The squares of the regressors are formed from the S0 registers, in place
  of registers of their own, the outer products' rounding joins their trees,
  and ``s4_outer`` holds only its bits from 5 up.

The first whole run of revision A stopped after sign-off's register check
had paired ``s4_outer`` and the S2 form words five and 22 bits apart: the
netlist kept their declared indices, 39 to 5 and 49 to 22, and the check
counts from 0 on the RTL side. They are now declared from bit 0 (c11a846).

Verification: the model's ``fixed_width_product`` and the bench's own copy
of the fit follow the text; the bench checks every range claim of section
Ranges and every truncation bound on each update, and ``+test=cases`` adds
162 windows at the ends of the ranges. On the previous RTL and model the new
cases fail (11 windows whose results differ under exact products), and each
narrowed range check fails the run. Revisions B's and A1's benches pass on
their patched copies, the floor and lost runs included.

Accuracy (model notes, section Accuracy of the tracker lane, rerun): at 64
samples the largest errors against the real-valued RLS are 91 units of a1
and a2, 66 codes of frequency, 429 of damping and 124 of amplitude, against
94, 36, 417 and 79 with exact products. The largest moves are at 0.30 rad.

Layouts
-------

The synthesized netlist has 82,822 cells and 4,176,187 um2 (89,932 and
4,256,533 um2 before), so the outline at 55.98% and 1.3 to 1 is 3,120.6 by
2,404.7 um, 7.504 mm2.

Revision A's first layout of the fixed-width RTL (ROUTED_SETUP_MARGIN 0.05)
missed setup by 0.012 ns at sign-off on a port path from result_ready to a
result queue clock gate, which the routed repair's own extraction had read
0.06 ns better. Trials on the same routed stage, judged by sign-off's slack
check: margin 0.10 gave +0.0013 ns, 0.15 gave -0.016 ns (its rounds ended
short of the target), and exact extraction in the repair, with and without
``-all_gains``, -0.014 ns. The flow keeps 0.10 (48830e6). A whole run on
that layout then failed sign-off's register check on the S2 and S4 words
declared from bits 22 and 5 (c11a846), and 17 clock pins of the early-end
queue at 273 ps at tt against 150: the tree's trim had taken one gate down
to sdlclkp_1 on ten registers. The trim now keeps a size only while the
output slew at ss stays within 0.24 ns (63d7d35).

``nozzle_monitor_lp``'s first layout missed setup in the shift mode by
0.436 ns, from rst_n through the reset synchronizers' scan bypass to
desc_ready and to the sequencer's registers: the flow's constraints hold
scan_mode at 0, and the recovery had left those repeaters small. The routed
repair now takes shift's constraints in a second pass where a design names
them (3191fe5, 48830e6): +0.158 ns in the flow, +0.147 ns at sign-off.

``nozzle_monitor_lp``'s next whole run found two npc.2 markers in DRC, each a
conb_1 tie abutting an o21ai_0; its stages now keep a site free beside each
tie (9edc539), and the layout was rebuilt from the detailed placement.

Revision A
----------

Whole sign-off run r28a on the layout of 63d7d35 (files of 490b1ff)::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
            slew/func/tt_025C_1v80: 148.33 ps (at most 150)
    PASS  ir           2 of 2 items passed
            drop/VDD 0.77344 %, drop/VSS 0.74728 %
    PASS  mutants      2 of 2 items passed
            survivor 28: rtl/window_sequencer.sv:270, u_sequencer.active_count
            survivor 33: rtl/classifier.sv:101, u_classifier.nozzle[9] inverted
    SIGNOFF PASS nozzle_monitor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: synth_cells=82810 die_area_um2=7.5043e+06 cell_area_um2=1.0456e+06
             power_mw=315.49 setup_slack_ns=0.10454 hold_slack_ns=0.059311

The record was written with ``--record`` (runs/signoff.csv). Revision A's own
checks (floorplan 56.8%, scan shift, clock report 3.228/0.277 ns on the tree
database, reset check, one-lane bench), the routed clock report with that
run's parasitics (3.617/0.382 ns), the equivalence of the placed netlist, the
early run, the views check and the bad inputs of CI's checks pass. The
clock slew at tt is 1.7 ps inside its limit.

Revision B
----------

Revision B's ECO needs more than its bound of 400 cells on this layout, and
it is not built on the fixed-width RTL. Lane 1's write registers stand in
the middle of its read band, where no compare may stand (runs/r11), about
600 um from the nearest point where one may, so nearly every bit of its two
compares takes a value tap. First stage and mends on r28a's layout:

===============================================  ===========  =========  ==============================
variant                                          first stage  mends      timing after the first mend
===============================================  ===========  =========  ==============================
taps within 60 um a unit of drive (as released)  414          not run    not routed
taps within 100 um                               389          17 and 7   setup -0.352 ns
taps within 150 um                               380          20 and 6   setup -0.259, hold -0.087 ns
compares let into the read bands                 406          not run    not routed
===============================================  ===========  =========  ==============================

With the wider reach the compares load revision A's nets directly, and the
mends then buffer those nets; in the read bands each compare needs a floor
copy of its own. The scripts stay as released (eco/revb_eco.tcl).

Revision A1
-----------

In the fixed-width netlist no single net carries the COMMAND address decode,
so the metal-layer stage joins the two decode nets whose AND it is (00xx11
and xx10xx of the six address bits) in the register group's third nand2, and
the identity decode, carried inverted only, enters its read-back
multiplexer with the inputs swapped (6969b99). The pool stage placed 637
spares and 47 ties in 47 groups; the metal-layer stage connected ten
spares and the tie and routed 25 nets with every other wire held (setup
+0.098 ns, hold +0.059 ns before routing). The first whole run was killed
for memory while two other whole runs shared the machine. The second:

::

    PASS  frozen       11 of 11 items passed
    PASS  faults       1 of 1 items passed
    PASS  goals        7 of 7 items passed
    ERROR routing      5 of 6 items passed
            error rules: openroad exited with -9 (one tile's checker, killed for memory)
    SIGNOFF FAIL nozzle_monitor_reva1 (not signed off): 30 passed; failed: routing
    figures: setup_slack_ns=0.1043 hold_slack_ns=0.059314 power_mw=315.51 cell_area_um2=1.052e+06

The routing check run alone on the same layout (r28a1r, ``--only routing``)
passes. No second whole run was made.

Revision A1's own checks (13 bench runs, both placement compares, scan
shift, clock report 3.448/0.384 ns on the flow's extraction) and its views
check pass.

``nozzle_monitor_lp``
---------------------

Whole run on the layout with the ties padded (9edc539):

::

    PASS  drc          3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS nozzle_monitor_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: cell_area_um2=9.6098e+05 power_mw=303.97 setup_slack_ns=0.18387 hold_slack_ns=0.10338

Two whole runs before it were stopped: one on the first padded layout's
predecessor, which DRC failed on npc.2, and one killed for memory.

Its own checks (floorplan, scan shift, clock report 3.190/0.271 ns on the
tree database and 3.575/0.377 ns routed with that run's parasitics) and its
views check pass.
