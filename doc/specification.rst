=========================================
Spike-detection engine: specification
=========================================

The spike-detection engine (``spd_engine``) takes band-passed samples of 512 recording
channels from the probe hub, whitens each channel against its neighbours, computes the
nonlinear energy of the whitened trace, compares it with a per-channel threshold that
follows the running mean of that energy, and reports each spike as an event record.
Every Nth frame it also updates a covariance estimate of each channel with its next seven
neighbours, which firmware reads back to compute new whitening rows.

The netlist must match the formats and arithmetic below bit for bit, and the timing at
the ports as stated. The reference model (``model/spd_model.py``) implements them, and the
testbench compares every output beat with the model.

The engine is one of eight in the processor. It runs on one clock, ``clk``, at 1.1 GHz
(909 ps) and has one synchronous reset, ``rst_n``.

Ports
=====

==================  ====  =====  ======  ==============================================
port                dir   bits   edge    use
==================  ====  =====  ======  ==============================================
clk                 in    1      south   core clock, 909 ps
rst_n               in    1      west    synchronous reset, active low
s_axis_tdata        in    32     west    sample beat or configuration word
s_axis_tuser        in    1      west    0 sample beat, 1 configuration beat
s_axis_tlast        in    1      west    last beat of a frame or of a packet
s_axis_tvalid       in    1      west    input handshake
s_axis_tready       out   1      west    input handshake, driven by a register
m_axis_tdata        out   64     east    event record or covariance response word
m_axis_tuser        out   1      east    0 event, 1 covariance response
m_axis_tlast        out   1      east    1 on each event, and on the last response beat
m_axis_tvalid       out   1      east    output handshake, driven by a register
m_axis_tready       in    1      east    output handshake
scan_en             in    1      south   scan shift enable, test enable of every ICG
scan_in             in    8      south   scan chain inputs
scan_out            out   8      south   scan chain outputs, tied low in the RTL
==================  ====  =====  ======  ==============================================

Both streams follow AXI4-Stream: a beat transfers on a rising edge of ``clk`` where
``tvalid`` and ``tready`` are both 1. ``m_axis_tvalid`` stays 1, with the beat unchanged,
until the beat transfers. ``s_axis_tready`` and ``m_axis_tvalid`` come from registers and
never combinationally from an input.

Samples and frames
==================

A sample is a 12-bit two's-complement number. A sample beat (``s_axis_tuser`` = 0) carries
two channels: the even channel 2k in ``tdata[11:0]`` and the odd channel 2k+1 in
``tdata[27:16]``. Bits ``[15:12]`` and ``[31:28]`` are ignored.

A frame is 256 sample beats, beat k carrying channels 2k and 2k+1, with ``tlast`` on beat
255. Frames are numbered from 0 after reset. The frame number F counts every frame that
starts, and an event carries F modulo 2^16.

In the equations below, ``s[c]`` is the sample of channel c in the current frame, and
``s[c]`` is 0 for c < 0 and for c > 511. Samples of disabled channels are used as given.

Processing of a channel
=======================

Each enabled channel c (``CH_EN[c]`` = 1) is processed once a frame. A disabled channel
reads no memory, writes no memory, gives no crossing and no event, and its history row
and covariance row stay as they are.

History row
-----------

Each channel has a 64-bit history row, written once a frame when the channel is
enabled:

==========  ======  ===============================================
bits        name    content
==========  ======  ===============================================
[15:0]      x1      whitened sample of the last frame, x(t-1)
[31:16]     x2      whitened sample of the frame before, x(t-2)
[59:32]     mean    running mean of the energy, unsigned
[63:60]     lock    lockout count, unsigned
==========  ======  ===============================================

A channel's history is valid once it has been processed in a frame since it was last
enabled. Reset makes every channel's history invalid, and so does a register write that
changes the channel's ``CH_EN`` bit from 0 to 1. A channel whose history is invalid
starts from the initial row: x1 = 0, x2 = 0, mean = 0, lock = ``LOCKOUT``. The first
``LOCKOUT`` frames after an enable therefore give no event while the mean settles.

Whitening
---------

