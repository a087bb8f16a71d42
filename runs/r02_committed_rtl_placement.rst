Committed RTL through placement
===============================

The RTL of commit b4ec367, with the multipliers rebuilt on Booth rows and
carry-save trees, synthesized and placed at full size with the committed
floorplan, pin, grid and post-floorplan scripts.

A false path in the flow constraints
------------------------------------

The first synthesis of this RTL missed the clock by 1.41 ns by its own
estimate, and put every other path at that miss (FLOW-042)::

    Note: [FLOW-046] the latest path runs from scan_mode to result_valid

``result_valid`` is now masked by the core reset, and in shift the reset
synchronizer passes the pin straight through, so ``scan_mode`` reached the
result outputs through logic. The flow constraints gave ``scan_mode`` an input
delay of 40 % of the mission clock, which timed a path that exists in no mode:
``scan_mode`` is a constant in both sign-off modes. The flow constraints now
set it to 0 by case analysis and leave only ``scan_en`` free. Synthesis then
met the clock by its estimate, at effort high.

A make fault
------------

The flow's make is told that its synthesis outputs are made (``-o``), and make
then also ignores them as prerequisites. A new netlist therefore did not
reach the layout, and one run placed the r01 netlist again with the newer
floorplan scripts (-0.067 ns, against -0.282 ns in r01). The top Makefile now
removes ``1_synth.odb`` whenever it copies in a new netlist or SDC.

Results
-------

=========================  ==========  ==========
figure                     r01         r02
=========================  ==========  ==========
synthesized cells          84,663      81,500
registers                  10,925      11,711
placed cells (no taps)     94,757      91,145
cell area at placement     0.876 mm2   0.902 mm2
core                       7.43 mm2    7.47 mm2
global placement overflow  0.0998      0.0994
WNS (ss, ideal clocks)     -0.282 ns   -0.139 ns
TNS                        -11.200 ns  -1.633 ns
hold (ff, ideal clocks)    0.151 ns    0.169 ns
=========================  ==========  ==========

The groups below are named by the capturing register (sK), as the report of
this run printed them. In the plan's naming each is the stage before it (group
S6 is stage S5), and the SRAM pins hold stage S6 and the slot command. Later
reports use the plan's naming.

=========  =========  ========  =======
group      endpoints  worst ns  failing
=========  =========  ========  =======
S0               636     0.247        0
S1             1,152     1.545        0
S2             2,520    -0.138        1
S3             1,020     0.133        0
S4             1,374    -0.094        2
S5             1,320    -0.139        8
S6               604    -0.111       12
SRAM pins      1,264     4.256        0
other         16,984    -0.068        2
=========  =========  ========  =======

S0 figures rest on the typical-only SRAM view and are estimates.

- S2 (``s1_a1`` to ``s2_error_carry``): ``s1_a1`` fans out to the Booth
  selects through four inverters (1.37 ns to the first select), then four
  full-adder levels of about 1 ns each.
- S5 (``s4_low`` to ``s5_r``): three full adders and a carry-propagate add,
  then a 0.15 pF net that ``s5_r`` shares with its readers (0.79 ns in its
  slew buffer).
- S6 (``s5_r`` to ``s6_p12``): ``s5_r`` drives 25 Booth selects, then two
  adder levels and the final add. S6 holds math, not only the write register,
  so it is nowhere near the 3 ns of slack that revision B needs.

Synthesis took about 2.5 minutes on 8 threads and the flow from the netlist
to the placed DEF under a minute on 8 cores (global placement 15 s). The early
sign-off run on the placed DEF passed (lock, sdc, constrained, exceptions,
taps). No clock tree, routing or hold repair has run yet.
