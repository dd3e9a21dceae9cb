==================================
Floorplan, clocking and power plan
==================================

The engine is implemented flat on ASAP7 with two lanes (``LANES`` = 2). Each lane owns
four kit memories, and the eight memories stand in one row along the north edge of the
core. The logic sits in a band below the row: the front end on the west edge beside the
probe-hub stream, the two lanes below their memories, and the event unit on the east edge
beside the event stream. The function, formats and pipeline are in the specification.
The figures below come from the build named in the README.

Size
====

The first synthesis at ``LANES`` = 2 gave 113,105 cells and 13,595 um\ :sup:`2` of
standard cells (build ``flow_try``, Yosys with the kit's LVT and SLVT cells at SS). The
first estimate was 45,000 synthesised and 50,000 placed cells. Each lane is about 48,500
cells, of which 20,300 are in the covariance unit, against an estimate of 18,000 for the
whole lane. The event unit is 7,500 cells and the front end 7,400.

As the sizing rule requires, the planned size is corrected to the synthesised count, and
the design is neither padded nor cut. ``LANES`` = 2 stays, since it is the only
value that gives a 256-cycle frame with eight 256-row memories. The locked ceiling is
230,000 cells, twice the corrected planned size. The cell table at
both lane counts is in ``runs/``.

Outline
=======

The outline is fixed. It was derived once, from the first synthesis. The floorplan takes
these numbers as they stand rather than recomputing them from each netlist, so a later
netlist of a different size cannot move a macro or a pin.

The core holds the standard cells and the eight memories at 54% utilisation:
(13,595 + 11,204) um\ :sup:`2` / 0.54 = 45,924 um\ :sup:`2`. At a width of 1.5 times the
height, that is a height of 174.97 um, which we round up to whole rows: 650 rows of
0.27 um give 175.50 um, and the width is 1.5 x 175.50 = 263.25 um. The die adds four rows
(1.08 um) above and below the core and 1.5 times that (1.62 um) on each side, so the
margin keeps the aspect ratio.

===========================  ==================
item                         value
===========================  ==================
standard cells (synthesis)   13,595 um\ :sup:`2`
memories (eight)             11,204 um\ :sup:`2`
core, at 54%                 46,200 um\ :sup:`2`
core width x height          263.25 x 175.50 um
die width x height           266.49 x 177.66 um
utilisation at floorplan     53.7%
===========================  ==================

``scripts/check_floorplan.tcl`` holds the built floorplan to these numbers.

Memories
========

The kit's memories have all pins on one vertical edge, with address, control and clock
at one end. The row from west to east is:

======  =======================  ===========  =====================================
lane    memory                   orientation  pins face
======  =======================  ===========  =====================================
0       COV (fakeram7_256x256)   R180         the lane-0 channel, east
0       COEF (fakeram_256x128)   MX           the lane-0 channel, west
0       HIST A over HIST B       R180         the centre channel, east
1       HIST A over HIST B       MX           the centre channel, west
1       COEF                     R180         the lane-1 channel, east
1       COV                      MX           the lane-1 channel, west
======  =======================  ===========  =====================================

Each channel is faced by two pin edges, so the wide buses of a lane (COEF 128, COV 2 x 256,
HIST 4 x 64) stay in that lane's channel. Both orientations bring the control and clock
end south, towards the logic. The row is flush with the north core edge and 84 um tall,
which leaves a logic band of 91.5 um.

The channels share the core width left after the memories in proportion to the data
pins that face them. The memories take 2 x 33.25 + 4 x 16.72 = 133.38 um, and the two
back-to-back pairs (COEF against HIST in each lane) keep 0.432 um between them, which
leaves 263.25 - 133.38 - 0.86 = 129.01 um. A lane channel is faced by the data pins of
COV and COEF (512 + 256 = 768), the centre channel by those of the four HIST memories
(4 x 128 = 512), so the split is 3 : 2 : 3:

================  =========  ===========  =============================
channel           data pins  width        vertical tracks (M3 + M5)
================  =========  ===========  =============================
lane 0, lane 1    768        48.33 um     1,342 + 1,006
centre            512        32.35 um     898 + 673
================  =========  ===========  =============================

A lane channel's width is rounded down to whole placement sites (0.054 um) and the
centre channel takes the rest. Every data pin of a channel can turn south on its own
vertical track with a third of the tracks in use, which leaves room for the capture
and write registers that sit in the channel. Both widths are well above the 14 um
minimum of the first floorplan.

Pins
====

============================  ======  ==========================================
ports                         edge    place
============================  ======  ==========================================
``s_axis_*``, ``rst_n``       west    below the memory row, beside the front end
``m_axis_*``                  east    below the memory row, beside the event unit
``clk``                       south   centre
``scan_en``                   south   beside ``clk``
``scan_in``, ``scan_out``     south   one pair a chain, spread over eight strips
============================  ======  ==========================================

Pins are on M4 and M5.

Power grid
==========

M1 and M2 follow the cell rails. M5 (0.12 um at 5.4 um) and M6 (0.288 um at 5.4 um) run
over the whole core, so the M5 straps also reach the memories' M4 rails. M8 and M9 form the
mesh at 21.6 um, 1.6 um wide, since M9 is thin. M7 carries only the via stacks. The block's
supply pins are on M9. The static drop limit is 2% on each rail with 3.0, 2.0 and 1.2 mW on
each 256x256, 256x128 and 256x64 memory.

Clocking
========

There is one clock, ``clk``, with no generated clock and no clock mux. Every gated
register group hangs on one leaf ICG (``spd_clkgate``, the kit's ``ICGx1`` with its test
enable on ``scan_en``). A root clock gate, ``u_core_gate``, sits at the root of the tree
and stops the clock of every register except 77 always-on flops while the engine has no
work. Seven of these are ungated: the reset register ``rst``, ``phase``,
``s_axis_tready``, ``m_axis_tvalid`` and the event unit's ``events_room``,
``events_idle`` and ``resp_busy``. The other 70 are the input buffer's head and skid
registers with their valid flags, behind the three leaf gates that hang on the ungated
clock. The root gate's enable and its behaviour in scan are in the integration notes,
section Root clock gate. The routed netlist has 172 ICGs, and 10,887 of its 10,958
flops (99.35%, the 64 spare flops included) are behind one. The memories' clock pins
hang on the register tree, so that they balance with the flops.

The insertion delay from the ``clk`` pin to every sink, memory clock pins included, must
be at most 350 ps at SS, since the probe hub and the decoder balance their trees to this
block's. Port budgets count from the mean clock arrival at the registers.

The tree is built at SS. The ``clk`` pin drives one BUFx24 beside it, because the root
gate's clock pin saw a 108 ps edge when the port drove it. That buffer drives two cells
about 80 um away: the root gate (sized to ICGx2) and a BUFx4 beside it, which drives the
always-on branch. The root gate drives the H-tree's root alone. The H-tree is made of
BUFx24 buffers on a rule of five times the minimum width on M5 and M6. Its root drives
four quadrant buffers, and these drive the 16 buffers that feed the 168 gates under the
root gate. The flow estimates every clock wire at the minimum width's resistance (the
mean of M5 and M6, 15.6 ohm/um), since the kit's extraction rules hold one width a layer
and read the wide rule's wires at that resistance too. With a fifth of it, as the width
would give, the tree stage of final-07 read the gates' clock pins 22 ps apart where
extraction read 76 ps, and a root that drove all 16 of those buffers looked faster than
one with the quadrant level (run record final-08).

