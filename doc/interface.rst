=========================
Interface and collisions
=========================

The engine has two streams, a clock, a reset and the scan ports. Beat formats, the
register map and the packet formats are in the specification, sections Ports, Samples and
frames, Configuration and Output records.

Normal operation
================

Firmware configures the engine between frames. A typical start after reset:

#. Wait for ``s_axis_tready`` (it rises once the clear sequence has written every history
   and covariance row to zero, at the edge given in the specification, section Reset).
#. Write the shifts, ``LOCKOUT`` and ``COV_N`` (register write packets).
#. Write the coefficient row of every channel that will be enabled.
#. Write ``CH_EN``.
#. Send frames. Each frame is 256 sample beats, ``tlast`` on beat 255.

Events leave on ``m_axis`` in frame order and rising channel order. After a covariance
frame, firmware sends covariance read packets, receives four beats for each, computes new
whitening rows and writes them between two later frames.

An ordinary frame takes 256 cycles and a covariance frame 512, because in a covariance
frame ``s_axis_tready`` is high at most every other cycle, except that beat 1 can follow
beat 0 in the next cycle.
``s_axis_tready`` also falls while the event queue could not take the events of the
beats already accepted, which only happens while ``m_axis_tready`` is held low.

Collisions
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests that meet
     - outcome
   * - register write or coefficient write while a frame is still in the pipeline
     - The header is held until the engine is idle. The write applies from the next
       frame's first beat. A frame in flight never sees a half-applied change.
   * - covariance read right after a covariance frame's last beat
     - The header is held until every covariance write-back is done. The response
       carries the row that the frame completed.
   * - two covariance reads back to back
     - The second header is held until the first response has been sent in full.
       Responses leave in packet order.
   * - covariance read followed by a frame's first beat
     - The first beat is held until the read row is in the response buffer. The
       response leaves before every event of that frame.
   * - events of earlier frames queued when a covariance read arrives
     - The header is held until the event queue is empty, so the response leaves after
       them.
   * - coefficient write and covariance read of the same channel
     - Different memories. The order between them is free.
   * - two writes to the same register or coefficient row
     - Packets apply in the order they arrive. The last write wins.
   * - ``CH_EN`` bit rising while the channel's history row holds old data
     - The channel's history is marked invalid. Its first enabled frame starts from the
       initial row.
   * - history write-back of frame n and history read of frame n+1
     - Different banks by frame parity, or the per-lane tail store for each lane's last
       channels. No access waits.
   * - covariance read and write in one covariance frame
     - Reads on the cycles of one parity, writes on the other. The frame takes its
       parity from its first beat.
   * - event queue full and sample beats arriving
     - Sample beats are held. No event is dropped.
   * - ``rst_n`` falling during a handshake on ``s_axis``
     - The beat at the first edge where ``rst_n`` is 0 is discarded. The hub must resend
       it after the clear sequence.
   * - ``rst_n`` falling while an event or response is waiting on ``m_axis``
     - It is discarded. ``m_axis_tvalid`` falls at that edge. An ``m_axis`` beat whose
       handshake falls on that edge is delivered. A response cut by reset ends without
       its ``tlast`` beat, and the receiver must drop it when the engine is reset.
   * - malformed frames and packets
     - One outcome each, in the specification's section Malformed input.
