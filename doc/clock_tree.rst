Clock tree
==========

The core clock ``clk`` reaches 10,804 registers and the 24 clock pins of the
twelve macros (``clk0`` and ``clk1`` of each). Its limits are 4.0 ns of
insertion delay and 0.6 ns of skew at ss (``ss_100C_1v60``, max RC), over all
registers and macro clock pins together (design review, item B4). The register
ring's ``ring_clk`` has its own tree and no limit of its own.

``flow/cts.tcl`` builds both trees. It runs as the clock tree step's first
hook, and the step then keeps the tree as built; timing repair follows in the
step's last hook, which reads the constraints again with propagated clocks.
``scripts/clock_report.tcl`` measures the result.

Structure
---------

Every position below is derived from the macros and the pins, so the script
follows a new outline.

Trunk
    A ``clkbuf_16`` under the ``clk`` pin in the middle of the north edge
    drives 1.19 mm of trunk straight down the west edge of the central column
    (just east of the state quads) to the hub in the middle band. The west ends
    of the quads and the record column are then about equally far from it.

Branches
    At the hub each branch starts with a ``clkbuf_16`` of its own. Six register
    branches serve the parts of the floorplan: the north read band with the
    central column beside it, the south one, and the middle band, each west and
    east of the trunk. Thirteen more serve the macro clock pins.

