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
specification states it. The fixed-width products fw(a, b, t) are one
function, ``fixed_width_product``, which recodes the multiplier at the width
the arithmetic specification gives it (six digits for x1 and x2, twelve for
their products, nine for r). The cycle model and the accuracy run use the
package. The bench's own fit has its own copy of the arithmetic, written
apart from it.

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
0.30   0.980   64   90.7/2073    91.1/2026    65.7/251     429/8881      29.3/424
0.30   0.980   256  144/1096     162/1083     113/10.8     704/4577      2.4/14.9
0.30   0.995   64   62.7/813     71.9/820     44.2/20.8    299/3380      124/548
0.30   0.995   256  2.0/11.0     5.7/14.3     14.1/11.2    17.7/52.3     3.5/4.1
1.00   0.900   64   10.7/2537    5.2/1892     16.5/2508    22.2/9110     0.2/4.0
1.00   0.900   256  10.7/2537    5.2/1892     16.5/2508    22.3/9110     0.0/0.0
1.00   0.980   64   9.3/167      20.6/169     4.1/114      74.5/681      11.2/6.3
1.00   0.980   256  0.6/72.3     21.9/88.6    15.7/38.2    96.4/369      1.2/3.7
1.00   0.995   64   4.1/58.1     9.8/62.3     0.5/38.2     41.1/252      13.5/17.3
1.00   0.995   256  4.3/5.1      1.9/2.3      5.5/6.2      6.8/8.3       0.3/8.6
1.80   0.900   64   6.5/772      9.0/1204     6.8/724      37.4/5614     0.6/2.2
1.80   0.900   256  6.5/772      9.0/1204     6.8/724      37.5/5614     0.0/0.0
1.80   0.980   64   3.0/53.0     4.2/82.6     3.7/46.4     16.3/337      2.4/40.3
1.80   0.980   256  10.4/33.0    13.4/47.6    8.7/28.4     53.5/193      1.0/5.4
1.80   0.995   64   2.4/19.9     2.5/30.3     1.7/16.4     4.7/116       3.7/33.9
1.80   0.995   256  1.6/1.9      3.2/3.3      2.0/1.6      16.0/16.3     1.7/7.8
2.50   0.900   64   15.7/5159    8.6/3802     15.3/3483    56.8/20434    0.8/5.8
2.50   0.900   256  15.8/5159    8.6/3802     15.5/3483    56.8/20434    0.0/0.0
2.50   0.980   64   21.6/472     27.7/438     5.3/241      118/1813      3.3/98.3
2.50   0.980   256  36.1/238     31.1/219     21.5/127     124/893       0.6/9.6
2.50   0.995   64   16.4/175     21.3/168     5.4/80.9     86.8/680      6.2/83.3
2.50   0.995   256  2.2/3.3      4.0/5.3      5.2/5.1      19.0/24.3     1.4/7.8
=====  ======  ===  ===========  ===========  ===========  ============  ===========

At 0.05 rad (all three radii) and at 0.30 rad with r = 0.9, neither the
fixed-point fit nor the real RLS is oscillatory within the window, so there
are no measures to compare. The real RLS only turns oscillatory at 0.05 rad
and r = 0.995 after 256 samples.

What the figures say:

* Over the oscillatory cases after 64 samples, the fixed-point error against
  the real RLS is at most 91 units of 2^-13 in a1 and a2, 66 codes in
  frequency, 429 in damping and 124 in amplitude. Against the true values the
  error is mostly 5 to 100 times larger. The fit's own bias (the prior P = 8 I, the
  settle cut and forgetting at F = 5) sets the accuracy, and the word widths
  and cuts add little to it.
* Most of the difference from the real RLS comes from the covariance bound
  of the tracker update (arithmetic specification, section Tracker update),
  and at 0.30 rad from the fixed-width products (section Fixed-width
  products), whose truncation moves the frequency and amplitude there most.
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
