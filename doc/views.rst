Hand-off views
==============

The nozzle monitor is handed on as a hard block of 3124.91 by 2408.02 um, with
158 signal pins on met2 and met3 at the die edge and its supplies ``VDD`` and
``VSS`` as met5 straps. ``make views`` writes its views from the routed
database into ``build/views/DESIGN``, and ``make views-check`` compares them
with the layout and with flat timing of the routed netlist.

``VIEWS_DESIGN`` selects the revision. ``nozzle_monitor`` (the default) takes
its database from the flow's results, and ``nozzle_monitor_revb`` from
``REVB_RESULTS``, which the ECO stage sets. Every input is a make variable
(``VIEWS_ODB``, ``VIEWS_DEF``, ``VIEWS_GDS``, the LEF and Liberty variables of
the Makefile), so a copied database can be given on the command line:

.. code-block:: sh

   make views RESULTS=/path/to/results SRAM_LIB=/path/to/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
       SRAM_LEF=/path/to/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
   make views-check RESULTS=... SRAM_LIB=... SRAM_LEF=...

Views
-----

==================================  ==========================================================
file                                contents
==================================  ==========================================================
``DESIGN.gds``                      the final layout, pin shapes also on the drawing layers
``DESIGN.lef``                      abstract: pins, and every used layer blocked over the die
``DESIGN.v``                        final netlist
``DESIGN_supplies.v``               final netlist with supply connections
``parasitics/CORNER.spef``          parasitics of the routed layout at each corner
``constraints/func.sdc``            mission mode, standalone
``constraints/shift.sdc``           scan shift, standalone
``constraints/model.sdc``           func without driving cells on the clock ports
``liberty/DESIGN_CORNER.lib``       timing model at each corner
``times.txt``, ``logs/``            wall time and peak memory of each session, and its log
==================================  ==========================================================

Every session loads one corner and runs on four threads, and ``make views``
runs two sessions at most at once.

Corners
-------

===============  ===========================  =========  ===========================
corner           cell Liberty                 RC rules   SRAM view
===============  ===========================  =========  ===========================
ss               ``ss_100C_1v60`` (1.60 V)    max        typical, derated 10%
tt               ``tt_025C_1v80`` (1.80 V)    nom        typical, derated 10%
ff               ``ff_n40C_1v95`` (1.95 V)    min        typical, derated 10%
===============  ===========================  =========  ===========================

The SRAM has only its typical view, so that view is loaded at every corner.
The constraints derate it by 10% early and late at every corner, not only at
ss (see the SRAM group of the margins), and the views keep that.

Parasitics
----------

Each SPEF is extracted by OpenROAD from the final DEF with the kit's
calibre-derived rules for its corner (``rules.openrcx.sky130A.max.calibre`` and
the ``nom`` and ``min`` files). The technology LEF gives no via resistance, so
each cut gets the kit's value (mcon 9.3, via 4.5, via2 3.41, via3 3.41, via4
0.38 ohm), as sign-off sets it. On revision A the ss file equals sign-off's own
extraction apart from the date line.

Constraints
-----------

Both modes are read from the project's constraints at ss, after the ss
parasitics, with ``::clock_tree_built`` set, and written back by
``write_sdc``. The written files hold every delay as a number and source no
file. Each port budget keeps its ``-reference_pin``, the register nearest the
mean clock arrival at ss. A session at another corner that reads the project's
constraints afresh may pick a neighbouring register.

The timing models are written from ``model.sdc``, which is ``func.sdc`` with
the ``set_driving_cell`` lines of ``clk`` and ``ring_clk`` removed. A driver on
a clock port would otherwise be counted into every arc, and the top adds its
own clock driver again. On revision A the ss model came out the same with and
without those lines, since its tables are indexed by the slew at the clock
port.

Timing models
-------------

Each model is one cell, ``nozzle_monitor``, in a library named after the
revision and corner. Its arcs are:

* setup and hold of every clocked input against ``clk`` or ``ring_clk``, in
  tables of the clock port's slew and the data port's slew;
* clock to output, late and early (the early tables carry ``sdf_cond``), in
  tables of the clock port's slew and the total load on the output net;
* the clock tree's insertion delay, pulse width and period at each clock port.

Note that the setup and hold arcs include the constraints' 5% derate, while
the clock-to-output arcs leave it out. The top derates a cell's delay arcs
with its own ``set_timing_derate``, so the top must apply the same 5% early
and late to the block as our constraints do.

Three cases differ from flat timing:

* ``rst_n`` and ``ring_rst_n`` are bounded by ``set_max_delay
  -ignore_clock_latency`` to one core period. The model turns each bound into a
  setup arc against the clock and subtracts the capture clock's latency, which
  the bound ignores (``rst_n`` rise at ss: -1.186 ns in the model, 1.386 ns
  from the port in flat timing). The top must keep its own bound on these
  pins.
* ``ring_rst_n`` also reaches a data pin that no clock captures, under the
  same bound. No Liberty arc can carry it.
* Path exceptions with ``-to`` or ``-through`` are left out of the model. Ours
  are the crossings between ``clk`` and ``ring_clk``, which no port path
  takes.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` blocks each used layer (li1 to
met5, and the wells) over the whole die, so the top reaches the block only at
its pins. The met5 supply straps leave no room to route over the block
anyway. Pins carry the antenna areas of the routed layout.

Checking the views
------------------

``make views-check`` times the hand-off netlist flat at each corner, with that
corner's SPEF, ``model.sdc`` and the model's libraries
(``scripts/views/port_timing.tcl``), and ``scripts/views/check_views.py``
compares the result with the views. It prints one PASS or FAIL line for each
group below and exits with 1 on any failure. A missing file, a line of the
timing table that it cannot read, a LEF or Liberty statement that it does not
know, or an arc type that it does not compare is a failure too.

* ``lef name``, ``lef size``: the macro is named as the DEF's design, and its
  size and origin equal the die.
* ``lef pins``: each pin's set of (layer, rectangle) equals the DEF's, placed
  and oriented, with the same direction and use, and no pin is missing or
  extra.
* ``lef obstructions``: every layer with wiring in the DEF is blocked over the
  extent of that wiring, and no blockage leaves the die.
* ``CORNER ports``: the model's cell and pins match the DEF's design and
  signal pins.
* ``CORNER setup``, ``CORNER hold``: for each input, clock and data edge, the
  model's table at the port's slews against flat timing. The flat value is
  the data delay from the port to the register, less the capture clock's delay
  from the clock port, plus the library's setup (or the reverse for hold).
* ``CORNER clock_to_output_late``, ``_early``: for each output and edge, the
  model's table at the clock slew and the net's load, times the constraints'
  late or early cell derate (1.05, 0.95), against the flat arrival at the port.

A model arc with no flat path, or a flat path with no model arc, fails its
group. The max-delay bounds above are printed as NOTE lines with both values
and are not compared.

An arc passes within 10 ps or 2% of the flat value, whichever is larger. The
model is made from the same timing graph, so a correct model differs only by
interpolation in its tables at the port's actual slew and load, and by the
derate being applied to the whole arc rather than stage by stage. 10 ps covers
the first on the short setup and hold arcs, and 2% the second on clock-to-output
arcs of 1.5 to 6 ns. Both stay below what a wrong model shows: a clock driver
counted into the arcs (about 110 ps at ss), a derate missing or applied twice
(5%), or the slow corner's clock to output in the fast model (a factor of 3).

``make views-check-bad`` writes a copy of the abstract with ``desc_valid``
moved by one met2 track (0.46 um) and a copy of the ss model with that pin's
rising setup 50 ps later (``tests/cases/views_bad.py``), and requires the check
to fail ``lef pins`` on the first and ``ss_100C_1v60 setup`` on the second.
It also requires the GDS check and the edge DRC below to fail on the flow's own
GDS.

GDS pins
--------

The flow's GDS draws each port on its metal's pin datatype (16), and the routed
wire covers only part of it: on revision A, 56 pieces of met2 (1.8 um2) and
140 of met3 (15.9 um2) lay on the pin datatype alone, so a top that joins the
block on the drawing datatype (20) would miss them. ``scripts/views/pin_drawing.py``
copies every pin shape of the top cell onto the drawing datatype of its metal
(252 shapes on revision A of r28, the met5 supply pins included), and with ``--check``
fails unless each pin shape is covered there, or if the top cell has none.
The copies add metal only where the port already is, which the router keeps
clear of other nets.

Edge DRC
--------

Sign-off's DRC judges the flow's GDS, so the added pin metal is checked on its
own. Every pin lies on the outline and every macro is at least 43 um inside
it, so ``scripts/views/edge_band.py`` cuts a band of 20 um along the outline
out of the hand-off GDS (about 750,000 shapes, no SRAM) and the kit's KLayout
deck (``sky130A_mr.drc``, back-end and grid rules) runs on it in about 30 s.
The cut leaves wires, via arrays and met5 straps short at the band's inner
edge, so the check passes a violation within 1 um of that edge and fails on
any other, and also fails if there is none there, since the run then saw no
shapes.

On revision A's hand-off GDS all 2,293 violations lie at the cut. On the
flow's own GDS the same run finds four more, met3 minimum area (m3.6) at the
wire ends of four west pins (for example 0.38 by 0.32 um at x 0.27 um,
y 1,239.8 um), which the pin copies make whole. ``make views-check-bad``
requires that failure.

Revision A
----------

The views and the check were run on the routed database of revision A (run
r07). Every group passed, with these worst differences (model less flat):

======  ==========  ==========  =====================  =====================
corner  setup       hold        clock to output late   clock to output early
======  ==========  ==========  =====================  =====================
ss      +2.5 ps     -2.2 ps     +9.3 ps                -4.7 ps
tt      +1.2 ps     -1.1 ps     +5.6 ps                -3.9 ps
ff      +0.7 ps     -0.6 ps     +2.6 ps                -1.9 ps
======  ==========  ==========  =====================  =====================

Each corner compared 130 setup and 130 hold arcs and 174 clock-to-output arcs
of each kind. Both bad copies failed as required, and ``lef pins`` reported
``desc_valid`` as differing.

The run times below are from a clean build folder, with another layout job
running on the machine:

=============================  ========  ===========
step                           wall      peak memory
=============================  ========  ===========
extraction, each corner        47-51 s   0.72 GB
netlists and abstract          1.3 s     0.70 GB
constraints, each mode         2-3 s     0.74 GB
timing model, each corner      5-6 s     0.99 GB
flat port timing, each corner  2 s       0.74 GB
``make views``                 105 s
``make views-check``           29 s
``make views-check-bad``       22 s
=============================  ========  ===========

Most of the check's own time goes to reading the 150 MB DEF.

Not checked
-----------

* The shift constraints are written but no model is made in shift mode.
* The LEF's obstructions are checked against the extent of each layer's
  wiring, not shape by shape.
* The kit's DRC deck ran on the views' GDS only in the band along the outline,
  with its front-end rules off. Away from the band the pin copies (the met5
  supply pins) lie wholly on metal that the flow's GDS already draws, so
  there the hand-off GDS has no metal that sign-off's DRC did not see.
* The density rules were not checked. The kit's density deck measures against
  a chip boundary, and metal fill is placed at chip level.

Revision B
----------

On the layout of run r29 the views of revision B and the check passed in
every group (worst arc difference +9.0 ps, clock to output late at ss, on
``result_fault_count[5]``), and the 252 pin shapes were on their drawing
layers. The bad inputs were last run on revision A's views (r29ci). Its
constraints carry the floor's two-cycle paths (``VIEWS_REVISION_SDC``),
which end inside the block.
