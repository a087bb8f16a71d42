First synthesis and placement
=============================

The first synthesis of the full RTL (every file under ``rtl/`` as of 19:59,
on commit 6b8bff6, ``LANES = 2``), taken through the floorplan hooks and
placement at full size. It sets the cell count and the first outline.

Size
----

=========================  ===========  ================
figure                     plan         this run
=========================  ===========  ================
synthesized cells          78,000       84,663
registers                                10,925
placed cells (no taps)                  94,757
cell area at placement     0.86 mm2     0.876 mm2
core at 56 %               7.6 mm2      7.43 mm2
=========================  ===========  ================

Synthesis used the slow corner with the run-time SRAM views, every register
kept (policy ``keep``), and effort high. Effort medium had left a trial
tracker lane 0.40 ns short of the clock by synthesis's estimate (FLOW-044,
S4 alignment into S5); effort high met it there at 8.7 % better rating, in
82 s instead of 9 s, so the full design was built at high (3 min).

The placed count is 12 % over synthesis: scan replacement keeps the count,
but the floorplan's timing repair and the SRAM pin drivers add inverters
and buffers (inverters went from 4,500 to 10,600). Cell area stays within
2 % of the plan, so the outline derived in the plan holds.

Timing at placement
-------------------

Slow corner (ss, 100 C, 1.60 V, max RC), mission-mode constraints, 5 % OCV,
0.28 ns setup uncertainty, ideal clocks, estimated wires::

    tns max -11.200
    wns max -0.282
    worst slack min 0.151

=========  =========  ========  =======
group      endpoints  worst ns  failing
=========  =========  ========  =======
S0               356     1.070        0
S1               954    -0.087        3
S2             1,956    -0.282       33
S3               828     0.187        0
S4             1,326    -0.147       19
S5             1,064    -0.181       69
S6               604    -0.126       65
SRAM pins      1,264     4.339        0
other         16,984    -0.120        9
=========  =========  ========  =======

S0 figures rest on the typical-only SRAM view with its 10 % derate, so they
are estimates.

The worst path is S2 (``s1_p11`` to ``s2_gain11``): two full-adder levels of
about 1.05 ns each and a carry-propagate add, with no wire over 0.09 pF on
it, so the stage is short of logic time rather than of placement. S5 fails
on ``s4_align`` through the alignment shifter into ``s5_j1``. Every path
pays 0.39 to 0.48 ns of setup for the scan flops.

The WNS target for placement (-0.46 ns) is met. The early sign-off run on
the placed DEF passed (lock, sdc, constrained, exceptions, taps).

Open
----

- The RTL was still moving (the multipliers were being rebuilt around
  Booth rows and carry-save trees), so the run is repeated on the committed
  file list.
- Synthesis warned of a read past the end of the 47-entry result queue
  (``result_queue.sv`` line 88, SV-276) and of power-up unknowns behind the
  core reset synchronizer (FLOW-064).
- No clock tree, routing or hold repair yet.
