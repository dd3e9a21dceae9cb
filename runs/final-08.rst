=======================================================================
final-08: the clock trunk balanced against extraction, and make signoff
=======================================================================

final-08 is ``make signoff`` at 8 threads in a clean clone with an empty ``build/`` and an
empty HOME, first at commit bf04c34 and then, after two ECO fixes, at e087a11 and 41fcb33.
At the later commits the stages up to the final database kept their content stamps, so
only the ECO stage and everything after it ran again.

Cause
=====

final-07 missed insertion delay (354.0 ps at SS) and hold at FF (-5.1 ps, lane 1's
``row_2`` to ``history``, 119 ps of skew). Reading final-07's final database with its
SPEF showed that the spread starts above the gates. The gates' clock pins arrived between
143.7 and 219.6 ps, and the 16 leaf buffers of the H-tree between 89.2 and 138.6 ps: the
root drove all 16 of them over 282 um of wire (M5 163 um, M4 86 um, M6 32 um), and the
east branch, which carries lane 1, was the slowest::

  clkbuf_0_clk       A  25.5  Y  72.5   loads 17
  clkbuf_4_13_0_clk  A  89.2  Y 138.9   (142, 84)
  clkbuf_4_15_0_clk  A 138.6  Y 204.0   (200, 115)   lane 1's covariance, stage 1, stage 2

The clock tree stage had read the same tree with the gates 22 ps apart (168.8 to 191.2
ps). Its estimate gave every clock net a fifth of the minimum-width resistance, as the
trunk rule's wires (five times the width) would have. The kit's extraction rules hold one
width a layer (``Metal 5 RESOVER``, ``WIDTH Table 1 entries: 0.024``), so extraction reads
a wide wire at the minimum width's resistance: the root net above came out at 68.6 fF and
10.7 kOhm over 122 resistors. With the estimate at that resistance, the clock tree stage
read the same tree's gates 75 ps apart (176.3 to 251.0 ps) and its latest register at
391.7 ps, which is final-07's extraction (363.9 ps) with an offset of about 28 ps.

The tree stage had also removed the four buffers between the root's first level and the
16 leaf buffers, since under the old estimate they only added delay. Under the new one
they shorten the root's net to four loads.

Fix
===

Commit bf04c34:

- ``trunk.tcl``: clock wires are estimated at the mean of M5 and M6 at minimum width
  (15.6 ohm/um), not a fifth of it. The estimate serves the tree stage, its timing
  repair, and the ECO's new nets.
- ``cts.tcl``: the four buffers above the leaf buffers stay, so the root drives four
  quadrant buffers, each drives four leaf buffers, and each leaf buffer feeds 6 to 18
  gates.

Trials at the tree stage on final-07's placement, each with the new estimate (the stage's
own latency reading, placement parasitics):

===========================================  ===============  =========  =========
tree                                         gates' clock     register   register
                                             pins (ps)        mean       latest
===========================================  ===============  =========  =========
final-07's tree, old estimate                168.8 to 191.2   279.0      321.1
final-07's tree                              176.3 to 251.0   318.4      391.7
four buffers above the leaf buffers kept     193.0 to 221.0   305.1      361.0
and the root's first level kept too          207.3 to 235.0   319.4      375.0
four kept, far cluster buffers on a buffer   193.0 to 221.0   305.2      357.2
  of their own per side
four kept, gate copies for far groups        193.0 to 246.3   309.4      373.9
===========================================  ===============  =========  =========

Keeping the root's first level adds a level without shortening any net. A buffer per
side for the far clusters gained 4 ps and was left out. Copies of a gate beside its far
clusters hang on leaf buffers that the tree was not built for, and made the gates' spread
wider. Larger cluster buffers (a reach of 10 um instead of 25 um for BUFx24) and smaller
clusters (20 registers within 30 um) changed the latest register by less than 1 ps.

The flow at bf04c34
===================

=================  ==========  ==============================================================
stage              time        result
=================  ==========  ==============================================================
synthesis          102 s       112,567 cells
global placement   831 s
cts                61 s        gated registers' mean 301.3 ps (estimate)
cts_repair         418 s       setup -1.3 ps, hold +14.0 ps (from -175.7 and -50.1 ps)
grt                1,697 s     before repair -183.1 / +9.1 ps, after one round +6.9 / +14.9 ps
drt                1,844 s     0 markers, 0 antenna violations
final              133 s       setup -2.2 ps at SS, hold +1.7 ps at FF (extracted)
=================  ==========  ==============================================================

Global route met timing in one round (final-07 needed two, 2,947 s). The final database
holds 1,904 hold buffers (cells named ``hold*``), against 2,179 in final-07. Its latency
report reads 342.7 ps at SS for lane 1's ``sum[0]`` (final-07: 363.9 ps).

The ECO stage at bf04c34 gave one late cluster pair a copy of its driver, split two leaf
clock nets, added 10 hold buffers and routed 191 nets again (196 nets' wires changed, 13 of
them untouched by the ECO). The extraction after it read setup +10.6 ps at SS, hold
+8.7 ps at FF, and insertion delay 317.8 ps at SS (mean 263.4 ps). Its sign-off ended::

  FAIL  electrical   11 of 13 items passed, 733 s
        fail slew/func/FF: 6 pins over; worst gen_lane[0].u_lane.u_covariance._20745_/A1
          0.3219 ns (at most 0.32)
  SIGNOFF FAIL spd_engine (not signed off): 26 passed; failed: electrical

