# Nozzle health monitor

`nozzle_monitor` is the residual-vibration nozzle health monitor of a piezo
printhead controller, one per 1,024-nozzle head module. It takes the ringing
of sixteen sense channels (two 12-bit samples per cycle at 108 MHz), binds
each channel to one nozzle at a time from the firing scheduler's descriptors,
fits a second-order resonator to each nozzle's ringing by two-coefficient
recursive least squares with forgetting in two tracker lanes, extracts ring
frequency, damping and amplitude, and sends a verdict against the nozzle's
baseline to the nozzle-compensation block. Configuration arrives on a register
ring on its own 25 MHz clock. The block is built flat in sky130hd with twelve
`sky130_sram_2kbyte_1rw1r_32x512_8` macros. Three revisions are delivered:
`nozzle_monitor` (revision A), `nozzle_monitor_revb` (revision B), which
floors the covariance terms p11 and p22 behind a new control bit and is made
by an ECO on revision A's routed database, and `nozzle_monitor_reva1`
(revision A1), which adds a command-lost flag. Revision A1 has new base
layers: a stage adds a second spare pool to revision A's routed layout, and
the flag is made from that pool on the metal layers alone.

![routed layout](doc/layout.png)

The picture is the routed layout of run r28 on 63d7d35 (state quads west,
record column east, lane back ends and the extractor in the central column),
drawn by `make picture`.

## Release 1.3

The RTL that every design is built from mends two design faults. The
tracker fit no longer locks at the saturation limits after samples without
ringing: the gain and outer products are sized for the whole range of P,
and each update keeps P positive semidefinite (arithmetic specification,
sections Tracker update and Ranges). A core reset no longer changes the
register ring's return register while the ring side may be loading it
(interface specification, section Handshake with the core). The wider
tracker lanes of that mend cost every design its die goal and
`nozzle_monitor_lp` its power and cell area goals, so the products of the
update that are rounded well above their lowest bit are now compensated
fixed-width Booth products (arithmetic specification, section Fixed-width
products), and the lanes carry 489 fewer registers each. runs/r25 records
the mend, runs/r26 the routed clock steps, runs/r27 revision B's second
slew mend, runs/r28 the fixed-width products and the layouts and whole
sign-off runs on them, and runs/r29 revision B on them: its floor compares
now stand at the state macros' write faces, where each write data pin's own
net carries the value, and the ECO adds 357 cells. runs/r30 records
revision B's synthesis, which now builds its operators as revision A's
synthesis built them, so that sign-off's equivalence check passes on it
(built on its own, it had left 31 registers undecided, r29b2), and the
release runs: every design passes the whole sign-off command by the release
bars on its layout (r30a, r30b, r30a1, r30lp).

| design | run | commit | state |
| --- | --- | --- | --- |
| `nozzle_monitor` (A) | r30a, `signoff run --release` on r28a's layout (of 63d7d35, figures recorded by r28a at 490b1ff) | c84963d | SIGNOFF PASS: 30 passed, record included (slack +0.105/+0.059 ns, clocks with a clock slew of 148 ps at tt against 150, power 315.5 mW, drop 0.77%, DRC, LVS, bench, coverage 99.4% and 99%, mutants 28 of 30 and 20 of 20, gate simulation); own checks (floorplan 56.8%, scan shift, clock report 3.228/0.277 ns on the tree and 3.617/0.382 ns routed, reset check, one-lane bench), equivalence of the placed netlist and views check pass |
| `nozzle_monitor_reva1` (A1) | r30a1, `signoff run --release` on r28a1's layout (both stages on r28a's layout; figures recorded by r29a1 at 6969b99) | a0c3bdf | SIGNOFF PASS: 32 passed, record included (frozen 11 of 11, faults, goals with no cell added, routing, slack +0.104/+0.059 ns, power 315.5 mW, DRC, LVS, bench, mutants 28 of 30 and 20 of 20, gate simulation); own checks (13 bench runs, placement compares, scan shift, clock report 3.448/0.384 ns, r28a1) and views check pass; r28a1's whole run had failed only on a routing tile's checker killed for memory |
| `nozzle_monitor_lp` | r30lp, `signoff run --release` on r28lp's layout (ties padded, the shift mode repaired after routing; figures recorded by r28lp at 9edc539) | a0c3bdf | SIGNOFF PASS: 30 passed, record included (goals: cell area 960,980 um2 against 1,000,000 and power 304.0 mW against 310; slack +0.184/+0.103 ns, clocks, DRC, LVS, drop 0.78%, bench, mutants 28 of 30 and 20 of 20, gate simulation); own checks (floorplan, scan shift, clock report 3.190/0.271 ns on the tree and 3.575/0.377 ns routed) and views check pass |
| `nozzle_monitor_revb` (B) | r30b, `signoff run --release` on r29b's layout (the ECO of cb182df on r28a's layout), with the synthesis built like revision A's | a0c3bdf | SIGNOFF PASS: 32 passed, record included (equiv 6 of 6, frozen 10 of 10, goals with 357 cells added and 0 moved, faults, slack +0.096/+0.059 ns, power 316.0 mW, drop 0.78%, DRC, LVS, bench, coverage 98.7% and 97.6%, mutants 28 of 30 and 19 of 20, gate simulation); own checks (13 bench runs, the floor check's bad input, scan shift, clock report 3.453/0.384 ns, placement compare, synthesis proof, r30bc) and views check (r29) pass |

