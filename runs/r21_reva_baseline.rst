Revision A's area and power, traced
===================================

Run r21 rebuilt revision A on a new machine from 9acff1e with an empty build
folder (``make signoff-reva``) and took its layout apart by origin, to find
where the 0.197 mm2 that layout adds to the synthesized cells goes and what
it costs in power. The rebuild passed as release 1.1 did::

    SIGNOFF PASS nozzle_monitor: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: power_mw 323.65, cell_area_um2 1048759.6, setup +0.173 ns, hold +0.078 ns, drop 0.790%

The own checks (floorplan, scan shift, clock report 3.272/0.268 ns, reset
check, one-lane bench) and the views check passed. The files of release 1.1
were not kept on the old machine, so its layout can't be compared byte for
byte here. Every figure above equals r20's, and the hashes of this run's
DEFs are the reference from now on::

    bcbe6f258e157637223f06b9a81fede130372d3406d12dae55de352730449fde  6_final.def
    28ea9710e8d59edee4af15dbb078a5e81a49c677fa3d699442da33058b503a59  3_place.def

Tables
------

``scripts/area_power_tables.py`` reads the routed DEF, the synthesized
netlist, the LEFs and sign-off's ``power/instances.tsv``, and fails on any
cell that fits no row (tests/cases/area_tables_unknown_cell.def). Its totals
equal sign-off's ``cell_area_um2`` and ``power_mw``. Short form (area in
um2, share of 1,048,760 um2):

=============================================  =======  =========  =====
origin                                         cells    area       share
=============================================  =======  =========  =====
synthesized registers, at synthesized size     12,329   269,426    25.7%
synthesized logic, at synthesized size         64,189   469,604    44.8%
scan swap (scan twin less synthesized flop)             +77,135    7.4%
resizing of synthesized cells (15,803 cells)            +39,374    3.8%
clock tree and gates                           1,571    33,810     3.2%
setup repair: buffers and inverters            14,958   92,095     8.8%
setup repair: rebuilt logic                    6,583    45,741     4.4%
hold repair                                    1,852    8,009      0.8%
electrical repair                              299      2,520      0.2%
scan links, scan-enable tree, scan ports       583      4,157      0.4%
SRAM pin drivers, ports, ties, spares, antenna 568      6,889      0.7%
=============================================  =======  =========  =====

By the first stage that has them, the setup buffers came 7,443 from
timing-driven placement, 2,676 from repair after the tree and 4,839 from
repair on global routes; the rebuilt logic all came after the tree; resizing
added 10,269 um2 after the tree and 29,007 um2 on global routes.

Power on the release workload at tt, 323.65 mW:

=====================================  =========
group                                  mW
=====================================  =========
macros (Liberty 71.89, stated 96.00)   167.89
registers                              48.13
clock tree and gates                   27.98
logic, lane 0 and lane 1               42.31
logic, other units                     1.82
setup repair buffers and inverters     29.66
setup repair rebuilt logic             4.31
hold, electrical, scan, drivers, other 1.54
=====================================  =========

Of the repair cells' 34 mW, 28 mW is switching power of the nets they drive,
which stays with the driver when a repeater goes, so removing repair buffers
saves far less than their share.

Registers: 1,367 ``sdfxtp_2`` and 496 ``sdfxtp_4`` against 488 ``dfxtp_2``
and 162 ``dfxtp_4`` synthesized, so repair grew about 1,200 registers for
drive. On the workload a ``sdfxtp_1`` takes 2.9 uW, a ``sdfxtp_2`` 6.2 uW and
a ``sdfxtp_4`` 8.5 uW, most of it at the clock pin in every cycle.

Estimates against extraction
----------------------------

``scripts/estimate_error.tcl`` times the final netlist with the placement
estimate, the global-route estimate (from the guides) and sign-off's
extracted parasitics, and writes each register endpoint's setup slack at ss
and hold slack at ff. Estimate minus extracted, 27,382 endpoints:

===============================  ======  =============  ================
estimate                         mean    ends under     1st to 99th
                                         0.5 ns, mean   percentile
===============================  ======  =============  ================
placement, fitted wire values    +0.040  +0.146         -0.175..+0.406
global routes, fitted values     -0.135  -0.163         -0.691..+0.156
placement, extraction rules      -0.047  +0.013         -0.320..+0.244
global routes, extraction rules  -0.051  -0.009         -0.285..+0.140
===============================  ======  =============  ================

Hold at ff, fitted values: at most 0.109 ns too well at placement and 0.110
ns on global routes (99th percentile 0.075 and 0.060 ns). The extraction
rules give hold up to 0.39 ns too well, since one rules file (the maximum)
then serves both corners.

Traced causes
-------------

* Global-route repair against a pessimistic estimate. The design reached
  global route at -0.865 ns on that estimate and the repair resized 33,694
  cells (28,130 up), added 5,863 buffers and took out 2,148, for 61,000 um2.
  On the final netlist that estimate reads +0.023 ns where extraction reads
  +0.174 ns.
* Repair after the tree on an optimistic estimate. The placement estimate
  reads the worst endpoints 0.146 ns too well, so paths that the repair
  closed there open again on global routes.
* The tree itself. Before repair (run t0, whose tree database equals
  revision A's byte for byte) the worst path was -2.579 ns into the clock
  gates of the result queue, whose enable nets run up to 600 um to the gates
  at the middle of their registers with 2.5 ns of slew, then S5 at -1.591 ns
  into the write registers. TNS -349.6 ns, 1,807 endpoints.
* Timing-driven placement keeps the buffers and sizes of its passes on a
  half-spread placement (+63,200 um2 at its first pass). This alone is no
  cause: t1, which keeps none, reached global route with the same area
  (4,529,056 against 4,528,558 um2 of design area).
* Hold repair to 0.15 ns added 1,852 cells (8,009 um2, 0.07 mW), nearly all
  on scan paths. The measured estimate error leaves no room to cut much.
* Not among the worst paths before repair, so not traced further: the port
  paths (worst +0.173 ns at sign-off, on ``result_ready``), the state macros'
  clock arrival (S0 and S6 keep +1.335 and +3.711 ns behind the tree), and
  long nets as such (the electrical repair is 299 cells).

Trials that decided the plan
----------------------------

Each trial starts from a copy of the run before it at the named stage, in
build/lp (variants t0 to t4).

======  ==========================================  ===================================
trial   change                                      result
======  ==========================================  ===================================
t0      revision A, tree database kept              4_cts.odb equal to revision A's
t1      placement keeps no buffers or sizes         same area at global route
t2      the flow's power recovery after repair      stopped: its report_power needs
                                                    one scene (STA-0103)
t2b     repair_timing -recover_power 100 on A's     nothing changed (-4 um2)
        global-route database, by hand
t3      slack spent for area after the tree         +1.8% area on global routes and
                                                    -0.046 ns left
t4      global-route repair aimed at -0.2 ns        62,180 cells resized, more than at 0
======  ==========================================  ===================================

What was not run: a sign-off of any trial here. The trials are judged by
the flow's own logs and the tables above.
