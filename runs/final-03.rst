==================================================
final-03: repeaters on long clock branches, routed
==================================================

RTL of commit 33506a6, flow of commit d283fdd, ``make finish NUM_THREADS=8`` from the
clock tree on final-02's placement. Then the whole sign-off with the figures recorded,
and the quarter and idle power runs::

    signoff run signoff/spd_engine.toml -j 8 --record --out build/signoff_final03
    signoff run signoff/spd_engine.toml --only power -j 2 -D workload=test=quarter --out build/power03_quarter
    signoff run signoff/spd_engine.toml --only power -j 2 -D workload=test=idle --out build/power03_idle

Changes against final-02
========================

- Each leaf buffer moves to the centre of its registers.
- A repeater half way to each cluster buffer more than 40 um from its gate buffer
  (36 repeaters).
- Hold repair repeated until its 15 ps margin is met, after the tree and after global
  route; setup repair after global route with a 10 ps margin.

Stages
======

==========  ======  ==========================================================
stage       time    result
==========  ======  ==========================================================
cts         119 s   160 gate buffers, 36 repeaters, 26 leaf buffers upsized;
                    gated mean 300.5 ps (estimate)
cts_repair  605 s   setup -2.3 ps; 6,307 hold buffers, hold +12.4 ps
grt         1617 s  no overflow (20.1% usage); after repair setup -6.1 ps, TNS
                    -14.6 ps, hold +14.7 ps (431 more hold buffers)
drt         2646 s  26,714 markers after the first pass, 0 at the end
final       197 s   extracted: setup -10.7 ps, TNS -66.6 ps, hold -1.1 ps at FF
==========  ======  ==========================================================

The second hold pass after the tree added 6,307 buffers where final-02's single pass
stopped at 69: most of the misses are scan paths from a flop's QN to the next flop's SI
across gated domains.

Results
=======

==========================================  ================  ===============
figure                                      final-02          final-03
==========================================  ================  ===============
setup slack, func, SS                       -17.5 ps          -10.7 ps
hold slack, func, FF                        -17.0 ps          -1.1 ps
insertion delay at SS, mean / maximum       303.9 / 411.6 ps  301.2 / 376.0 ps
insertion delay at FF, mean / maximum       195.9 / 288.7 ps  192.5 / 248.2 ps
router markers                              0                 0
pins over the slew limit (SS / TT / FF)     0                 43 / 48 / 62
SLVT share of cells                         13.67%            14.26%
standard-cell power, full                   23.79 mW          24.06 mW
quarter / full                              40.64%            40.46%
idle / full                                 8.14%             8.04%
==========================================  ================  ===============

The quarter and idle figures are ``power_mw - macro_power_mw`` of their runs; the full
figure of final-03 is the sum of the standard cells in the sign-off's power table
(``power/instances.tsv``), which equalled ``power_mw - macro_power_mw`` in final-02.

The worst setup paths at SS are the threshold product in lane 0 (``scale_2`` to
``threshold_high_3``, -10.7 ps) and the front end's look-ahead (``beat`` to
``ahead_enable_odd``, -6.9 ps). The insertion maximum is now lane 1's product registers at
376.0 ps, behind a repeater.

Sign-off
========

``SIGNOFF FAIL``: 25 checks pass; electrical fails; slack and clocks are open on their
pending rows. Slack: setup -10.7 ps at SS, hold -1.1 ps at FF. Clocks: 2 of 10,883 clock
pins over 60 ps at TT, the worst 88.5 ps at ``gen_lane[0].u_lane.sum[1]`` (15 pins and
73.1 ps in final-02). Electrical: 43 pins over the 320 ps slew limit at SS, worst
``gen_lane[1].u_lane._31192_/B`` at 346.7 ps, a regression against final-02 that the repair
after global route did not see. The recorded figures of this run were not kept:
``runs/signoff.csv`` holds final-02's, which the README reports.

final-02 stays the reference of the README; final-03 is better on hold, setup and
insertion delay and worse on data slew and on the worst clock pin.

Excerpts
========

``runs/final-03-paths.txt``, ``runs/final-03-clock.txt``, ``runs/final-03-congestion.txt``
and ``runs/final-03.png``.