The six pins are loads of ``net10640``, 57 loads on a BUFx10 (57.8 fF at SS), already at
322.5 ps in the final database. The ECO did not repair data slew, and the main flow's
margin (10% at global route) did not cover this net after routing. Fix (e087a11): the ECO
gives the buffer of every data net over 300 ps about 1.5 times its drive, a change of
master that keeps the net's pins. At bf04c34 that would have been three nets, 322.5,
314.2 and 307.4 ps (BUFx10 to BUFx16f, BUFx8 to BUFx12f, BUFx10 to BUFx16f).

The ECO's own router stopped at 124 markers (69 rect-only, 27 metal spacing, 12
end-of-line keep-out, 11 shorts, 5 cut spacing), nearly all on the trunk nets that the
ECO routes again. The sign-off's router check ran afresh, held the trunk nets to the
LEF's spacing, and found none (``routing 5 of 5``, ``violations.txt`` empty). DRC and LVS
passed too. A round that routes the marked nets again was written, started outside make
and stopped before its route, since the sign-off reads no marker.

The ECO at e087a11 and 41fcb33
==============================

At e087a11 the ECO resized three buffers, and the extraction after its route read::

  SLEW 341.5 net10632 BUFx16f_ASAP7_75t_L loads 74     (307.4 ps before, on a BUFx10)
  SLEW 326.4 net11027 BUFx12f_ASAP7_75t_SL loads 62    (314.2 ps before, on a BUFx8)
  SLEW 304.3 net10640 BUFx16f_ASAP7_75t_L loads 57     (322.5 ps before, on a BUFx10)

with setup at -1.6 ps at SS through ``net10632`` (34 pins over the limit). A resized
driver's nets are routed again among the kept wires of every other net, and on these nets
the far pins' edge is set by the new wire as much as by the driver: the 74-load net took
20.7 fF of wire and came out 34 ps slower at its far pins behind a stronger buffer. The run
was stopped before its sign-off. Fix (41fcb33): only a net over the limit itself is
resized, so the ECO touches one net, not three.

At 41fcb33 the ECO resized ``net10640``'s driver alone, gave one late cluster pair a copy
of its driver, split two leaf clock nets, added 10 hold buffers, routed 193 nets again
(200 nets' wires changed, 15 of them untouched by the ECO) in 1,827 s, and its router
again stopped with markers on the trunk nets (133). Its extraction reads setup +10.1 ps at
SS, hold +8.7 ps at FF, no pin over a slew or capacitance limit, and a latest clock
arrival of 317.8 ps at SS.

Results
=======

Figures of the ECO's database from the stage's own reports after its extraction, and of
``make signoff``'s steps where named.

==============================  ==============  ==============  ==============  ==============
figure                          final-07,       final-08,       final-08,       final-08,
                                ECO b5b800f     final stage     ECO bf04c34     ECO 41fcb33
==============================  ==============  ==============  ==============  ==============
setup slack, SS                 +3.8 ps         -2.2 ps         +10.6 ps        +10.1 ps
hold slack, FF                  -5.1 ps         +1.7 ps         +8.7 ps         +8.7 ps
latest clock arrival, SS        354.0 ps        342.7 ps        317.8 ps        317.8 ps
insertion delay, SS (check)     mean 283.6,     .               mean 263.4,     mean 263.4,
                                max 354.0 ps                    max 317.8 ps    max 317.8 ps
pins over the slew limit        0               6               6 (FF)          0
hold buffers in the final       2,179           1,904           .               .
  database (``hold*``)
global route repair rounds      2               1               .               .
==============================  ==============  ==============  ==============  ==============

The sign-off of 41fcb33's database (``make signoff``, ``--record``) ends::

  SIGNOFF PASS spd_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record
  failed steps: none
  make signoff: PASS (14 steps, commit 41fcb33)

=====================================  ======================================  ===========
check                                  figure                                  limit
=====================================  ======================================  ===========
standard-cell power, quarter / full    36.34% (8.26 of 22.72 mW)               40%
standard-cell power, idle / full       6.69% (1.52 of 22.72 mW)                15%
flops behind an ICG                    99.92% (10,885 of 10,894)               90%
SLVT share                             15.56% (18,843 of 121,089 cells)        25%
utilisation at the end                 57.70%                                  .
insertion delay at SS                  mean 263.4 ps, maximum 317.8 ps         350 ps
worst slew, FF                         313.0 ps                                320 ps
port skew at SS                        38.1 ps                                 45.5 ps
IR drop, VDD / VSS                     0.52% / 0.53% (estimate)                2%
=====================================  ======================================  ===========

Scan flush passes on 8 chains (1,361 or 1,362 flops), four-state reset and the
``LANES`` = 4 bench pass, and the views check holds the Liberty models within 0.05 ps of
the block on all 336 arcs. The fanout lists (``runs/final-08-fanout-SS.txt``, ``-FF.txt``)
hold 514 nets of 32 loads or more, the worst slack among them +10.1 ps (``net10632``, 74
loads). The layout picture is ``runs/final-08.png``, worst paths ``runs/final-08-paths.txt``,
latency ``runs/final-08-clock.txt``, power ``runs/final-08-power.txt`` and global route's
layer use ``runs/final-08-congestion.txt``; global route had no overflow.

Not checked
===========

The stages up to the final database ran once, at bf04c34, from an empty ``build/``, and
were reused by content at e087a11 and 41fcb33; a ``make signoff`` that runs every stage at
41fcb33 has not been made. The release run (``--release``) has not been run. The lock
check reads N/A in the clean clone, which has no lock beside it; ``signoff lock`` in the
working tree passes. The ECO's own router markers on the trunk nets (133) are read only by
the sign-off's router check, which passed. The tree stage trials above ran outside make on
final-07's placement and were judged by the stage's own estimate, not by extraction.
