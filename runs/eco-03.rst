==========================================================
eco-03: the ECO stage keeps its routes, and the lost wires
==========================================================

The ECO stage of final-04 (commit 12f43a7) cleared every wire and routed all 126,660
nets again. That moved high-fanout edges by up to a fifth: a 60-load net in lane 1
(``net12789``) read 282.3 ps in the final database and 338.7 ps after the ECO, over the
320 ps slew limit. This run makes the stage incremental, so that it routes only the nets
it touches. It also finds why the earlier split of large nets failed LVS.

Every run below starts from final-04's final database (``build/flow/final``) with the
environment that ``make eco`` gives the stage, at 6 threads, outside make.

Why the router laid new wires over kept ones
============================================

The ECO stage of eco-01 extracted parasitics in its own session before the repair, and an
extraction rewrites every wire in the session. On final-04's final database, a hash of
each net's wire encoding differed after ``extract_parasitics`` on 126,836 of 126,868
nets. On the split attempt's ECO database, a DEF written after an extraction keeps 128
of its 209,417 router patches. The router then took these rewritten wires as the routes
to keep. In eco-01 its first pass read::

        Completing 30% with 1435636 violations.
        Completing 100% with 3639136 violations.
    Error: net21092 2 pin not visited #guides = 7
    Error: checkConnectivity break, net _107_
    Objs not visited:
    frPathSeg: begin (186525 99045 ) end ( 186705 99045 ) layerNum 4

The markers sit on boxes of 18 by 36 nm at via ends, the size of the missing patches
(``marker -- src: net601 bbox = ( 40.248, 20.448 ) - ( 40.266, 20.484 ) on Layer M2``).
The guess in eco-01 was wrong: the router read 1,070,243 guides, a set for every net, and
it keeps a net that has wires whatever its guides are. Fillers were removed and the calls
came in the right order. The extraction was the fault.

Changes to the ECO stage
========================

- Timing starts from the final stage's own SPEF, the file that the old stage extracted
  (the two differ only in their date line). Nothing is extracted before the views are
  written.
- A snapshot of every net's pins and wire hash is taken first. Wires are destroyed only on
  touched nets: new nets, nets whose pins changed, and nets of new, moved or resized
  cells. The old rule missed a net that loses loads to a copy of its driver.
- Vt swaps count as touched. ``repair_timing`` removes the wires of every net on a cell
  that it resizes (24 swaps on the final database left all 96 of their pins on nets
  without wires), while ``swapMaster`` alone keeps them.
- The 30 trunk nets (rule ``clock_trunk``) are routed again as well. The router reads a
  kept wire at its layer's default width, so it took a kept trunk wire on M5 (120 nm) for
  a 24 nm one. In the split run below it laid ``window_main[16]`` 12 nm beside the kept
  M5 segment of ``clknet_far13681`` at x = 122.22 um, reported no marker, and the
  sign-off's checker found ``Metal Spacing/M5: clknet_far13681 and window_main[16] at
  122.292 73.256 um``.
- ``global_route -end_incremental -allow_congestion``, then ``detailed_route``. If the
  router stops with DRT-1231, the nets of the pins that it names lose their wires and the
  route starts again, at most three times. It did not stop in these runs.
- At the end the stage logs how many nets have a different wire hash from the final
  database, and lists those that it did not touch.

The split of large nets is not brought back. With the kept routes no pin is over the slew
limit, and its 19 buffers would switch on data nets against a quarter-load margin of
0.12 points that was not measured again.

The GDS that lost wires
=======================

The split of large nets (commit 9c05430) was judged on the database of the Vt-swap stage
(commit 10099ec) that ran after it. The sign-off's LVS on each of the two databases kept
from that run tells them apart. The ECO's own database, with 19 split nets and every net
routed again, passes 7 of 7. The Vt-swap stage's database fails::

    fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at
      70.674 29.043 um, on M2 at 50.736 50.265 um, on M2 at 132.816 52.497 um, on M2 at
      80.934 53.037 um, on M2 at 152.754 59.517 um
    fail opens: 4 of 126914 nets open: u_frontend._3459_ (place9228/A on M1 at 95.985 61.910 um
      does not reach rebuffer20557/A), net11671 (...), slot_channel[9] (...), u_frontend._3558_ (...)