The coefficient row of channel c holds eight signed 12-bit coefficients ``w[c][k]``,
k = 0..7, for the sites c-4+k. The accumulator is exact::

    acc = sum over k = 0..7 of w[c][k] * s[c-4+k]          (27-bit signed)
    x   = sat16((acc + r) >> WSHIFT)

where ``>>`` is an arithmetic shift (rounding towards minus infinity), r is
2^(WSHIFT-1) for WSHIFT > 0 and 0 for WSHIFT = 0, and sat16 clamps to
[-32768, 32767]. x is the whitened sample x(t) of this frame.

Energy
------

The energy is the nonlinear energy operator of the whitened trace, taken one frame
back, psi(t-1) = x(t-1)^2 - x(t) x(t-2), as in "Real-Time neural signal decoding on
heterogeneous MPSoCs based on VLIW ASIPs", Section 4.2::

    psi = x1 * x1 - x * x2                                (33-bit signed, exact)
    e   = max(psi, 0) >> 3                                (28-bit unsigned)

psi is below 2^31, so e fits 28 bits. The three dropped bits make e fit the mean field.

Threshold and crossing
----------------------

The threshold is the running mean scaled by the channel's 16-bit unsigned scale, taken
from its coefficient row as a number with 8 fraction bits (256 is 1.0). The mean is the
one read from the history row, before this frame's update::

    thr      = (mean * scale) >> 8                        (36-bit unsigned)
    crossing = e > thr

This is the mean-scaled threshold Th = C (1/N) sum NEO of the same section, with the
window average replaced by an exponential average.

Running mean
------------

::

    mean' = mean + ((e - mean) >> MSHIFT)                 (arithmetic shift)

mean' always lies between mean and e, so it fits 28 bits and needs no saturation.

Events and lockout
------------------

A crossing of channel c is an event when all of these hold:

- lock = 0 in c's history row (after the initial-row rule)
- c beats every other crossing channel d with ``|d - c| <= 3`` in the same frame. c beats d
  when e[c] > e[d], or when e[c] = e[d] and c < d.

Locked crossings take part in the comparison, so a locked channel with a larger energy
suppresses its neighbours' events. Disabled channels and channels outside 0..511 have
no crossing.

The lockout count written back for channel c is::

    lock' = LOCKOUT                 if any channel d with |d - c| <= 3 has an event
    lock' = max(lock - 1, 0)        otherwise

The history row written back is x1' = x, x2' = x1, mean', lock'.

Covariance
----------

A frame is a covariance frame when ``COV_N`` is not 0 and the covariance counter K
equals ``COV_N`` - 1 at the frame's first beat. At that beat K then becomes 0 if the frame
is a covariance frame, and K + 1 otherwise. Reset and every write to ``COV_N`` set K
to 0. With ``COV_N`` = 1 every frame is a covariance frame; with ``COV_N`` = 4, frames
3, 7, 11 and so on after reset.

In a covariance frame each enabled channel c updates its eight 32-bit signed terms
C(c, c+k), k = 0..7, from raw samples::

    P     = (s[c] * s[c+k]) << 8                          (32-bit signed)
    C'    = C + ((P - C) >> CSHIFT)                       (arithmetic shift)

C' lies between C and P, so it stays within [-2^30, 2^30] and needs no saturation.
Terms with c+k > 511 take s[c+k] = 0 and so decay towards 0.

The covariance row of a channel is 256 bits: term k in bits ``[32k+31:32k]``.

Ordinary processing (whitening, energy, events, history) runs in covariance frames as in
any other frame.

Configuration
=============

Configuration packets arrive on ``s_axis`` with ``tuser`` = 1, between frames. A packet is
a header beat and its payload, and ends with the beat that has ``tlast`` = 1. The header
holds the opcode in ``tdata[31:28]``.

=======  ===================  ================  ==================================
opcode   packet               header operand    payload
=======  ===================  ================  ==================================
1        register write       [7:0] address     1 beat: the 32-bit value
2        coefficient write    [8:0] channel     4 beats: row bits [31:0] first
3        covariance read      [8:0] channel     none (tlast on the header)
=======  ===================  ================  ==================================

