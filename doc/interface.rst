Interface specification
=======================

The nozzle monitor takes the digitized ringing of sixteen sense channels,
binds each channel to one nozzle at a time from the firing scheduler's
descriptors, fits a second-order resonator to each nozzle's ringing, and sends
one result per accepted descriptor to the nozzle-compensation block. This
document gives everything that can be seen at the ports and registers. The
arithmetic is fixed bit-exactly in the arithmetic specification, and the reference model follows both.

Edges of ``clk`` are numbered in the text as E, E+1 and so on. "At edge E"
means that a register takes its new value at that rising edge, so the new
value can be seen on an output from just after E until the next edge.

Ports
-----

All inputs are sampled on the rising edge of their clock. Every output except
``desc_ready`` and ``result_valid`` is driven by a register. Those two are
registers gated by the synchronized core reset, and in scan mode that gate
passes ``rst_n`` straight through.

=======================  =====  ========  =====================================================
port                     dir    clock     meaning
=======================  =====  ========  =====================================================
``clk``                  in               core clock, 108 MHz (25 MHz in scan shift)
``rst_n``                in     clk       core reset, active low
``sense_valid[1:0]``     in     clk       bit k qualifies sample k
``sense_channel[7:0]``   in     clk       channel of sample k in bits 4k+3 to 4k
``sense_sample[23:0]``   in     clk       sample k in bits 12k+11 to 12k, two's complement
``sense_first[1:0]``     in     clk       bit k marks sample k as the first of a firing
``desc_valid``           in     clk       descriptor offered
``desc_ready``           out    clk       descriptor taken at an edge where both are high
``desc_nozzle[9:0]``     in     clk       nozzle 0 to 1023
``desc_learn``           in     clk       store this window's measures as the baseline
``desc_restart``         in     clk       start the fit from the initial state
``result_valid``         out    clk       result offered
``result_ready``         in     clk       result taken at an edge where both are high
``result_nozzle[9:0]``   out    clk       nozzle of the result
``result_verdict[1:0]``  out    clk       see Verdicts
``result_frequency``     out    clk       16 bits, ring frequency as a fraction of the Nyquist rate
``result_damping``       out    clk       16 bits, one minus the pole radius
``result_amplitude``     out    clk       16 bits, envelope measure
``result_fault_count``   out    clk       8 bits, the record's fault count after this result
``ring_clk``             in               register ring clock, 25 MHz, asynchronous to ``clk``
``ring_rst_n``           in     async     ring reset, active low
``ring_in_valid``        in     ring_clk  byte from the previous controller
``ring_in_data[7:0]``    in     ring_clk
``ring_out_valid``       out    ring_clk  byte to the next controller
``ring_out_data[7:0]``   out    ring_clk
``scan_en``              in               scan shift enable
``scan_mode``            in               test mode: clock gates on, reset synchronizers bypassed
``scan_in[7:0]``         in               chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``
``scan_out[7:0]``        out              chain outputs (driven low until the chains are stitched)
=======================  =====  ========  =====================================================

``scan_en`` and ``scan_mode`` must be low in functional operation.

Channels, nozzles and lanes
---------------------------

Nozzle n is sensed by channel n/64 (integer division). Channel c belongs to
lane c/8, so lane L owns nozzles 512L to 512L+511 and keeps their state at
address n mod 512 of its state bank. A slot counter is held at 0 during a
core reset and counts modulo 8 at every edge after it. At each edge E0 at which
the counter holds s (before the edge), lane L serves channel 8L+s. Slot 0 is
therefore served at the first edge at which the core is out of reset.

With ``LANES = 1`` (a build option, not delivered) the single lane owns all
1,024 nozzles at address n. Channels s and s+8 form channel pair s, which is
served in slot s and holds one active and one pending binding between its two
channels. Everything below that is said of a channel then holds for a channel
pair, except that the sample buffers stay per channel and a buffer keeps only
samples of the channel that the pair's active binding belongs to. Samples of
the pair's other channel are discarded and counted as discarded. A marker
therefore counts only on the channel of the pair's active binding, and a
pending binding on the other channel opens on that channel's first marked
sample after the active binding has ended.

