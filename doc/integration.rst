=================
Integration notes
=================

``spd_engine`` is delivered as a hard block of 266.49 x 177.66 um on ASAP7. It has one
clock, ``clk`` (909 ps in the functional mode, 10 ns in scan shift), one synchronous
reset, the probe-hub stream on the west edge, the event stream on the east edge and the
test ports on the south edge. Signals are routed on M1 to M7 inside the block, and the
supplies come in on M9.

The figures below come from the run final-19 (``runs/final-19.rst``), whose hand-off
database is ``build/flow/recover``. ``make signoff`` from an empty ``build/`` in a clean
clone of b26eead (final-20, ``runs/final-20.rst``) builds every stage database byte-equal
to it, and its whole sign-off gives SIGNOFF PASS and every step passes. Each table names
the run that made its figures: the sign-off of that database, the project's own checks
on it, or the hand-off build (``make handoff``) from it. A figure from an earlier layout
says so.

Views
=====

``make handoff`` builds every view from the hand-off database into ``build/handoff``,
and ``build/handoff/MANIFEST`` gives the sha256 of each file, the commit of the
repository (marked when the working tree was modified) and the sha256 of the database.

================================  ====================================================
file                              content
================================  ====================================================
``spd_engine.gds``                layout, streamed by the ECO stage
``spd_engine.lef``                abstract: size, pins, obstructions on M1 to M7
``spd_engine_SS.lib``             timing model at SS (see Timing models)
``spd_engine_TT.lib``             timing model at TT
``spd_engine_FF.lib``             timing model at FF
``spd_engine.v``                  final netlist, without fillers and taps
``spd_engine.odb``                routed database
``spd_engine.def``                routed DEF
``spd_engine_SS.spef``            parasitics for SS
``spd_engine_FF.spef``            parasitics for FF
``spd_engine_func.sdc``           constraints of the functional mode, as the sign-off
                                  reads them, written flat at SS
``spd_engine_shift.sdc``          constraints of scan shift, written the same way
``timing/MODE_CORNER_setup.rpt``  worst setup paths of each group, at SS and FF in
                                  both modes
``timing/MODE_CORNER_hold.rpt``   worst hold paths of each group
``timing/MODE_CORNER_ports.rpt``  worst setup and hold path of every port
``power/LOAD.json``               the sign-off's power report at idle, quarter and
                                  full load
``power/LOAD_instances.tsv.gz``   its power of every instance
================================  ====================================================

The kit's extraction rules hold one RC corner, so the two SPEF files carry the same
extraction: the ECO stage's, with the same rules and via resistances as the sign-off's.

In ``spd_engine_shift.sdc`` ``scan_en`` is free, so the shift mode times it to the SE
pin of every scan flop and ICG within the 10 ns cycle, and each flop's D and SI paths
at that period. The sign-off reads the same constraints.

Pins
====

Pins are placed by ``place_pins`` within the regions below, so their order within a
group follows the placement rather than the bit index. The LEF gives every position.
Distances are measured from the die's south-west corner.

==============================  =====  =====  ==================  =====
ports                           edge   layer  position             count
==============================  =====  =====  ==================  =====
``s_axis_*``, ``rst_n``         west   M4     y = 73.8 to 79.1    37
``m_axis_*``                    east   M4     y = 42.4 to 90.0    68
``clk``                         south  M5     x = 132.25          1
``scan_en``                     south  M5     x = 137.34          1
``scan_in``, ``scan_out``       south  M5     see below           16
==============================  =====  =====  ==================  =====

=====  ==============  ===============
chain  ``scan_in`` x   ``scan_out`` x
=====  ==============  ===============
0      8.0             25.3
1      41.3            58.6
2      74.7            88.0
3      108.0           121.3
4      141.3           154.6
5      174.6           187.9
6      207.9           221.2
7      241.2           254.6
=====  ==============  ===============

Both streams sit just below the memory row, beside the front end (west) and the event
unit (east). Each scan chain's pair stands above its eighth of the die, in um from the
west edge.

Clock
=====

The probe hub and the decoder balance their trees to this block's insertion delay. It
is measured from the ``clk`` pin to every sink, the eight memory clock pins included,
with the late derate of 5% and the SDC's driver (BUFx4) on the pin, by
``scripts/insertion_delay.tcl`` on the extracted database:

