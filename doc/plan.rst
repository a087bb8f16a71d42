Nozzle monitor plan
===================

The nozzle monitor watches the residual vibration of one 1,024-nozzle head
module after each firing. Sixteen sense channels deliver 13.5 MS/s each, two
samples per cycle of the 108 MHz core clock. The firing scheduler binds each
channel to one nozzle for a measurement window, a tracker lane fits a
second-order resonator to that nozzle's ringing by two-coefficient recursive
least squares with forgetting, and at the end of the window the extractor turns
the coefficients into ring frequency, damping and amplitude. The classifier
compares them with the nozzle's baseline and sends a verdict to the
nozzle-compensation block.

The block is built flat in sky130hd as ``nozzle_monitor``, with twelve
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. What is seen at the ports and
registers is specified in the interface specification, and the arithmetic in
the arithmetic specification. This note gives the structure, the clocks, the
budgets and the physical plan.

Units
-----

=================  ==============================================================================  =====================================================================
unit               module                                                                          function
=================  ==============================================================================  =====================================================================
ingress            ``ingress``                                                                     registers the stream, two-entry buffer per channel, drops
window sequencer   ``window_sequencer``                                                            descriptors, bindings, markers, windows, early ends
tracker lane (x2)  ``tracker_lane``                                                                the update, one sample per cycle, eight channels interleaved
extractor          ``extractor``                                                                   completion queues, square roots and CORDIC, one entry per 16 cycles
classifier         ``classifier``                                                                  record read, verdict, record write, result queue of 48
register ring      ``config_ring``                                                                 frame decoder and forwarding on ``ring_clk``, handshake into the core
registers          ``control_registers``                                                           register map, commands, status counters
wrappers           ``state_bank``, ``record_bank``, ``clock_gate``, ``sync_cell``, ``reset_sync``  macros, clock gate, synchronizers
=================  ==============================================================================  =====================================================================

``LANES`` (1 or 2, default 2) is the top-level parameter. The delivered build
has two lanes, and one lane is kept as an option for a smaller head survey
rate.

Tracker lane pipeline
---------------------

A channel's next sample arrives eight cycles after its last, so one nozzle's
update runs from the state read at E0 to the state write captured at E7, and
the read of the next slot at E8 sees the write. Each stage has about 7.2 ns of
logic at ss: 9.26 ns less 0.28 ns uncertainty, 1.0 ns clock-to-output, 0.35 ns
setup and 5% derate.

=====  ===========  ==========================================================================
stage  register at  work
=====  ===========  ==========================================================================
S0     E1           macro read data, new sample, command, recoded regressors and their squares
S1     E2           P.phi and theta.phi rounded, first half of phi'.P.phi, forgetting of P
S2     E3           g and e saturated, d resolved
S3     E4           g.g' and g.e, leading-one detect and normalization of d, table lookup
S4     E5           reciprocal by interpolation, alignment by the exponent, forgetting of h
S5     E6           P and theta updates with saturation, diagonal terms kept non-negative
S6     E7           p12 bounded by the smaller diagonal term, into port 0 of the state macros
=====  ===========  ==========================================================================

The regressors x1 and x2 are cleared when a window opens, so each lane keeps
them in per-channel registers, where they are ready before E0. The quadratic
form of d is taken from P and the squared regressors, which takes it off the
path through g. The products that are rounded well above their lowest bit are
fixed-width products (arithmetic specification, section Fixed-width
products), and the three products of the quadratic form share one carry-save
tree. The p12 bound of S6 compares p12 with both
diagonal terms at once. The diagonal terms reach the macro pins without it, so
their paths keep at least 3 ns of slack for the revision B floor, which goes
between the write register and the macro pins.

Flow control
------------

