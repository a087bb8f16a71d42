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
`sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![placed layout](doc/layout_placed.png)

The picture is the placed design of run r03 (state quads west, record column
east, lane back ends and the extractor in the central column), drawn by
`make picture`.

## Targets and results

Figures are from the runs in [runs/](runs/runs.csv), each named with its run
and the commit it was built from. Timing is at ss (1.60 V, 100 C) with 5% OCV
and 0.28 ns setup uncertainty.

| target | limit | measured | run, commit | state |
| --- | --- | --- | --- | --- |
| core clock | 108 MHz, WNS within 5% of the period at placement | WNS -0.158 ns, TNS -3.97 ns (placed, scan stitched) | r03, f2829d4 | met at placement |
| core clock, routed | no negative slack in any mode and corner | slack passes in func and shift at three corners, 120 clock nets without parasitics | r04, e3916f4 | open: parasitics fail on the clock tree's net names |
| ring clock | 25 MHz | within the slack check above | r04, e3916f4 | as above |
| insertion delay, skew | at most 4.0 ns and 0.6 ns at ss | 3.13 ns and 0.30 ns on estimated wires | r04 (clock tree), e234054 | met before extraction |
| starting utilization, aspect | 56%, 1.3 to 1 | 56.9%, 1.301 | r03, f2829d4 | met |
| outline | under 7 mm2 (size estimate) | core 3,116.5 x 2,396.3 um (7.47 mm2) | r03, f2829d4 | over, see below |
| placed cells | about 78,000 | 81,500 synthesized, 91,061 placed | r03, f2829d4 | 17% over the estimate, see below |
| throughput | 2,000 samples per 1,000 cycles, 0 dropped | 2,000 and 0 (`+test=workload`) | bench, 706eb56 | met |
| routing | no overflow, no DRC, met1 to met4 | 0 router violations, 0 antenna violations | r04, e3916f4 | met |
| static IR drop | 3% per rail at 8 mW per macro | 0.29% to 0.97% on estimated power | floorplan trial | estimate, sign-off run open |
| scan | 8 chains, 7 on clk and 1 on ring_clk | 1,655 to 1,656 flops on clk, 121 on ring_clk, shift passes | r03, f2829d4 | met |

The outline is decided by the 56% utilization and the 1.3 aspect, not by the
size estimate: the kit's macro is 0.2845 mm2, not the 0.25 mm2 that the
estimate assumed, so twelve macros and 0.86 mm2 of cells need a core of about
7.6 mm2 at 56% (review finding B1). The cell count was taken at the first
synthesis of the full RTL and is reported as it is; nothing was padded or cut.

## What is closed and what is open

Closed:

- Specification (doc/interface.rst, doc/arithmetic.rst, doc/plan.rst), the
  review table (doc/design_review.rst), the cycle-exact reference model and
  the self-checking testbench.
- Full-size RTL with two lanes and twelve macros; synthesis, floorplan, scan
  swap and stitching, placement, the designed clock tree, routing and the GDS.
- Placed WNS within 5% of the period; early sign-off on the placed DEF.
- Equivalence of the synthesized netlist with the RTL.

Open:

- Bench runs listed in tb/pending (the reset runs) and mutants: see
  tb/pending.
- A full sign-off run in both modes on the routed design, with coverage,
  mutants, gate simulation, power and IR drop.
- Revision B ECO, hand-off views (LEF, Liberty) and the release.

This design is not signed off.

## Building and testing

| command | what it does |
| --- | --- |
| `bash .ci/run` | the CI test command: function checks, flow through placement, early sign-off, floorplan and scan checks, equivalence, one-lane bench |
| `make synth` | synthesis of the RTL in design.json |
| `make place` | floorplan, scan swap, placement and scan stitching |
| `make cts route finish` | clock tree, routing, GDS |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan and scan targets, and the check failing on a bad input |
| `make scan_shift`, `make scan_shift_cut` | gate-level shift through every chain, and its failure on a cut chain |
| `make clock-report`, `make clock-report-bad` | insertion delay and skew at ss, and the failure on a bad tree |
| `make eqcheck` | equivalence of a netlist with the RTL |
| `make bench-lanes1` | the one-lane testbench (outside sign-off, since it sets the parameter) |
| `make picture` | the layout picture |

Sign-off is the machine's `signoff` command, configured in
signoff/nozzle_monitor.toml with the locked limits of the specification in
signoff/nozzle_monitor.limits.toml. Open items stand in signoff/pending and
tb/pending. The programs that run each step, and their versions, are listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | the reference model |
| tb/ | the testbench and its pending list |
| sim/ | cycle models of the SRAM and the clock-gate cell for simulation |
| constraints/ | SDC by mode, arranged by clock and interface |
| flow/ | flow settings and layout hooks |
| scripts/ | the project's own checks and the picture script |
| tests/ | the accuracy run, the scan shift bench and bad inputs for the own checks |
| signoff/ | sign-off configuration, limits and pending list |
| doc/ | specification, plan, floorplan, clock tree, review, verification |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names a particular tool |
