=============
Design review
=============

These faults were found in the plan before design work, by working through ordinary
operation, limits and errors, and the budgets (R1 to R9), and in a second pass (S1 to
S4). The root clock gate added for idle power was worked through the same way (G1 to
G7). A row stays open until its covering run passes.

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
     - Clear sequence writes zero to every history and covariance row, with
       ``s_axis_tready`` low. A history-valid bit per channel, cleared by reset and by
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
   * - G1
     - First beat after a long idle. The input buffer and ``s_axis_tready`` run on the
       ungated clock, so the beat is taken while the core clock is stopped. An enable
       registered once more opens the core clock a cycle late, ``s_axis_tready`` falls
       and the first frame takes 257 cycles, or the beat is lost.
     - high
     - ``core_enable`` is combinational from registers, among them the input buffer's
       valid bits, so a beat taken at one edge opens the core clock for the next.
     - ``test=edges +cases=tests/cases/gate`` (first frames after 2,000 idle cycles,
       gaps of 1 to 48 cycles across the point where the core clock stops) with the
       clock gate monitor
     - closed. With the enable registered once more, the monitor stops every run at
       the first beat after the clear, and the testbench alone finds a wrong event in
       the first frame after the idle.
   * - G2
     - A reset of one cycle at idle. Every register with a reset sits behind the
       stopped core clock. Unless the gate is open in the cycle where ``rst`` is high,
       those registers miss the reset and the clear sequence never starts.
     - high
     - ``rst`` is a term of ``core_enable``, as it is of every leaf enable whose
       registers carry a reset.
     - ``test=reset +cases=tests/cases/gate`` (resets of 1, 2 and 3 cycles after 1,500
       idle cycles) with the clock gate monitor. At the ports, the beat that the
       testbench offers at the reset edge opens the core clock by itself, so only the
       monitor sees this fault.
     - closed. With ``rst`` a cycle late in the enable, the monitor stops every run at
       the first reset, and the testbench alone passes.
   * - G3
     - The clear sequence and paused covariance frames. A rule of "no beat pending and
       pipeline empty" stops the core clock during the 256-cycle clear after reset,
       when no input arrives, and in a long pause inside a frame. The clear counter and
       the frame state freeze, and ``s_axis_tready`` never rises.
     - high
     - The front end's busy term holds the clear sequence, an open frame or packet,
       the flushes and the covariance settle count, beside the buffered beats.
       ``phase`` stays on the ungated clock.
     - ``test=pause +cases=tests/cases/gate`` (two resets followed by 600 cycles with
       no input, covariance frames paused for 1,500 and 700 cycles, pauses of up to
       400 cycles after the beats that complete events) with the clock gate monitor
     - closed. With that rule every run stops in the clear, in the monitor at cycle 10
       and in the testbench alone at its watchdog.
   * - G4
     - A register write, coefficient row or covariance read alone at idle. Once the
       header has left the input buffer, a rule that watches buffered beats sees
       nothing pending. The row write, the COV read and the copy into the response
       buffer wait for the next frame, and the response is late or lost.
     - high
     - The open packet, the pending read request and the response load are terms of
       the front end's busy, and ``resp_busy`` is a term of ``core_enable``.
     - ``test=config +cases=tests/cases/gate`` (each packet alone after 1,200 idle
       cycles, then frames that use it, with the output stalling) with the clock gate
       monitor
     - closed. Without the read and response terms the monitor stops this run at a
       COV macro gate, and the testbench alone misses response beats in
       ``test=malformed``, ``test=covariance`` and ``test=random``.
   * - G5
     - Back-pressure on m_axis at idle. Events are still queued when the input stops
       and ``m_axis_tready`` is low. If the core clock follows only the input side, the
       queue does not advance after the handshake and the output register reloads
       late or with the wrong entry.
     - high
     - ``m_axis_tvalid`` and the event unit's not-idle flag are terms of
       ``core_enable``.
     - ``test=backpressure +cases=tests/cases/gate`` (five idle stretches of 1,200
       cycles that begin with events queued and ``m_axis_tready`` low) with the clock
       gate monitor
     - closed. Without those two terms this is the only run that fails, in the
       monitor and in the testbench alone.
   * - G6
     - A long idle, then frames back to back. The lanes finish their last history
       write-backs into the tail store after the front end and the event unit have
       gone quiet. Without the lanes' term the core clock stops first, and those writes
       wait for the next frame's clock.
     - medium
     - Each lane's active flag (pipeline, queue, write-back, configuration copy, tail
       select) is a term of ``core_enable``.
     - ``test=edges +cases=tests/cases/gate`` (frame_cycles 256, cov_frame_cycles 512,
       event_latency_cycles 12) with the clock gate monitor
     - closed. Without the lanes' term the monitor stops this run at cycle 1,725. No
       port differs in any of the 16 runs, so only the monitor catches it.
   * - G7
     - Scan shift times no gated register. With ``scan_en`` held at 1 at the port,
       the timer passes no clock through an ICG, so the shift mode covers only the
       ungated flops and the ports. A chain that crosses between the ungated branch
       and the core clock's tree can fail hold unseen.
     - high
     - The shift constraints hold SE at 1 on the scan flops alone and leave
       ``scan_en`` free at the ICGs, the core gate included. The ungated flops end
       each chain, so that a chain crosses between the branches once.
     - sign-off ``slack`` in the shift mode at SS, TT and FF; ``make check-capture``
       (one capture cycle through the core gate)
     - see the README (release 1.1)
