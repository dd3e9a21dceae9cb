===================================================
hold-01: scan chains stitched again by leaf cluster
===================================================

In final-04 the repair after the clock tree (``cts_repair``) inserted 6,251 hold buffers
for 10,883 flops, about 5% of the cells. A hold buffer switches whenever its driver does,
in the functional mode too, so these buffers cost quarter-load power, where final-04 has
0.12 points left. This run sorts them by path class, finds the clock skew behind them,
and stitches the scan chains again once the tree is built.

Figures come from placement parasitics with the flow's constraints (``scan_en`` free,
8 ps hold uncertainty, 5% derates), hold at FF and setup at SS, and the repair stage's
15 ps hold margin. "Before" is final-04's ``build/flow/cts`` and ``build/flow/cts_repair``
(the stage scripts of commit 3138c65).

Hold buffers by class
=====================

Each buffer of final-04's ``cts_repair`` database is classed by the timing endpoints and
startpoints around it, through combinational cells in both directions:

=================================================  =======
class                                              buffers
=================================================  =======
scan shift: flop QN to SI only                       5,314
one buffer for an SI and a D or memory input           390
memory: flop to a macro input (one from a macro)       427
functional: flop to D                                   77
ports: 8 from ``scan_in``, 35 from other inputs         43
total                                                6,251
=================================================  =======

Before repair (``build/flow/cts``), 6,606 endpoints are below the 15 ps margin at FF. The
worst path of each class:

==========  ======  =======  =======  =====  ====================  ==========================================
class       slack   launch   capture  skew   common point          path
==========  ======  =======  =======  =====  ====================  ==========================================
scan        -26.7   132.3    178.7    46.4   ``clkbuf_0_clk``      front end ``history_word`` to lane 0
                                                                   ``history[53]/SI``
functional  -5.3    131.1    176.6    45.5   ``clkbuf_0_clk``      lane 0 ``lane_lockout[3]`` to
                                                                   ``history[63]/D``
memory      -10.2   143.0    152.4    9.4    ``clkbuf_2_1_0_clk``  front end ``payload`` to lane 0 COEF
                                                                   ``wd_in[30]``
port        -22.6   135.9    164.2    28.3   none                  ``scan_in[3]`` to the chain's first SI
==========  ======  =======  =======  =====  ====================  ==========================================

Times are in ps at FF. The endpoints below the margin are 5,634 scan, 232 functional, 652
memory and 88 port. The port path's launch is the input delay, which counts from the mean
clock arrival at the registers.

Cause
=====

A shift link is a bare wire from QN to SI. Its hold slack is the clock-to-QN (about 30 ps
at FF) less the SI hold time (6.6 ps), the 8 ps uncertainty and whatever the two clock
paths do not share: skew, and 5% derate each way on the part below their common point.
The placement stitch orders flops by location alone, so most links join flops under
different clock gates, whose clock paths part at the root or at an H-tree level. With
the common point at the root, 90 to 140 ps of tree on each side are unshared and the
derates cost 10 to 12 ps on them. The spread between gated subtrees (up to 50 ps at FF)
does the rest. Links between flops on one leaf buffer keep
their margin:

===========================  =====  ==============  ============  ==========
link, before repair          links  below 15 ps     below 0       mean slack
===========================  =====  ==============  ============  ==========
same leaf buffer             2,813  39              0             22.8 ps
same gate, other leaf        1,771  475             0             20.9 ps
other gate                   6,291  5,100           290           10.1 ps
===========================  =====  ==============  ============  ==========

The memory buffers have another cause: the kit's macro views ask for 50 ps of hold on
every input, and the macros' clock pins are balanced to the registers' mean. Restitching
does not touch them.

The tail store to ``history`` path in lane 0 (60.7 ps of skew at FF in final-04's worst
hold path, 44 ps before repair) comes from the tree under the two gates. The tail store's
gate (``gen_tail[12].u_tail_gate``) has its gate buffer beside it and a leaf buffer with
7 registers within 9 um. ``history[63]`` hangs on lane 0's ``u_stage_2_gate``, whose leaf
buffers spread over the lane. Its far cluster buffers share a second BUFx24
(``clkbuf_far_213691``), which is placed at the gate's centre like the gate buffer and
reaches 99 um to its six loads. The history registers' leaf buffer lies 63 um from it.
Counting from the common point (``clkbuf_2_1_0_clk``), the capture side is slower at
every level (ps at FF, CLK is the arrival from the ``clk`` port)::

    launch:  clkbuf_4_7__f_clk 20.7   tail gate 15.3   gate buffer 17.0   leaf 16.4   CLK 132.8
    capture: clkbuf_4_4__f_clk 26.8   stage_2 gate 23.2   far buffer 26.4   leaf 27.0   CLK 176.6

Fix
===

``flow/scripts/restitch.tcl`` orders the chains again at the end of the ``cts`` stage,
after the tree's buffers are legalized and before hold repair. Flops are grouped by the
buffer that drives their clock pin (958 leaf clusters). Clusters are sorted by the x of
their centre and cut into eight strips of 1,360 or 1,361 flops, as at placement. Each
strip runs north through its west half and back south through its east half, cluster by
cluster, and inside a cluster each next flop is the nearest one left. Every chain keeps
its ``scan_in`` and ``scan_out`` ports and their port buffers. One repair buffer that
served only an old link is removed. The placement stage still stitches by location, so
the placed design that CI checks has chains.

