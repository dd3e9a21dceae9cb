=====================================================
eco-02: the ECO stage on final-03, every net rerouted
=====================================================

``flow/scripts/eco.tcl`` of commit b3993ee on the final-03 database, 8 threads, outside the
make chain (``SPD_IN`` the final-03 database, its own output folder).

In eco-01 the router laid new wires over the old ones: it takes every net with guides as
unrouted. This stage now clears every signal and clock wire after the incremental global
route and routes all nets again on the guides. Setup and hold are repaired to a 10 ps
margin, slew and capacitance to a 10% margin.

Repair, on the stage's own extraction (setup -10.7 ps at SS and hold -1.1 ps at FF before):

- 1 leaf clock net split (``gen_lane[0].u_lane.sum[1]``, 88.5 ps at TT in final-03);
- 49 tie cells, 10 slew buffers from ``repair_design``, 10 cells resized for setup,
  19 hold buffers;
- 30 cells added, 129 nets whose wires were cleared first, then all 126,829.

The detailed route worked: 26,559 markers after the first pass, 89 after the fourth, 0 at the end, in
22 minutes (pin access 4 minutes). The extracted result was not:

==========================  ============  ============
figure                      final-03      eco-02
==========================  ============  ============
setup slack, SS             -10.7 ps      -21.0 ps
TNS, SS                     -66.6 ps      -38.5 ps
hold slack, FF              -1.1 ps       +2.7 ps
pins over the slew limit    43            8 (worst 505.8 ps)
==========================  ============  ============

The new misses all sit behind the ten buffers from ``repair_design``. It ran with the
extracted parasitics, and the nets that it made had none (``EST-0027``), so it took a
BUFx24 on 48 loads and 72 fF (``wire21292``) for a fix: the front end's history-gate
enables then missed by 21.0 ps through it, and two of its siblings drove 501 and 506 ps
edges. Commit 63d3ca1 takes ``repair_design`` out of the ECO and gives global route's
repair a 10% margin on slew and capacitance instead.

This database was not signed off.