======  =========  =========  ==========  =========  ==================================
corner  mean       minimum    maximum     limit      run
======  =========  =========  ==========  =========  ==================================
SS      303.7 ps   269.9 ps   343.4 ps    350 ps     final-19, project check
FF      195.0 ps   164.4 ps   228.0 ps    none       final-19, project check
======  =========  =========  ==========  =========  ==================================

At SS the minimum is the clock pin of one of lane 1's history memories, at FF the front
end's ``head_valid``, and at both corners the maximum is lane 0's ``product[1][1]``. The
root clock gate adds a stage, so the mean is 32.0 ps later than release 1.0's (271.7 ps
at SS). The port budgets count from the mean, which is what the neighbours balance to:
a parent balanced to release 1.0 must move its tree by that much.

============================================  ========  =======  ==================
figure                                        value     limit    run
============================================  ========  =======  ==================
skew of the port registers at SS              27.5 ps   45.5 ps  final-19, sign-off
worst clock pin slew at TT                    44.4 ps   60 ps    final-19, sign-off
============================================  ========  =======  ==================

The timing models carry the tree as ``min_clock_tree_path`` and ``max_clock_tree_path``
on ``clk``, from an ideal rising edge at the pin, without the SDC's driver and without
derates:

======  ======================  ======================  ==============================
corner  min_clock_tree_path     max_clock_tree_path     run
======  ======================  ======================  ==============================
SS      236.8 ps                318.4 ps                hand-off of final-19
FF      147.5 ps                212.8 ps                hand-off of final-19
======  ======================  ======================  ==============================

These are smaller than the table above by the driver's delay (about 26 ps at SS) and the
derate. The parent's own tree drives the pin, and its timer applies its own derates.

Ports
=====

The budgets are the specification's. Every input and output delay counts from the mean
clock arrival at the block's registers (the SDC names a register near the mean as the
reference pin), so a neighbour balanced to that arrival sees the budget as stated.

==============================  =============  =========  =========  ====================
ports                           mode           input      output     load, driver
==============================  =============  =========  =========  ====================
``s_axis_*``, ``rst_n``         func           360 ps     360 ps     5 fF, BUFx4
``m_axis_*``                    func           430 ps     430 ps     10 fF, BUFx4
``scan_*``                      func           360 ps     360 ps     5 fF, BUFx4
every port                      shift          3,000 ps   3,000 ps   5 fF, BUFx4
==============================  =============  =========  =========  ====================

The budgets are maximum delays, and the minimum is 0 on every port. ``clk`` has the same
BUFx4 driver in the SDC. Every port is buffered inside the block. ``s_axis_tready`` and
``m_axis_tvalid`` come from registers, never combinationally from an input.

Timing
======

Worst slack of the hand-off's timing reports, with the extracted parasitics and the 5%
derates, against the sign-off of the same database:

=====  ======  ============  ==========  ==================  =================
mode   corner  setup         hold        sign-off setup      sign-off hold
=====  ======  ============  ==========  ==================  =================
func   SS      +0.4 ps       +32.8 ps    +0.4 ps             +32.8 ps
func   FF      +215.6 ps     +10.9 ps    +215.6 ps           +10.9 ps
shift  SS      +3,871.9 ps   +32.8 ps    +3,871.9 ps         +32.8 ps
shift  FF      +4,951.2 ps   +10.9 ps    +4,951.2 ps         +10.9 ps
=====  ======  ============  ==========  ==================  =================

The hand-off figures are from the hand-off views of final-19 and the sign-off figures
from its sign-off, and they agree in both modes: the shift SDC leaves ``scan_en`` free,
so both time every chain link and ``scan_en`` to every SE pin (the shift setup figures).
The worst setup at SS runs from lane 0's ``lane_cov_shift[0]`` to the covariance unit's
``write_data[122]``. The worst hold at FF is a chain link from lane 1's
``gen_tail[5].data[51]`` to lane 0's ``gen_queue[2].data[33]``, and at SS a chain link in
lane 0 (``scale_2[5]`` to ``history[45]``).

Timing models
=============

