==========================================
release-1.1: idle power at its causes
==========================================

The engine clears an ordinary frame in 256 cycles (233 ns) and then waits out the rest
of a 33 us sample period, so its average power is nearly its idle power. Release 1.1
stops the clock tree at idle with a gate at its root, recovers leakage by Vt swaps after
the ECO, adds spare cells, measures each load on its own window, and times every scan
chain link in the sign-off's shift mode. The runs of this record:

- power-10: release 1.0's database (final-11, commit 3267e1e) measured again with the
  sign-off's power window set to each load's ``load_start_ns`` and ``load_end_ns``.
- final-12: the flow of commit 22d94f1, synthesis to ECO, 8 threads, with a leakage
  recovery inside the ECO (earlier machine; its build is no longer held).
- final-13: ``make signoff NUM_THREADS=8`` from an empty ``build/`` in a clean clone of
  22d94f1, moved to 8886b62 (recovery withdrawn) before its ECO (earlier machine).
- final-14: ``make signoff NUM_THREADS=8`` from an empty ``build/`` in a clean clone of
  629dae4 with an empty HOME built synthesis to the ECO. The recovery stage then stopped
  twice and was rewritten (below), and ``make signoff`` at 135a0cd redid the recovery and
  everything after it on the same build. The commits in between change only
  ``flow/scripts/recover.tcl``, ``.ci/run`` and ``scripts/power_ratios.py``, so no input of
  an earlier stage differs (each stage's ``inputs.sha``).
- final-15: ``make signoff NUM_THREADS=8`` from an empty ``build/`` in a clean clone of
  84d1379, moved to 135a0cd during detailed routing, before any changed file is read. Its
  ECO was killed by the kernel for memory (``Out of memory: Killed process ...
  (openroad.bin) ... anon-rss:23059312kB``) while the release run held 13 GB beside it,
  so ``make signoff`` stopped (``flow did not finish``). ``make recover`` then built the
  ECO and the recovery again on the same build, for the hashes below; its sign-off was
  not run.
- the release run on final-14's database, and ``--only drc`` with four further seeds.
- final-16: ``make signoff NUM_THREADS=8`` from an empty ``build/`` in a clean clone of
  dc5ce7d with an empty HOME, on a new machine (15 cores at 2.0 GHz). Every stage
  database from synthesis to the recovery is byte-equal to final-14's (table below). The
  flow took 15,046 s, against about 3.3 h on the earlier machine. Its whole sign-off
  (``--record``) gave SIGNOFF PASS with 28 checks and left ``runs/signoff.csv`` unchanged;
  hand-off (3,232 s), insertion (mean 300.3 ps, latest 334.9 ps at SS), gating (99.35%),
  SLVT (10.92%), floorplan, utilisation, scan (1,182 s), fanout, four-state,
  ``LANES`` = 4 and power (idle 0.5029 mW, quarter 34.50%, idle 1.50%) passed with
  final-14's figures: ``make signoff: PASS (14 steps, commit dc5ce7d)`` in 20,220 s. A
  release run started on the same database during its last steps was stopped with the
  machine's session before its verdict.
- tree-16a, tree-16b and trunk-16: trials on final-16's placed database (below).
- the release run of 1.1: ``signoff run signoff/spd_engine.toml --release -j 6 -D
  stage=recover --out build/signoff_release`` at 9995ca0 on final-16's recovery database
  (section Release run).
- final-17: ``make signoff NUM_THREADS=8 RELEASE=1`` from an empty ``build/`` in a clean
  clone of 9995ca0 with an empty HOME, on final-16's machine.

Power windows
=============

``[power]`` set no window in release 1.0, so each load was averaged over its whole run,
reset, clear and 2,598 configuration beats included. The window now runs from the first
to the last beat of the load's frames, and for idle from 128 cycles after the last
configuration beat to the end of the run. On release 1.0's database (power-10):

==========================  ==============  ==============
standard-cell power         whole run       own window
==========================  ==============  ==============
full load                   23.620 mW       34.674 mW
quarter load                8.526 mW        11.801 mW
idle                        1.576 mW        1.178 mW
quarter / full              36.10%          34.03%
idle / full                 6.67%           3.40%
==========================  ==============  ==============

A third of the full-load run lies outside its window, mostly the preamble, so the window
raises full load by 47% and lowers idle by 25%.

Where idle power goes
=====================

``scripts/power_groups.py`` sorts each instance of a power run's ``instances.tsv`` into a
group by cell and name. Idle, on its window (mW):

=========================================  ========  ========  ========  ========
group                                      power-10  final-12  final-13  final-14
=========================================  ========  ========  ========  ========
clock tree above the gates                 0.570     0.000     0.000     0.000
clock pin and always-on buffers            (none)    0.039     0.039     0.039
ICGs                                       0.083     0.002     0.002     0.002
balance chains of the always-on branch     0.078     0.159     0.159     0.159
registers                                  0.015     0.015     0.015     0.015
data buffers and other logic               0.003     0.008     0.008     0.008
leakage of standard cells                  0.430     0.275     about     0.279
                                                               0.41
standard cells in all                      1.178     0.499     0.639     0.503
=========================================  ========  ========  ========  ========

final-14's leakage by Vt: SLVT 0.167, LVT 0.107, RVT 0.006 mW. In release 1.0 the H-tree
above the 163 leaf gates (16 BUFx16f and 5 BUFx24) and the gates' clock pins took 0.653
mW whatever the gates did. Behind the root gate they stop. What still switches at idle is
the always-on branch: the BUFx24 at the clock pin, the BUFx4 that drives the always-on
sinks, and the chains that balance them to the mean (75 BUFx2 before the seven ungated
flops, 22 BUFx12 before the three input-buffer gates). Among the registers only the
ungated ones switch, ``phase`` most (6 uW): it counts the sample period and wakes the
engine, so it must run. One chain shared by the seven ungated flops was tried at the tree
stage and global route (trunk-16, below); finding 6 stays open until it is routed and
measured on the idle window.

Shared chain for the always-on registers (trunk-16)
===================================================

``make grt ALWAYS_ON_TRUNK=1`` (build/flow_trunk, final-16's placed database, 4 threads):
one chain of BUFx2 with a BUFx4 at its end, at the centre of the seven always-on
registers, takes them to 25 ps short of the mean, and each then gets one or two BUFx2 of
its own; the three always-on gates take BUFx2 chains in place of BUFx12. Power of the
chain instances by ``report_power`` at SS with the tree's own activity, on each tree
stage's database:

=========================================  ================  ================
tree stage                                 final-16          trunk-16
=========================================  ================  ================
chain buffers                              97                51
their power, all chains                    238.1 uW          157.1 uW
of which behind gates (memories, two       103.7 uW          same 25 buffers,
registers under the root gate alone)                         not summed apart
always-on registers' arrival               344.5 to 363.7    331.6 to 349.6
                                           ps                ps
setup at SS after global route repair      +10.1 ps          +9.8 ps
worst hold after global route repair       +15.0 ps          +15.0 ps
=========================================  ================  ================

The always-on chains fall from about 134 to 53 uW at SS, taking the gated chains as equal.

trunk-16 was then routed to its final stage (``drt.tcl`` and ``finish.tcl`` run by hand
on its global-route database, 8 threads, 0 router violations) and measured on the idle
window with ``signoff run signoff/spd_engine.toml --only power -D stage=final -D
workload=test=idle``, beside the same run on final-16's final stage. Both are before the
ECO and the leakage recovery, so their leakage is the final stage's
(``runs/trunk-16-idle.txt``, from ``scripts/power_groups.py``):

=========================================  ================  ================
idle window, final stage (mW)              final-16          trunk-16
=========================================  ================  ================
clock pin and always-on buffers            0.039             0.028
balance chains                             0.159 (97)        0.058 (51)
ICGs, registers, data and other logic      0.025             0.025
hold buffers                               0.000 (1,990)     0.001 (2,045)
leakage of standard cells                  0.414             0.414
standard cells in all                      0.638             0.525
setup at SS / hold at FF, stage report     +1.8 / +7.5 ps    -0.0 / +0.9 ps
clock arrival at SS, mean / latest / skew  302.5 / 364.7 /   310.4 / 362.1 /
(``scripts/insertion_delay.tcl``)          93.8 ps           96.8 ps
=========================================  ================  ================

The shared chain takes 0.113 mW off idle at the final stage. On the released database
(0.503 mW) that would be about 0.39 mW, if the ECO and the recovery treat the trial as
they treat the default tree; they were not run on it, nor was any sign-off check but
power, so the trial is not released. Its final stage reads 0.0 ps of setup and 0.9 ps
of hold in the stage's own report, where the default reads 1.8 and 7.5 ps, and its mean
clock arrival is 8 ps later, further from the tree's target; the ECO's margins were not
tried on it. The trial's tree stage was built from the working copy of
the tree script at dc5ce7d that the ``ALWAYS_ON_TRUNK`` option of 21667a5 carries; the
two were not compared database for database.

Leakage recovery
================

final-12 swapped Vt inside the ECO, where nets that the ECO had routed again had only
their placement estimate. Its sign-off found setup at SS of -11.8 ps on paths through
swapped cells, which the ECO had read more than 40 ps better. The recovery is now a stage
of its own after the ECO (``make recover``), on the ECO's own extraction. A Vt swap keeps
the cell's footprint, pins and metal, so no wire changes and the extraction stays valid.
The stage's timing before any swap read setup +9.9 ps and hold +2.5 ps, the sign-off's
own figures.

In rounds at 150, 100, 75, 55, 40 and 30 ps, a cell whose every path has that much setup
slack, whose input nets keep 30 ps of setup and 8 ps of hold at their drivers, and whose
edges stay under 200 ps, moves one step (SLVT to LVT, LVT to RVT; below 75 ps only SLVT
moves). Cells whose paths then fall under 25 ps go back. The clock network, traced from
``clk`` through every cell to the registers' and memories' clock pins, registers, ICGs,
ties, spares and port cells stay as they are.

Three faults were found on the way, each in a trial or a stopped run:

- With the placement estimate, a swap drops the estimate of the nets on the cell's pins,
  and a register's clock to output then read 25 ps early (a trial on the clock tree
  stage's database, hold -37.3 ps on a scan link). With a read SPEF a swap keeps them: a
  trial read the same arrivals with and without reading it again, and reading it after
  each batch took a minute and kept 0.85 GB each time (9276f2a).
- A swapped cell slows paths it is not on: as a load by its pin capacitance, and as a
  driver of a side input by the edge that it passes on. After round 6 the worst setup
  path, an ICG enable in the front end, read 9.8 ps against 9.9 ps, with no swapped
  cell on it or at its inputs, and the stage stopped on its own check (135a0cd's
  reason). Swapped cells near any path under the start's slack now go back, up to four
  levels up its side inputs.
- The RVT Liberty at SS gives XOR2, XNOR2 and HAxp5 separate unate arcs where FF gives
  one, and with both corners loaded OpenSTA drops the FF arcs (STA-1111). Only the
  stage's own hold reading rests on those cells at FF; the sign-off reads one corner at
  a time. Not mended.

final-14's recovery (``build/flow/recover/recover.log``)::

  before: setup 9.9 ps, hold 2.5 ps
  clock network: 1432 cells on 1433 nets
  candidates: 104636
  round 1 at 150 ps: 27504 swapped, 403 back; setup 9.9 ps, hold 2.5 ps
  round 2 at 100 ps: 11492 swapped, 1985 back; setup 9.9 ps, hold 2.5 ps
  round 3 at 75 ps: 15421 swapped, 6385 back; setup 9.8 ps, hold 2.5 ps
  round 4 at 55 ps: 5155 swapped, 1711 back; setup 9.8 ps, hold 2.5 ps
  round 5 at 40 ps: 7566 swapped, 6911 back; setup 9.8 ps, hold 2.5 ps
  round 6 at 30 ps: 10267 swapped, 10217 back; setup 9.8 ps, hold 2.5 ps
  mended max paths under 9.9 ps: 13 cells back
  after: setup 9.9 ps, hold 2.5 ps
  cells swapped: 47991; cells by flavour: SL 13198 L 62357 R 45258

Swaps by class, from the ECO's and the recovery's netlists: LVT to RVT 40,200; SLVT to
LVT 6,048; SLVT to RVT 1,743. SLVT cells fell from 20,989 to 13,198 (17.37% to 10.92%).

The port pass (an input whose hold is under 10 ps takes slower cells, port buffer first)
found no such input: ``s_axis_tlast`` reads +72.8 ps in the stage's timing, behind the
ECO's hold buffer. The worst hold, +2.5 ps at FF in both modes, is a scan link in lane 0
(``history[30]`` to ``history[19]``, a wire from QN to SI between clusters 40 ps apart in
clock), which no Vt swap of a logic cell can slow.

Root clock gate
===============

``u_core_gate`` sits beside the root of the tree. Its enable is the OR of ``rst``, the
front end's busy flags, each lane's activity, ``resp_busy``, ``m_axis_tvalid`` and the
inverse of ``events_idle``, all registers, so a beat taken at one edge opens the core
clock for the next. The input buffer, ``phase``, ``s_axis_tready``, the reset register,
``m_axis_tvalid`` and the event unit's status flags stay on the always-on branch. Every
failing case of the review (G1 to G7 in ``doc/design_review.rst``) has its case set in
``tests/cases/gate`` and runs with the clock gate monitor; ``make prove`` proves that no
update behind the gate is lost, and finds a 262-cycle counterexample with the lanes'
term removed. The first frame after a long idle (``test=edges`` on the gate cases, in
the sign-off's bench) takes 256 cycles with an event latency of 12.

The gate adds a stage to the tree. At the clock tree stage, with placement estimates, the
gated registers' mean arrival was 305.5 ps in release 1.0 and 324.2 ps now. These
attempts at taking the stage back were made on one placed database (earlier machine):

=====================================================  ===========  ===================
core gate placement                                    mean at CTS  note
=====================================================  ===========  ===================
ICGx8DC in place of the root, driving its 8 branches   326.9 ps     gate too weak
ICGx8DC at the clock pin, driving the root             341.9 ps     long wire on a gate
ICGx8DC beside the root, driving it alone              323.6 ps     108 ps edge at gate
as above, root driving 16 leaf-level buffers           326.7 ps     root too weak
as above, gates on the second level directly           320.4 ps     111 ps edge at gates
ICGx2 beside the root, BUFx24 at the clock pin         324.2 ps     chosen
=====================================================  ===========  ===================

With the extraction, the final stage reads a mean of 302.5 ps at SS against release
1.0's 271.7 ps, so the target of 5 ps is missed by 26 ps. Timing closes all the same,
because the port budgets count from the mean.

The tree at its own stage
=========================

At final-11's final stage the latest register read 354.3 ps at SS, and the ECO's copies
of late clusters' drivers took it to 333.2 ps, with 94.8 ps of skew over the registers.
The late clusters were those of one gate buffer driving clusters 40 to 60 um away (lane
1's ``scale_1`` and lane 0's ``product`` registers). In the new tree the always-on sinks
and the ungated flops are balanced by chains at the clock tree stage, and the always-on
gates to the leaf gates' mean. ``scripts/insertion_delay.tcl`` on each stage's SPEF:

=============================================  =============  =============  =============
insertion delay (registers and memories)       final-11       final-13       final-14
=============================================  =============  =============  =============
final stage, SS mean / latest                  about 272 /    302.5 /        302.5 /
                                               354.3 ps       364.7 ps       364.7 ps
final stage, SS skew                           (not kept)     93.8 ps        93.8 ps
final stage, FF mean / latest                  (not kept)     (not kept)     194.6 /
                                                                             246.5 ps
after the ECO, SS mean / latest                271.7 /        300.3 /        300.3 /
                                               333.2 ps       334.9 ps       334.9 ps
after the ECO, SS skew                         94.8 ps        66.2 ps        66.2 ps
after the ECO, FF mean / latest                174.3 /        191.7 /        191.7 /
                                               214.9 ps       217.4 ps       217.4 ps
=============================================  =============  =============  =============

The recovery leaves the clock network as it is, so its figures are the ECO's. Only one
cluster runs late at the final stage: the front end's ``payload`` registers at (119, 125)
um, whose gate buffer stands at the centre of the payload clusters, 52 um away. Without
it the registers span 270.9 to 329.5 ps (the 99th percentile). The ECO splits that leaf
net for its clock slew and needs no late-cluster copy. The target of about 60 ps of skew
at the final stage is missed by that cluster.

Hold buffers: 1,892 in release 1.0 and 1,994 now (instances named ``hold*``).

Two more attempts at the late clusters were made at the tree stage on final-16's placed
database, with the tree stage's own estimate, so their figures compare with final-16's
tree stage and not with the extraction. Their trial scripts were not kept in the
repository, so these two rows cannot be rebuilt from it. The clusters that run
late are those whose gate buffer stands at the centre of a gate's registers and drives
cluster buffers 50 to 90 um away: lane 0's stages 1 and 2, lane 1's stage 1 and the
front end's ``payload``.

===================================================  ==========  ==========  =========
tree stage, SS, placement estimate                   mean        latest      skew
===================================================  ==========  ==========  =========
final-16 (as final-14)                               324.2 ps    365.6 ps    112.2 ps
tree-16a: a copy of each leaf gate whose registers   328.5 ps    368.8 ps    109.7 ps
spread over 60 um, one per group (9 gates, 24
copies), before the tree is built
tree-16b: each group of far cluster buffers gets     329.4 ps    405.9 ps    156.7 ps
its own gate buffer at the group's centre
===================================================  ==========  ==========  =========

In tree-16a the copies' own registers still spread past the gate buffer's reach, so the
far buffers stay, and 24 more sinks on the H-tree moved the mean by 4 ps. In tree-16b the
gate drives the long wires in place of a BUFx24, and its edge slows every cluster behind
it. Neither was kept; with the six placements above, eight attempts have missed the
final-stage targets, which stay open.

Release run
===========

At 9995ca0, on final-16's recovery database, the release run gives ``SIGNOFF PASS
spd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` in
3,402 s at ``-j 6`` (``runs/release-1.1-signoff.txt``). Its record check finds every
figure as recorded (19 of 19 items), and the lock check finds 0 of 28 locked files
changed. The figures read from its report against the README's:

=================================  ============================  ==================
figure                             release run                   README (final-14)
=================================  ============================  ==================
setup at SS                        +9.934 ps                     +9.9 ps
hold at FF                         +2.533 ps, lane 0 scan link   +2.5 ps, same path
shift setup at SS                  +4,161.8 ps                   +4,161.8 ps
port skew at SS                    36.3 ps                       36.3 ps
clock pin slew at TT               37.5 ps, 0 of 10,894 over     37.5 ps
worst slew, worst load             299.1 ps, 14.23 fF at FF      299.1 ps, 14.2 fF
IR drop VDD / VSS                  0.72 / 0.68%                  0.72 / 0.68%
routing, LVS                       0 violations, 0 opens;        0, 0; 7 of 7
                                   7 of 7
coverage                           100% lines, 100% branches     100%, 100%
mutants                            26 of 30; 20 of 20 control    27 of 30; 20 of 20
full load with the memories        65.504 mW                     65.504 mW (record)
cells after synthesis, die         113,800; 47,345 um2           113,800; 47,345 um2
=================================  ============================  ==================

The one difference is mutant 9 (``head_valid`` stuck at 1 in the front end's header
take): at a release the sign-off counts only the benches of ``design.json``, and the run
that catches it, ``+test=config +cases=tests/cases/gate``, is an ``[[extra_bench]]``
(final-16's working sign-off lists it as caught there). 26 of 30 meets the bar of 26.

final-17's stage databases, compared with the table under Stage databases as they were
written: every one from synthesis to the recovery is equal (column final-17). Its flow
took about 4 h 50 min (16:04 to about 21:00), slower than final-16's 15,046 s because the
trunk-16 trial's detailed route and two power runs shared the machine for its first
three hours. Its whole sign-off, hand-off and project steps had not ended when this
record was written, so final-17 has no verdict here.

DRC on further windows
======================

The sign-off's drc check draws 98 of the die's 486 windows of 10 um. ``signoff run
signoff/spd_engine.toml --only drc --seed N -D stage=recover`` on final-14's database,
each in its own folder:

=====================  ==========  =============  ==========  =================  ============
run                    verdict     stock markers  windows     not checked        time
                                   (not judged)               before
=====================  ==========  =============  ==========  =================  ============
whole sign-off         PASS, 0     35,785 in 14   98          98                 1,474 s
                       judged      rules
seed 11                PASS, 0     35,437 in 14   98          63                 2,836 s
seed 12                PASS, 0     35,496 in 15   98          40                 2,135 s
seed 13                PASS, 0     34,893 in 15   98          32                 1,557 s
seed 14                PASS, 0     34,330 in 15   98          30                 1,571 s
=====================  ==========  =============  ==========  =================  ============

``scripts/drc_windows.py`` places each clip on the die's 27 x 18 grid by its densest
layer: the five runs checked 263 different windows of 486 (54%), and no run found a
marker beyond the stock classes. The other 223 windows were not checked.

Findings and their runs
=======================

====  ==========================================  ===========================================  ==========
no.   finding                                     run or test                                  state
====  ==========================================  ===========================================  ==========
1     power on each load's window                 power-10, final-14's sign-off and hand-off   closed
2     the clock tree runs at idle                 root gate; gate cases with the monitor;      closed
                                                  ``make prove``; idle groups above
3     the tree closes only with the ECO           final-14, table above                        open: mean
                                                                                               +31 ps,
                                                                                               latest and
                                                                                               skew
4     shift mode times no gated register          SE held on the scan flops; sign-off          closed
                                                  ``slack`` in shift; ``make check-capture``
5     leakage                                     recovery stage, final-14: 0.430 to 0.279     closed
                                                  mW at idle
6     idle switching outside the clock            idle groups above; trunk-16 routed: 0.638    open
                                                  to 0.525 mW at the final stage, not
                                                  released
7     no spare cells                              384 in 32 groups (``doc/integration.rst``)   closed
8     the memories' share mislabelled             README and ``doc/integration.rst``, Power    closed
9     hold at FF of 2.5 ps on ``s_axis_tlast``    ECO reads the SPEF before the SDC; the       see above
                                                  port now reads +72.8 ps; worst hold is a
                                                  scan link at +2.5 ps
10    byte-equal claims can't be checked          hashes below                                 closed
11    DRC on 98 of 486 windows                    four further seeds, table above: 263 of     closed
                                                  486 windows, 0 markers
====  ==========================================  ===========================================  ==========

Stage databases
===============

sha256 of each stage's database in final-14's build, and whether final-15's, final-16's
and final-17's are the same:

===========  ================================================================  ========  ========  ========
stage        sha256 (final-14)                                                 final-15  final-16  final-17
===========  ================================================================  ========  ========  ========
synth        4bac236dfbbbfb5d2f29b5bf33e7f7ed97130a8830d7657308532b672b5d2da9  same      same      same
floorplan    2f40b21be6222dc9ea15ef19afbdb5a9692d76a15426eb87889cf83f772fb11a  same      same      same
taps         1dbdff444a0f512229a5467917c3e4c19cc04c12b7077035b755da8698f857eb  same      same      same
pdn          dfd2264b2044b0dd6d1bf3f6366bac4bcb43d5b6c1a0d3f99b945e561300ec10  same      same      same
scan         c799fde8dda1c8da8654cddea7e81734e0612b616e0959da1e9275c41ef56596  same      same      same
gpl          d16204e9d3f0501119c48592ad535da5eb37fcf1911ed3676d9eaea66b32ec2b  same      same      same
place        ef9b1595c45c306054d4325e293aee9eb296baf92167cd431d424f25a4877ffb  same      same      same
cts          9f0c04d5c27e7e7141866250235f25bf6de1eea8a2c826f94d26738e368e2a3a  same      same      same
cts_repair   43b494b4d5cdacb1ce11100630fce5878dd89ee328777a10f628246047b4cc5a  same      same      same
grt          27afc61b4458a489f5356267bf963994a46ede396c8653f57561109aa365408a  same      same      same
drt          5de7b38c4454281fceb3a9123d7a5f8673fdef20ce3e4de1c4ef70967d0f5dd9  same      same      same
final        9dfacf2478937cd13d2d98f0d26688d85de4e5cb782ad9b5dd4a5ce3cf5f5f8c  same      same      same
eco          62e2454f1742c99bf285663e0fa823677dd2bc6879ab5873157488926e5ab63b  same      same      same
recover      bf6fcc27d3408a9f94f4775df1f3f8281921dd12ad8746f5be761a8a682adbcc  same      same      same
===========  ================================================================  ========  ========  ========

The synthesis stage's hash is of its netlist, the others of their databases. Hand-off
``MANIFEST`` of final-14: 0a29c7ecbed7724ac30f33fd3dfb3ccbe51dce23f08e496757badf41f0d6cad2;
its GDS (``build/flow/recover/spd_engine.gds``):
1b737a074176deee5eb924d44ff93cad94205ac9589917f26df50b554295fce8. final-15's GDS, streamed
from the same database, has another hash (b0985fe2...), and final-16's another again
(b05541eb...); the GDS files were not compared further.

Release 1.0 (final-11): ECO database 1904c972...5df34, hand-off MANIFEST 191a4353...f318.

Before and after
================

Release 1.0 (final-11, from its README and record) against final-14, for every target;
the power rows of final-11 are power-10's, on the same windows.

==========================================  ======================  ======================
target (limit)                              final-11                final-14
==========================================  ======================  ======================
sign-off                                    SIGNOFF PASS (28)       SIGNOFF PASS (28)
release run                                 SIGNOFF PASS (29)       SIGNOFF PASS (29)
make signoff                                14 of 14 steps          14 of 14 steps
setup at SS (>= 0)                          +9.4 ps                 +9.9 ps
hold at FF (>= 0)                           +2.5 ps                 +2.5 ps
shift setup / hold SS / hold FF             +6,593.6 / +7.9 /       +4,161.8 / +23.8 /
                                            +2.5 ps (chain links    +2.5 ps (every chain
                                            untimed)                link)
port skew at SS (<= 45.5 ps)                23.3 ps                 36.3 ps
clock pin slew at TT (<= 60 ps)             45.2 ps                 37.5 ps
insertion after the ECO, SS (<= 350 ps)     271.7 / 333.2 ps        300.3 / 334.9 ps
mean at the final stage (271.7 +- 5 ps)     about 272 ps            302.5 ps
latest at the final stage (<= 350 ps)       354.3 ps                364.7 ps
skew at the final stage (about 60 ps)       (not kept)              93.8 ps
full load, own window                       34.674 mW               33.600 mW
quarter / full (<= 40%)                     34.03%                  34.50%
idle / full (<= 15%)                        3.40%                   1.50%
idle (<= 0.589 mW)                          1.178 mW                0.503 mW
33 us average, ordinary / covariance        1.414 / 1.651 mW        0.736 / 0.970 mW
ICG share (>= 90%)                          99.92%                  99.35%
SLVT share (<= 25%)                         18.20%                  10.92%
outline, floorplan / end                    53.86% / 57.92%         53.77% / 57.66%
cells placed / after synthesis              122,360 / 113,836       120,813 / 113,800
routing markers, opens                      0, 0                    0, 0
DRC beyond stock classes, LVS               0; 7 of 7               0; 7 of 7
IR drop VDD / VSS (<= 2%)                   0.52 / 0.58%            0.72 / 0.68%
worst slew (320 ps), worst load (23.04 fF)  311.4 ps, 19.3 fF       299.1 ps, 14.2 fF
equivalence                                 equiv 6 of 6, rtl 7     equiv 6 of 6, rtl 7
                                            of 7                    of 7
event latency (<= 21), frames (256, 512)    12; 256; 512            12; 256; 512
mutants (>= 85%)                            28 of 30                27 of 30
scan flush                                  0 mismatched bits       0 mismatched bits
hold buffers                                1,892                   1,994
==========================================  ======================  ======================

Not checked
===========

- The release run and final-16's ``make signoff`` were made at two commits (9995ca0 and
  dc5ce7d), whose differences are listed in the README (Release 1.1). final-17 rebuilt
  every stage database at 9995ca0 byte-equal, but its sign-off and project steps had not
  ended.
- The stage's own timing at FF rests on OpenSTA dropping the FF arcs of RVT XOR2,
  XNOR2 and HAxp5 with both corners loaded; only the sign-off's one-corner timing was
  read on them.
- DRC ran on 263 of the die's 486 windows (five draws); the rest were not checked.
- final-15 has no sign-off, hand-off or project checks; only its stage hashes are read.
- The clock tree's final-stage targets (mean, latest, skew): of the eight attempts
  above, six were judged on the earlier machine and two (tree-16a, tree-16b) at the tree
  stage only, with placement estimates.
- Only 8 threads are shown to repeat.
