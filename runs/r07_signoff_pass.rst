Sign-off of revision A
======================

The layout of r05 (RTL 06c10a1, flow d727e3a) was judged again by the whole
sign-off command after the crossings were listed (6731493) and the bench
stopped comparing the scan outputs (24784a3), with ``--record``. Neither change
touches the RTL or the layout.

Report excerpt::

    PASS  crossings    8 of 8 items passed
    PASS  slack        45 of 45 items passed
    PASS  power        4 of 4 items passed
            note: the power of sky130_sram_2kbyte_1rw1r_32x512_8 is only what
            Liberty and power.macro_mw state, if anything, so power and IR drop
            are estimates
    PASS  gatesim      20 of 20 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 46 pin shapes on
            met5; VSS over its 46 pin shapes on met5
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    SIGNOFF PASS nozzle_monitor: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Figures
-------

==============================  ==========================
figure                          value
==============================  ==========================
setup slack, ss                 +0.241 ns
hold slack, ff                  +0.087 ns
clock latency, skew (ss)        2.94 ns, 0.437 ns
power (workload, tt)            316 mW, of which macros 168 mW and clock 26 mW
static IR drop                  1.73 mV, 0.096% of 1.80 V
lines and branches covered      99.2% and 98.7%
mutants caught                  29 of 30, control 20 of 20
==============================  ==========================

The static drop is fed over all 46 met5 supply pins, which is how sign-off
feeds a block without named sources. It says little about the drop that chip
integration will see: the floorplan trial fed the met5 straps at their ends
only and found up to 0.97% on estimated power, still inside the 2% design
target. Density was not checked, and the macros are black boxes in DRC and LVS.
Revision B has no sign-off configuration yet, so the design as delivered is not
signed off.
