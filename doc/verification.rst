Verification
============

The top-level testbench, ``nozzle_monitor_tb`` in ``tb/nozzle_monitor_tb.sv``,
was written from the interface specification and the arithmetic specification.
It places the design (``dut``) and the reference model (``model``) side by side
on the same inputs and compares, at every edge of their clocks, ``desc_ready``,
``result_valid``, the result fields while ``result_valid`` is high,
``ring_out_valid``, ``ring_out_data`` while it is valid, and ``scan_out``. Any
difference is an ``$error`` that names the signal and the time.

The comparison alone would pass a design and a model that share a misreading,
so the bench also keeps its own expectations:

* every register, from its reset value and from the frames that the host sent;
* every record, from the record commands and from the results, so that each
  verdict and fault count is checked against the tolerances;
* the order of results within each channel, and exactly one result for every
  descriptor taken;
* the measures of every clean window, from its own integer copy of the
  arithmetic specification (tracker update, reciprocal table, CORDIC and
  amplitude);
* in the marker runs, the frequency of every valid result against the
  resonance of the firing that the result must report, and whether each
  window closes normally or ends early (verdict 3, zero measures, fault
  count 0);
* the status counters: once the buffers are empty, samples taken, dropped and
  discarded add up to the valid samples sent, and ``STAT_WINDOWS`` equals the
  results taken.

An early end skips the extractor, so its result can overtake the normal close
of an earlier window on the same channel. The bench therefore lets a result
with the shape of an early end pass over earlier descriptors of its channel,
but never over one that it expects to end early, and keeps normal results in
channel order.

The handshake rules are checked throughout: ``desc_ready`` is low in the cycle
after a take and with 48 descriptors outstanding, a result does not change
until it is taken, and neither port is ready during a core reset.

Stimulus
--------

The front end sends one sample per channel every eight cycles, in pairs of
adjacent channels (channels 2k and 2k+1 in the cycle k of every eight), so the
stream fills both sample lanes of the port without collisions. It sets
``sense_first`` on the first sample of every firing, and drives random values
on it for sample lanes that are not valid. The ringing is a damped sinusoid
with a given pole angle, radius, amplitude and noise, rounded to Q0.11. A
firing is attached to its descriptor and starts only once the descriptor is
taken, at least a set number of cycles later and never before the channel's
previous firing has ended, so the scheduler keeps the binding contract. It
never offers a descriptor to a channel with two bindings in flight. In the
marker runs each nozzle of a channel rings at its own angle, 0.4 rad from its
neighbours, so a window bound to the wrong firing shows in its frequency.

Where a run checks the counters, it ends with two short firings on every
channel. The first takes what earlier firings left in the buffers. The second
is needed where a binding ended at the edge at which a marked sample was
written to its buffer. That sample stays in the buffer, the first short
firing opens on it, and its own marker then ends that window.

