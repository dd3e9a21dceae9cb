================================================
final-19: gate buffers by group, gates by place
================================================

final-18 laid out the RTL of 8d7c6f9 and missed timing after its ECO, with a latest clock
arrival of 392.0 ps at SS at the final stage and 388.0 ps after the ECO. Two things in the
tree set that tail.

Below a gate, the tree stage put one BUFx24 at the centre of all the gate's cluster
buffers and gave every cluster buffer over 40 um from that centre to a second BUFx24 at
the same centre. Lane 1's stage 1 gate had far clusters on both sides of the centre, so
its second buffer drove eight cluster buffers over 70 um (29.9 fF, 40.5 ps) and its
clusters arrived at 368 to 392 ps. The front end's payload gate stood 40 um east of its
buffers, whose far clusters lay 45 um back east beside the gate (377 to 382 ps). Above the
gates, the H-tree builder splits the gates among its 16 last buffers by count, not by
place: lane 1's stage 1 and coefficient gates hung 70 um from their buffer, which drove
ten gates (42.9 fF), and their clock came 52 ps after the earliest gate's.

The tree stage now splits a gate's cluster buffers by place into groups within 40 um of
their centre (k-means, at most four) and puts each group's BUFx24 beside the gate, so a
long wire to a group is driven by a BUFx24 and not by the ICG. After legalising, each gate
hangs on the nearest of the 16 buffers, which then moves to the centre of its gates (30
gates moved). On final-18's placement the tree stage's own estimate went from a latest
register at 422.6 ps to 366.6 ps (mean 324.2 to 320.8 ps, skew 181.5 to 121.8 ps).

The first run of it (final-19a, c38982a) gave the 50 group nets that reach over 20 um the
trunk rule, as the old second buffers had. Global route then laid those nets, and the data
nets around them, at up to 80 fF, and read setup -1,030.1 ps and hold -220.0 ps before
repair, against -105.6 and -5.2 ps in final-18. The same database routed without the rule
on them read -103.9 and +0.8 ps, so the run was stopped and the group nets keep the
default width (0920981).

The ECO's copy rule no longer fits this tree. It put a copy of the late clusters' gate
buffer at their centre, on the gate's net, which in final-18 hung 48 um of wire on lane
0's window gate (5.9 to 22.2 fF) and took its clusters from 346 to 383 ps. On final-19's
final database it would have put copies 48 and 86 um from lane 1's and lane 0's stage 1
gates, and skipped lane 0's stage 2 buffer, which held the latest register but had five
of its six clusters late. That ECO was stopped before it changed anything. The ECO now
splits a late gate buffer's cluster buffers in two halves by place and moves the half
with the latest register to a copy beside the buffer (0b0aba9). Its first run (eco-19a)
took lane 0's stage 2 from 353.3 to 338.9 ps and lane 1's stage 1 from 344.0 to 339.3 ps,
but split lane 0's stage 1 buffer, which drives two clusters: the late one, 86 um away,
went from 342.9 to 355.1 ps on its new route. The ECO now splits only a buffer whose
halves keep two clusters each (cb2e954).

Run
===

final-19 is ``make recover picture-recover NUM_THREADS=8`` with HOME empty in clean
clones: the stages from synthesis to the placement are final-18's (their input hashes are
equal, and a rerun of them in a side build gave an equal placement report), the clock tree
to the final stage ran at 0920981 (cts 73 s, repair 207 s, global route 1,747 s, detailed
route 1,936 s, final 173 s), and the ECO (1,515 s) and the recovery at cb2e954.

The flow's own reports read setup -3.6 ps and hold +10.4 ps at the final stage (final-18:
+3.2 and -7.7 ps), and +0.4 and +10.9 ps after the ECO and the recovery
(``runs/final-19-paths.txt``). The tree at the final stage (``runs/final-19-clock.txt``)
has a mean of 304.4 ps at SS, a latest register at 353.3 ps and a skew of 83.4 ps,
against 312.2, 392.0 and 124.4 ps in final-18. Lane 1's stage 1 clusters came from 392.0
to 344.0 ps and the payload's from 382.0 to 308.9 ps. The latest are now lane 0's stage 2
clusters, 45 um south of their gate, whose group buffer drives six cluster buffers. The
ECO split that buffer and lane 1's stage 1 buffer; the hand-off database reads a latest
arrival of 343.4 ps at SS (mean 303.7 ps, skew 73.6 ps).

The whole sign-off of the recovery database, run by ``make signoff NUM_THREADS=8`` at
cb2e954 on this build with ``--record`` (``runs/final-19-signoff.txt``), gives **SIGNOFF
PASS**: 28 checks pass, the lock included, and the record is renewed. Setup is +0.4 ps
at SS (lane 0's ``lane_cov_shift[0]`` to the covariance unit's ``write_data[122]``), hold
+10.9 ps at FF (a scan link from lane 1's ``gen_tail[5].data[51]`` to lane 0's
``gen_queue[2].data[33]``). In the shift mode, ``scan_en`` reaches the SE pins with
+3,871.9 ps of setup at SS, and the worst shift hold is that scan link. The record now
holds 57,264 timed endpoints and one exception, since the shift mode times D and SE at
every scan flop.

=========================================  ==================  ==================
figure                                     final-18            final-19
=========================================  ==================  ==================
tree stage estimate, latest / mean / skew  422.6 / 324.2 /     366.6 / 320.8 /
                                           181.5 ps            121.8 ps
global route before repair, setup / hold   -105.6 / -5.2 ps    -81.3 / -9.0 ps
final stage, flow's timing (SS / FF)       +3.2 / -7.7 ps      -3.6 / +10.4 ps
final stage, mean / latest / skew at SS    312.2 / 392.0 /     304.4 / 353.3 /
                                           124.4 ps            83.4 ps
after ECO and recovery, setup at SS        -10.2 ps            +0.4 ps
after ECO and recovery, hold at FF         -18.5 ps            +10.9 ps
hand-off latest arrival at SS              388.0 ps            343.4 ps
idle standard-cell power                   0.502 mW            0.484 mW
standard cells placed                      121,221             120,736
whole sign-off                             FAIL (slack,        PASS (28 checks)
                                           record)
=========================================  ==================  ==================

``make signoff`` passed all 14 steps in 3,280 s on this build (flow step cached), with
scan flush, insertion delay, shares, outline, fanout, four-state, ``LANES`` = 4 and power
ratios (idle 1.44%, quarter 34.32% of full).

Not done: the setup margin of 0.4 ps was not widened. ``make check-capture`` was not run on
this netlist. The run reused final-18's stages up to the placement instead of building
them again, and no second build from an empty ``build/`` was compared with this one.