A packet takes effect only when its length is exactly right: 2 beats for a register
write, 5 for a coefficient write, 1 for a covariance read. Header bits outside the
operand are ignored. A coefficient write stores payload beat i in row bits
``[32i+31:32i]``, with bits ``[127:112]`` forced to 0.

Every write takes effect from the next frame's first beat on.

Coefficient row
---------------

============  ================================================
bits          content
============  ================================================
[12k+11:12k]  w[c][k], signed, for site c-4+k, k = 0..7
[111:96]      scale, unsigned, 8 fraction bits
[127:112]     0
============  ================================================

The coefficient rows are not initialised. Firmware must write a channel's row before it
sets the channel's ``CH_EN`` bit.

Registers
---------

=========  =============  =======  ============  ========================================
address    name           bits     reset value   function
=========  =============  =======  ============  ========================================
0x00-0x0F  CH_EN          [31:0]   0             word w enables channels 32w .. 32w+31
0x10       COV_N          [7:0]    0             covariance frame period; 0 turns it off
0x11       WSHIFT         [3:0]    10            whitening shift
0x11       MSHIFT         [11:8]   4             running-mean shift
0x11       CSHIFT         [19:16]  4             covariance shift
0x12       LOCKOUT        [3:0]    4             lockout length and warm-up, in frames
=========  =============  =======  ============  ========================================

Bits outside the fields are ignored. A write to any other address has no effect. There
is no register read.

Covariance read
---------------

A covariance read of channel c sends the channel's covariance row on ``m_axis`` as four
beats with ``tuser`` = 1. Beat i carries C(c, c+2i) in ``tdata[31:0]`` and C(c, c+2i+1) in
``tdata[63:32]``. Beat 3 has ``tlast`` = 1, the others 0. The row read is the one that
every earlier covariance frame has completed.

Output records
==============

An event is one beat with ``tuser`` = 0 and ``tlast`` = 1:

==========  ==========================================
bits        content
==========  ==========================================
[27:0]      energy e
[31:28]     0
[40:32]     channel c
[47:41]     0
[63:48]     frame number F modulo 2^16
==========  ==========================================

Events leave in the order of their frames, and within a frame in rising channel
order. A covariance response leaves after every event of the frames before its packet,
and before any event of a later frame. No event and no response is ever dropped.

Flow control and ordering
=========================

- A configuration header waits in the two-entry input buffer until the engine is idle:
  every sample beat accepted before it has been processed, every history and covariance
  write-back has been done, the event queue is empty and no event waits on ``m_axis``,
  and no covariance response is waiting or being sent. The buffer takes the header and
  one more beat, then ``s_axis_tready`` falls until the header is executed. Payload beats
  after an executed header are not held. Sample beats are never held for this rule.
- The first beat of a frame waits in the same way while a covariance read has been
  executed but its row has not yet been copied into the response buffer. The response's
  first beat is offered on ``m_axis`` in the cycle after that copy. Until then ``s_axis``
  accepts, after the read's header, only the beats that the input buffer can hold: two,
  or one when the next frame is a covariance frame. With a frame sent right behind a
  read, for example, its beat 2 (beat 1 of a covariance frame) is accepted at the
  earliest in the cycle in which the response's first beat is offered.
- In a covariance frame, sample beats are accepted at most every other cycle, except
  that beat 1 can follow beat 0 in the next cycle. A covariance frame takes 512 cycles
  and an ordinary frame 256 cycles, back to back.
- Sample beats are held while the event queue's free entries are fewer than the events
  that the beats already accepted can still produce. So the event queue never overflows,
  whatever ``m_axis_tready`` does.
- After reset, ``s_axis_tready`` stays 0 until the clear sequence has ended (section
  Reset).

Malformed input
===============

Each case has one outcome:

============================================  ==============================================
input                                         outcome
============================================  ==============================================
``tlast`` on sample beat k < 255 (short)      the frame ends, and beats k+1 .. 255 are
                                              taken as zero samples. They are generated
                                              inside as if the hub had sent them right
                                              behind beat k, so one a cycle (every other
                                              cycle in a covariance frame) while the event
                                              queue has room, and the latency bound counts
                                              from the zero beat that completes the event.
                                              Until the last of them the buffer takes at
                                              most one more beat, which counts as taken
                                              after them.