Each Liberty model is written by ``write_timing_model`` in a separate OpenROAD process
for its corner, from the func SDC without the driver on ``clk``. ``write_timing_model``
counts that driver into every arc otherwise, and it sets aside the port delays, the
output loads and the derates. The models therefore:

- carry no on-chip variation, and the parent's timer must apply its own derates
- start every arc at an ideal edge on ``clk`` and assume the SDC's BUFx4 on each data
  input
- give one clock-to-output arc a port, the late arrival without derate. The parent's
  early derate on that arc stands in for the block's early arrival at the receivers'
  hold checks.
- give ``scan_en`` setup and hold arcs like any input, and the parent holds it by mode

``scripts/check_views.py`` holds every arc of each model to the block's own timing at
that corner under the same conditions, computed in the same process from the database
and its parasitics: each output's arrival at its SDC load, and for each input the worst
of arrival, capture latency and setup or hold time over its endpoints. The views of
final-19 agree within 0.04 ps, against a tolerance of 1 ps.

The arcs count from the edge at the ``clk`` pin, so they include the block's insertion
delay. An input must hold for up to 151 ps at SS (114 ps at FF) after the edge reaches
the pin, which a neighbour whose registers are clocked with this block's, one insertion
delay after the pin, meets by construction.

Against the same reference, the models that ``make views`` wrote for final-04 before
this hand-off were 33 to 42 ps late on clock-to-output at SS, 25 ps short on setup and
25 ps long on hold (13 to 17 ps and 9 ps at FF). They counted the SDC's driver on
``clk`` into every arc and added their load table to an arrival that already carried
the SDC's 5 or 10 fF. Their check held only the port list and the corner order, so it
passed them. They must not be used.

Reset
=====

``rst_n`` is synchronous to ``clk`` and active low. The parent releases it on a clock
edge, like any input of the hub's budget (360 ps).

#. At the first rising edge where ``rst_n`` is 0, ``s_axis_tready`` and
   ``m_axis_tvalid`` fall. An ``s_axis`` beat whose handshake falls on that edge is
   discarded. An ``m_axis`` beat whose handshake falls on that edge is delivered.
#. While ``rst_n`` is 0, every frame, packet, queued event and response is discarded,
   and every register returns to its reset value. A response cut by reset ends without
   its ``tlast`` beat, and the receiver must drop it when the engine is reset.
#. After ``rst_n`` rises, a clear sequence writes zero to every history and covariance
   row. ``s_axis_tready`` and ``m_axis_tvalid`` stay 0 throughout.
#. ``s_axis_tready`` then rises, at the edge given in the specification, section Reset,
   and the first beat is accepted like any other.

The coefficient rows keep their contents through a reset, and ``CH_EN`` resets to 0, so
firmware writes the coefficients and then ``CH_EN`` before the first frame. The full
sequence is in the specification, section Reset.

Root clock gate
===============

The engine clears a frame in 256 cycles and then waits for the rest of a 33 us sample
period, so most of its life is idle. A kit ICG at the root of the tree, ``u_core_gate``,
stops the clock of every register except 77 always-on flops while the engine has no
work. The always-on flops are the reset register ``rst``, the front end's ``phase`` and
``s_axis_tready``, the input head and skid registers with their valid flags,
``m_axis_tvalid``, and the event unit's ``events_room``, ``events_idle`` and
``resp_busy``. A beat is therefore always taken, and the core clock runs from the next
edge.

========  ==============================================================================
pin       connection
========  ==============================================================================
``CLK``   ``clk``, through one BUFx24 beside the clock pin
``ENA``   ``core_enable``, the OR of ``rst``, the front end's busy flags, each lane's
          activity, ``resp_busy``, ``m_axis_tvalid`` and the inverse of ``events_idle``,
          all taken from registers
``SE``    ``scan_en``
``GCLK``  ``core_clk``, which feeds every leaf gate and the two lanes' ``coef_capture``
========  ==============================================================================

``make prove`` proves on the RTL that the gate never loses an update: whenever
``core_enable`` is 0, every leaf gate and memory enable under ``core_clk`` is 0 and every
register clocked by it directly keeps its value. The gate's timing is ordinary ICG
timing, with its clock pin early, while the enable comes from registers clocked at the
mean. In final-12, after the ECO, the gate saw the edge 36 ps after the pin at SS, and
the worst enable path started at a lane's copy of the shift settings and ran through that
lane's activity flag, with 24.7 ps of setup slack at SS. Neither was measured on
final-19, whose sign-off meets setup on every path.

