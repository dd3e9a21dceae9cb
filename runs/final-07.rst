==================================================================
final-07: make signoff from a clean checkout, and the ECO's new nets
==================================================================

final-07 is ``make signoff`` at 8 threads in a clean clone of commit f9fec9e, with an
empty ``build/`` and an empty HOME. The flow reached the final database, and the ECO
stage then broke timing. Three fixes to the ECO stage followed (commits 514eb75, 3e4c944
and b5b800f). Each time ``make signoff`` was started again in the same clone: the stages
before the ECO kept their content stamps and were not run again, and the ECO and
everything after it ran at the new commit.

Flow to the final database
==========================

Global route met timing in two of its three repair rounds. Stage times from the stage
folders' stamps:

=================  ==========  ===============================================
stage              time        result
=================  ==========  ===============================================
synthesis          112 s       112,567 cells
global placement   816 s
cts_repair         295 s       setup -1.4 ps, hold +14.3 ps before global route
grt                2,947 s     see below
drt                1,870 s     0 router markers, 0 antenna violations
final              about 8 min setup -10.1 ps at SS, hold -8.4 ps at FF (extracted)
=================  ==========  ===============================================

===============================  ===============  ===============
global route figure              setup at SS      hold at FF
===============================  ===============  ===============
before repair                    -130.6 ps        +0.2 ps
round 1, after its reroute       -24.6 ps         +13.9 ps
round 2, after its reroute       +9.0 ps          +15.0 ps
===============================  ===============  ===============

Round 1 put 1,960 repeaters on 1,508 nets for the 60 um wire bound, round 2 another 382
on 368 nets. Overflow was 0 and no pin was over a slew or capacitance limit. The final
stage's latency report reads 363.9 ps at SS for lane 1's ``sum`` registers, over the
350 ps limit; the ECO's late-cluster step is there for that.

The ECO at f9fec9e: late clusters' nets with the trunk rule
===========================================================

The ECO gave 14 late clusters (lane 1's ``stage_1_clock``, ``stage_2_clock`` and the
covariance ``product_clock``) a copy of their driver, and gave each new net the trunk
rule. Setup went from -10.1 to -58.1 ps, hold from -8.4 to -69.1 ps, and the latency
report from 363.9 to 416.3 ps. The incremental global route laid two of the new nets,
each about 60 um from copy to cluster buffer, over 236 and 202 um::

  clknet_clone_6  235.8 um  M5 132, M6 82, M4 17, M3 3, M7 2
  clknet_clone_7  202.3 um  M5 109, M6 80, M4 6, M7 7

     1   27.5    9.1   23.5  198.6 ^ clkbuf_clone_6/Y (BUFx24_ASAP7_75t_L)
    30   20.6   21.6   94.2  292.8 ^ clkbuf_leaf_0_gen_lane[1].u_lane.stage_1_clock/Y
                             (hold path at FF; the same cluster buffer took 51.0 ps at SS
                              behind the shared driver before the ECO)

The trunk nets that the ECO routes again kept their lengths within 2.5 um. Fix (514eb75):
the copies' nets keep the default width. By the kit's layer values a 60 um net on M5 and
M6 at that width should add about 10 ps (an estimate, not a run figure).

The ECO at 514eb75: new nets read as having no wire
====================================================