Asynchronous changes of ``ring_rst_n`` are kept at least 1.5 ns away from
either clock's edge, so that the design and the model cannot resolve a race
differently. The clocks start at unrelated phases, ``clk`` from
``+period_ns`` (9.259 ns by default) and ``ring_clk`` at 40 ns.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - plusargs
     - what it covers
     - review finding
   * - ``+test=protocol``
     - reset values of all 64 addresses, ID, every read-write register with
       several patterns, the ``WINDOW`` clamp, read-only and unused addresses,
       ignored command codes, record clear, write and read, a command written
       while busy, the descriptor port closed until ``CONTROL.enable``, windows
       that learn then judge (healthy, fault, no baseline, missed slot,
       non-oscillatory fit, invalid learn), fault count saturation, other
       tracker settings, two samples of one channel in one cycle, samples on
       an unbound channel (counted as discarded), result back-pressure, the
       ``MARKER_TIMEOUT`` clamp at 64, and the status counters
     - L5 (clamp)
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - three phases of random traffic on all channels with random settings
       between phases: restart on each nozzle's first use, random learn,
       random ringing, random gaps, short and long firings, half-rate firings,
       gaps inside a firing, late firings against a ``MARKER_TIMEOUT`` of 64
       to 72 slots in the later phases, result back-pressure, and register
       traffic (reads, snapshots, record commands on idle nozzles, enable
       toggles, unused addresses)
     -
   * - ``+test=review``
     - ringing 3 to 20 cycles after its descriptor on an idle stream (every
       window valid and equal to the bench's arithmetic, so settle counts from
       the first sample); 100 back-to-back windows at the clamped minimum
       length with one result each; five core resets during learn traffic,
       then all 1,024 records read back
     - N4, L5, L3
   * - ``+test=ring``
     - a ring write, ``rst_n`` alone at its minimum length, then all
       registers at their reset values; ``ring_rst_n`` alone in each
       ``clk`` cycle of a write and of a read handshake, all registers read
       after each; three controllers on one ring (two more model instances as
       the previous and next controllers) with each controller's ring reset
       released at every byte position and before a frame, for frames
       addressed to it and passing it, and no register changed except by a
       whole frame addressed to it; reads of ``RECORD_LOW`` with a core reset
       of 4 and of 12 cycles starting 0 to 15 ``clk`` edges after the
       request rises, each frame back either done with the register's value
       or not done with its own data, and ``return_hold_check`` in the RTL
       on every edge (the return register changes only as the acknowledge
       rises)
     - L1, L2
   * - ``+test=resets``
     - each reset alone in traffic with an access in the first cycle after it
       ends (an enable write timed across the end of a core reset, a frame
       started in the first ring cycle after a ring reset, descriptors and
       result takes held throughout); both resets at their minimum lengths,
       alone and overlapping in three orders; a core reset in each cycle of a
       write handshake (``CONTROL`` must read 0); a ring reset in each cycle
       of a write and of a read transfer
     - L1, L3
   * - ``+test=resets +verilator+rand+reset+2 +verilator+seed+7``
     - the same from random register contents before the first reset, which
       is at its minimum length
     - L1
   * - ``+test=backpressure``
     - ``result_ready`` low for more than 3,000 cycles while all sixteen
       channels run three windows each: 48 descriptors outstanding, a 49th
       held off, then all results drained in channel order. Then
       ``result_ready`` low for about 1,000 cycles while fifteen channels fire
       back to back (32 and 52 samples in windows of 32, learn then judge), so
       the scheduler holds its descriptors and fires only after each is
       taken, and every result and baseline comes from its own nozzle.
       Meanwhile nozzle 327 is fired while ``desc_ready`` is low. Its
       descriptor binds the next firing on channel 5, nozzle 329's: its
       result and stored baseline show nozzle 329's resonance, and nozzle
       329's own descriptor times out
     - L5, A1
   * - ``+test=cases``
     - 200 zero samples on a bound nozzle followed by ringing, with forgetting
       shifts 5 and 3, where the warm-started fit must stay oscillatory; a
       channel that stops in mid-window while the others run, with its
       pending binding timing out after a ``MARKER_TIMEOUT`` of 64 slots; on
       every channel a nozzle that learns, then a learn window whose firing
       pauses for three sample periods (missed slots starting in slot 1 on
       channel 0 and ending in slot W-2 on channel 15) and must give verdict 3
       with zero measures and an unchanged record, then a clean window judged
       healthy; a core reset in each of the first 14 cycles of a record write
       command, then all records read back; a restart window started from
       a negative ``P_INIT`` (0xF00000), whose slots ahead of the first
       update carry p0 without the diagonal's clamp, and which the bench's own
       fit predicts; the tracker after a silent
       window (a restart window ringing at 2.53 rad, a warm window of zeros,
       a warm window ringing at 0.9 rad, which must come within 64 codes of
       the true frequency 18775 and damping 328); 241 nozzles from 0.50 to
       2.90 rad in 12 warm windows each of 263 samples at r = 0.98, each
       window moving the angle by up to 3%, every window from the fourth on
       within 128 codes of the true frequency and 192 of the true damping;
       windows at the ends of the ranges of the arithmetic specification
       (section Ranges), from ``P_INIT`` 0x7FFFFF with forgetting shifts 5, 1,
       0 and 15, and from 0x010000 (F = 1), 0, 0x800000, 0xF00000 and
       0xFFFFFF: restart and warm windows of 263 samples of constant 2047
       and -2048, alternating full-scale input, ringing clipped to full
       scale, the cycle 0, 181, -2048, and inputs of +1 and -1. On every
       update from a positive semidefinite P the bench's fit checks each
       range claim of that section and the truncation bound of every
       fixed-width product. The run requires g above 125, h above 123, d
       above 251, k = -2 and j above 11, and at least one window whose
       results exact products would change
     - L3
   * - ``+test=workload``
     - all sixteen channels bound back to back at 13.5 MS/s per channel with
       ``result_ready`` high, learn then judge on five nozzles per channel,
       and snapshots about 3,400 cycles apart; it prints
       ``FIGURE samples_per_kcycle`` (goal 2000) and ``FIGURE dropped_samples``
       (goal 0), and ``snapshot_start_ns`` and ``snapshot_end_ns`` bound the
       activity window for power. Every firing is marked and has exactly W
       samples, so no sample is discarded in the steady state, and the run
       checks ``STAT_DISCARDED`` = 0
     -
   * - ``+test=markers``
     - windows of 32 on all channels with firings of 20 samples back to back
       (every window but the last of a channel ended by the next marker and
       invalid, each pending binding opened on its own marked sample, every
       sample taken and none discarded); channels 6 and 14 marked in the same
       cycle on both sample lanes and ending windows at the same edge, with
       channel 6's result first; on channel 9 a learned nozzle fired with 31
       samples, so the next marker falls in slot W-1 and ends the window,
       then judged healthy against its untouched baseline; on each channel a
       second descriptor taken within a few cycles of the first window's
       last slot, which reaches the case of a descriptor moving into the
       empty pending binding at the edge the active binding ends; firings of
       100 samples with windows of 64, learn then judge on four nozzles per
       channel with pending bindings, where every judgement is healthy, every
       baseline rings at its own nozzle's angle, and exactly 36 samples of
       each firing are discarded
     - second reading 2
   * - ``+test=load``
     - all sixteen channels at full load with pending bindings, windows of
       32 and firings of 8 and then 31 samples: one result per descriptor,
       every sample taken, and ``desc_ready`` high again afterwards; firings
       of W + 100 samples with ``MARKER_TIMEOUT`` at 200 (above P, every
       result from its own firing), at 101 (the next marker falls in the last
       armed slot j = T-1 and opens the window) and at 100 (the next
       descriptor times out one slot before its marker); a dead channel whose
       descriptor times out 8T cycles after it is taken, and a pending binding
       that times out 8T cycles after the active one
     - A2, A3

