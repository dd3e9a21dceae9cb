==============================================================
final-18: one-cycle reset on m_axis, scan_en in the shift mode
==============================================================

Three faults of release 1.1 are mended in one layout.

A one-cycle reset let a queued event or a covariance response beat out on ``m_axis``
during the clear. ``m_axis_tvalid``'s next value was masked by the ``rst_n`` pin alone. In
the cycle after a single reset edge E the pin is 1 again, while the queue count and the
response state keep their values until the reset register clears them at E+1, so the
output register reloaded and ``m_axis_tvalid`` rose at E+1, inside the clear. Resets of
two cycles or more were clean. Commit 8d7c6f9 masks it with ``rst_n & !rst``, as the front
end already masks ``s_axis_tready``. The locked bench and its cases cannot change, so the
cases went into a bench of their own (``make check-reset``: an event waiting with the
output open after the edge, the same with the output stalled through the clear, a
response cut after its first beat, and a two-cycle control) and into the gate cases'
reset scenario (a one-cycle reset in mid-frame behind a full frame). Cases a, b and c and
the gate case fail with the RTL before 8d7c6f9 at ``LANES`` = 2 and 4; the control passes.
A first try that put the cases into the locked bench was reverted (d0fefbf).

The RTL assertions of the lanes, the front end and the covariance unit were qualified by
``!rst`` alone, so arbitrary state clocked in during scan shift fired them (lane 0's
queue assertion, about 30 cycles into a shift at ``LANES`` = 4). They are now qualified by
``!scan_en`` too. ``make check-shift`` shifts 600 cycles with random inputs after a frame
and fails at ``LANES`` = 4 on every seed with the earlier RTL.

The shift mode held the SE pin of every scan flop at 1 by case analysis, so neither setup
nor hold from ``scan_en`` to those pins was a timing path anywhere in the sign-off. The
shift mode now leaves ``scan_en`` free, which times it to every SE pin and times each
flop's D path at 10 ns as well. The flow's setup false path on ``scan_en`` now applies to
the functional mode only.

Run
===

final-18 is ``make recover picture-recover NUM_THREADS=8`` from an empty ``build/`` and
HOME in a clean clone of 8d7c6f9, on a machine of 15 cores at 2.0 GHz. Commits after
8d7c6f9 change benches, documents and CI only, so no stage's inputs differ at HEAD. The
flow took 8,038 s (global placement 1,011 s, global route 2,105 s, detailed route 2,070
s, ECO 1,544 s, recovery 829 s). Synthesis gives 113,401 cells, against 113,800 for the
release RTL, so the placement and the tree differ from final-16's throughout, although
the RTL differs by one gate input.

The run misses timing. After the ECO and the recovery the flow's own reports read
setup -10.2 ps at SS and hold -18.5 ps at FF, ten paths each
(``runs/final-18-paths.txt``):

- setup: lane 0 ``window[67]`` to ``product[5][19]``, launched at 381.5 ps;
- hold: front end ``head_data[19]`` to lane 0 ``window[87]``, captured at 253.9 ps at FF.

Both registers hang on lane 0's window gate. Its clusters arrived at 324.7 to 354.7 ps
at SS at the final stage, some over the ECO's 340 ps ceiling, so the ECO gave three of
them a copy of their gate buffer (``clkbuf_clone_4``) at their centre, 48.4 um from the
gate. The gate then drove 22.2 fF where it had driven 5.9 fF, its delay rose from 48.9 to
65.6 ps, and the copy added 62.5 ps behind a 66.8 ps edge: the window clusters came to
356 to 383 ps. The ECO's estimate after the clock changes read setup -2.6 ps, and its
repairs were judged on that estimate, so extraction found the rest. The seven copies
did not act alike (``runs/final-18-clock.txt``): the three that took one or two clusters
brought them 0.7 to 22.5 ps earlier, while the four that took three to nine clusters or
registers made them 0.7 to 37 ps later, and one of the helpful ones slowed its gate's
other clusters by 4 to 7 ps. No
rule that keeps only the helpful copies follows from these seven, so the ECO stage is
unchanged.