Sense stream
------------

The sense stream has no back-pressure. At every edge E the block registers
``sense_valid``, ``sense_first``, ``sense_channel`` and ``sense_sample``, and
at E+1 it writes each valid sample with its marker bit into its channel's
sample buffer, sample 0 before sample 1. The front end sets ``sense_first[k]``
on the first sample that it sends on a channel after each firing, which is
called the marked sample below. ``sense_first[k]`` is ignored while
``sense_valid[k]`` is low. Each channel has a buffer of two entries.

* A sample for a channel without an active binding is discarded and counted
  as discarded.
* A sample for a channel with an active binding whose buffer is full replaces
  the oldest entry and is counted as dropped.
* At an edge where a slot takes the oldest entry and a sample is written to
  the same channel, the take happens first.

A sample written at an edge sees the bindings as they were before that edge.

The front end delivers one sample per channel every eight cycles (13.5 MS/s
each), so the two entries absorb the jitter between its order and the slots.

Descriptors and bindings
------------------------

A descriptor binds nozzle ``desc_nozzle`` to its channel for one measurement
window. The block holds one descriptor in an input register.
In the cycle after an edge, ``desc_ready`` is high when all of these hold
after that edge: ``CONTROL.enable`` is 1, the core is out of reset, the input
register is empty, and fewer than 48 descriptors are outstanding. A descriptor is outstanding from the edge at which
it is taken until the edge at which its result is taken from the result port.

Each channel has an active and a pending binding. At the edge after a
descriptor is taken, and at every later edge while it waits, it moves from the
input register into its channel's active binding if that is empty, else into
the pending binding if that is empty. The bindings seen are those before the edge,
with one exception: if the active binding ends at the edge at which a
descriptor moves into the empty pending binding, the descriptor becomes the
active binding instead, armed from the next slot. A descriptor waits in the input register
while both are full, and ``desc_ready`` stays low meanwhile. Note that this
holds the descriptor port for all channels, so the scheduler must not send a
descriptor for a channel with two bindings in flight.

A new active binding is armed. In each slot of its channel an armed binding
looks at the oldest entry of the channel's buffer:

* A marked sample opens the window, and this slot is the window's first slot.
* An unmarked sample is taken from the buffer and counted as discarded. It is
  the rest of an earlier firing, or ringing ahead of the marked sample.
* An empty buffer leaves the binding armed.

The armed binding numbers its slots j = 0, 1 and so on from the first slot in
which it is armed. If the first armed slot with j >= T-1, where T is
``MARKER_TIMEOUT``, does not open the window, the binding ends early as timed
out. A marked sample in that slot opens the window. Only the active binding
counts, so a pending binding starts its count when it becomes active.

When an active binding ends, the pending binding, if any, becomes the active
binding at the same edge. After a normal close, a time-out, or a marker end
that cannot open it (below), it is armed from the next slot of the channel
on.

Binding contract
~~~~~~~~~~~~~~~~

A descriptor binds the first marked sample of its channel that arrives after
the descriptor is taken and that no earlier binding of the channel takes. The
scheduler must present a descriptor ahead of the firing that it names, and
fire that nozzle only once the descriptor has been taken, as a valid/ready
producer holds its transfer until it is taken. A marked sample that is
sampled at the sense port after the edge at which its descriptor is taken,
and after the channel's earlier bindings have ended or been opened, is then
bound to it. The front end must mark exactly one sample per firing on the
channel that senses the fired nozzle.

A scheduler that fires a nozzle before its descriptor is taken, or that holds
a descriptor through a core reset and presents it again, breaks the contract.
The marked sample of that firing is then discarded if it finds no armed
binding, and the descriptor binds the next marked sample of its channel. That
sample belongs to the next firing on the channel, which may be another
nozzle's. The result then reports that firing's ringing under the
descriptor's nozzle, and with ``desc_learn`` set it is stored as that nozzle's
baseline. The block cannot detect this.

Measurement windows
-------------------

``WINDOW.settle`` and ``WINDOW.fit`` set the window length W = settle + fit,
at least 32. A window holds the W slots of its channel starting with the slot
that opens it, numbered i = 0 to W-1. The marked sample that opens it is
taken in slot 0. In each slot i = 1 to W-1 the oldest buffer entry decides:

