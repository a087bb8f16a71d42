First full sign-off run
=======================

The committed RTL (06c10a1) with the clock tree's net names mended (d727e3a)
was taken from synthesis through routing and the GDS, and the whole sign-off
command was run on it, in both modes (``func`` and ``shift``) at ss, tt and
ff with extracted parasitics. The flow from netlist to GDS took 149 s on 8
threads.

Report excerpt::

    PASS  structure    6 of 6 items passed
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 2250 crossings with no [[crossing]] entry
    PASS  equiv        6 of 6 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    ERROR power        0 of 1 items passed
            error run: the workload test=workload fails on the final netlist:
            scan_out[6:0] differs, design 1, model 0
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    ERROR record       runs/signoff.csv has no row for nozzle_monitor
    SIGNOFF FAIL nozzle_monitor (not signed off): 25 passed; failed: gatesim,
    crossings, power, ir, record

Figures
-------

==============================  ==========================
figure                          value
==============================  ==========================
setup slack, ss (func, shift)   +0.241 ns, +0.811 ns
hold slack, ff                  +0.087 ns
clock latency, skew (ss)        2.94 ns, 0.437 ns
clock pin slew (tt)             105 ps
port skew                       0.188 ns
placed cells                    97,166
synthesized cells               81,154
core                            3,116.5 x 2,396.3 um
router and DRC violations       0 and 0
lines and branches covered      99.2% and 98.7%
mutants caught                  29 of 30, control 20 of 20
==============================  ==========================

Causes and fixes
----------------

* Crossings: the entries had not been written. The drafts of this run became
  six ``[[crossing]]`` entries with reasons (handshake levels and the core's
  reset state through synchronizers, the transfer buffer and the core's
  answer as qualified data, both resets), and the check then passed its
  eight items on its own.
* Gate simulation and power: the bench compared ``scan_out``, which the
  netlist drives from the stitched chains. The comparison was taken out; the
  scan shift simulation checks those outputs.
* Record: the first run with ``--record`` follows.

S0 and every path through the SRAMs rest on their typical view with a 10%
derate and are estimates. Density was not checked by the DRC deck.