| figure | release 1.2 | mended RTL (r26, r26lp2) | fixed-width products (r28) |
| --- | --- | --- | --- |
| synthesized cells | 82,056 | 89,920 | 82,810 |
| die of A, B, A1 and `nozzle_monitor_lp` (goal 7.6 mm2) | 7.55 mm2 | 7.648 mm2 | 7.504 mm2 (3,120.6 x 2,404.7 um) |
| revision A: cell area, power | 1,048,760 um2, 323.6 mW | 1,157,966 um2, 335.7 mW | 1,045,600 um2, 315.5 mW |
| `nozzle_monitor_lp`: cell area (goal 1,000,000 um2), power (goal 310 mW) | 972,649 um2, 312.8 mW | 1,055,321 um2, 323.5 mW | 960,980 um2, 304.0 mW |
| revision B: cells added by the ECO (at most 400) | 395 (r13) | 390 (r27b2) | 357 (r29) |

## Release 1.2

Release 1.2 adds `nozzle_monitor_lp`, revision A's function on a second
implementation with less cell area and power, which drops into the chip in
revision A's place (same RTL and netlist, outline, pins, macros and grid).
doc/recovery.rst gives the plan and its causes, runs/r21 the baseline of
revision A, runs/r22 every change tried and runs/r24 the clock gating
trial. Revisions A, B and A1 are as in
release 1.1.

| design | release run | commit | verdict | layout |
| --- | --- | --- | --- | --- |
| `nozzle_monitor_lp` | r24lp, `signoff run signoff/nozzle_monitor_lp.toml --release` alone on r22's layout (built by `make signoff-lp` at cc4ad74, r22) | e0c8332 | SIGNOFF FAIL: 29 passed, record included; failed: goals (power 312.8 mW against 310, pending); not applicable: frozen, rebuilt, levels, faults | r22, equal to trial t8; rebuilt from scratch at 714e633 byte for byte (r24v) |
| `nozzle_monitor` (A) | r21, `make signoff-reva` on a new machine | 9acff1e | SIGNOFF PASS: 30 passed | r21 |
| `nozzle_monitor_revb` (B) | r23b, `make signoff-revb` in the same build | 4868547 | SIGNOFF PASS: 32 passed, frozen and faults included; own checks and views check pass | r23b, figures equal to release 1.1's |
| `nozzle_monitor_reva1` (A1) | r24a1, `make signoff-reva1 SIGNOFF_FLAGS=--release` on revision A of r21 | e0c8332 | SIGNOFF PASS: 32 passed, record, faults and frozen included; own checks and views check pass | r24a1, figures equal to release 1.1's |

![nozzle_monitor_lp](doc/layout_lp.png)