Below each leaf gate (sized to ICGx5), the gate's cluster buffers are split by place
into groups of at most 40 um from their centre, and each group hangs on a BUFx24 beside
the gate. So every gated register sees the same two levels under its gate, and the wire
out to a group is driven by a BUFx24 rather than by the gate. These group nets keep the
default width, because with the wide rule global route detoured them and the data nets
around them (run record final-19). Each leaf gate hangs on the nearest of the 16 buffers
that feed the gates, and each of those stands at the centre of its gates. A cluster
buffer (BUFx12, or BUFx24 where its registers reach more than 25 um) drives at most 30 registers within 40 um, from their centre. A memory's gate
stands at the macro's clock pin.

Short buffer chains then bring the other sinks to the mean latency of the registers
behind leaf gates. The nine registers without a leaf gate (the seven ungated flops, and
the two lanes' ``coef_capture``, which hang on the root gate alone) take BUFx2 chains,
and the memories BUFx12 chains. The three input-buffer gates take BUFx12 chains to the
leaf gates' mean instead, so that their registers see the same tree below as every other
gate's. A trial tree built with ``ALWAYS_ON_TRUNK=1`` shares one chain among the seven
ungated flops, and the release does not use it.

After routing, the ECO stage changes the tree in three ways:

- A cluster whose clock pins see more than 55 ps of slew gives its far half to a copy of
  its cluster buffer, placed at their centre. The limit of 60 ps applies at TT, where the
  wire sets the edge much as at SS.
- A gate buffer with a register after 340 ps at SS and four cluster buffers or more
  splits them in two halves by place, and the half with the latest register moves onto a
  copy of the gate buffer beside it.
- The H-tree buffers that feed the gates become BUFx16f, which spends about a third less
  energy an edge than a BUFx24.

The sizes follow from the loads. The 16 buffers that feed the gates each serve a
sixteenth of the die, about 67 x 44 um, so no gate lies more than about 40 um from its
buffer, and the 168 gates give about ten to a buffer, 21 fF of ICG clock pins (2.13 fF
each) plus their wires. A full cluster is 30 SDFH clock pins of 0.46 fF, 14 fF, and within
40 um of its centre it adds about 150 to 250 um of wire (a Steiner estimate) at the
platform's 0.145 fF/um, so 35 to 50 fF in all. A BUFx12 gives 56 ps of transition at 46
fF at SS and 38 ps at TT, where the clock slew limit of 60 ps applies. A cluster that
reaches beyond 25 um has about twice the wire, and a BUFx24 drives it (39 ps at 46 fF, 68
ps at 92 fF). The release reads 37.5 ps at the worst clock pin at TT. The registers'
chains use BUFx2, about 20 ps a stage at SS with a 0.52 fF input, because the always-on
ones switch every cycle whether or not the block is busy.

Repair margins
==============

The flow repairs each stage against limits a little tighter than sign-off's, by what
the later stages took away in earlier runs. Only the ECO's data slew is repaired at the
limit itself.

====================================  ========  ==============================================
margin                                value     reason
====================================  ========  ==============================================
hold (``cts_repair``, global route)   15 ps     extraction took 10 ps from global route's hold
                                                (final-04: +15.0 ps at global route, +5.0 ps
                                                in the extracted final database, at FF), and 5
                                                ps stay for the parent's flat timing, which
                                                reads hold inside a block a few ps worse
setup (global route, ECO)             10 ps     extraction read 8 to 45 ps below global
                                                route's slack (final-01, final-02), and a net
                                                that the ECO routes again has only its
                                                estimate until the ECO's own extraction
hold (ECO)                            10 ps     the same estimate, and 4 to 6 ps for the
                                                parent's flat timing
slew and capacitance (global route)   10%       extraction read up to 8% above global route
                                                (final-03: 346.7 ps on pins that global route
                                                had put under 320 ps)
data slew (ECO)                       320 ps    only a net over the limit gets a driver of
                                                about 1.5 times the drive (final-08: a 57-load
                                                net at 321.9 ps at FF). A resized net is
                                                routed again, and at a ceiling of 300 ps two
                                                nets under the limit came out over it (341.5
                                                and 326.4 ps).
fanout (repair_design)                none      see below
====================================  ========  ==============================================

Neither Liberty nor the SDC limits fanout, so repair_design leaves large nets alone as
long as a big enough buffer meets slew. In final-04 a 102-load net (BUFx8, 78.5 fF,
139.8 ps) carried the worst setup path, and a 60-load net (BUFx10) grew by a fifth when
the ECO stage routed it again and gave the one slew miss. Both are now met at their
cause. The 102-load net was a select decoded in the front end, which the lanes now
register themselves, and the ECO stage keeps the routes of the nets it does not touch
(run record eco-03).

A bound of 32 loads was tried in final-05a and withdrawn. repair_design split the lanes'
operand nets (the threshold scale into its multiplier, for example) into trees of BUFx2
and BUFx3 with slew buffers behind them, five buffer levels where final-04 had two.
Global route read -547.9 ps before repair and -46.5 ps after it, against -58.1 and 0 ps
in final-04.

Reset and scan
==============

``rst_n`` is registered once on the ungated clock, and the registered reset is ORed into
the enable of every ICG whose registers carry a reset. ``s_axis_tready`` and
``m_axis_tvalid`` are cleared from the ``rst_n`` pin directly.

Every flop except the ICGs' latches becomes an SDFH scan flop. Eight chains are stitched
by placement, with ``scan_in[i]`` and ``scan_out[i]`` on the south edge above the chain's
strip of the die. Once the clock tree is built, the chains are stitched again by leaf
cluster, so that consecutive flops share a leaf buffer where they can and common-path
pessimism removal covers their shift links (run record hold-01). SDFH has only QN, so the
chains invert. Shift runs at 100 MHz.
