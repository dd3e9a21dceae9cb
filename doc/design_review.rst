=============
Design review
=============

These faults were found in the plan before design work, by working through ordinary
operation, limits and errors, and the budgets (R1 to R9), and in a second pass (S1 to
S4). A row stays open until its covering run passes.

Testbench runs are named as in ``design.json`` (``test=NAME``). The state column gives the
result of the last run named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - Two ordinary frames back to back. A history row is written about 13 cycles after
       its read, so frame n writes its last channels into the bank that frame n+1 reads
       from its first cycle. A single-port macro cannot take both.
     - high
     - Ping-pong by frame parity, and a per-lane tail store of D rows in flops for the
       last D channels of each lane, read by the next frame in place of the bank.
     - ``test=edges``, ``test=workload`` (frame_cycles 256)
     - closed (testbench at 5f2fa7d)
   * - R2
     - After reset, frame 0 reads history and covariance rows that were never written.
       A channel disabled for some frames resumes from a row two frames old.
     - high
     - Clear sequence writes zero to every history and covariance row (256 cycles,
       ``s_axis_tready`` low). A history-valid bit per channel, cleared by reset and by
       the channel's ``CH_EN`` bit rising, selects the initial row.
     - ``test=reset``, ``test=edges`` (disable and re-enable), gate-level simulation
       from four starts
     - closed: gate-level simulation of the synthesised and final netlists passes 11 of
       11 runs from four starts (sign-off of final-02)
   * - R3
     - Covariance frame: a write two cycles after its read takes the next read's cycle.
     - high
     - Read, capture, update, write register, write: writes fall on the cycles of the
       step parity, reads on the other.
     - ``test=covariance`` (rows match, cov_frame_cycles 512)
     - closed (testbench at 5f2fa7d)
   * - R4
     - Covariance frame followed back to back by another frame. Channels 505 to 511
       need their covariance slots after the last beat, where the next frame's first
       windows arrive.
     - high
     - The last channels take their samples from a tail register in the next frame's
       first slots, which carry no covariance work.
     - ``test=covariance`` (rows of channels 500 to 511), ``test=workload``
     - closed (testbench at 5f2fa7d)
   * - R5
     - ``rst_n`` low for 16 cycles with no traffic. Registers behind closed clock gates
       see no edge and keep stale state. After a reset in mid-frame with the output
       stalled, stale events leave after release.
     - high
     - ``rst_n`` registered once on the ungated clock. The registered reset is ORed into
       the enable of every clock gate whose registers carry a reset. ``s_axis_tready``
       stays low through reset and the clear sequence.
     - ``test=reset``, gate-level simulation from four starts
     - closed: gate-level simulation passes from four starts (sign-off of final-02)
   * - R6
     - A covariance read right after a covariance frame meets the write-back still in
       flight. A mask change two cycles after the last beat reaches channels still in
       the pipeline.
     - medium
     - A configuration header is held until the engine is idle. Sample beats are never
       held for this rule. Each pair carries its frame number and type.
     - ``test=config``
     - closed (testbench at 5f2fa7d)
   * - R7
     - An event on channels 507 to 511 of a covariance frame, or any event whose
       completing beat is followed by a pause of ``s_axis_tvalid``, exceeds 21 cycles.
     - high
     - Each lane loads its window as soon as its samples are in. The frame's last
       windows complete in two flush cycles without more input. The worst case is
       counted in the specification, section Pipeline.
     - ``test=pause``, ``test=covariance``, ``test=workload`` (event_latency_cycles)
     - closed: 12 cycles (testbench at 5f2fa7d)
   * - R8
     - Quarter load with 128 channels enabled. The window shifts every beat and feeds
       32 multipliers, so quarter load lands near 51% of full load against 40%.
     - high
     - Operand isolation by registers: the lane's window register is clocked only for
       enabled channels, the covariance operand register only in covariance frames, and
       the coefficient capture holds for disabled channels. The window bus reads zero in
       steps that no lane loads from, the SRAM clocks are gated by their chip enables, and
       a disabled channel's write-back entry keeps only its enable bit. The clock tree's
       ungated balancing chains use BUFx2 and the buffers that feed the gates BUFx16f.
     - power at quarter and full load from testbench activity on the routed netlist
     - closed: 39.88% in final-04 (40.64% in final-02, 43.15% in power-01). The last
       points came from the clock tree's always-on buffers.
   * - R9
     - A lane synthesising to 11,000 or 24,000 cells makes "nearest 50,000" pick
       LANES = 4 (sixteen macros) or 1 (512 cycles a frame).
     - medium
     - LANES is 2 or 4. The planned size is 50,000 cells with eight macros, which only
       LANES = 2 gives. The first synthesis records both counts.
     - cell table per unit at LANES = 2 and 4 in ``runs/``, and a LANES = 4 testbench
       regression
     - closed: run record synth-01, LANES = 4 testbench 11 of 11
   * - S1
     - Every fourth channel has an event (128 in a frame) while ``m_axis_tready`` is low
       for the frame. The lanes never stall, so events are lost once the queue is full.
     - high
     - Sample beats are held while the queue's free entries are fewer than the events
       that accepted beats can still produce. No event is dropped.
     - ``test=backpressure``
     - closed (testbench at 5f2fa7d)
   * - S2
     - Two covariance reads back to back, or a read followed by a covariance frame while
       the output is stalled, overwrite an unsent response.
     - high
     - A 256-bit response buffer in the event unit. A header is held until the engine is
       idle, which includes an empty response buffer. The first beat of a frame is held
       until the read row has reached the buffer.
     - ``test=config``
     - closed (testbench at 5f2fa7d)
   * - S3
     - ``s_axis_tready`` stays high for one cycle after ``rst_n`` falls, while the logic
       behind it is in reset, so a beat is lost.
     - medium
     - The ``s_axis_tready`` register is cleared from the ``rst_n`` pin, at the same edge
       as the reset register. A beat at that edge is discarded, as the specification
       states in section Reset.
     - ``test=reset`` (ready checked in the cycle after the first low sample)
     - closed (testbench at 5f2fa7d)
   * - S4
     - Realigning the lanes makes an odd channel's event wait for the next beat, so a
       pause after the completing beat delays the event without bound.
     - high
     - The lanes process channels 2b-3 and 2b-2 together after beat b, so each channel
       is decided when the energy of c+3 arrives.
     - ``test=pause`` (event_latency_cycles)
     - closed: 12 cycles (testbench at 5f2fa7d)