beat 255 without ``tlast`` (long)             the frame ends at beat 255, and later beats
                                              are accepted and dropped up to and including
                                              the next beat with ``tlast``
configuration beat inside a frame             accepted and dropped as no frame beat, and
                                              its ``tlast`` is ignored
unknown opcode (0, 4 .. 15)                   the packet is accepted and dropped
packet of the wrong length                    the packet is accepted and dropped
============================================  ==============================================

Inside a packet every beat up to ``tlast`` belongs to the packet, whatever its ``tuser``,
so a register write whose payload beat has ``tuser`` = 0 still takes effect. While beats
are dropped after a long frame, configuration beats are dropped too, up to and including
the next beat with ``tlast``.

Reset
=====

The block has one clock domain, so a reset always resets the whole block.

- ``rst_n`` is sampled on every rising edge. At the first edge where it is 0,
  ``s_axis_tready`` and ``m_axis_tvalid`` go to 0. An ``s_axis`` beat whose handshake
  falls on that edge is discarded, and the hub must treat it as not delivered. An
  ``m_axis`` beat whose handshake falls on that edge is delivered.
- While ``rst_n`` is 0 and through the clear sequence after it rises, ``s_axis_tready``
  is 0 and ``m_axis_tvalid`` is 0. ``s_axis_tready`` is first 1 at the 258th rising edge
  with ``rst_n`` at 1, and a beat offered at that edge is accepted like any other.
- Reset discards every frame, packet, queued event and response in progress. A
  coefficient write whose last beat is accepted before the first edge with ``rst_n`` at
  0 is written, and one cut off by reset leaves the old row. A response cut by reset
  ends without its ``tlast`` beat. The receiver must drop it when the engine is reset.
- Reset returns every register to its reset value, sets the frame number and the
  covariance counter K to 0, and marks every channel's history invalid. The clear
  sequence writes 0 to every covariance row and every history row. Coefficient rows keep
  their contents.

Timing
======

These figures are measured by the testbench with ``m_axis_tready`` held at 1.

- ``frame_cycles``: from the first beat of an ordinary frame to the first beat of the
  next, back to back. At most 256.
- ``cov_frame_cycles``: the same for a covariance frame. At most 512.
- ``event_latency_cycles``: from the accepted beat that completes an event to the
  event's handshake on ``m_axis``. At most 21. The beat that completes the event of
  channel c is the one that holds sample min(c+6, 511), because the decision needs the
  energy of channel c+3, whose whitening window ends at sample c+6. The bound holds in
  every frame type and with any pause of ``s_axis_tvalid`` after that beat.

Power workloads
===============

Power is given for standard cells only, at the typical corner, from testbench activity on
the routed netlist.

========  ===========================================================================
load      workload
========  ===========================================================================
full      back-to-back frames, all 512 channels enabled, ``COV_N`` = 4, so the window
          holds at least one covariance frame
quarter   the same frames with 128 channels enabled (channels 0..127)
idle      configured as for full load, then no frames
========  ===========================================================================

Idle power must be at most 15% of full-load power, quarter-load power at most 40%.

Pipeline
========

This section gives the cycle schedule of the implementation, which is not needed to
match the model. The rules of sections Flow control and ordering and Malformed input hold
at the ports, and beyond them the ports show only the order of the output beats and the
timing figures above. Cycle A is the cycle of the s_axis handshake of a sample beat, and
the beat is a step in cycle W = A+1. Step b gives the lanes channels 2b-2 and 2b-3, whose
whitening windows (sites c-4 .. c+3) are complete with beat b, and in a covariance frame
channels 2b-6 and 2b-7, whose covariance windows (samples c .. c+7) are complete. Channel
c is processed by lane c mod ``LANES``. A lane takes one channel a cycle and never stalls.

Stages
------