Results
=======

``cts`` and ``cts_repair`` on final-04's ``build/flow/place`` with the environment of the
Makefile's ``back_stage`` rule, at 4 threads (131 s and 513 s), into ``build/h_hold/cts2``
and ``build/h_hold/cts_repair2``. The final script, run again, gives the same ``cts``
database byte for byte (``build/h_hold/cts_final``).

==============================================  =================  =================
figure                                          final-04           restitched
==============================================  =================  =================
links that share a leaf buffer                  2,813              9,913
scan links below 15 ps at FF, before repair     5,614              712
hold endpoints found by repair (RSZ-0046)       6,613              1,698
hold buffers inserted (RSZ-0032)                6,251              1,654
hold buffers, scan shift only                   5,314              736
hold buffers, SI with a D or memory input       390                35
hold buffers, memory                            427                627
hold buffers, functional                        77                 213
hold buffers, ports                             43                 43
worst setup before repair, SS                   -93.7 ps (137)     -137.3 ps (441)
setup repair                                    258 resized,       378 resized,
                                                68 buffers         87 buffers, 5 clones
setup after ``cts_repair``, SS                  0.0 ps, TNS 0      0.0 ps, TNS 0
hold after ``cts_repair``, worst corner         +11.6 ps           +12.3 ps
standard-cell and macro area                    27,192 um2         26,725 um2
instances                                       129,643            125,070
scan wire, sum of link lengths                  37.6 mm            33.2 mm
links longer than 20 um                         13                 73
==============================================  =================  =================

The repair's own lines::

    final-04:    [INFO RSZ-0046] Found 6613 endpoints with hold violations.
                 [INFO RSZ-0032] Inserted 6251 hold buffers.
    restitched:  [INFO RSZ-0046] Found 1698 endpoints with hold violations.
                 [INFO RSZ-0032] Inserted 1654 hold buffers.

Memory and functional buffers rise because in final-04, 390 buffers on QN nets delayed
an SI and a functional or memory input together. Counted with those, memory paths took
650 buffers before and 643 after, functional paths 244 and 232.

The remaining shift buffers sit at the 962 steps from one cluster to the next. 791 of
these steps go from one gate to another, and 591 of those fall below the margin, mostly
on derate rather than on skew.

Setup before repair is worse because a leaf cluster is bounded by its count of 30
registers, not by its diameter, and some span 100 um. Their links run 40 to 106 um, and
where such a QN also starts a critical path, an SDFHx1 drives 19.5 fF with a 251 ps edge
(lane 0 ``history[45]`` to ``threshold_high_3[31]``, -137.3 ps). Setup repair closes it
with 120 more resized cells and 19 more buffers.

Other orders tried
==================

Both were run on final-04's ``cts`` database, restitch only, and counted at FF before
repair.

- Flops inside a cluster in order of y: 513 links below the margin and 1,469 hold buffers
  after ``cts_repair``, but 51.6 mm of scan wire, 169 links over 20 um and -112.5 ps of
  setup before repair. It saves 185 buffers with 18 mm more wire on QN nets, which switch
  in the functional mode as well, so it was dropped.
- Clusters taken in 20 um bands along the half strip, latest leaf buffer first in each
  band, so that a step goes from a later to an earlier clock: 664 links below the margin,
  35.1 mm of wire and 131 links over 20 um. Steps between gates fail on derate, so the
  order gained nothing and was dropped.

Scan flush
==========

``make check-scan CHECK_SCAN=build/h_hold/cts_repair2/spd_engine.odb`` traces the chains
from the ports through buffers, hold buffers and inverters, so it reads the new order as
it stands::

    scan_chains: chain 0: 1360 flops, 1360 inverting stages
    ...
    PASS scan_flush: 8 chains, 10883 flops, 0 mismatched bits of 8 x 256 shifted at
    100 MHz (limit 0), database build/h_hold/cts_repair2/spd_engine.odb

With one SI pin of chain 4 tied low in a copy of the netlist (``SCAN_NETLIST``), the same
check fails with 139 mismatched bits on chain 4.

Global route
============

Global route of the restitched ``cts_repair`` database (``build/h_hold/grt``) was
stopped during its repair, so only the figures before repair compare with final-04's:

===============================  =================  =================
figure, before repair            final-04           restitched
===============================  =================  =================
setup, SS                        -58.1 ps           -65.8 ps
TNS                              -7,648.8 ps        -6,627.1 ps
hold                             +5.1 ps            +5.8 ps
routing usage                    20.15%             19.99%
overflow                         0                  0
===============================  =================  =================

Not checked
===========

- Power. Neither quarter nor full load was measured. It needs a routed run and the
  sign-off's power runs with bench activity.
- Detailed routing and extraction. Past ``cts_repair`` only global route was run with
  the new chains, so the scan wire and the 73 long links are estimates.
- ``make cts`` itself. The stages were run by hand with the rule's environment, and the
  ``cts`` stamp now includes ``restitch.tcl``.
- The shift mode of the sign-off (``scan_en`` held at 1) was not run. The flow times the
  same SI paths in the functional mode with ``scan_en`` free.