* An unmarked sample is taken and counted as taken. The sample updates the
  nozzle's fit if i >= max(settle, 2); otherwise it only moves into the
  regressors x1 and x2.
* A marked sample ends the window early as invalid, because it belongs to the
  next firing (a marker end). If the channel has a pending binding for the
  same channel, that binding becomes active and its window opens in this slot
  with this sample, which is counted as taken. Otherwise the sample is taken
  and counted as discarded.
* If the buffer is empty, the slot is missed, the window is marked invalid,
  and the nozzle's state is not written in that slot.

Unless a marker ends it first, the first slot with i >= W-1 closes the window
normally, even if a slot was missed. Both this close and the marker time-out
compare with >=, so a window or binding still ends when either register is
lowered under it. A window ended by a marker keeps in the state bank what its
earlier slots wrote. The fit state is read from the state bank
at the window's first slot unless the descriptor had ``desc_restart`` set, in
which case theta = 0, P = p0 I. In both cases x1 and x2 start at zero, so
a warm start keeps only the coefficients and covariance of the nozzle's last
window.

The state of a nozzle that has never run a window with ``desc_restart`` is
undefined, because the state banks power up with random contents and are not
cleared by any reset.

Lane timing
~~~~~~~~~~~

A lane serving slot s presents the nozzle's state address to the state macros'
read port at edge E0, writes the updated state through the write port so that
the macros capture it at edge E7, and the read of the next slot of the same
channel, at E8, returns the written state. The lane's datapath is specified
in the arithmetic specification.

Completion, extraction and classification
-----------------------------------------

When a window closes normally, its completion entry is pushed into its lane's
completion queue at edge E7 of the closing slot (the edge at which its last
state write is captured). Each lane's queue holds 8 entries, which is enough
because a window has at least 32 slots. The entry holds the nozzle, the learn
flag, a valid flag (clear after a missed slot) and the final a1, a2, x1 and
x2.

A window that ends early (a marker end or a time-out) needs no extraction and
leaves no completion entry. Its nozzle is written into the early-end queue at
edge E0 of the slot in which it ends, lane 0 ahead of lane 1 when both lanes
end a window at the same edge. The early-end queue holds 48 entries, one for
every descriptor that can be outstanding, so it never overflows. At each edge
at which the classifier does not push a result, the oldest early-end entry
written at an earlier edge is pushed into the result queue as an invalid
result. The record is neither read nor changed.

The extractor pops one entry at a time. It pops at an edge P when a queue is
non-empty and at least 16 edges have passed since its last pop (P >= last pop
+ 16, or no pop yet since reset). A queue counts as non-empty at P if its entry
was pushed at an earlier edge. When both lanes have an entry, it takes the lane
that it did not take last, and lane 0 first after reset. The entry popped at
edge P is pushed into the result queue at edge P+40, so ``result_valid`` can be
high from just after P+40 and the result can be taken at P+41 at the earliest.

The classifier works on each entry from edge P+34 to edge P+40. It reads the
nozzle's record at P+35 and writes it back so that the record macros capture
the write at P+39.

Verdicts
~~~~~~~~

============  =========  ==============================================================
verdict       code       when
============  =========  ==============================================================
healthy       0          the window is valid, the record holds a baseline, and every measure is within tolerance
fault         1          the window is valid, the record holds a baseline, and a measure is out of tolerance
no baseline   2          the window is valid and the record's valid flag is clear
invalid       3          a slot was missed, the fit is not oscillatory, or the window ended early
============  =========  ==============================================================

A measure is out of tolerance when the absolute difference between the
measured and baseline value is greater than its tolerance register. On a fault
the record's fault count is incremented, saturating at 255. The measured
values are reported for verdicts 0 to 2, and zeros for verdict 3. A window
that ended early reports a fault count of 0, since its record is not read.

With ``desc_learn`` set and a valid window, the verdict is judged against the
old record as above, and then the record is replaced by the new measures, a
fault count of 0 and the valid flag set; the result reports that count of 0.
With an invalid window the record is never changed. ``result_fault_count``
gives the record's count after the result.

