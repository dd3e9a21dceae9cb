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
plan had estimated 45,000 synthesised and 50,000 placed cells. Each lane is about 48,500
cells, of which 20,300 are in the covariance unit, against an estimate of 18,000 for the
whole lane. The event unit is 7,500 cells and the front end 7,400.

Following the sizing rule of the plan, the planned size is corrected to the synthesised
count, and the design is neither padded nor cut. ``LANES`` = 2 stays, since it is the only
value that gives a 256-cycle frame with eight 256-row memories. The locked ceiling of
100,000 cells allows 150,000 logic cells in the synthesised netlist. The cell table at
both lane counts is in ``runs/``.

Outline
=======

The core area follows from 54% utilisation of standard cells plus memories at the first
floorplan:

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

The width is 1.5 times the height. ``scripts/check_floorplan.tcl`` holds the built
floorplan to these numbers.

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
end south, towards the logic. The channels take the core width left after the memories:
48.3 um for each lane channel (768 data pins) and 32.3 um for the centre channel (512
data pins), in proportion to the pins that face them. The row is flush with the north
core edge and 84 um tall, which leaves a logic band of 91.5 um.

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
register group hangs on one ICG (``spd_clkgate``, the kit's ``ICGx1`` with its test
enable on ``scan_en``). The synthesised netlist has 158 ICGs, and 10,842 of 10,851 flops
(99.9%) are behind one. The memories' clock pins hang on the register tree, so that they
balance with the flops.

The insertion delay from the ``clk`` pin to every sink, memory clock pins included, must
be at most 350 ps at SS, since the probe hub and the decoder balance their trees to this
block's. Port budgets count from the mean clock arrival at the registers.

The tree is built at SS in three parts. An H-tree of BUFx24 buffers, on a rule of five
times the minimum width on M5 and M6, takes the clock from the pin to the gates: the root
drives four quadrant buffers, and these drive the 16 buffers that each feed 8 to 10
gates. Below each gate, one BUFx24 at the centre of the gate's cluster buffers drives
them, so every gated register sees the same two levels under its gate. Cluster buffers
more than 40 um from that centre hang on a second BUFx24 beside the first, since a long
branch from a shared buffer is what set the latest registers in the first layouts. A
cluster buffer (BUFx12, or BUFx24 where its registers reach more than 25 um) drives at
most 30 registers within 40 um, from their centre. A memory's gate stands at the macro's
clock pin. The nine ungated registers and the memories are then brought to the gated
registers' mean latency by short buffer chains, BUFx2 for the registers since they
switch at every load, BUFx12 for the memories. After routing, the ECO stage gives a
cluster whose registers still arrive after 340 ps a copy of its driver of its own.

Reset and scan
==============

``rst_n`` is registered once on the ungated clock, and the registered reset is ORed into
the enable of every ICG whose registers carry a reset. ``s_axis_tready`` and
``m_axis_tvalid`` are cleared from the ``rst_n`` pin directly.

Every flop except the ICGs' latches becomes an SDFH scan flop. Eight chains are stitched
by placement, with ``scan_in[i]`` and ``scan_out[i]`` on the south edge above the chain's
strip of the die. SDFH has only QN, so the chains invert. Shift runs at 100 MHz.
