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

* **When configuration is read.** ``WINDOW``, ``TRACKER`` and ``P_INIT`` are
  read at the slot's edge E0, and the tolerances between P+35 and P+36.
* **Record command steps.** The specification gives C+2 as the earliest
  first step. The model takes each step at the first edge that is allowed,
  so the first step is at C+2 when no classifier entry is near, and clear
  records steps through the addresses in increasing order.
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
0.30   0.980   64   93.7/2076    89.1/2024    35.7/221     417/8869      11.3/406
0.30   0.980   256  154/1106     159/1080     57.4/66.8    689/4561      2.4/14.9
0.30   0.995   64   64.7/815     68.9/817     20.2/44.8    287/3368      79.0/503
0.30   0.995   256  3.0/12.0     0.7/9.3      11.9/14.8    1.7/36.3      0.5/1.1
1.00   0.900   64   11.7/2538    4.2/1892     16.5/2508    26.2/9114     0.2/4.0
1.00   0.900   256  11.7/2538    4.2/1892     16.5/2508    26.3/9114     0.0/0.0
1.00   0.980   64   10.3/168     20.6/169     4.1/114      74.5/681      10.2/7.3
1.00   0.980   256  4.6/76.3     13.9/80.6    1.7/52.2     68.4/341      1.2/3.7
1.00   0.995   64   5.1/59.1     9.8/62.3     1.5/40.2     45.1/256      11.5/15.3
1.00   0.995   256  5.3/6.1      1.9/2.3      7.5/8.2      10.8/12.3     1.3/9.6
1.80   0.900   64   4.5/770      7.0/1203     2.8/720      33.4/5610     0.6/2.2
1.80   0.900   256  4.5/770      7.0/1203     2.8/720      33.5/5610     0.0/0.0
1.80   0.980   64   0.0/50.0     2.2/80.6     0.3/42.4     8.3/329       0.4/38.3
1.80   0.980   256  1.6/21.0     7.4/41.6     3.3/16.4     21.5/161      1.0/5.4
1.80   0.995   64   1.4/18.9     1.5/29.3     1.7/16.4     0.7/112       2.7/32.9
1.80   0.995   256  1.6/1.9      1.2/1.3      0.0/0.4      4.0/4.3       1.7/7.8
2.50   0.900   64   14.7/5158    11.6/3805    5.3/3473     72.8/20450    0.8/5.8
2.50   0.900   256  14.8/5158    11.6/3805    5.5/3473     72.8/20450    0.0/0.0
2.50   0.980   64   22.6/473     24.7/435     2.7/249      97.9/1793     3.3/98.3
2.50   0.980   256  29.1/231     25.1/213     15.5/121     99.5/869      0.6/9.6
2.50   0.995   64   15.4/174     17.3/164     0.6/86.9     66.8/660      7.2/84.3
2.50   0.995   256  2.2/3.3      0.0/1.3      4.8/4.9      5.0/0.3       2.6/11.8
=====  ======  ===  ===========  ===========  ===========  ============  ===========

At 0.05 rad (all three radii) and at 0.30 rad with r = 0.9, neither the
fixed-point fit nor the real RLS is oscillatory within the window, so there
are no measures to compare. The real RLS only turns oscillatory at 0.05 rad
and r = 0.995 after 256 samples.

What the figures say:

* Over the oscillatory cases after 64 samples, the fixed-point error against
  the real RLS is at most 94 units of 2^-13 in a1 and a2, 36 codes in
  frequency, 417 in damping and 79 in amplitude. Against the true values the
  error is 5 to 100 times larger. The fit's own bias (the prior P = 8 I, the
  settle cut and forgetting at F = 5) sets the accuracy, and the word widths
  and cuts add little to it.
* Most of the difference from the real RLS comes from the covariance bound
  of the tracker update (arithmetic specification, section Tracker update).
  In the first updates after the settle, P is strongly correlated with
  unequal diagonal terms, and the bound cuts p12 by 4 to 12%. Errors against
  the true values of more than 100 units move by 2 to 16%, in either
  direction.
* The largest fixed-point errors come at low angles, where a1 is close to 2
  and a2 to -1 and the discriminant is a small difference of large terms.
  There the damping reacts most to a small change in a2.
* With r = 0.9 the ringing falls below one sample step long before 256
  samples. The fit then stops moving, and the figures at 64 and 256 are the
  same.
