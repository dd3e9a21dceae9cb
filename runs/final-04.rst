=========================================================
final-04: shorter clock tree, routed, then the ECO stages
=========================================================

RTL of commit 33506a6. ``make finish NUM_THREADS=8`` from the clock tree on final-02's
placement with the flow of commit 63d3ca1, then ``make eco NUM_THREADS=8`` with the ECO
stage of commit 12f43a7 (the same file at 23688fb). The sign-off and the project's checks
below read the ECO's database (``build/flow/eco``), which is the block's hand-off::

    signoff run signoff/spd_engine.toml -j 8 -D stage=eco --record --out build/signoff_final04
    signoff run signoff/spd_engine.toml --only power -j 2 -D stage=eco -D workload=test=quarter --out build/power04_quarter
    signoff run signoff/spd_engine.toml --only power -j 2 -D stage=eco -D workload=test=idle --out build/power04_idle

Changes against final-03
========================

Clock tree (``flow/scripts/cts.tcl``):

- The root drives the four quadrant buffers itself. The first level under it only
  doubled, as the level above the leaf buffers did before (21 tree buffers above the gates
  against 23).
- Cluster buffers more than 40 um from their gate's centre hang on a second BUFx24 beside
  the gate buffer, on the gate's net, instead of a repeater half way. Its net takes the
  trunk rule at global route.
- The nine ungated registers are balanced with BUFx2 chains instead of BUFx12 (45 buffers
  against 35). final-03's chains drew 0.26 mW at idle.

Global route (``flow/scripts/grt.tcl``): slew and capacitance repair with a 10% margin.
final-03's extraction read 346.7 ps on pins that global route had put under 320 ps.

ECO (``flow/scripts/eco.tcl``), on the final database with its own extraction:

- every wire is cleared and every net routed again on the guides (runs/eco-02.rst);
- a cluster buffer whose registers arrive after 340 ps at SS gets a copy of its driver
  of its own, beside that driver on the gate's net;
- the 16 tree buffers that feed the gates become BUFx16f;
- setup repair by Vt swaps only, hold repair with a 10 ps margin.

Stages
======

==========  ======  ==========================================================
stage       time    result
==========  ======  ==========================================================
cts         59 s    21 buffers above the gates, 160 gate buffers, 9 second gate
                    buffers; gated mean 280.0 ps (estimate, 300.5 in final-03)
cts_repair  292 s   68 buffers and 258 cells resized for setup; 6,251 hold
                    buffers; setup 0, hold +11.6 ps
grt         1051 s  no overflow (20.15% usage); before repair -58.1 ps; after
                    repair_design (13 buffers), 460 buffers and 1,824 cells
                    resized for setup, 410 hold buffers: setup 0, hold +15.0 ps
drt         1653 s  26,377 markers after the first pass, 0 at the end
final       133 s   extracted: setup -10.8 ps (TNS -21.3 ps), hold +5.0 ps at
                    FF, no pin over the slew or capacitance limits
eco         2033 s  1 late cluster given its own driver, 16 tree buffers resized,
                    49 tie cells, 28 Vt swaps, 24 hold buffers; 25 cells added;
                    every wire cleared, 26,577 markers after the first pass, 0 at
                    the end; extracted: setup +5.3 ps, hold +9.9 ps at FF, 27 pins
                    over the slew limit (one 60-load net in lane 1, 338.7 ps)
==========  ======  ==========================================================

Other ECO runs on final-04
==========================

Each started from the same final database.

- ``repair_timing`` free to move cells (commit 74c919c): setup -36.2 ps. A 48-load net of
  the front end, whose loads were resized and so routed again by global route, grew from
  73 to 98 fF.
- Sizing, pin and Vt swaps only (commit 41bc081): setup -27.7 ps on the same net.
- The stage above plus a split of large nets (commit 10099ec): every net of more than 16
  loads whose edges reached 256 ps in the final database (19 nets) gave its far half of
  loads a copy of its buffer, and a further stage swapped Vt on the routed database.
  Setup +9.0 ps, hold +9.1 ps, no pin over the slew limit, but LVS failed: 4 nets open at
  the inputs of split buffers and 5 wires of the database missing from the GDS (the
  router reported 0 markers). The cause is not yet found, so that change was withdrawn
  (commit 23688fb) and its database kept aside.

The slew miss of the hand-off database is the cost of routing every net again: the
60-load net read 282.3 ps in the final database. It is the one pending item of the
sign-off.

Results
=======

==========================================  ================  ================
figure                                      final-03          final-04 (ECO)
==========================================  ================  ================
setup slack, func, SS                       -10.7 ps          +5.3 ps
hold slack, func, FF                        -1.1 ps           +9.9 ps
insertion delay at SS, mean / maximum       301.2 / 376.0 ps  281.2 / 340.7 ps
insertion delay at FF, mean / maximum       192.5 / 248.2 ps  179.4 / 225.3 ps
clock pin slew at TT, worst                 88.5 ps           41.9 ps
router markers                              0                 0
pins over the slew limit (SS / TT / FF)     43 / 48 / 62      0 / 0 / 27
SLVT share of cells                         14.26%            14.11%
standard-cell power, full                   24.06 mW          23.55 mW
quarter / full                              40.46%            39.88%
idle / full                                 8.04%             7.00%
==========================================  ================  ================

Before its ECO stage, final-04's final database read setup -10.8 ps, hold +5.0 ps, no pin
over the slew limit, insertion 282.9 / 355.0 ps at SS, and quarter load 40.05% of full
(power runs ``build/power04f_*``). Its whole sign-off (``build/signoff_final04pre``) had 27
checks passing and slack open.

The ECO stage's clock changes took the latest cluster from 355.0 to 340.7 ps and quarter
load from 40.05% to 39.88%.

Sign-off
========

``SIGNOFF OPEN``: 27 checks pass, electrical is open on its pending row (27 pins of one
60-load net in lane 1 at up to 338.7 ps at FF, 314.3 ps at SS, against 320 ps). Slack
36 of 36, clocks 10 of 10 (port skew 22.3 ps, clock pin slew 41.9 ps at TT), DRC, LVS
7 of 7, IR drop 0.82% and 1.02%, routing, equivalence, gate simulation and mutants pass.
The figures are recorded in ``runs/signoff.csv``.

Project checks on the ECO's database: insertion delay passes at SS and FF, ICG share
99.92%, SLVT 14.11%, scan flush of 8 chains passes, ``make views`` passes, power ratios
pass (``runs/final-04-power.txt``).

Excerpts
========

``runs/final-04-paths.txt``, ``runs/final-04-clock.txt``, ``runs/final-04-congestion.txt``,
``runs/final-04-power.txt`` and ``runs/final-04.png``.
