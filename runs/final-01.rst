===========================================
final-01: place-01 routed, and its sign-off
===========================================

The back end on place-01 (``build/flow/place``, 116,424 cells) with ``make finish``:
clock tree, repair at SS and FF, global route, detailed route, fill, final views and
GDS, 8 threads, flow of commit 2c97b16. Then the whole sign-off on the result,
``signoff run signoff/spd_engine.toml -j 8 --out build/signoff_full``, in 42 minutes.

Stages
======

==========  ======  ==========================================================
stage       time    result
==========  ======  ==========================================================
cts         93 s    158 gates, 232 tree buffers removed under them, 23 H-tree
                    buffers at BUFx24; gated mean 290.2 ps (estimate)
cts_repair  439 s   setup WNS 0, worst hold +12.2 ps; 4,480 hold buffers
grt         1474 s  no overflow (19.8% usage, M2 40.2%); setup -122.6 ps,
                    TNS -33.7 ns before repair, -0.7 ps and -2.4 ps after;
                    worst hold +14.7 ps
drt         3097 s  64 iterations, 25,725 markers to 2; 674,894 um of wire
final       205 s   fill, views, extraction: setup -45.8 ps, TNS -1,177 ps,
                    worst hold +4.7 ps
stream      29 s    GDS of 209 MB, the SRAMs as empty cells
==========  ======  ==========================================================

The first ``final`` stopped on ``[ERROR DPL-0050] No fillers found for RVTN``: rows next
to RVT cells take RVT fillers, so the stage now places fillers of all three Vt.

Sign-off
========

``SIGNOFF FAIL``: 22 checks pass; rtl, routing, drc, slack, clocks, electrical and record
fail. Figures from ``build/signoff_full/report.json``:

==========================================  =========================================
figure                                      signoff_full
==========================================  =========================================
setup slack, func, SS / TT / FF             -45.8 / +141.4 / +202.4 ps
hold slack, func, SS / TT / FF              +20.2 / +10.7 / +4.7 ps
setup slack, shift, SS                      +6,544 ps
clock arrival (mean), SS / TT / FF          264.9 / 204.4 / 169.9 ps
clock skew, port skew at SS                 89.0 ps, 32.8 ps (at most 45.5)
clock pin slew at TT                        67.6 ps (at most 60), 16 pins over
router markers, DRC markers                 2, 188 (M7.W.2; 40,638 stock)
lvs, ir drop                                pass, 0.87% (6.1 mV)
power (workload at TT)                      63.36 mW, 39.71 mW of it in the SRAMs
placed cells, cell area, utilisation        124,912, 15,869 um2, 58.9%
==========================================  =========================================

The insertion delay by the flow's own script on the extracted parasitics
(``scripts/insertion_delay.tcl``, late arrivals with the 5% derate): mean 285.0 ps and
maximum 344.9 ps at SS, 182.6 and 226.8 ps at FF, against the 350 ps limit.

Diagnosis
=========

Setup. The 88 failing endpoints at SS are covariance write-data registers of lane 1,
reached from the front end's covariance window across the die::

    63   64.9   48.0   72.7  572.5 v place14116/Y (BUFx10_ASAP7_75t_L)
     1    1.6   88.0  181.1  753.6 ^ gen_lane[1].u_lane.u_covariance._24770_/Y (NAND2x1_ASAP7_75t_L)

One BUFx10 drives 63 loads over lane 1's covariance unit; the far load's wire delay is
181 ps. Global route estimated it 45 ps lower.

Electrical. The failing slews at D pins (2.8 ns) all sit on one net: the scan swap's
tie-low ``scan_tie_low_0`` (TIELOx1) drives 41 pins across the die. Nine ports meet
logic directly (``s_axis_tvalid``, ``scan_out[0..7]``).

Clock slew. Sixteen clock pins see 60 to 68 ps at TT. The edge leaves the leaf buffer at
28 ps and degrades along a 50 um leaf wire::

    12   16.5   27.5   37.0 1152.9 ^ clkbuf_3_7__f_gen_lane[0].u_lane.stage_2_clock/Y (BUFx12_ASAP7_75t_L)
                64.7   17.8 1170.6 ^ gen_lane[0].u_lane.sum[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Routing. Both router markers are M4 spacing at the top pin (``read_data[0]``) of the
lower HIST macro, 24 nm under the upper HIST macro, which abuts it: no route to that pin
keeps the spacing to the neighbour's obstruction. The router left the same two markers
through 60 iterations.

DRC. M7.W.2 (M7 no wider than 640 nm) is broken 188 times by the power grid's M7 pads
in the M6 to M9 via stacks, on the strap pitch (71.42, 39.39), (75.02, 39.78),
(71.42, 44.79) and so on. No signal uses M7 there.

rtl. 216 product registers of the multipliers differ from the RTL in their next state,
and 174 registers of the netlist have no partner. equiv passes (final netlist against
the synthesised one), so the difference lies between synthesis and the RTL.

Fixes
=====

The scripted ECO (eco-01) repairs setup with the sign-off's parasitics, gives each tie
load its own tie cell, puts a buffer at each port and splits the leaf nets whose clock
pins exceed 55 ps at SS. The macro abutment, the grid's M7 pads and the rtl difference
lie before the back end.