=====  =========  ======================================================================
cycle  unit       work
=====  =========  ======================================================================
A      front end  s_axis handshake into the two-entry input buffer
A+1    front end  step: the window of beats b-4 .. b goes to the lanes; each lane loads
                  its window register; COEF read for the lane's next channel
A+2    lane       eight 12x12 products; history read (last frame's bank or tail store)
A+3    lane       adder tree with the rounding constant; history row captured
A+4    lane       shift and saturate to x; threshold partial products (mean x scale)
A+5    lane       energy products x1 x1 and x x2; threshold plus one
A+6    lane       energy e and crossing into the token register
A+7    events     token on the lane outputs, sampled by the event unit at its end
A+8    events     decision of channel c-3 and write into the 16-entry event queue
A+9    events     m_axis register loaded
A+10   events     m_axis handshake, with ``m_axis_tready`` high and the queue empty
=====  =========  ======================================================================

Every memory is a single-port macro and takes one read or one write a cycle. Read data
appears after the clock edge that takes the address and is valid in that cycle only, so it
is captured in a register at the next edge. A read in the cycle of a write returns the old
word.

The COEF row of a channel is read in the step before the channel's own step and held in
a capture register, so a pause of the input costs nothing. The running mean' is formed in
A+7 and waits with the row in an eight-entry queue of the lane until the event unit returns
the channel's lockout, at most 4 cycles after it has sampled the token of min(c+6, 511).
The history row is written one cycle after that response.

Event latency
-------------

An ordinary channel c <= 505 is decided when the token of c+3 arrives. The beat holding
sample c+6 completes that window, so the event's handshake is 10 cycles after that beat.

After beat 255 two flush steps, in the two cycles after its step, finish channels 509 and
510, then 511, from a tail register that holds samples 504 .. 511. They wait for no input.
Channel 511 is a step in A+3 and its token reaches the event unit in A+9, where it decides
channels 508 .. 511 together, so their events leave 12 cycles after beat 255. A covariance
frame has the same figures, since its flush steps follow beat 255 at the same distance.
Each event queued ahead adds one cycle. The testbench measured at most 12 cycles
(``test=workload``, ``test=pause``, ``test=covariance``), against the bound of 21.

History rows
------------

Lane l keeps the history of channel c = ``LANES`` r + l in row r of its two HIST banks, so
at two lanes row 200 of lane 0 holds channel 400 and row 200 of lane 1 channel 401. A
bank row is written only by the clear sequence and by the write-back of an enabled
channel. A disabled channel's token goes through the lane and the event unit like any
other, but its write-back queue entry makes no write, to a bank or to the tail store.
None of this shows at the ports, so it is checked by an assertion bound into each lane
of the RTL (``tb/spd_engine_monitors.sv``): every bank and tail-store write must be to the
row of a channel that was enabled in its last slot.

History tail store
------------------

Frame n reads the history bank of parity n mod 2 and writes the other one, which frame
n+1 reads. The history row of channel c is written at most W(c+6) + 6 + 4 + 1 cycles
after the step of c+6: the token after 6 cycles, the lockout response within 4, and the
write register. With frames back to back, the step of channel 516-2D of lane 0 (the
last row below the tail, 510-2D, plus 6) is at most W255 + 4 - D, and frame n+1 reads its
first row (channel 0) at W255 + 3 at the earliest. Every write of frame n to the bank is
before that read when W255 + 15 - D < W255 + 3, so D = 13. Lane 1 gives the same bound.
The last D = 13 rows of each lane (channels 486 .. 511 at two lanes) are kept in a tail
store of 13 x 64 flops, which every frame reads and writes in place of the banks. The bank
rows of those channels are never used. No read and write meet on one bank.

Covariance schedule
-------------------

In a covariance frame ``s_axis_tready`` rises only in every other cycle and only with the
input buffer empty, so sample beats are accepted at most every other cycle, except that
beat 1 can follow beat 0 in the next cycle while ``s_axis_tready`` is still set by what
came before the frame: an ordinary frame, or the ``COV_N`` write that makes it a
covariance frame. Beat 1 then waits in the buffer for the frame's next step. Every
step falls on cycles of one parity. The frame takes that parity from its first beat,
unless COV accesses of the frame before are still in flight.

=====  ======================================================================
cycle  work on the covariance slot of step W
=====  ======================================================================
W      operand register loaded with samples c .. c+7 (only in covariance frames)
W+1    COV read (cycles of the other parity); eight 12x12 products
W+2    COV row captured; P = s[c] s[c+k] << 8 split into P >>> CSHIFT and its
       low CSHIFT bits
W+3    update of the eight terms into the write register
W+4    COV write (cycles of the step parity)
=====  ======================================================================

The update C' = C + ((P - C) >>> CSHIFT) is formed as
C + not(C >>> CSHIFT) + (P >>> CSHIFT) + k, where k is 1 when the low CSHIFT bits of C do
not exceed those of P. This equals the expression in section Covariance for every C and
P, and leaves one carry-save level and one adder after the captured row.

Channels 505 .. 511 would need steps 256 to 259. After beat 255 of a covariance frame four
covariance flush steps take them from the tail register, on the next four cycles of the
step parity, while the next frame's first steps may already run. Those steps have no
covariance slots, and the first of them is channel 0 at step 3. The running mean uses the
same split form as the covariance update.

Frame boundary
--------------

The next frame's beat 0 may be a step in the cycle after beat 255, in parallel with the
flush steps. The flush steps use lanes that the next frame's steps 0 and 1 leave free,
and the window of the new frame reads samples before beat 0 as zero. With frames back to
back, the token of channel 511 (lane 1, frame F) and the token of channel 0 (lane 0, frame
F+1) reach the event unit in the same cycle. A configuration header waits until the front
end, the lanes (queues, write-backs and covariance write-backs included) and the event unit
are idle. A register write, a coefficient write (written in the cycle of its last beat)
and a mask change take effect for a frame whose first beat is a step in the next cycle.
Each lane keeps its own copy of ``WSHIFT``, ``MSHIFT``, ``CSHIFT`` and ``LOCKOUT``, loaded
in the cycle after the front end's register. A lane first uses them in its adder tree, two
cycles after the frame's first step, so the copy is never seen at the ports. Reset loads
every copy with its register's reset value, so from the first cycle after reset each copy
equals its register, except in the one cycle after a register write changes it. The
same bound assertions check this in every cycle out of reset.

Clock gating
------------

Every register bank has its own ICG, enabled in the cycles that load it. A disabled
channel's slot opens no lane gate, and its write-back queue entry keeps only the enable
bit. Each SRAM's clock is gated by its chip enable, because the macro's clock pin draws
power at every edge. In a step from which no lane loads its window, the window bus from
the front end reads zero, so its 108 wires do not switch for disabled channels.

Test case files
===============

The model writes the testbench's inputs and expected outputs into ``tests/cases``, one
pair of files a scenario, ``NAME.stim`` and ``NAME.exp``, both read by ``$readmemh``.
Every line is one hexadecimal word; lines starting with ``//`` are comments.

``NAME.stim``, 64-bit words:

==========  ================================================================
bits        content
==========  ================================================================
[31:0]      ``tdata``, or the argument of a command
[32]        ``tuser``
[33]        ``tlast``
[47:40]     idle cycles with ``s_axis_tvalid`` = 0 before this beat
[51:48]     kind: 0 beat, 1 reset (``rst_n`` = 0 for [31:0] cycles, then
            the testbench waits for ``s_axis_tready``), 2 idle (``s_axis_tvalid``
            = 0 for [31:0] cycles), 3 drain (wait until ``m_axis`` has been
            quiet for [31:0] cycles), 15 end
==========  ================================================================

``NAME.exp``, 72-bit words:

==========  ================================================================
bits        content
==========  ================================================================
[63:0]      ``m_axis_tdata``
[64]        ``m_axis_tuser``
[65]        ``m_axis_tlast``
[71:68]     kind: 0 beat, 1 reset (the beats before it are what the model
            gives without the reset, and the testbench compares those it
            received before the reset as a prefix), 15 end
==========  ================================================================

Every scenario starts with a reset command.