Register taps
    The registers of each branch fall into compact groups of about 300
    (k-means within the branch's part, so that no group reaches round a macro),
    24 groups in all. Each group has a ``clkbuf_16`` tap at its centre, and the
    tree builder builds the tree below each tap from ``clkbuf_4``, ``clkbuf_8``
    and ``clkbuf_16`` within a skew of 0.25 ns. At about 300 registers that tree
    stays at two levels (0.6 to 0.8 ns); at 700 registers strung along a read
    band it took a third level and 1.2 ns.

Macro clock pins
    The 24 pins form 13 groups: the four ``clk1`` pins of each quad's read band
    (within 120 by 210 um in the column gap), the two ``clk1`` pins of each
    record pair, the three ``clk0`` pairs across the middle band, and six single
    ``clk0`` pins at the outer corners. Each group has a branch of its own from
    the hub that runs along the group's band, with ``clkbuf_16`` repeaters at
    most 1.5 mm apart (about 0.65 ns a stage at ss), and ends in a buffer beside
    each pin. A first try with one buffer for a group's pins gave up to 0.5 ns of
    slew at typical on the pins, against the sign-off limit of 150 ps; with a
    buffer at each pin it is 81 ps. The farthest pin, ``clk0`` of lane 1's
    word 0 in the south-west corner, is 3.75 mm from the ``clk`` pin by any
    route.

Clock gates
    The 51 gates (47 in the result queue, three in the extractor, one for the
    configuration) stand in the central column and the classifier, in the middle
    band. Each gate's 54 to 103 registers lie spread over up to 600 by 450 um, so
    the tree behind a gate takes two or three levels. Each gate is moved to the
    middle of its registers, and the gates get a second trunk from the ``clk``
    pin with four local buffers, 16 gates or fewer each. Gate, tree and
    trunk then fit in the time of the register branches. No gate hangs on a
    quad's branch.

Balance
    The tree builder balances each tap's tree and each gate's on its own. Delay
    cells (``clkdlybuf4s50``, ``s25``, ``s15`` and ``clkbuf_2``, about 0.9, 0.58,
    0.44 and 0.26 ns at ss) ahead of each gate bring its latest register up to
    the latest gate's, and those ahead of each tap up to the latest tap's. The
    steps are a quarter nanosecond, so a smaller size of the tap or gate itself
    takes up what it can of the rest, never passing the target by more than
    20 ps.

Ring clock
    A ``clkbuf_16`` by the ``ring_clk`` pin in the middle of the south edge
    drives one tap at the centre of the ring's 121 registers, and the tree
    builder builds below it. These registers lie in the central column, 0.85 to
    1.2 mm north of the pin, not by the pin.

Routed tree
-----------

The balance above rests on estimated wires, and the routed tree differs from
them in two places. The top nets of the result queue's gated trees span the
middle band beside the record column, where routing is dense, and with no
bound the router led them round the crowd to about twice their estimated
length. The long macro branches run on the tree's wide upper-layer wires and
come out earlier than estimated. So two steps follow the tree:

- Ahead of global routing every clock net gets a greatest length of 1.1
  times the Manhattan spanning tree of its pins (30 um at least). The router
  then routes the clock nets first and leads signal nets round them.
- After detailed routing the flow extracts the layout with the kit's maximum
  rules and takes the arrivals below every tap, clock gate and macro pin
  buffer. A point whose earliest sink lies more than 0.38 ns ahead of the
  latest sink of the whole tree gets delay cells at its input
  (``clkdlybuf4s25``, ``s15``, ``clkbuf_2`` and ``clkbuf_1``, about 0.58,
  0.44, 0.20 and 0.12 ns), enough to bring it halfway between that floor and
  the room left under the latest sink. The changed nets are routed again and
  a second round measures once more.

The window of 0.38 ns leaves 0.22 ns of the limit for sign-off's extraction,
which read the result queue's trees up to 0.13 ns later than the flow's.

On revision A's layout (run r26) the balance delayed 24 points with 30 cells
in its first round and none in the second. The routed report with sign-off's
parasitics at ss:

==================  ======  ========  ======  =====
group               sinks   earliest  latest  skew
==================  ======  ========  ======  =====
registers           12,342  3.210     3.629   0.419
macro clock pins    24      3.222     3.402   0.180
all                 12,366  3.210     3.629   0.419
==================  ======  ========  ======  =====

Before these two steps the same placement and tree read 3.738 ns and
0.755 ns, with the result queue latest and the record column's ``clk1``
earliest (2.983 ns).

Budget at ss
------------

Arrivals are late arrivals at ss with the constraints' 5% late derate, from
the ``clk`` port. The budget gives each stage its share of the 4.0 ns; the
measured column is the latest register's path.

=====================================  ===================  ======  ========
stage                                  reach                budget  measured
=====================================  ===================  ======  ========
port and root buffer, trunk            pin to hub, 1.19 mm  0.90    0.80
branch buffer at the hub               hub to taps, 1.7 mm  0.90    0.59
tap                                    one group            0.60    0.43
tree below the tap                     two levels           1.00    0.75
delay cells of the balance, routing                         0.60    0.57
total                                                       4.00    3.13
=====================================  ===================  ======  ========

The other kinds of path end at the same time by the balance:

==========================  =====================================================  =====
path                        stages (ns)                                            end
==========================  =====================================================  =====
north-east registers        trunk 0.80, branch 0.77, delay 0.41, tap 0.34,         3.02
                            tree 0.70
gated registers             gate trunk and gate tap 1.44, gate 0.40, tree 1.14     2.97
south-west corner ``clk0``  trunk 0.80, branch 0.68, repeater 0.65,                3.02
                            delay and wire 0.66, pin buffer 0.22
==========================  =====================================================  =====

Skew budget: 0.25 ns within one tap's or one gate's tree (the tree builder's
limit), 0.15 ns left over by the balance, and 0.20 ns for what routing adds to
the estimate. Measured: up to 0.07 ns within one gate's tree and 0.13 ns
within a tap's; the balance leaves the gates of one gate tap 0.16 ns apart and
the gate taps up to 0.14 ns short of the target.

Measured
--------

The run took the first full placement (``3_place.odb``, 146,433 instances)
through the flow's clock tree step alone, with the settings below, and
measured the step's result (``4_cts.odb``, after the post-tree timing repair)
with ``scripts/clock_report.tcl`` at ss, estimated parasitics, mode ``func``.

==================  ======  ========  ======  =====
group               sinks   earliest  latest  skew
==================  ======  ========  ======  =====
registers           10,804  2.835     3.130   0.296
macro clock pins    24      2.878     3.046   0.168
all                 10,828  2.835     3.130   0.296
``ring_clk``        121     1.761     1.871   0.110
==================  ======  ========  ======  =====

Insertion delay 3.13 ns against 4.0, skew 0.30 ns against 0.6, both with
estimated wires. The latest sink is ``g_lane[1].u_lane.s6_x2[11]``, the
earliest ``u_registers.tol_damping[11]`` behind the configuration gate. The
gated registers set the low end, since the delay cells come in steps that the
gate taps cannot split. The largest clock-pin slew at typical is
101 ps on a register and 81 ps on a macro.

The tree holds 83 placed buffers (trunks, branches, repeaters, taps, pin
buffers), 69 delay cells and about 1,880 buffers from the tree builder:
2,034 clock cells in all, 966 of them ``clkbuf_16``. After the post-tree repair
setup slack is +0.240 ns and hold slack +0.150 ns (both corners, total negative
slack 0, 94 hold buffers), with the flow's and the ``func`` constraints alike.
The hook took 36 s, 33 of them in the tree builder, and the whole step 64 s on
four threads.

Settings
--------

::

    export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
    export CTS_ARGS = -keep_tree

``-keep_tree`` keeps the tree as built, adds the non-default rules to the upper
nets, and without a skew limit of its own lets timing repair leave the tree
alone. ``SKIP_CTS_REPAIR_TIMING`` and ``POST_CTS_TCL`` stay as they are.

Report
------

``scripts/clock_report.tcl`` reads a layout after the clock tree step (``ODB``),
the mode's constraints (``MODE_SDC``, default ``constraints/func.sdc``) with
propagated clocks, the slow and fast Liberty files, and either a SPEF for the
slow corner (``SPEF``) or the flow's wire values for an estimate. It prints the
earliest and latest arrival and the skew of the registers, of the 24 macro
clock pins and of both, with the sinks that set them, and fails if the latest
arrival exceeds ``LATENCY_LIMIT`` (4.0 ns), the skew exceeds ``SKEW_LIMIT``
(0.6 ns), some register has no clock arrival or the macro pins are not 24.
With a SPEF it reads the parasitics before the constraints, as sign-off does,
and fails unless the driver of every clock net takes its parasitics from the
file and no driver takes them only in part; ``make clock-report-routed-bad``
drops the first clock tree net from a copy of the file, and the report must
then fail.

``tests/cases/clock_skipped_branch.tcl`` makes the bad case: in a copy of the
layout the taps of the north-west branch hang straight on the trunk, one
branch buffer ahead of the rest. On the run above the report then fails with
a skew of 0.907 ns (insertion 3.483 ns).

Open points
-----------

- The tree builder uses ``clkbuf_16`` for most of its levels. A leaf list
  without it may save power at little cost in insertion.
- The trim makes some gates smaller (``sdlclkp_1`` and ``_2``), and the gates
  move to the middle of their registers before the tree is built.
- The balance only adds delay, in steps of 0.26 ns and more, and the trim only
  slows a tap down. A trim both ways (taps starting at ``clkbuf_8``) would
  bring the gated registers up to the rest and the skew towards 0.2 ns.
- The gates are clocked about 1.4 ns ahead of the registers, which the path
  from ``result_ready`` to the result queue's gate enables pays for against its
  port budget. Repair closed it on this run.
- The state macros are clocked with the registers. Early clocking of their
  ``clk1`` within the skew limit is left for the S0 path, if it needs it.
