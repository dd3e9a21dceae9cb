================================================
final-02: the block routed with final-01's fixes
================================================

RTL of commit 33506a6, flow of commit 3c592fe, ``make finish NUM_THREADS=8`` from
synthesis. Then the whole sign-off with the figures recorded, and the quarter and idle
power runs::

    signoff run signoff/spd_engine.toml -j 8 --record --out build/signoff_final02
    signoff run signoff/spd_engine.toml --only power -j 2 -D workload=test=quarter --out build/power02_quarter
    signoff run signoff/spd_engine.toml --only power -j 2 -D workload=test=idle --out build/power02_idle

The sign-off took 33 minutes.

Stages
======

==========  ======  ==========================================================
stage       time    result
==========  ======  ==========================================================
synth       152 s   114,392 cells, 13,516 um2 of standard cells
cts         103 s   160 gates and 8 memory gates; 23 H-tree buffers after one
                    level is removed; gated mean 298.0 ps (estimate)
cts_repair  411 s   setup WNS 0; hold -17.6 ps (the repair stopped short)
grt         1364 s  no overflow (20.0% usage); after repair setup -9.2 ps, TNS
                    -41 ps, hold +0.3 ps
drt         2535 s  26,595 markers after the first pass, 0 at the end
final       218 s   extracted: setup -17.5 ps, TNS -79 ps, hold -17.0 ps at FF
stream      32 s    GDS of 211 MB
==========  ======  ==========================================================

Sign-off
========

``SIGNOFF FAIL``: 26 checks pass; slack and clocks fail. Against final-01, the fixes
closed rtl, routing, drc and electrical.

==========================================  ================  ===============
figure                                      final-01          final-02
==========================================  ================  ===============
setup slack, func, SS                       -45.8 ps          -17.5 ps
hold slack, func, FF                        +4.7 ps           -17.0 ps
router markers                              2                 0
DRC markers beyond the stock classes        188 (M7.W.2)      0
slews over the limit                        93 pins           0
ports meeting logic unbuffered              9                 0
rtl register next states that differ        216               0
clock pin slew at TT                        67.6 ps, 16 pins  73.1 ps, 15 pins
clock arrival mean at SS                    264.9 ps          283 ps
IR drop                                     0.87%             0.82%
placed cells, utilisation                   124,912, 58.9%    125,831, 59.1%
==========================================  ================  ===============

Power (TT, bench activity on the routed netlist; ``make check-power``):

========  ========  =========  ===============  ========
load      total mW  macros mW  standard cells   of full
========  ========  =========  ===============  ========
full      50.84     27.05      23.79 mW         100%
quarter   28.88     19.21      9.67 mW          40.64%
idle      18.50     16.57      1.94 mW          8.14%
========  ========  =========  ===============  ========

Against power-01, idle fell from 41.8 to 18.5 mW in all (the gated SRAM clocks) and from
9.47% to 8.14% of full load. Quarter load fell from 43.15% to 40.64%, still over 40%.

The project's checks on ``build/flow/final``: scan flush of 8 chains and 10,883 flops
passes; 99.92% of flops behind an ICG; SLVT 13.67% of cells. Insertion delay
(``scripts/insertion_delay.tcl`` with the extracted SPEF) fails: mean 303.9 ps and maximum
411.6 ps at SS, against 350 ps.

Diagnosis
=========

Insertion delay and hold. The gate buffer of lane 1's stage 1 gate stands at the centroid
of its nine cluster buffers, which spread over 74 by 67 um. The farthest cluster buffer is
63 um away, and the wire to it adds 100 ps at FF::

     9   51.3   12.2   19.0  174.2 ^ clkbuf_gate_7113727/Y (BUFx24_ASAP7_75t_L)
    30   26.2   23.8   99.6  273.9 ^ clkbuf_leaf_0_gen_lane[1].u_lane.stage_1_clock/Y (BUFx12_ASAP7_75t_L)

Its registers (the products) arrive 125 ps after the window registers that feed them,
which gives the hold miss at FF and the 411.6 ps maximum at SS.

Setup. Nine clock-gate enables in the front end miss by up to 17.5 ps. The path from
``head_valid`` fans out to 48 loads before the word gates; the gates take the clock 114 ps
before the registers.

Clock slew. The leaf buffer ``clkbuf_3_7__f`` of lane 0's stage 2 gate stands at one end
of its 15 registers, which span 55 um. The far register sees 73.1 ps at TT.

Quarter load. The remaining excess over a quarter of the load is in the select lines of
the lanes' muxes (write-back queue read pointer, history source), which switch for every
channel, in the lanes' control registers (0.19 mW of clock, the same at both loads) and in
the balancing buffers of the nine ungated registers (0.27 mW at every load).

Fixes
=====

For the gate buffers' nets, the trunk rule of the H-tree, and a setup margin of 10 ps in
the repair after global route (commit df6115f). The leaf buffers' placement and the quarter
load's control logic are still open.

Excerpts
========

``runs/final-02-paths.txt`` (worst setup path at SS and hold path at FF),
``runs/final-02-clock.txt`` (insertion delay and the clocks check),
``runs/final-02-congestion.txt`` (global route usage and wire by layer),
``runs/final-02-power.txt`` (the three loads) and ``runs/final-02.png`` (units and
macros of the final database, by ``make picture-final``).