Records
~~~~~~~

Each lane has two record macros. The record of nozzle n is at address n mod
512 of lane n/512.

========  ========  ==========================================
macro     bits      field
========  ========  ==========================================
word 0    15:0      baseline frequency
word 0    31:16     baseline damping
word 1    15:0      baseline amplitude
word 1    23:16     fault count
word 1    24        valid flag
word 1    31:25     not used. A record write stores them as
                    written, and the classifier writes 0.
========  ========  ==========================================

Records survive a core reset. Their power-up contents are random, so the host
must clear them (``COMMAND`` = 3) before use.

Result port
-----------

Results leave through a queue of 48 entries in the order in which they were
pushed by the classifier and from the early-end queue. ``result_valid`` is high while the queue is not empty, and the result
fields hold its oldest entry. A result is taken at an edge where
``result_valid`` and ``result_ready`` are both high. Because a descriptor is
outstanding until its result is taken, the queue never overflows and no result
is dropped, and back-pressure on ``result_ready`` reaches ``desc_ready``
through the 48 outstanding descriptors. Every accepted descriptor ends in
exactly one result.

Registers
---------

The registers are in the core clock domain and are reached over the register
ring. Addresses are 6 bits. Unused addresses read 0 and ignore writes.

=======  ====================  ======  ===========  ==========================================
addr     name                  access  reset        fields
=======  ====================  ======  ===========  ==========================================
0x00     ``ID``                RO      0x4E4D0002   [3:0] lanes, [7:4] revision (0 for A), [31:16] 0x4E4D
0x01     ``CONTROL``           RW      0            [0] enable, [1] clamp enable (revision B; reads 0 in A)
0x02     ``WINDOW``            RW      0x3808       [7:0] settle, [15:8] fit
0x03     ``TRACKER``           RW      5            [3:0] forgetting shift F, 0 for no forgetting
0x04     ``P_INIT``            RW      0x100000     [23:0] p0 in the covariance format (8.0)
0x05     ``TOL_FREQ``          RW      0x0400       [15:0] frequency tolerance
0x06     ``TOL_DAMP``          RW      0x0100       [15:0] damping tolerance
0x07     ``TOL_AMP``           RW      0x1000       [15:0] amplitude tolerance
0x08     ``RECORD_INDEX``      RW      0            [9:0] nozzle for record commands
0x09     ``RECORD_LOW``        RW      0            record word 0
0x0A     ``RECORD_HIGH``       RW      0            record word 1
0x0B     ``COMMAND``           RW      0            write: command code; read: [0] busy
0x0C     ``STAT_SAMPLES``      RO      0            samples taken, at the last snapshot
0x0D     ``STAT_DROPPED``      RO      0            samples dropped, at the last snapshot
0x0E     ``STAT_WINDOWS``      RO      0            windows closed, at the last snapshot
0x0F     ``STAT_CYCLES``       RO      0            core cycles since reset, at the last snapshot
0x10     ``MARKER_TIMEOUT``    RW      4095         [11:0] marker timeout T in slots, at least 64
0x11     ``STAT_DISCARDED``    RO      0            samples discarded, at the last snapshot
=======  ====================  ======  ===========  ==========================================

Fields not listed read 0. A write to ``WINDOW`` with settle + fit < 32 stores
fit = 32 - settle, and the register reads back the stored value. A write to
``MARKER_TIMEOUT`` whose field [11:0] is below 64 stores 64. Its reset value, 4095 slots (303 us at
13.5 MS/s), lies above the longest firing period of the head, so that an armed
binding waits out a whole firing period for its marked sample.
``CONTROL.enable`` gates only the descriptor port: windows that are bound
finish when it is cleared.

``WINDOW``, ``TRACKER``, ``P_INIT``, ``MARKER_TIMEOUT`` and the three tolerances may be changed
only while no descriptor is outstanding. A change at any other time takes
effect at a cycle that this specification leaves open.

Commands
~~~~~~~~

A write to ``COMMAND`` starts a command and sets busy, unless a command is
already running, in which case the write is ignored. Busy clears when the
command ends.