The sense stream has no back-pressure. The front end marks the first sample
that it sends on a channel after each firing with ``sense_first``, and a
binding opens its window only on such a marked sample. Unmarked samples ahead
of a window, and the rest of a firing after its window has closed, are
discarded and counted apart from dropped samples. A marked sample that
arrives while a window is still open belongs to the next firing, so it ends
that window as invalid and opens the pending binding. An armed binding that
sees no marker within ``MARKER_TIMEOUT`` slots ends as invalid. A window that
ends early needs no extraction, so its result goes through an early-end queue
of 48 entries straight to the result queue, and the 16 completion entries
serve normal closes only.

A descriptor binds the first marked sample of its channel after it is taken,
so the scheduler fires a nozzle only once its descriptor is taken. Every
accepted descriptor reserves one of the 48 result entries, so
``result_ready`` back-pressure reaches ``desc_ready`` through these credits
and no result is dropped.

Memories
--------

==============  ========================================  =======================================================================================
bank            macros                                    use
==============  ========================================  =======================================================================================
state, a lane   4 x 512x32, ``g_lane[L].u_lane.u_state``  a1, a2, p11, p12, p22, x1, x2 (128 bits); read on port 1 at E0, written on port 0 at E7
record, a lane  2 x 512x32, ``g_lane[L].u_record``        baseline frequency, damping, amplitude, fault count, valid flag
==============  ========================================  =======================================================================================

The macros register their inputs on the rising edge and read and write after
the falling edge. They have only a typical view, so every figure on a macro
path is an estimate. Neither bank is cleared by a reset.

Clocks, resets and modes
------------------------

============  ========================  ==========================================
clock         frequency                 registers
============  ========================  ==========================================
``clk``       108 MHz, 25 MHz in shift  every unit but the ring front end
``ring_clk``  25 MHz, asynchronous      frame decoder, forwarding, transfer buffer
============  ========================  ==========================================

The two domains meet only in the four-phase handshake of the register ring.
Request, acknowledge and the synchronized core reset each pass through a
two-flop synchronizer. The transfer buffer is held from the frame's load
until the acknowledge is seen, and the return register from the acknowledge
until the request has fallen, so each is read as a qualified crossing. The
constraints bound these crossings by one core period.

The core side of the handshake has no reset. Its acknowledge falls only when
the request has fallen, and its return register changes only at the edge at
which the acknowledge rises, so a core reset can't change an answer that the
ring side may be loading. A flop that keeps the previous edge's core reset
marks the first edge after a reset, at which a request whose second request
flop is high and not yet acknowledged is answered as discarded (interface
specification, section Handshake with the core).

Every core register that has a reset takes it synchronously from
``reset_sync``, so reset assertion is an ordinary timed path and no clear
reaches a macro input in the middle of a cycle. The ring registers are
cleared asynchronously by ``ring_rst_n`` and released through their own
synchronizer. The two timing modes are ``func`` and ``shift``. In ``shift``
both clocks run at 25 MHz, ``scan_en`` and ``scan_mode`` are 1, the clock
gates are forced on and both reset synchronizers pass their input straight
through. There are eight scan chains, seven on ``clk`` and one on
``ring_clk``.

Budgets
-------

==================  ======================================================
item                budget
==================  ======================================================
sense inputs        4.2 ns input delay, 4.8 ns to the first register
descriptors         3.7 ns in and out
results             4.6 ns in and out
ring ports          16 ns of 40 ns
scan ports (shift)  16 ns of 40 ns
crossings           one core period, 9.259 ns, without clock latency
clock               insertion at most 4.0 ns and skew at most 0.6 ns at ss
static drop         3% per rail with 8 mW per macro, designed for 2%
routing             signals met1 to met4, grid on met4 and met5
==================  ======================================================

Port budgets count from the mean clock arrival at the registers.

Size and outline
----------------

The requirements estimate 78,000 placed cells (0.86 mm2) and twelve macros
of 0.25 mm2 in an outline under 7 mm2. The kit's macro is 683.1 by 416.54 um
(0.2845 mm2), so the macros alone take 3.41 mm2 and cells and macros about
4.27 mm2. At the 56% starting utilization this needs a core of about
7.6 mm2, so the utilization and aspect targets decide the outline and the
README reports it against the 7 mm2 estimate. The floorplan note derives the
outline and places the macros.