Hold came back to -7.1 ps and the latency report to 371.8 ps, and setup stayed at
-58.0 ps on another path. The ECO's repairs run on the final stage's SPEF, and a net
that the ECO makes has no parasitics there: the resizer times it as a wire-load net with
no wire (EST-0027). So the repairs saw the late clusters' new nets as ideal, hold repair
found the miss at the product registers smaller than extraction found it after routing,
and the hold buffer below went onto a path of +104.5 ps because its delay was read as
under 95 ps::

     3   10.4  114.9  106.5  340.7 v gen_lane[1].u_lane.window[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    4.7   99.9  183.1  534.2 v hold18149/Y (HB4xp67_ASAP7_75t_R)
     6    5.7   33.3   53.6  591.7 v place11538/Y (BUFx2_ASAP7_75t_L)
    12   15.5  192.7   93.7  686.6 ^ gen_lane[1].u_lane._35939_/Y (INVx1_ASAP7_75t_L)
                             -58.0   slack (VIOLATED)  at product[1][21], SS

The buffer sits halfway along a 52 um net, and its output wire of 4.2 fF was not in the
estimate. Fix (3e4c944): after its clock changes the ECO estimates every net from
placement and reads the final SPEF again over it, so that old nets keep their extracted
values (checked: -10.1 and -8.4 ps, and the extracted 8.87 fF on the net above) and new
nets, and the nets that repair makes later, take the placement estimate.

The ECO at 3e4c944: one copy for each late cluster
===================================================

With the estimate, the ECO read setup -11.1 ps and hold -10.1 ps after its clock changes,
repaired both to +10 ps, and the extraction after routing read setup -13.5 ps, hold
-7.3 ps and a latest arrival of 371.7 ps. Two causes:

- Each late cluster got its own copy of its driver: 14 copies of three drivers, each a
  BUFx24 whose input loads the gate's output. The gates slowed, and every cluster behind
  them with them: the latest arrival, lane 1's ``sum[11]``, moved from 363.9 to 371.7 ps.
- A hold buffer again went onto a setup path, with a 6.9 fF output wire::

     3   11.5  121.9  112.5  354.3 v gen_lane[1].u_lane.u_covariance.operand[24]$_DFF_P_/QN
     1    6.9  131.6  217.0  571.3 v hold18231/Y (HB4xp67_ASAP7_75t_R)
                             -13.5   slack (VIOLATED)  at u_covariance.product[2][22], SS

Fix (b5b800f): the late clusters of one driver share one copy of it, and a driver whose
loads are all late gets none. Hold repair keeps 40 ps of setup slack, so that a hold
buffer goes only where its wire's estimate can be short without a setup miss.

Results
=======

Each ECO ran in ``make signoff`` at 8 threads on the same final database. Figures are
from the stage's own reports after its extraction (``final_max_SS.rpt``,
``final_min_FF.rpt``, ``final_latency.rpt``) and its log.

=============================  =========  =========  =========  =========  =========
figure                         final      ECO at     ECO at     ECO at     ECO at
                                          f9fec9e    514eb75    3e4c944    b5b800f
=============================  =========  =========  =========  =========  =========
setup slack, SS                -10.1 ps   -58.1 ps   -58.0 ps   -13.5 ps   +3.8 ps
hold slack, FF                 -8.4 ps    -69.1 ps   -7.1 ps    -7.3 ps    -5.1 ps
latest clock arrival, SS       363.9 ps   416.3 ps   371.8 ps   371.7 ps   354.0 ps
hold slack after the clock     .          .          .          -10.1 ps   -0.0 ps
  changes (ECO's own reading)
hold buffers added             .          85         85         5          21
cells added, nets routed       .          106, 354   106, 354   110, 311   55, 294
  again
nets with new wires (not       .          382 (31)   376 (26)   343 (33)   293 (22)
  touched by the ECO)
ECO route time                 .          1,206 s    1,040 s    1,058 s    1,067 s
=============================  =========  =========  =========  =========  =========

At b5b800f the three drivers with late clusters each got one copy (5, 3 and 6 clusters),
setup is met and no pin is over a slew or capacitance limit. Two items stay open:

- Insertion delay. ``insertion_delay.tcl`` on the ECO's database and SPEF::

    maximum 354.0 ps at gen_lane[1].u_lane.sum[11]$_DFF_P_/CLK
    FAIL insertion_delay: insertion delay at SS (late arrivals): mean 283.6 ps, maximum
      354.0 ps (limit 350.0 ps), skew 135.9 ps over 10902 sinks

- Hold at FF, -5.1 ps on four endpoints, from lane 1's ``row_2`` registers to its
  ``history`` registers, with 119 ps of skew at FF (launch 118.2 ps, capture 237.4 ps).
  This is the path class from the tail store to ``history`` that the closure issue names
  as a case for the clock tree, not for buffers. The ECO's repair read it as met. A likely
  cause, not checked: the estimate of every clock net uses the trunk rule's wire values
  (``trunk.tcl``), and the new clock nets keep the default width.

The cause of both is the same: lane 1's late clusters (``stage_1_clock``,
``stage_2_clock``, the covariance ``product_clock``) hang 60 um and more from their gates
behind a second buffer, and arrive late, while lane 1's window and tail-store registers
arrive early. The fix belongs in the clock tree stage (the clusters' place
against their gate, or a gate for each far group), not in more ECO copies.