======  ==============  ============================================================
code    command         action
======  ==============  ============================================================
1       record read     copies the record of ``RECORD_INDEX`` into ``RECORD_LOW`` and ``RECORD_HIGH``
2       record write    writes ``RECORD_LOW`` and ``RECORD_HIGH`` into the record of ``RECORD_INDEX``
3       clear records   writes zero into all records of every lane
4       snapshot        copies the five status counters into the ``STAT_`` registers at one edge
======  ==============  ============================================================

The whole 32-bit value is the code, so only 1 to 4 start a command. Other
codes are ignored and do not set busy. ``COMMAND`` reads busy from the edge of
the write that starts a command until the command ends: a snapshot is busy for
one cycle, and a record read until its data is in ``RECORD_LOW`` and
``RECORD_HIGH``. If that data arrives at the same edge as a ring write to
either register, the read data wins. A record write takes ``RECORD_LOW`` and
``RECORD_HIGH`` as they are when its step is taken. ``STAT_CYCLES`` counts every
edge after the core reset, so it is 1 after the first. The status counters are 32 bits,
wrap, and are cleared by the core reset. A sample is counted as taken when a
slot takes it from a buffer. A sample is counted as discarded when it is
not written into a buffer because its channel has no active binding (or,
with one lane, belongs to the pair's other channel), and when a slot takes it
without using it (an unmarked sample ahead of a window, or a marked sample
that ends a window with no pending binding to open). Every valid sample is
thus counted once as taken, dropped or discarded, unless a core reset loses it
(section Resets). A buffer is not cleared when its channel's binding ends, so
a sample left in it is counted only when a later slot takes it.
A window is counted as closed when its completion
entry is pushed, or when an early end writes the early-end queue.

Record macros are shared between the classifier and the record commands. The
classifier always has priority, and a record command never overlaps a
classifier update, so each record command acts as a whole before or after each
classifier update of the same record, in an order that is free. A record
command step at edge T is an access that the record macros capture at T. A
command written at edge C takes its first step at the earliest at C+2, and a
step is taken at T only when no classifier entry has P+34 in T-6 to T+6.
Record read and write take one step. A write clears busy at its step, and a
read at T+1, the edge at which its data is loaded into ``RECORD_LOW`` and
``RECORD_HIGH``. Clear records takes one step for each address of a lane's
records, covering every lane in each step: 512 steps with two lanes and 1,024
with one. It clears busy at its last step. The snapshot acts at the edge
after the write that starts it. It copies the counters as they stand before
the edge at which it acts.

Register ring
-------------

Controllers form a ring, one per head module, and the host sends one frame
at a time and waits for it to come back before it sends the next.
``ring_clk`` may stop between frames while the core runs, and ``ring_rst_n``
may be asserted while it is stopped.

Frames
~~~~~~

A frame is six consecutive valid bytes, with at least one idle cycle
(``ring_in_valid`` low) before and after it.

======  ==========================================================
byte    contents
======  ==========================================================
0       hop count
1       [7] done, [6] write, [5:0] register address
2 to 5  data, most significant byte first
======  ==========================================================

A controller starts a frame only when ``ring_in_valid`` rises after an idle
cycle, and takes it only when the cycle after its sixth byte is idle. A run of
valid bytes of any other length is discarded. A frame that ends while the
controller is still busy with an earlier frame is discarded.

Number the ``ring_clk`` edges at which the bytes of a taken frame are sampled
R1 to R6, and the edge at which the idle cycle after them is sampled R7. The
controller decrements the hop count.

* If the result is not zero, the frame is forwarded with the new hop count
  and otherwise unchanged: byte k is driven on ``ring_out_data`` with
  ``ring_out_valid`` high from edge R8+k to edge R9+k, for k = 0 to 5.
* If the result is zero, the frame is addressed to this controller, which
  performs the access and then returns the frame with hop count 0xFF, the done
  bit set, and for a read the register value in bytes 2 to 5 (a write's data
  is returned unchanged).

A frame that reaches its controller while the core is in reset, or whose
request the core answers as discarded, is returned with hop count 0xFF, the
done bit clear and its data unchanged.

Handshake with the core
~~~~~~~~~~~~~~~~~~~~~~~

An addressed frame is loaded into the transfer buffer at R7, and the request
to the core rises at R8. The request and acknowledge are levels of a
four-phase handshake, each passed through two flops in the receiving clock
domain.

1. The core answers at the first ``clk`` edge at which its second request
   flop is high, its acknowledge is low and the core is not in reset. It
   raises its acknowledge at that edge and, unless it discards the request
   (below), performs the access and loads its return register with the done
   bit set and the register's value as it was before that edge.
2. At the first ``ring_clk`` edge A at which the ring side's second
   acknowledge flop is high while its request is high, the ring side takes
   the done bit and, for a read that is done, the returned value, drops its
   request, and starts the returned frame: byte k is driven from edge A+k to
   A+k+1.
3. The core drops its acknowledge at the first edge at which its second
   request flop is low.
4. The ring side starts no new access until its second acknowledge flop is low.

The following details complete the handshake:

* A frame that is returned without an access because the core is in reset
  at R7 drives byte 0 from R8, like a forwarded frame. A frame returned after
  the acknowledge drives byte 0 from A.
* The controller is busy from R7 until the last byte of the frame is driven
  (R13 or A+5), and also while its second acknowledge flop is high. This
  holds for forwarded frames too.
* ``ring_out_data`` is 0 while ``ring_out_valid`` is low.

The transfer buffer's address and data registers have no reset and are held
from R7 until the acknowledge is seen, so the core reads them as a qualified
crossing. On the core side the request flops, the acknowledge and the return
register have no reset, and the core reset does not change them. The return
register changes only at the edge at which the acknowledge rises, and holds
from then until the ring side's request has fallen, whatever core resets come
between. The ring side therefore reads it as a qualified crossing too.

The core's synchronized reset is passed into the ring domain through two
flops. If the second of them is high at R7, the request does not rise and the
frame returns not done. Once the request has risen, the ring side waits for
the acknowledge whatever the core does, so the done bit always tells what the
core answered.

A flop on ``clk`` keeps the core reset as it was at the previous edge, so it
is still set at the first edge after a core reset ends. A request whose
second request flop is high and not yet acknowledged at that edge is answered
as discarded, because it may have reached the core while the core was in
reset. The core raises its acknowledge and clears the return register's done
bit without performing the access, and the return register keeps its data. A
frame therefore returns either done, with the value read for a read, or not
done with its data unchanged, and never a mix of the two. An access that the
core performed before a core reset keeps its done answer, and the reset then
acts on the registers as usual.

Resets
------

``rst_n`` passes through a reset synchronizer, so it asserts and releases on
``clk`` edges two cycles after the port. Every core register that is reset is
reset synchronously, so no clear reaches a macro input in the middle of a
cycle. ``ring_rst_n`` asserts the ring registers asynchronously. It is
released through two flops, so the ring registers act from the third
``ring_clk`` edge after ``ring_rst_n`` rises, and a frame is started only
after an idle cycle sampled at or after that edge.

========================  ============================================  ============================
reset                     clears                                        keeps
========================  ============================================  ============================
core (``rst_n``)          lanes, sequencer, buffers, queues, counters,  state and record macros,
                          commands, configuration registers             core handshake
                          (``CONTROL.enable`` = 0)
ring (``ring_rst_n``)     frame decoder, output, ring handshake side    core, registers
========================  ============================================  ============================

``desc_ready`` and ``result_valid`` fall just after the second edge at which
``rst_n`` is sampled low, one edge before the core registers are reset. They
stay low during the core reset and at the first edge after it ends, and
descriptors and results in flight are lost. A sample that is sampled at or
before the last edge of a core reset is neither written nor counted. During a
ring reset ``ring_out_valid`` is low, and a frame being received or sent is
lost. A ring reset alone abandons an access in flight (the frame is lost, and
the core drops its acknowledge when it sees the request fall). A core reset
alone lets a request in flight finish as section Handshake with the core
describes, so neither reset replays nor invents a register access.

Minimum reset lengths:

* ``rst_n`` low for at least 4 ``clk`` cycles: two cycles of synchronizer delay
  and two cycles in which the synchronous resets act.
* ``ring_rst_n`` low for at least 3 ``ring_clk`` cycles and, when the core
  is running, for at least 3 ``clk`` cycles so that the core sees the request
  fall.

Both resets may overlap in any order. The macros' contents are never changed
by a reset. A state or record write captured at the edge at which the core
reset reaches the registers still completes.

Scan
----

In scan shift, ``scan_en`` and ``scan_mode`` are 1 and 25 MHz is applied to
``clk`` and ``ring_clk``. ``scan_mode`` forces the clock gates on and makes
both reset synchronizers pass their reset input straight through. Chain 7
holds the ``ring_clk`` registers and chains 0 to 6 the ``clk`` registers.

Revision B
----------

Revision B adds a floor on the two diagonal covariance terms, p11 and p22,
behind one new bit of ``CONTROL``. With the bit clear it behaves exactly as
revision A. Everything not named here is the same in both revisions.

=================  =====================  ====================================
item               revision A             revision B
=================  =====================  ====================================
``ID``             0x4E4D0002             0x4E4D0012 (revision field 1)
``CONTROL`` [1]    reads 0, ignores       clamp enable, read-write, reset 0
                   writes
floor              none                   p11 and p22 written no lower than
                                          the floor while ``CONTROL`` [1] is 1
=================  =====================  ====================================

The floor is 1/256 of the start value p0, the ``P_INIT`` register read as a
24-bit two's-complement number, rounded toward minus infinity. Its bit-exact
form and its value for zero, negative, small and the reset value of p0 are in
the arithmetic specification, section Covariance floor (revision B). The
floor acts in every slot that writes a nozzle's state, of warm and restart
windows alike: after the saturation of the update and before the write.
Only the written p11 and p22 change, so the floor shows from the nozzle's next
slot on. The core reset clears ``CONTROL`` [1] with the enable.

The floor uses the lane's registered copy of ``P_INIT``. ``CONTROL`` [1] may
therefore be changed, like ``P_INIT``, only while no descriptor is
outstanding, and a change at any other time takes effect at a cycle that this
specification leaves open; the state write at that cycle may also take a floor
or a clamp decision that is neither the old nor the new one, since revision B
gives the paths from both registers to the state macros two cycles. Because a write to ``CONTROL`` sets both bits, a
host that clears and sets the enable while descriptors are outstanding must
write bit 1 unchanged.

State written by revision A, or by revision B with the bit clear, is a valid
warm start with the bit set. Its terms are floored at their next write.

Revision A1
-----------

Revision A1 is revision A with one sticky status flag, command lost, for a
host whose write to ``COMMAND`` is ignored because a command is running. Its
base layers are revision A's with a second spare pool added (Floorplan,
section Revision A1's pool), and the flag is made from that pool on the metal
layers alone. Everything not named here behaves exactly as in revision A.
Revision B has no such flag, and its ``COMMAND`` [1] reads 0.

=================  =====================  ====================================
item               revision A             revision A1
=================  =====================  ====================================
``ID``             0x4E4D0002             0x4E4D0022 (revision field 2)
``COMMAND`` [1]    reads 0                command lost, read-only, reset 0
``CONTROL`` [1]    reads 0, ignores       reads 0, ignores writes
                   writes
=================  =====================  ====================================

The flag is set at the edge of a ring write to ``COMMAND`` that revision A
ignores because a command is running, that is, a write at an edge at which
``COMMAND`` [0] reads 1. It is set by such a write whatever the value written,
so a write of a code other than 1 to 4 while busy sets it too. It is cleared
at the edge of a write that starts a command, and by the core reset. A write
of another code while no command runs neither sets nor clears it, and a read
of ``COMMAND`` leaves it as it is. The ring reset does not change it. The
flag's register is on the core clock, so a ring read of ``COMMAND`` returns
busy and the flag as they are just before the edge at which the core takes
the access. The register table above gives revision A's ``ID`` and
``COMMAND``, and this section overrides it for revision A1.

The flag does not tell the codes apart because revision A's netlist decodes
the command code only together with the idle condition, in the start strobes
of the record commands and of the snapshot. No net separates a write of
codes 1 to 4 from a write of another code while a command runs, and the
flag's few spares can't add that decode.