Each run ends with ``BENCH PASS`` when nothing differed and its own checks
held, and with ``BENCH FAIL`` otherwise. A watchdog ends a run that hangs.

One lane
--------

``tb/nozzle_monitor_lanes1_tb.sv`` builds the design and the model with
``LANES = 1``, so it runs under the simulator outside sign-off. Nozzles 100
and 612 share channel pair 1, and channels 1 and 9 fire with markers on both
sample lanes of the same cycle. Channel 9's marker is discarded because
nozzle 100 holds the pair, so nozzle 612 opens on channel 9's next firing.
Then nozzles 101, 613, 102 and 614 are fired in turn on the two channels, each
after the window before it has closed. All six results must be valid and
ring at their own firing's angle, ``STAT_DROPPED`` must stay 0, and
``STAT_DISCARDED`` must count exactly the 140 samples of channel 9's first
firing. This covers review findings L4 and A4.

Revision B's floor check
------------------------

Revision B gives the paths from each lane's ``P_INIT`` copy through the floor,
and from the clamp enable, to the state macros two cycles. Its RTL asserts
what that rests on (``floor_change_check`` in the tracker lane): neither
register changes at an edge after which the lane writes its state macros at
the next edge. The assertion holds in all twelve bench runs of revision B,
and the floor run changes ``P_INIT`` seven times, so its condition is met.
The bench's ``floor_hazard`` run, which is not a sign-off run, writes
``P_INIT`` forty times while windows are open, as the interface
specification forbids, and ``make revb-floor-check-bad`` requires the
assertion to fire there; it does.

Revision B's synthesis
----------------------

Sign-off's equivalence check proves revision B's final netlist against the
synthesis of its patched RTL. The ECO keeps revision A's gates wherever it
changes nothing, so that synthesis builds its operators as revision A's
synthesis built them: it reads the choices file that revision A's synthesis
writes, and 150 of its 156 operators follow it (synthesis log of
run r30). Built without that file, it made the extractor's envelope
multiply and subtract from other gates than revision A's, and the prover's
bound ended before bits 10 to 40 of the envelope were decided (run r29b2).
With it, the check passes all six items (run r30b).
``make revb-synth-equivalence`` proves revision B's synthesized netlist
equal to its RTL with the project's equivalence checker.

