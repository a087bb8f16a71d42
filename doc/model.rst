Reference model
===============

The reference model is a SystemVerilog module, ``nozzle_monitor_model``, with
the ports and the ``LANES`` parameter of ``nozzle_monitor``. The bench places
it beside the design and compares the outputs at every clock edge. We wrote it
from the interface specification and the arithmetic
specification alone.

Organization
------------

=================================  ==============================================================
file                               contents
=================================  ==============================================================
``model/nozzle_arithmetic.sv``     package: tracker update, reciprocal table, extractor (isqrt,
                                   CORDIC), classifier and the record word layout
``model/nozzle_monitor_model.sv``  the cycle model: resets, sense buffers, bindings, windows,
                                   lane pipes, queues, classifier, registers, ring controller
``tests/model_accuracy_tb.sv``     fixed-point arithmetic against a real-valued RLS and the truth
=================================  ==============================================================

The arithmetic is written once, in 64-bit integers, exactly as the arithmetic
specification states it. The bench and the accuracy run use the same package.

The cycle model keeps its own copy of everything that holds state, and
updates it with nonblocking assignments on the same edges as the design:

* the core domain is one block on ``clk``, which works out each edge from the
  values before it, in the order of the interface specification (slot take
  before sample write, pre-edge bindings for descriptor moves);
* the lanes carry each slot's state write and completion entry through a
  seven-stage pipe, so the write lands at E7 and the entry is pushed at E7;
* the extractor computes the measures at the pop edge P, the classifier
  judges at P+36, writes the record at P+39 and pushes the result at P+40;
* a window that ends early writes the early-end queue at E0 of its slot, and
  the queue's oldest entry goes into the result queue at the next edge at
  which the classifier does not push. ``MARKER_TIMEOUT`` is read at E0 of
  each armed slot;
* the ring domain has the frame decoder, the output sequencer and its side of
  the four-phase handshake, with two-flop synchronizers both ways and the
  core reset state carried over in two flops.

State and record memories start at zero. The design's macros power up
random, so the bench restarts each nozzle and clears the records before it
judges results.

What it leaves out
------------------

* Scan: ``scan_out`` is held at 0, and ``scan_en`` is not used. ``scan_mode``
  only bypasses the two reset synchronizers.
* Revision B: ``CONTROL`` bit 1 reads 0 and there is no clamp.
* The macro pipeline itself: the model commits a state write at E7 and a
  record write at P+39 straight into arrays.
* Timing of asynchronous events that fall exactly on a clock edge of the
  other domain: both sides sample the value from before the edge.
* The result fields while ``result_valid`` is low are not meaningful.

Open points
-----------

The specifications leave these questions open. We took the reading a
designer would most likely take.

* **Core reset and the two outputs.** ``desc_ready`` and ``result_valid``
  are low from the cycle after the reset synchronizer's output falls, one
  edge before the queues are cleared.
* **Hop count of a frame returned not done.** It is 0xFF, as for a frame
  returned done.
* **When configuration is read.** ``WINDOW``, ``TRACKER`` and ``P_INIT`` are
  read at the slot's edge E0, and the tolerances between P+35 and P+36.
  ``WINDOW`` acts on windows in flight, and a window closes at the first slot
  with i >= W-1.
* **A lowered marker timeout.** A binding that has already waited T slots or
  more when ``MARKER_TIMEOUT`` is lowered ends at its next armed slot.
* **A marked sample left in a buffer.** A binding that ends at the edge at
  which a marked sample is written to its buffer leaves that sample there,
  and the channel's next binding opens on it.
* **Record command steps.** The specification gives C+2 as the earliest
  first step. The model takes each step at the first edge that is allowed,
  so the first step is at C+2 when no classifier entry is near, and clear
  records steps through the addresses in increasing order.
* **Record words.** A record write stores both words as written, bits 31:25
  of word 1 included. The classifier writes them as 0, and an invalid window
  writes nothing.
* **CORDIC gain constant.** The model uses the integer given, 39797.
  floor(65536 / 1.6468 + 0.5) is 39796; the true gain 1.64676 gives 39797.

Accuracy of the tracker lane
----------------------------