A trial ECO on the same final database without any driver copy (eco-18a: the ECO stage
with its 340 ps ceiling lifted, in a separate build, 8 threads, not committed) read setup
+8.3 ps at SS and hold -2.8 ps at FF after its own extraction, on two endpoints: the same
``head_data[19]`` to ``window[87]`` path, captured at 238.3 ps at FF against a launch at
147.6 ps. Its latest arrival stays at the final stage's 392.0 ps at SS (mean 314.7 ps).
So leaving the copies out mends most of the timing, and neither the hold on the window
registers nor the insertion delay, which both come from the tree as built, is met by the
ECO alone. Its recovery and sign-off were not run.

The tree itself is later than final-16's at the final stage, before any copy: mean
312.2 ps at SS (302.5 in final-16), latest 392.0 ps (364.7), skew 124.4 ps (93.8). The
latest are the clusters of lane 1's stage 1 gate behind a second BUFx24 (372.5 to 392.0
ps) and the front end's payload clusters (379.5 to 382.0 ps). Every cluster of those
gates is late, so the ECO's copy rule, which needs an on-time cluster on the same
driver, passes them by. The hand-off database reads a latest arrival of 388.0 ps at SS
against the 350 ps limit, which release 1.1 met (334.9 ps).

The whole sign-off of the recovery database, ``signoff run signoff/spd_engine.toml -j 12
-D stage=recover`` at b198e77 without ``--record`` (1,553 s, ``runs/final-18-signoff.txt``),
gives SIGNOFF FAIL: 26 checks pass, and ``slack`` and ``record`` fail.

- slack: setup -10.2 ps at SS in the functional mode (14 endpoints, -58.1 ps in all),
  hold -18.5 ps at FF in the functional and the shift mode (13 endpoints); the paths
  above.
- shift mode, with ``scan_en`` free: ``scan_en`` to the 11,066 SE pins (scan flops and
  ICGs) setup +3,957.2 ps at SS and hold +44.3 ps at FF (+93.8 ps at SS); chain links
  (SI) hold +10.9 ps at FF; the functional D paths are timed at 10 ns too, so the hold
  miss above shows there as well.
- record: besides the two slacks, ``timed_endpoints`` (57,264 against 46,370) and
  ``exceptions`` (1 against 2) follow the new shift constraints, which time D and SE at
  every scan flop and drop the case analysis on the SE pins. They are renewed with
  ``--record`` once a layout passes.
- passing, among others: ``equiv`` (6 of 6, the mended RTL against this layout), ``rtl``,
  ``gatesim`` (24 of 24), ``lvs``, ``drc``, ``routing``, ``clocks`` (port skew 34.1 ps at
  SS, clock pin slew 40.8 ps at TT), ``electrical`` (worst slew 285.9 ps at FF), ``ir``
  (1.14% on VDD, 1.25% on VSS) and ``power`` (65.775 mW at full load with the memories,
  33.859 mW of standard cells). Idle standard-cell power on its window is 0.502 mW
  (``--only power -D workload=test=idle``), against release 1.1's 0.503 mW.

=========================================  ==================  ==================
figure                                     final-16 (1.1)      final-18
=========================================  ==================  ==================
RTL                                        d3eb184             8d7c6f9
cells after synthesis                      113,800             113,401
global route overflow                      0                   0
final stage, flow's timing (SS / FF)       +1.8 / +7.5 ps      +3.2 / -7.7 ps
final stage, mean / latest / skew at SS    302.5 / 364.7 /     312.2 / 392.0 /
                                           93.8 ps             124.4 ps
after ECO and recovery, setup at SS        +9.9 ps             -10.2 ps
after ECO and recovery, hold at FF         +2.5 ps             -18.5 ps
shift mode, scan_en to SE (setup / hold)   not timed           +3,957.2 / +44.3 ps
idle standard-cell power                   0.503 mW            0.502 mW
standard cells placed, SLVT share          120,813, 10.92%     121,221, 12.05%
hand-off latest arrival at SS              334.9 ps            388.0 ps
flow time                                  15,046 s            8,038 s
=========================================  ==================  ==================

Not done: ``make signoff`` was not run as a whole on this build, so no hand-off views,
scan flush, capture, quarter-load power or fanout reports were made from it.