Revision A1's flag
------------------

Revision A1's list replaces the second resets run with ``+test=lost``, as
revision B's replaces it with ``+test=floor``. Each revision's own bench
(``make revb-bench``, ``make reva1-bench``) runs the twelve runs and the
resets run from the simulator's random start state, and a run passes only on
its verdict and a zero exit. From that start revision B's floor assertion
fired at the first edge, before the core reset had reached the registers, so
the revision B bench arms the design's assertions once the reset has reached
every register. Every
read of ``COMMAND`` in it is checked against an expected value as well as the
model. It writes codes 1 to 4, 0, 5, 0xFFFFFFFF and 0x80000003 while a clear
of the records runs, and each sets the flag, which later reads leave set. It
writes unknown codes while idle, with the flag set and clear, starts each
command code to clear the flag, and writes other registers (also addresses
with the low bits of ``COMMAND``) while busy. A write is swept one ring cycle
at a time across the end of a clear. A ring reset alone keeps the flag and a
core reset alone clears it, in a clear and while idle, and 21 core resets are
swept across a ``COMMAND`` write to reach accesses at the first edges after
the reset. ``ID`` must read 0x4E4D0022. The runs also go beside classifier
traffic.

The ring can't hit a record read, a record write or the snapshot while it is
busy: ring accesses lie about 40 core cycles apart, and those commands end
within about 16 cycles (a snapshot within one). Every busy write therefore
meets a clear, and the bench checks that a write just after each short
command finds the core idle. Sign-off drew no mutant on the flag, so 15 were
made by hand in a copy of the model standing as the design, and
``+test=lost`` caught all of them. One, which leaves the flag clear at the
last step of a clear, is caught only by the comparison with the model, in
traffic, since in a quiet core the sweep never lands on that step.

Known weaknesses
----------------

* The case of a descriptor moving into the empty pending binding at the edge
  the active binding ends is reached by timing the descriptor against the
  slot phase. A change of the reset sequence or of the front end's phases
  can move it off that edge without any check failing, so the reference
  model was instrumented once to confirm that two channels reach it.

* The scan outputs are not compared. In the RTL they are tied low, and in the
  netlist they are driven by the last flop of each chain, so no single
  expected value serves both. The scan shift simulation checks them in the
  layout instead.
* Two mutants of the sign-off draw survive in revision A on the fixed-width
  RTL (28 and 33, run r28a), the same two faults as 27 and 31 on the mended
  RTL (run r26f), as they did before it with a third, 24 (runs r14a, r15 and
  r16a), and two in revision B (27 and 31 in runs r13, r15 and r16b). On
  the fixed-width RTL revision B's draw leaves 28 and 33, those same two
  faults, and control mutant 94 (runs r29b2 and r30b).
  None of them can be seen at the ports, and sign-off's proof of each runs out
  of its time on the whole design, except that of mutant 24 in revision B,
  which proves it equivalent. No test can catch them, so none was added. The
  draws still pass their bars. Mutant 32 of the mended RTL, which holds lane
  1's diagonal clamp on in every slot, survived run r26 and is caught since by
  the negative start value of ``+test=cases``.

  * Mutant 31 inverts ``u_classifier.nozzle[9]`` in its hold path, so that
    the bit toggles while no entry is being judged. The register is loaded at
    P+34 and read only at P+35, P+37 and P+39, where the toggled value equals
    the loaded one, and two entries are always at least 16 edges apart. A
    bench copy with the mutant passes every run.
  * Control mutant 94 of revision B's draw holds the classifier's load of
    ``frequency`` on, so the register takes ``ext_frequency`` at every edge.
    The extractor changes ``ext_frequency`` one edge before ``ext_valid``
    rises and not again for 16 edges (a pop waits for 15 free stages of its
    history), and the classifier reads ``frequency`` only in the six edges
    after that load, so the value read is the same.
  * Mutants 24 and 27 make a core reset load one channel's pending nozzle
    (24) or its slot count (27) instead of leaving it. The pending nozzle is
    read only after a descriptor has loaded it, and the slot count is read
    only while the binding is valid, which the reset clears and a
    descriptor's arrival sets together with a count of 0.
* The control draw's survivor of run r08 held channel 14's missed-slot flag
  clear. No run had a missed slot on that channel; ``+test=cases`` now has
  one on every channel, and a copy with the flag held clear on any channel
  fails it.