In shift, ``scan_en`` at 1 opens every ICG, the root gate included, so every register is
clocked and the chains shift as before. In capture the root gate is one more gate in the
clock path. Its enable is computed from the scanned-in state like any leaf gate's, and a
register behind it captures only when both its leaf gate's enable and ``core_enable`` are
1. The ATPG model must therefore include the root gate. The always-on flops are placed at
the ends of their chains, so each chain crosses between the two branches once (in
final-13: 68 in chain 1, 4 in chain 2, 2 each in chains 3 and 4, 1 in chain 5; not
counted on final-19).

``make check-capture`` checks this on a stitched netlist. We shift a pattern in, apply
one clock edge with ``scan_en`` at 0, shift the result out and compare every flop whose
captured value follows from the RTL.

=======  ==============================  ===========  =========  ========================  ==========
pattern  scanned-in state                root gate    root gate  flops checked             mismatched
                                         enable       edges
=======  ==============================  ===========  =========  ========================  ==========
reset    ``rst`` at 1, ``rst_n`` at 0,   1            1          1,286 behind the root     0
         the rest random                                         gate and 9 always-on,
                                                                 against reset values
hold     every term of ``core_enable``   0            0          10,817 behind the root    0
         idle, the rest random                                   gate, against the values
                                                                 shifted in
=======  ==============================  ===========  =========  ========================  ==========

The always-on flops are not compared in the hold pattern because they may change. With
the root gate's enable tied to 1 in the netlist, the hold capture changed 454 flops
behind the gate and the check failed. These figures are from final-14's hand-off netlist;
final-19's was not checked this way.

Spare cells
===========

After tape-out only metal can change, so the block carries 384 spare cells for metal
fixes, placed after global placement in 32 groups spread over each unit's own cells.
Each group has one tie-low cell on every input (the flops' clock, data, scan input and
scan enable too), and its cells and tie net are dont_touch, so repair and the ECO leave
them alone. The spare flops stay outside the scan chains.

==============  ======  =====  =====================================================
unit            groups  cells  cells of each group
==============  ======  =====  =====================================================
lane 0          12      144    2 NAND2xp5, 2 NOR2xp33, 2 INVx2, 1 BUFx2, 1 AO22x1,
                                1 AOI21xp5, 1 OAI21xp5, 2 SDFHx1, and a TIELOx1
lane 1          12      144    the same
event unit      4       48     the same
front end       4       48     the same
==============  ======  =====  =====================================================

The kit has no 2:1 mux, so an AO22 with a spare inverter on the select stands in for
one. The spares count in the cell total, the utilisation and the leakage. Names start
with ``spare_``, then the unit and the group (``spare_gen_lane_0_3_nand2xp5_1``).

Scan
====

Every flop is an SDFH scan flop, 10,894 of them in eight chains. The chains are stitched
by placement and stitched again by leaf cluster after the clock tree.
Shift runs at 100 MHz with ``scan_en`` at 1, and capture at the functional clock with
``scan_en`` at 0. ``scan_en`` is also the test enable of every ICG, so every gated
register is clocked in shift.

SDFH has only a QN output, so every flop inverts. A bit shifted in at ``scan_in[i]``
leaves ``scan_out[i]`` unchanged after an even number of flops and inverted after an
odd number:

=======================  =======  ==========================  ==========================
chains                   flops    scan_out against scan_in    run
=======================  =======  ==========================  ==========================
1, 2, 3, 5, 6, 7         1,362    same polarity               final-19, project check
0, 4                     1,361    inverted                    final-19, project check
=======================  =======  ==========================  ==========================

``make check-scan`` flushed 256 bits through every chain of final-19's netlist, which is
the hand-off netlist, at 100 MHz with no mismatch. The ATPG tool reads each flop's
polarity from the netlist.

Power
=====

Power is the sign-off's analysis at TT on the routed netlist, with activity from the
testbench. Full load is back-to-back frames with every channel enabled and a covariance
frame every Nth, quarter load has 128 channels enabled, and idle has no frames.