The picture is `nozzle_monitor_lp`'s routed layout (run r22, `make
lp-picture`), on the floorplan of revision A.

Revision A (run r21 at 9acff1e) against `nozzle_monitor_lp` (run r22 at
cc4ad74; the clock report rows from `make lp-checks` in the same run). Cell area is
sign-off's `cell_area_um2`, the standard cells without taps and fill; the
split by origin and the power by group come from
`scripts/area_power_tables.py` on each routed layout and sign-off's instance
power on the release workload at tt.

| figure | revision A | nozzle_monitor_lp |
| --- | --- | --- |
| placed cells | 102,932 | 96,592 |
| cell area | 1,048,760 um2 | 972,649 um2 (goal 1,000,000) |
| of which: synthesized cells at their synthesized size | 739,030 um2 | 735,096 um2 |
| scan swap | 77,135 um2 | 77,135 um2 |
| resizing of synthesized cells | 39,374 um2 | 8,667 um2 |
| clock tree and gates | 33,810 um2 | 32,774 um2 |
| setup repair: buffers and inverters, rebuilt logic | 92,095 and 45,741 um2 | 36,963 and 40,292 um2 |
| hold and electrical repair | 8,009 and 2,520 um2 | 9,316 and 21,671 um2 |
| scan buffers, SRAM drivers, ports, ties, spares, antenna | 11,046 um2 | 10,734 um2 |
| power on the release workload at tt | 323.6 mW | 312.8 mW (goal 310, pending) |
| of which: macros (Liberty and the stated 8 mW each) | 167.9 mW | 167.9 mW |
| registers | 48.1 mW | 48.2 mW |
| clock tree and gates | 28.0 mW | 26.7 mW |
| logic of the two lanes, of the other units | 42.3 and 1.8 mW | 40.1 and 1.9 mW |
| setup repair, rebuilt logic | 29.7 and 4.3 mW | 14.4 and 3.8 mW |
| electrical repair, hold and other cells | 0.9 and 0.7 mW | 9.0 and 0.9 mW |
| setup at ss, hold at ff (func) | +0.173 ns, +0.078 ns | +0.050 ns, +0.050 ns |
| insertion delay, skew at ss (clock report, tree database) | 3.272 ns, 0.268 ns | 3.183 ns, 0.265 ns |
| insertion delay, skew at ss (clock report, routed, sign-off's parasitics) | 3.546 ns, 0.592 ns | 3.419 ns, 0.591 ns |
| insertion delay, skew at ss (sign-off) | 3.12 ns, 0.461 ns | 3.07 ns, 0.454 ns |
| static drop at the strap ends | 0.790% | 0.778% |
| die, utilization (sign-off) | 7.55 mm2, 60.4% | 7.55 mm2, 59.4% |

The power goal was missed by 2.8 mW and stood in signoff/pending. Most of
the repair cells' power is the switching of the nets they drive, which stays
with the drivers when a repeater goes; what is left lies in the registers'
clock pins and the tree. Tree leaves without `clkbuf_16` took 2.7 mW off
but broke the insertion and skew limits on the routed layout (t10), and
leaves aimed at a slower slew reached 309.96 mW but broke setup into the
result queue's clock gates (t11). Clock gates inferred by synthesis on the
2,111 register bits that no gate of the RTL covers took the registers from
48.2 to 37.8 mW and the design to 303.6 mW, but on the routed layout the
tree read 4.005 ns of insertion and 0.810 ns of skew and setup missed by
0.40 ns: the trees below the result queue's gates are routed round the
macros, and the delay cells that balance the taps hang on long branch
nets (runs/r24, trial cg2). Those gates are therefore left out; the
settings stay in the flow, off (`LP_CLOCK_GATE`). The starting
utilization is revision A's (56.9%, same netlist and outline).

## Release 1.1

| revision | release run | commit | verdict | layout |
| --- | --- | --- | --- | --- |
| `nozzle_monitor` (A) | r20, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout | 374e5ae | SIGNOFF PASS: 30 passed, record included; not applicable: frozen, rebuilt, levels, faults | r20, equal to r08 |
| `nozzle_monitor_revb` (B) | r20, the same run | 374e5ae | SIGNOFF PASS: 32 passed, record, faults and frozen included; not applicable: rebuilt, levels | r20, equal to r13 |
| `nozzle_monitor_reva1` (A1) | r20, the same run | 374e5ae | SIGNOFF PASS: 32 passed, record, faults and frozen included; not applicable: rebuilt, levels | r20, equal to r18 |

Revision A1 is new in release 1.1. Revisions A and B are as released in 1.0.

| revision A1 | count |
| --- | --- |
| pool stage: cells added | 658: 613 spares (57 sdfrtp_1, 103 mux2_2, 91 nand2_2, 91 nor2_2, 91 inv_2, 23 xnor2_2, 56 a21oi_2, 23 o21ai_2, 78 buf_4) and 45 conb_1 ties, in 45 groups |
| pool stage: nets changed | 45 tie nets routed, no other net touched |
| metal-layer stage: spares used | 10 of the register group (1 sdfrtp_1, 3 mux2_2, 2 nand2_2, 2 nor2_2, 2 inv_2) and its tie's HI; 603 spares left, 9 of them in the register group |
| metal-layer stage: nets changed | 24 changed (12 of them revision A's nets, the register group's two tie nets and 10 new ones), 124 freed around the connected spares and routed again, 10 of those with other wiring; sign-off counts 33 nets rerouted against the pool stage |

`make signoff SIGNOFF_FLAGS=--release` rebuilt revisions A, B and A1 (both
of A1's stages) from a clean checkout at 374e5ae in one run (r20, 134
minutes) and judged each by the release bars, with the project's own checks
and each revision's views check; all three passed and the run ended with
status 0. A's and B's layouts equal those of release 1.0 byte for byte and
A1's equals r18's. Revision A1's timing: setup +0.174 ns at ss, hold +0.078
ns at ff. The commits after 374e5ae change the README, runs/ and the routed
branch of the stage-slack report, which `make signoff` does not run.
runs/r20 records the run; runs/r19 the earlier two-part run (r19 at
9fc466c stopped revision A1 for want of its design file; r19c passed it at
2013dd4).

## Release 1.0

| revision | release run | commit | verdict | layout |
| --- | --- | --- | --- | --- |
| `nozzle_monitor` (A) | r16a, `signoff run --release` | 613b9e2 | SIGNOFF PASS: 30 passed, record included; not applicable: frozen, rebuilt, levels, faults | r15 (equal to r08) |
| `nozzle_monitor_revb` (B) | r16b, `signoff run --release` | 613b9e2 | SIGNOFF PASS: 31 passed, record included; not applicable: rebuilt, levels, faults | r15 (equal to r13) |

Both revisions were rebuilt from a clean checkout by `make signoff` (run r15,
d9afb40, 108 minutes), which passed the whole sign-off command on each and the
project's own checks. The release runs then judged those layouts in the same
clone at 613b9e2, whose one commit after d9afb40 touches no file that sign-off
reads. The rebuilt DEFs and netlists equal, byte for byte, those of runs r08
and r13, so the tables below give each revision's targets against the
results of the runs that first built them.

## Targets and results

These two tables are release 1.0's, measured on the layouts of runs r08
(revision A) and r13 (revision B), and were not measured again in full on
release 1.3's layouts. Release 1.3's sign-off figures for every design, with
their runs and commits, are in its table above (r30a, r30b, r30a1, r30lp),
and the integration notes give revision A's clock and pin figures on r28a.
Figures are from the runs in [runs/](runs/runs.csv), each named with its run
and the commit it was built from. Revision A's figures are from run r08, the
layout of the RTL at 20612d4 judged with the configuration of 249ba80. Timing
is sign-off's, at ss (1.60 V, 100 C) with max RC, and at ff with min RC for
hold, with 5% OCV, 0.28 ns setup and 0.05 ns hold uncertainty and extracted
parasitics. Paths through the SRAMs rest on their typical-only view with a 10%
derate and are estimates.

| target | limit | measured, revision A | run, commit | state |
| --- | --- | --- | --- | --- |
| core clock 108 MHz, func | no negative slack | setup +0.173 ns (ss), hold +0.078 ns (ff) | r08, 249ba80 | met |
| scan shift 25 MHz, shift | no negative slack | setup +0.788 ns (ss), hold +0.078 ns (ff) | r08, 249ba80 | met |
| placed WNS | within 5% of the period (-0.46 ns) | -1.229 ns before the tree (write registers pulled to the write faces) | r08, 249ba80 | missed, see runs/r08 |
| insertion delay, skew | at most 4.0 ns and 0.6 ns at ss | 3.12 ns and 0.461 ns | r08, 249ba80 | met |
| port budgets | sense 4.2, desc 3.7, result 4.6, ring 16 ns | port skew 0.174 ns, budgets held by the sdc and clocks checks | r08, 249ba80 | met |
| slew, capacitance, fanout | Liberty and SDC limits | 19 of 19 items pass; 264 SRAM pins held to the SDC's limit | r08, 249ba80 | met |
| starting utilization, aspect | 56%, 1.3 to 1 | 56.9%, 1.300 | r08, 249ba80 | met |
| outline | under 7 mm2 (size estimate); goal 7.6 mm2 set at RTL freeze | die 3,130.1 x 2,412.0 um (7.55 mm2) | r08, 249ba80 | goal met, estimate over (see below) |
| placed cells | about 78,000 | 82,056 synthesized, 102,932 placed after the tree and repair | r08, 249ba80 | 5% over at synthesis, see below |
| throughput | 2,000 samples per 1,000 cycles, 0 dropped | 2,000 and 0 (`+test=workload`) | r08, 249ba80 | met |
| routing | signals on met1 to met4, no DRC | 0 router violations, 0 DRC, 0 antenna, LVS clean | r08, 249ba80 | met |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.4% and 98.9%; 27 of 30 and 19 of 20 | r08, 249ba80 | met |
| static IR drop | 3% per rail at 8 mW per macro (designed for 2%) | 0.790% fed at the met5 strap ends on the outline (324 mW workload); 0.097% fed over all met5 pins | r08, 249ba80 | met |
| S6 slack for revision B | at least 3 ns | 3.75 ns (stage report on sign-off's parasitics) | r08, 249ba80 | met |
| scan | 8 chains, 7 on clk and 1 on ring_clk | 1,744 flops a chain on clk, 121 on ring_clk, shift passes | r08, 249ba80 | met |

Revision B, run r13 (ECO of 8c033d5 on the layout of r08, in two stages), against
the same limits:

| target | limit | measured, revision B | run, commit | state |
| --- | --- | --- | --- | --- |
| ECO size | at most 400 cells added or moved | 395 added (390 by the first stage, 5 by the slew mend), 0 moved, resized or removed; 974 nets rerouted; the clock tree's one change is the leaf that gained the new register | r13, 8c033d5 | met |
| frozen parts | clock tree, macros, base netlist, grid, pins, outline | frozen check 10 of 10 | r13, 8c033d5 | met |
| core clock 108 MHz | no negative slack | setup +0.146 ns (ss), hold +0.078 ns (ff); the floor and the clamp enable have two cycles to the state macros, on an RTL assertion | r13, 8c033d5 | met |
| scan shift 25 MHz | no negative slack | setup +0.788 ns (ss), hold +0.078 ns (ff) | r13, 8c033d5 | met |
| slew, capacitance | Liberty and SDC limits | 19 of 19 items pass; worst cell pin 0.966 ns at ss against 1.0 | r13, 8c033d5 | met |
| function | equal to its RTL, bench with the clamp off and on | equivalence, rtl, bench (12 runs, with `+test=floor`), gate simulation pass; 93% and 100% of mutants | r13, 8c033d5 | met |
| DRC, LVS, drop | as revision A | 0 DRC, LVS clean, 0.794% drop | r13, 8c033d5 | met |

[doc/layout_revb.png](doc/layout_revb.png) shows the 357 cells that revision
B adds on the fixed-width RTL, and their 512 nets, over r28a's placement of
revision A, drawn from the layout of r29 by `make revb-picture` (r13's
layout had 395 cells and 638 nets). The compares and multiplexers stand in
rows along the state macros' write faces; the long nets carry the floor
from each lane's `P_INIT` copy in the central column to those faces.

Revision A1, run r18 (the pool stage and the metal-layer stage on the layout
of r08, working build at 9dbf6b5), against revision A's limits:

| target | limit | measured, revision A1 | run, commit | state |
| --- | --- | --- | --- | --- |
| spare pool | about 0.3 to 1% of the placed cells, beside the logic it serves and on a 400 um grid | 613 spares and 45 ties in 45 groups (register, nine lane fields, result, descriptor, 33 grid points), 0.64% of 102,932 placed cells | r18a4, 9dbf6b5 | met |
| pool stage inert | revision A's slack within 10 ps at ss and ff, routed with no open net | 45 slack items within 0.5 ps; routing, antenna, parasitics and electrical pass; every cell and macro of revision A in place | r18b, 9dbf6b5 | met |
| metal-layer change | no cell added, removed, resized or moved against the pool stage; met1 to met4 and their vias only | 0, 0, 0, 0; 10 spares and the register group's tie connected, 3 cells rewired; 24 changed and 124 freed nets routed with every other wire held | r18c3, 9dbf6b5 | met |
| change timing before routing | no negative slack, no electrical violation added | changed nets +0.795 ns setup and +0.285 ns hold; layout +0.174 and +0.078 ns; none added | r18c3, 9dbf6b5 | met |
| function | equal to its RTL, bench with the flag | `+test=lost` and the random-start resets run in the own bench (13 of 13) | r18d, 9dbf6b5 | met |
| scan, clock | flag on a clk leaf and chain, shift passes | chain 4 of 1,745 flops, 1,761 bits shifted on every chain; insertion 3.297 ns, skew 0.437 ns at ss | r18d, 9dbf6b5 | met |
| core clock 108 MHz, func | no negative slack | setup +0.174 ns (ss), hold +0.078 ns (ff) | r19c, 2013dd4; r20, 374e5ae the same | met |
| slew, capacitance, fanout | Liberty and SDC limits | 19 of 19 items pass, no pin over | r19c, 2013dd4; r20, 374e5ae the same | met |
| frozen parts against the pool stage | every keep, met5 and via4 | frozen 11 of 11; cells added, removed, resized and moved 0; 33 nets rerouted | r19c, 2013dd4; r20, 374e5ae the same | met |
| DRC, LVS, drop | as revision A | 0 DRC (236 rules), LVS clean (543,144 instances), 0.791% drop on VDD | r19c, 2013dd4; r20, 374e5ae the same | met |
| coverage, mutants | as revision A | 98.99% and 98.54%; 28 of 30 and 20 of 20 | r19c, 2013dd4; r20, 374e5ae the same | met |

[doc/layout_reva1.png](doc/layout_reva1.png) shows the pool's 658 cells and
their nets over the placement of revision A, drawn from revision A1's final
layout by `make reva1-picture`.

The hand-off views of each revision are built by `make views` (revisions B
and A1 with `VIEWS_DESIGN=nozzle_monitor_revb` or
`VIEWS_DESIGN=nozzle_monitor_reva1`) into build/views/NAME: the GDS, the
LEF abstract, the netlist with and without supply pins, SPEF and a Liberty
timing model at ss, tt and ff (one corner a session), and the SDC of each
mode written out standalone. `make views-check` compares them with the layout
(10 ps or 2% on every port arc), checks that every pin shape of the GDS is
on its drawing layer, and runs the kit's back-end DRC rules on a band along
the outline, where the pins are; it passes on the layouts of r08, r13 and
r18 and fails on its bad inputs. doc/integration.rst is the note for chip
integration.

The outline is decided by the 56% utilization and the 1.3 aspect, not by the
size estimate: the kit's macro is 0.2845 mm2, not the 0.25 mm2 that the
estimate assumed, so twelve macros and 0.86 mm2 of cells need a core of about
7.6 mm2 at 56% (review finding B1). The cell count was taken at synthesis of
the full RTL and is reported as it is; nothing was padded or cut. The placed
count includes scan link buffers, the scan enable tree, the clock tree and
the hold and repair buffers.

## What is closed and what is open

Revision A passes the whole sign-off command by the release bars (SIGNOFF
PASS, run r30a on the layout of r28a): 30 checks in both modes (`func`,
`shift`) at ss, tt and ff, including bench, coverage, mutants, gate
simulation, equivalence, crossings, slack, clocks, power, static drop, DRC
and LVS. The project's own checks (floorplan and
scan targets, scan shift, clock insertion and skew, four-state reset) pass
and fail on their bad inputs. Every path through the SRAMs, and the power and
drop figures, rest on the macros' typical-only view and are estimates.

Revision B on the fixed-width RTL passes the whole sign-off command by the
release bars (run r30b, layout of r29b). Its own bench runs (the clamp off
and, in `+test=floor`, on at and next to every floor boundary) pass, the
frozen parts of revision A's layout are held, and the ECO adds 357 cells
against the bound of 400. Its synthesis builds its operators as revision
A's synthesis built them, whose gates the ECO keeps, so that sign-off's
equivalence check matches the final netlist with it (doc/verification.rst,
section Revision B's synthesis); built on its own, it left 31 envelope
registers undecided (run r29b2). The ECO has three stages on revision A's
routed database: the function (eco/revb_eco.tcl) and two slew mends
(eco/revb_mend.tcl), each routed with every other wire held; runs/r29 gives
the counts. The project's own checks (bench, the floor check's failure under
forbidden `P_INIT` writes, scan shift, clock report, placement compare, the
synthesis proof, views) pass on it.

Revision A1 has new base layers, and its flag is made on the metal layers
alone. The pool stage (eco/reva1_pool.tcl, `make reva1-pool`) adds the
second pool to revision A's routed layout, found by query and placed where
fill stood, and routes its tie nets with every other wire held; sign-off's
layout and timing checks pass on it, with revision A's slack within 0.5 ps
(`make reva1-pool-signoff`, run r18b). The metal-layer stage
(eco/reva1_eco.tcl, `make reva1-eco`, `reva1-judge`, `reva1-route`,
`reva1-finish`) connects ten spares of the register group and rewires three
cells, times the change on sign-off's extraction of the pool stage before it
routes, and adds, removes, resizes and moves no cell. Revision A1's sign-off
holds it to the pool stage (frozen 11 of 11, goals on added, removed,
resized and moved cells at 0). Against revision A's layout, the frozen check
run with its start on revision A (`-D start=...`, run r18f) finds ports,
placement, pins, pin order, outline, met5 and via4 unchanged; its netlist
and clock-tree changes are the pool's added cells (648 and its 56 spare
flops) and its base-layer changes the fill that the pool replaced. The
placement compare (`make reva1-placement`) finds every cell and macro of
revision A in the pool stage and every cell of the pool stage in revision
A1. runs/r17 holds the failed trial on revision A's own pool, runs/r18 the
two stages with their trials.

The frozen check has one except list for all its keeps, so a move of a
listed cell passes it: a moved state macro passed revision B's (runs/r17).
Revision B's and A1's configurations therefore hold `cells_moved` to 0, and
their faults move a state macro and a spare and require the placement
compare (`make revb-placement`, `make reva1-placement`) to fail. On the
rebuilt layouts it finds every macro and cell of revision A in place in
revision B, and revision B passes the whole sign-off command with the goal
and the fault (run r17e on bb664df: SIGNOFF PASS, 32 checks).

RTL freeze: the RTL is frozen at commit 20612d4. It was frozen first at
06c10a1; the one change after that adds the first-of-firing marker
(`sense_first`), because of case 2 of the design review's second reading and
findings A1 to A4 of its amendment (doc/design_review.rst). A later RTL change
needs a reason from a report, a review or a failing test.

All three revisions pass the whole sign-off command by the release bars on
layouts rebuilt from a clean checkout in one run on one commit (run r20 at
374e5ae, release 1.1 above); release 1.0's runs r16a and r16b judged revisions A and B on
613b9e2. The revision benches' second resets run, which their sign-off
benches leave out to stay at twelve runs, runs in each revision's own bench
(`make revb-bench`, `make reva1-bench`) from the simulator's random start
state, and `make signoff` runs those benches.

`nozzle_monitor_lp` (release 1.2) is revision A's netlist on a layout of its
own: placement keeps no buffers of its timing passes, setup is repaired on
wires forecast from the kit's maximum extraction rules after the tree and on
global routes (hold on the fitted values, as before), repair gives spare
slack back for area and power, and setup is repaired once more on extracted
wires after routing, with the constraints read again there. Its whole
sign-off with the release bars, run alone (r24lp), passes every check but
the power goal (312.8 mW, pending), the routing check included; its own checks (floorplan and scan
targets, scan shift, clock report on the tree database and on the routed
layout) and its views check, with the outline and every pin shape compared
with revision A's, pass. Revision A was rebuilt on a new machine (r21,
SIGNOFF PASS, the figures of release 1.1), and revisions B (r23b, SIGNOFF
PASS 32) and A1 (r24a1, `--release`, SIGNOFF PASS 32) on that. The files of release 1.1 were not kept on the old
machine, so the rebuilt layouts can't be compared with them byte for byte;
their figures are equal, and runs/r21 gives the hashes that later runs
compare with.

Open:

- Revision B's worst S6 path runs through the four-bit ripple of the
  compare's last group; its margin at the global route estimate was 0.600
  ns (runs/r29), against 3 ns or more before the ECO.
- The routed clock steps (runs/r26) bound each clock net's length and then
  balance the routed tree with delay cells. The tree's wide upper-layer rule
  still lets the first net below each result queue gate run to 1.7 times its
  bound in revision A; `nozzle_monitor_lp` takes that rule off before global
  routing, revision A, whose layout its revisions are made on, does not.
- The testbench's own reference fit and the model can disagree on whether a
  window is oscillatory: with one window more ahead of it in `+test=cases`,
  the draw of a clean channel's samples shifted and nozzle 584's fit was
  judged oscillatory by the bench's fit and not by the design and the model
  (0 mismatches). The new window stands after those checks; the cause was
  not found (runs/r26).
- `nozzle_monitor_lp` meets its power goal on release 1.3's fixed-width
  RTL (304.0 mW against 310, r28lp); on release 1.2's RTL it missed it at
  312.8 mW (runs/r22 and r24). Its layout was built in the working build,
  not from a clean checkout.
- CI from a clean clone with an empty HOME passed 18 of 18 steps on
  a0c3bdf (r30ci, 35 minutes, revision B's release run sharing the
  machine), as on cb182df and 2a24eda (r29ci, r29ci2), and each routed DEF
  equals the working build's (r28a). The commits after a0c3bdf change
  documents and run records only. Earlier, CI took 24 to 27 minutes on this machine (18 of 18
  steps from a clean clone on d14d231, 3c9ea18, 4f988b0 and 7e0d88a, r26ci,
  r26ci2, r26ci3 and r27ci, some while other sign-off runs shared it), and 45
  minutes on 01f0949 (r24ci2). Traced on 714e633 (r24ci): sign-off's checks
  of the routed design (`ci-routed`) take 22 to 25 minutes, its routing
  check about 14 of them. The CI run of release 1.3's first commits
  (435433a) ended after 9 minutes with no space left on the device; this
  machine's disk then held 130 GB of trial builds, which were removed. No
  clean-checkout run of `make signoff` with all four designs was made for
  release 1.2 or 1.3; each design was rebuilt and signed off on its own in
  the working build (release 1.3: r28a, r28lp, r28a1 and r29b). CI builds
  revision A only, not `nozzle_monitor_lp` or the revisions.
- The placed design of revision A missed its judging target (-1.229 ns
  against -0.46 ns); timing repair after the clock tree closed it, and two
  trials that held the write registers in the read bands made routing worse
  (runs/r08).
- The DRC deck did not check density. The kit's back-end rules ran on the
  views' GDS only in a band of 20 um along the outline, where its pin
  metal differs from the flow's GDS (doc/views.rst).
- Two mutants of revision A's draw survive on the fixed-width RTL (28 and
  33, run r28a), the same two faults as 27 and 31 of the mended RTL's draw
  (24 too before it), and three of revision B's (28, 33 and control 94, run
  r29b2 and r30b; 27 and 31 before the fixed-width RTL). None can be seen at the
  ports, and sign-off's proof runs
  out of time on them, so no test was added (doc/verification.rst).
- `make signoff` does not run the own checks' bad inputs; CI runs them.
- Synthesis is redone when its inputs' content changes; the layout and ECO
  stages after it still follow file dates, so a script edited without a
  change in what it does makes them run again.
- The ECO sessions' timing agrees with sign-off's on the worst slack, but
  the layout tool reads output port paths up to 313 ps pessimistic, arcs behind case
  analysis up to 25 ps optimistic and hold with inputs switching together up
  to 236 ps pessimistic (runs/r18). The stage-slack report now reads the
  parasitics before the constraints and gives +0.174/+0.078 ns on revision
  A against sign-off's +0.173/+0.078 (run r20s); only its worst slacks were
  compared, not each port path. The clock report now reads the
  parasitics first too, with unchanged figures on revisions A and
  `nozzle_monitor_lp` (r24v), and on a routed layout it fails unless every
  clock net's driver takes its parasitics from the file
  (`make clock-report-routed-bad` drops one clock net from a copy and must
  fail): `make lp-clock-report-routed` on a trial had read another layout's
  file and passed over it (runs/r24).
- Revision A1's pool places the flops of some groups far from their targets
  (up to 131 um for a logic group, 214 um for a grid group) in the dense write
  channels and at the result registers, and a lane group can't change every
  bit of a field (review finding P5).
- The frozen check's except list covers every keep, so a spare moved within
  it passes; the placement compare stands in (the moved-spare fault).

## Building and testing

| command | what it does |
| --- | --- |
| `bash .ci/run` | the CI test command: function checks, the flow through routing and the GDS, early sign-off, floorplan, scan, clock and reset checks with their bad inputs, equivalence of the placed netlist, a routed-design sign-off, the hand-off views and their check, the one-lane bench |
| `make synth` | synthesis of the RTL in design.json |
| `make place` | floorplan, scan swap, placement and scan stitching |
| `make cts route finish` | clock tree, routing, GDS |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan and scan targets, and the check failing on a bad input |
| `make scan_shift`, `make scan_shift_cut` | gate-level shift through every chain, and its failure on a cut chain |
| `make clock-report`, `make clock-report-bad` | insertion delay and skew at ss, and the failure on a bad tree |
| `make clock-report-routed`, `make clock-report-routed-bad` | the same on the routed layout with sign-off's parasitics (`SIGNOFF_OUT`), which every clock net must take from the file, and the failure on a copy of the file without one clock net |
| `make equivalence` | equivalence of a netlist with the RTL |
| `make signoff` | revisions A, B and A1 and `nozzle_monitor_lp` to GDS, each design's whole sign-off run, its own checks and its views check, each on its own so that an open one stops no other; `SIGNOFF_FLAGS=--release` judges each by the release bars |
| `make lp-place`, `make lp-finish`, `make lp-checks`, `make signoff-lp`, `make lp-picture` | `nozzle_monitor_lp` into build/lp with the settings of flow/lp/config.mk (any flow target as `lp-TARGET`; `LP_VARIANT=NAME` builds a trial beside it); its floorplan check, scan shift and clock report; its sign-off, checks and views; its picture |
| `make grt`, `make tree-slack` | the flow through global routing, where changes are judged, and slack by stage on the tree before repair (where a hook kept that database) |
| `make revb-finish`, `make revb-checks`, `make revb-signoff` | revision B: patched sources, synthesis, the ECO on revision A's routed database (the function, then two slew mends, each routed with every other wire held) and its GDS; its bench, the floor check's failure when `P_INIT` changes under open windows (`make revb-floor-check-bad`), scan shift, clock report, placement compare, and its synthesized netlist against its RTL (`make revb-synth-equivalence`); sign-off without DRC, LVS, power and drop |
| `make reva1-pool`, `make reva1-pool-signoff` | revision A1's pool stage on revision A's routed layout, and sign-off's layout and timing checks on it |
| `make reva1-eco`, `make reva1-judge`, `make reva1-finish`, `make reva1-checks`, `make reva1-picture` | revision A1's metal-layer stage: the nets of revision A's netlist that carry the decode, the spares connected in place with the changed nets' timing at global route, the judgement that refuses routing on a failing change, the routing and GDS; its bench (with the random-start resets run), placement compares, scan shift and clock report; the pool over revision A's placement |
| `make revb-placement`, `make revb-placement-bad` | every macro and cell of revision A in place in revision B, and the compare failing on a moved state macro |
| `make bench-lanes1` | the one-lane testbench (outside sign-off, since it sets the parameter) |
| `make reset-check`, `make reset-check-bad` | four-state check that no control output is unknown after reset, and its failure without the core reset |
| `make picture`, `make revb-picture` | the layout picture of the routed design, and revision B's added cells and nets over it |
| `make stage-slack` | slack by lane stage on the routed layout with sign-off's parasitics |
| `make power-sources` | the static drop's feed points at the met5 strap ends, from the routed layout |
| `make views`, `make views-check`, `make views-check-bad` | hand-off views of a revision, their check against the layout, and its failure on bad inputs |

Sign-off is the machine's `signoff` command, configured in
signoff/nozzle_monitor.toml, signoff/nozzle_monitor_revb.toml,
signoff/nozzle_monitor_reva1.toml and signoff/nozzle_monitor_lp.toml with the
locked limits of the specification in signoff/NAME.limits.toml. An item
that is not met stands in signoff/pending, one row each with its figure;
there is none, so the file is absent. The programs that run
each step, and their versions, are listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | the reference model |
| tb/ | the testbenches |
| sim/ | cycle models of the SRAM and the clock-gate cell for simulation |
| constraints/ | SDC by mode, arranged by clock and interface |
| flow/ | flow settings and layout hooks; flow/lp holds those of `nozzle_monitor_lp` |
| scripts/ | the project's own checks, the picture script, the area and power tables by origin and the estimate-against-extraction report |
| tests/ | the accuracy run, the scan shift bench, bad inputs for the own checks and sign-off's faults |
| signoff/ | sign-off configuration, limits, the static drop's feed points, and the pending list when an item is open |
| doc/ | specification, plan, floorplan, clock tree, review, verification, integration notes, hand-off views |
| eco/ | revisions B and A1: patches, the ECO stages and their make includes |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names a particular tool |