The accuracy bench runs damped ringing x[n] = 0.9 r^n cos(w n + 0.3),
rounded to the 12-bit sample format, through the fixed-point functions and
through a real-valued RLS with the same start (theta = 0, P = 8 I), the same
settle of 8 samples and the exact forgetting factor lambda = 1 - 2^-5. It
compares the fixed-point results with that RLS and with the true values
(a1 = 2 r cos w, a2 = -r^2, frequency w/pi, damping 1 - r, amplitude
envelope times sin w), after 64 and 256 samples. We ran::

    verilator --binary --timing -Wno-fatal --top-module model_accuracy_tb \
        model/nozzle_arithmetic.sv tests/model_accuracy_tb.sv
    obj_dir/Vmodel_accuracy_tb

and the simulator gave the same output. Each cell is
\|fixed - real RLS\| / \|fixed - true\|, with a1 and a2 in units of 2^-13
and the measures in codes of the result port.

=====  ======  ===  ===========  ===========  ===========  ============  ===========
angle  radius  n    a1           a2           frequency    damping       amplitude
=====  ======  ===  ===========  ===========  ===========  ============  ===========
0.30   0.980   64   41.7/2024    39.1/1974    13.7/199     181/8633      3.3/398
0.30   0.980   256  131/1083     132/1053     29.4/94.8    569/4441      1.4/13.9
0.30   0.995   64   23.7/774     23.9/772     2.2/62.8     95.1/3176     17.0/441
0.30   0.995   256  5.0/14.0     1.7/10.3     11.9/14.8    6.3/28.3      0.5/1.1
1.00   0.900   64   11.7/2538    4.2/1892     16.5/2508    26.2/9114     0.2/4.0
1.00   0.900   256  11.7/2538    4.2/1892     16.5/2508    26.3/9114     0.0/0.0
1.00   0.980   64   3.3/161      3.6/152      2.1/116      6.5/613       1.2/16.3
1.00   0.980   256  3.6/75.3     5.9/72.6     2.3/56.2     20.4/293      0.2/4.7
1.00   0.995   64   2.1/56.1     1.8/54.3     3.5/42.2     9.1/220       0.5/3.3
1.00   0.995   256  4.3/5.1      1.9/2.3      5.5/6.2      6.8/8.3       0.3/8.6
1.80   0.900   64   4.5/770      7.0/1203     2.8/720      33.4/5610     0.6/2.2
1.80   0.900   256  4.5/770      7.0/1203     2.8/720      33.5/5610     0.0/0.0
1.80   0.980   64   0.0/50.0     2.2/80.6     0.3/42.4     8.3/329       0.4/38.3
1.80   0.980   256  1.6/21.0     7.4/41.6     3.3/16.4     21.5/161      1.0/5.4
1.80   0.995   64   1.4/18.9     1.5/29.3     1.7/16.4     0.7/112       2.7/32.9
1.80   0.995   256  1.6/1.9      1.2/1.3      0.0/0.4      4.0/4.3       1.7/7.8
2.50   0.900   64   14.7/5158    11.6/3805    5.3/3473     72.8/20450    0.8/5.8
2.50   0.900   256  14.8/5158    11.6/3805    5.5/3473     72.8/20450    0.0/0.0
2.50   0.980   64   12.6/463     10.7/421     6.7/253      33.9/1729     2.3/97.3
2.50   0.980   256  24.1/226     17.1/205     21.5/127     63.5/833      0.6/9.6
2.50   0.995   64   6.4/165      3.3/150      6.6/92.9     14.8/608      3.2/80.3
2.50   0.995   256  1.2/2.3      0.0/1.3      0.8/0.9      1.0/4.3       1.6/10.8
=====  ======  ===  ===========  ===========  ===========  ============  ===========

At 0.05 rad (all three radii) and at 0.30 rad with r = 0.9, neither the
fixed-point fit nor the real RLS is oscillatory within the window, so there
are no measures to compare. The real RLS only turns oscillatory at 0.05 rad
and r = 0.995 after 256 samples.

What the figures say:

* Over the oscillatory cases after 64 samples, the fixed-point error against
  the real RLS is at most 42 units of 2^-13 in a1 and a2, 17 codes in
  frequency, 181 in damping and 17 in amplitude. Against the true values the
  error is 10 to 100 times larger. The fit's own bias (the prior P = 8 I, the
  settle cut and forgetting at F = 5) sets the accuracy, and the word widths
  and cuts add little to it.
* The largest fixed-point errors come at low angles, where a1 is close to 2
  and a2 to -1 and the discriminant is a small difference of large terms.
  There the damping reacts most to a small change in a2.
* With r = 0.9 the ringing falls below one sample step long before 256
  samples. The fit then stops moving, and the figures at 64 and 256 are the
  same.
