=============================================================
final-05: the changed RTL and chains, stopped at global route
=============================================================

final-05 is the first run of the RTL after its changes since freeze (the lanes'
registered window select and registered ``next_cov``, commit 5c19a21, and the
quarter-load fixes, commit 73f7cfc) with the chains stitched again after the clock tree
(commit 1fd058d). It ran in a clean clone with an empty ``build/``: ``make place`` and
``make finish`` at 8 threads. final-05a is the same run with the fanout bound of 32 loads
in placement and global route (flow of 7e54345). Both were stopped in global route's
repair, so neither has a routed database, and the block's figures stay those of eco-03
(``runs/eco-03.rst``).

Stages
======

==========  ==============================  ==============================  ===============
stage       final-05a (fanout bound 32)     final-05 (no bound, dc3858a)    final-04
==========  ==============================  ==============================  ===============
place       WNS -1.5 ps, 115,662 cells      WNS +2.4 ps, 114,823 cells      WNS 0.0 ps
cts_repair  setup -8.0 ps, hold +13.8 ps,   setup -1.0 ps, hold +13.8 ps,   setup 0, hold
            1,571 hold buffers              1,579 hold buffers              +11.6 ps, 6,251
grt before  setup -547.9 ps, hold -44.5 ps  setup -476.8 ps, hold -53.4 ps  -58.1 / +5.1 ps
repair
grt after   -46.5 ps (607 endpoints)        -27.2 ps (143 endpoints)        0.0 ps
setup                                                                       
grt hold    not reached                     -131.2 ps at 1,673 endpoints;   +15.0 ps
repair                                      no progress in 27 minutes,
                                            stopped
==========  ==============================  ==============================  ===============

Placement and the clock-tree repair read well with placement parasitics, and the
restitched chains held hold buffers to 1,579 (6,251 in final-04). Global route is where
both runs fell apart. The worst path before repair in final-05 starts at lane 1's copy of
WSHIFT and crosses two unbuffered nets of about 40 fF, each with about 250 ps of wire
delay::

     4   40.1  170.1   47.8  498.4 v gen_lane[1].u_lane._27648_/Y (NAND2x2_ASAP7_75t_L)
     2    3.8   51.4  291.7  790.1 v gen_lane[1].u_lane._28273_/Y (OR3x1_ASAP7_75t_L)
     ...
     2   37.4  419.2   89.8 1154.0 ^ gen_lane[1].u_lane._28376_/Y (INVx1_ASAP7_75t_SL)
     2    1.4  122.8  244.2 1398.2 v gen_lane[1].u_lane._28378_/Y (NOR2x1_ASAP7_75t_L)
                            -476.8   slack (VIOLATED)

In final-05a the bound split the lanes' operand nets into trees of weak buffers: the
threshold scale's path into its multiplier crossed five buffer levels (BUFx4f, BUFx10,
BUFx3 and two slew buffers) where final-04 had two, so the bound was withdrawn (dc3858a).

Diagnosis
=========

A global route of final-05's ``cts_repair`` database, reported before repair with the
clock paths expanded, points at the clock tree under global-route parasitics:

- ``gen_lane[1].u_lane.sum[1]`` hangs directly on a tree buffer of lane 1's stage-2
  gate, not on a leaf buffer, and its clock pin reads 271.7 ps of slew and 90.4 ps of
  wire delay at FF::

       11   38.7   11.2   27.5  197.9 ^ clkbuf_3_7__f_gen_lane[1].u_lane.stage_2_clock/Y (BUFx24_ASAP7_75t_L)
                 271.7   90.4  288.3 ^ gen_lane[1].u_lane.sum[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

- one H-tree branch (``clkbuf_4_4_0_clk``, 44.5 fF) takes 89.0 ps at FF where its
  neighbour ``clkbuf_4_7_0_clk`` takes 36.0 ps, so lane 0's window registers are
  clocked about 105 ps after the front end's tail store that feeds them.

The tree has 17 buffers above the gates against 21 in final-04, and global route puts 25
nets on the trunk rule against 30, so branches that the tree builder balanced with the
M5 wire estimate may be routed narrow; this is not yet confirmed. The long, unbuffered
data nets before setup repair (two of about 40 fF in lane 1's shift decode, each with
about 250 ps of wire delay) are a second finding. Neither was seen with placement
parasitics, where ``cts_repair`` read -1.0 ps of setup and +13.8 ps of hold. The next run should hold every
tree net above the leaf buffers to the trunk rule, check that no sink hangs on a
non-leaf buffer, and judge the tree at global route before detailed routing.

Not checked
===========

Nothing after global route: no detailed route, extraction, power, sign-off or
project checks. The quarter-load fixes of 73f7cfc are therefore measured only as
estimates (``runs/power-02.rst``).