The split was not the cause, and the opens are not at the split buffers. The Vt-swap stage
had two faults, and no router ran after either, so no marker could show them.

- The four open nets have no wires at all in that database (``- u_frontend._3459_ (
  rebuffer20557 A ) ... + USE SIGNAL ;``). Its ``repair_timing`` swapped one cell,
  ``u_frontend._7872_`` from AO21x1 LVT to SLVT, and removed the wires of that cell's
  three nets and of ``net11671``. The stage then wrote its views without a detailed route.
- The five missing wires come from its extraction ahead of ``write_def``. The router
  writes a 3 nm M2 stub as a path of its own (``NEW M2 ( 70677 29043 0 ) ( 70680 * )``).
  The rewritten wire ends a longer path with it (``( 70680 * ) ( 70677 * 0 )``), and
  KLayout's DEF reader joins such an end into its neighbour::

      Warning: Joining path (or parts of it) because of short-edged begin or end segments
        (layer M2 (20/0), first point 283572,116172) (line=953555, cell=, file=spd_engine.def)

  The stream log has five of these, at the five places that LVS names.

The Vt-swap stage stays withdrawn, and the ECO stage routes after every repair and
extracts only after its views are written. Two checks now guard the hand-off:

- ``final_views.tcl`` stops when a signal net with two or more pins has no wires. On the
  Vt-swap database it stops with ``final views: 4 nets without wires: {slot_channel\[9\]}
  u_frontend._3459_ u_frontend._3558_ net11671``.
- ``stream.sh`` fails and removes the GDS when KLayout reports a joined path. On the
  Vt-swap DEF it exits with 1 after the five warnings above.

With these, the split streams every wire: the split run below passes LVS 7 of 7.

Results
=======

The runs, each in its own folder under ``build/flow``:

- final: final-04's final database, before any ECO;
- full: final-04's ECO stage (commit 12f43a7), every net routed again, 8 threads;
- eco-03: this stage (``h_eco_ndr``);
- kept trunk: this stage before the trunk nets were added to the touched ones
  (``h_eco_final``);
- split: kept trunk, with the split of large nets (``h_eco_split``).

=================================  =========  =========  =========  ==========  =========
figure                             final      full       eco-03     kept trunk  split
=================================  =========  =========  =========  ==========  =========
nets whose wires changed           .          126,660    206        202         223
  of them not touched by the ECO   .          .          12         17          .
ECO stage                          .          2,033 s    1,748 s    1,676 s     1,625 s
detailed route (pin access, rest)  .          4.3, 24.1  7.2, 14.3  7.1, 14.4   7.4, 13.7
                                              min        min        min         min
markers after the first pass       .          26,577     987        922         2,029
router markers at the end          0          0          0          0           0
sign-off routing                   pass       pass       pass       pass        1 marker
setup slack, SS                    -10.8 ps   +5.3 ps    +7.2 ps    +7.6 ps     +7.7 ps
hold slack, FF                     +5.0 ps    +9.9 ps    +6.7 ps    +9.3 ps     +9.4 ps
worst slew, SS / FF (ps)           305.4 /    314.3 /    305.3 /    305.3 /     305.3 /
                                   311.9      338.7      311.9      311.9       254.2
pins over the slew limit           0          27         0          0           0
insertion delay at SS, maximum     355.0 ps   340.7 ps   348.4 ps   349.1 ps    .
LVS                                pass       7 of 7     7 of 7     7 of 7      7 of 7
=================================  =========  =========  =========  ==========  =========

The kept routes hold the final database's slews: the worst pin at FF is the same pin at
the same 311.9 ps. The 12 nets that changed without being touched are neighbours that the
router moved while it cleared its markers (``net10325``, ``window_main[72]`` and eight
more signal nets, and two gated clock nets of lane 0). The detailed route takes a little
over half the router's CPU time of a full route (2 h 0 min against 3 h 29 min). Its two
first passes still visit every tile, and pin access covers every cell again, so the stage
took 1,748 s at 6 threads against 2,033 s at 8.