=======  ========  =================  ===================  ================  ===================  ==========
load     total     memories, Liberty  memories, assumed    standard cells    share of full load   run
=======  ========  =================  ===================  ================  ===================  ==========
full     65.46 mW  17.12 mW           14.80 mW             33.55 mW          100%                 final-19
quarter  31.49 mW  5.18 mW            14.80 mW             11.52 mW          34.32% (limit 40%)   final-19
idle     16.32 mW  1.03 mW            14.80 mW             0.484 mW          1.44% (limit 15%)    final-19
=======  ========  =================  ===================  ================  ===================  ==========

Each load is averaged over its own window, from the bench's ``load_start_ns`` to
``load_end_ns``, so reset, the clear and the configuration before it are left out. The
sign-off adds the specification's assumed full-access power of the eight memories to
what their typical-only Liberty gives, at every load, so the memories' figures are
estimates; at idle their Liberty part is leakage only. The limits apply to standard-cell
power.

Over one 33 us sample period (36,300 cycles), with one frame at full-load power and the
rest at idle, the standard cells average 0.718 mW with an ordinary frame and 0.951 mW
with a covariance frame (final-19).

For IR drop the specification assumes each memory at full access: 3.0 mW a 256x256,
2.0 mW a 256x128 and 1.2 mW a 256x64, 14.8 mW for the eight.

Power grid
==========

M1 and M2 follow the cell rails. M5 (0.12 um) and M6 (0.288 um) straps run over the
whole core at 5.4 um, and the M5 straps reach the memories' M4 rails. M8 and M9 form a
mesh of 1.6 um straps at 21.6 um, and M7 carries only via stacks. The supply pins are
the twelve M9 straps of each net, vertical, 1.6 um wide, from y = 1.07 to 176.59 um:

=====  ====================================  =======
net    strap centres (x)                     straps
=====  ====================================  =======
VDD    10.22 + 21.6 k um, k = 0 to 11        12
VSS    6.62 + 21.6 k um, k = 0 to 11         12
=====  ====================================  =======

======  ===================  =======  ==========================
rail    static drop          limit    run
======  ===================  =======  ==========================
VDD     1.00% (7.00 mV)      2%       final-19, sign-off
VSS     0.90% (6.33 mV)      2%       final-19, sign-off
======  ===================  =======  ==========================

The sign-off feeds each net ideally over the whole length of its twelve M9 straps. The
parent must therefore connect every strap, and its own drop down to the M9 pins adds to
the block's. Since the limit of 2% covers both levels, the parent has 1.00% left on VDD
and 1.10% on VSS. Fed at points instead, for example from bumps above a few straps, the
block's own drop would be higher than these figures.

Estimates
=========

The kit's memories have a typical view only. The SDC derates them by 10% each way at
every corner, and the figures that rest on them are estimates:

- setup and hold on every path to or from a memory pin, at SS and FF
- the memories' power in the table above
- IR drop, which rests on the assumed memory power

Four lanes
==========

The RTL takes ``LANES`` = 2 or 4. Only ``LANES`` = 2 is laid out and taken through
sign-off. ``LANES`` = 4 synthesises (16 memories, 212,101 cells in the run synth-01) and
passes the 11 runs of the testbench in simulation (``make check-lanes4``), but it has no
floorplan, layout, timing or power figures, and it is not signed off.

Building the views again
========================

=====================================================  ===========================================
command                                                what it builds
=====================================================  ===========================================
``make handoff``                                       every view above from ``build/flow/recover``,
                                                       with the check and ``MANIFEST``
``make handoff HANDOFF_FROM=build/flow/final``         the same from another stage's database
``make views``                                         Liberty, LEF, SDC, SPEF and timing with
                                                       their check, without the power runs
``make handoff HANDOFF_DIR=build/other``               into another folder (its work files go
                                                       to ``build/other_work``)
=====================================================  ===========================================

Each view is built again only when the database, its SPEF or the scripts and SDC that
made it change. The Liberty models take about 4 minutes a corner and the timing reports
about 3 minutes a corner and mode at 4 threads. The three power runs are sign-off runs
of about 10 minutes each, and they need the database under ``build/flow``, since the
sign-off reads ``build/flow/STAGE``.