The project checks of ``make signoff`` on the ECO's database at b5b800f, from the run's
step logs and ``make check-power`` on the hand-off power runs (bench activity, TT):

=====================================  ====================================  ===========
check                                  figure                                limit
=====================================  ====================================  ===========
standard-cell power, quarter / full    36.29% (8.27 of 22.80 mW)             40%
standard-cell power, idle / full       6.63% (1.51 of 22.80 mW)              15%
flops behind an ICG                    99.92% (10,885 of 10,894)             90%
SLVT share                             15.75% (19,076 of 121,087 cells)      25%
utilisation at the end                 57.77%                                .
insertion delay at SS, maximum         354.0 ps (mean 283.6 ps)              350 ps
=====================================  ====================================  ===========

Quarter load is 3.71 points under its limit, against 0.12 on eco-03 (39.88%). Full-load
standard-cell power fell from 23.56 to 22.80 mW and quarter load from 9.39 to 8.27 mW: the
RTL changes of 73f7cfc and the chains restitched by leaf cluster (1,603 hold buffers at
cts_repair against 6,251 on final-04) are in this layout. The 2,342 repeaters of global
route's wire bound are in it too.

``make signoff`` at b5b800f ends::

  sign-off: SIGNOFF FAIL spd_engine (not signed off): 26 passed; failed: slack; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  failed steps: insertion whole_signoff
  make signoff: FAIL (12 passed, 2 failed, commit b5b800f)

and its one failing sign-off item is the hold miss above::

  fail hold/func/FF: -0.00506 ns (at least 0), gen_lane[1].u_lane.row_2[2]$_DFF_P_/QN to
    gen_lane[1].u_lane.history[61]$_DFF_P_/D; 4 of 23024 endpoints miss, by 0.01406 ns in all

Every other sign-off class passes on this database, DRC, LVS 7 of 7, routing, electrical,
equivalence, gate simulation (22 of 22) and IR drop among them. The project steps that
pass: hand-off views (1,596 s), ICG and SLVT shares, outline, utilisation, scan flush
(8 chains, 10,894 flops, 0 mismatched bits), fanout lists at SS and FF, four-state reset
and the ``LANES`` = 4 bench. The sign-off's ``--record`` wrote its figures in the clone
only; ``runs/signoff.csv`` still holds eco-03's, since this run is not signed off.

The fanout lists (``runs/final-07-fanout-SS.txt``, ``-FF.txt``) hold 514 nets of 32 loads
or more. The largest is 121 loads (``net11186``, BUFx10, 204.5 ps edge at SS); the worst
slack among them is +16.6 ps (``net10928``, 103 loads on a BUFx24).

A hold margin of 25 ps in the ECO, to cover the 15 ps by which its reading (+10.0 ps)
missed the extraction (-5.1 ps), was tried outside make on the same final database with
the script of b5b800f otherwise unchanged. Its repair found 9,471 endpoints under that
margin (its worst at the end a scan-in pin, ``gen_tail[10].data[45]``), and added 8,712 cells (+3.3% area) on 17,509 nets to route
again. That is no longer an ECO, and the run was stopped before routing.

The layout picture is ``runs/final-07.png``, worst paths ``runs/final-07-paths.txt``,
latency ``runs/final-07-clock.txt``. Global route had no overflow at any round, so there
is no congestion map to show.

Not checked
===========

The stages before the ECO were built once, at f9fec9e, and not built again at the later
commits; their inputs are the same by content, so ``make`` reused them. A ``make
signoff`` that starts from an empty ``build/`` at b5b800f has not been run. The ECOs at
f9fec9e, 514eb75 and 3e4c944 were stopped after their stage reports: no sign-off, power
or project check ran on them. The cause given for the ECO's hold misreading (the clock
nets' estimate) is not checked. The views check inside ``make handoff`` passed (``PASS check_views``: Liberty at
SS, TT and FF within 1 ps of the block on every port arc, LEF, SDC); its other lines are
not copied here.