The latest clock arrival moved the wrong way. The cluster that the stage gives its own
driver (``clkbuf_leaf_0_gen_lane[1].u_lane.stage_1_clock``) went from 355.0 to 348.4 ps,
where the full route took it to 340.7 ps, so 1.6 ps are left against the 350 ps limit. Its
new 60 um net (``clknet_clone_0``) reached the cluster buffer with a 90.5 ps edge in the
kept-trunk run. Routing the trunk nets again also took hold at FF from +9.3 to +6.7 ps.

Whole sign-off
==============

The whole sign-off of the eco-03 database ran from a tree of commit 2db8e1f whose
``rtl/`` was that of 33506a6, the RTL that final-04 was built from, with
``build/flow/h_eco_ndr`` as the stage::

    signoff run signoff/spd_engine.toml -j 8 -D stage=h_eco_ndr --record --out build/signoff_final04_eco03
    signoff run signoff/spd_engine.toml --only power -j 2 -D stage=h_eco_ndr -D workload=test=quarter --out build/power_eco03_quarter
    signoff run signoff/spd_engine.toml --only power -j 2 -D stage=h_eco_ndr -D workload=test=idle --out build/power_eco03_idle

It ends in ``SIGNOFF PASS spd_engine: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record``. The lock was not compared in that run because the tree
lay outside the project's folder; ``signoff lock`` passes in the project itself. The
figures are recorded in ``runs/signoff.csv``.

====================================  ============================  =====================
figure                                eco-03                        final-04 (full ECO)
====================================  ============================  =====================
verdict                               SIGNOFF PASS, 27 checks       SIGNOFF OPEN
setup, func, SS                       +7.2 ps                       +5.3 ps
hold, func, FF                        +6.7 ps                       +9.9 ps
worst slew, FF                        311.9 ps, 0 pins over         338.7 ps, 27 over
port skew, SS                         22.3 ps                       22.3 ps
clock pin slew, TT                    44.9 ps                       41.9 ps
IR drop, VDD / VSS                    0.83% / 1.03%                 0.82% / 1.02%
standard-cell power, full             23.56 mW                      23.55 mW
quarter / full, idle / full           39.88%, 7.00%                 39.88%, 7.00%
====================================  ============================  =====================

The project's checks on the same database pass: insertion delay at SS mean 281.0 ps and
maximum 348.4 ps (at FF 179.2 and 231.5 ps), ICG share 99.92%, SLVT 14.11%, utilisation
58.77% at the end, scan flush of the eight chains with no mismatch, and the power ratios
above. Excerpts: ``runs/eco-03-paths.txt``, ``runs/eco-03-clock.txt``,
``runs/eco-03-route.txt``, ``runs/eco-03-power.txt`` and ``runs/eco-03.png``.

Commands
========

::

    env SPD_SCRIPTS=flow/scripts SPD_SDC=flow/sdc/spd_engine.sdc SPD_TOP=spd_engine \
      SPD_MODE=func FLOW_HOME=/opt/orfs/flow NUM_THREADS=6 TMPDIR=... \
      SPD_IN=build/flow/final/spd_engine.odb SPD_OUT=build/flow/h_eco_ndr SPD_CORNERS="SS FF" \
      openroad -exit -no_init -threads 6 flow/scripts/eco.tcl
    flow/scripts/stream.sh build/flow/h_eco_ndr spd_engine
    signoff run signoff/spd_engine.toml --only slack,electrical,routing,lvs -j 6 \
      -D stage=h_eco_ndr --out build/h_eco/signoff_ndr
    make check-insertion CHECK_CTS=build/flow/h_eco_ndr/spd_engine.odb   (CHECK_SPEF set)

The other runs used the same commands with their own folders. LVS of the two kept
databases ran with ``-D stage`` on folders that link to them.

Not checked
===========

The eco-03 database was made by running the stage by hand outside make, from final-04's
final database, so no ``make eco`` has been run with this stage; make now lists the final
SPEF among the stage's inputs. The DRT-1231 retry never triggered, so that path is
untested. The split of large nets is left out of the stage, since slew passes without it.
