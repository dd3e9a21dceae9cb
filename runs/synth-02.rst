================================
synth-02: synthesis that repeats
================================

Cause
=====

Synthesis at commit 09c4069 did not repeat. ``make synth`` of one commit into separate
folders gave a different netlist each time (three runs, three checksums), with the same
cells of each type (112,567) and the same connections, but other internal numbers
(``_23834_`` against ``_23835_``) and so another order of cells and nets for placement.
The layout, and every figure after it, then moved from one clean build to the next.

The design was written as RTLIL after each step of ``flow/scripts/synth.tcl`` in two
runs. The two files were byte-equal up to the coarse pass and technology mapping, and
differed from ``splitnets`` on; sorted line by line, they were equal there too. Yosys's
``splitnets`` keeps the wires to split in a map keyed by their addresses, so it adds the
new wires in an order that changes with each run, and every later step numbers its wires
and cells in that order.

Fix
===

``sort`` after each ``splitnets`` puts the wires and cells in name order before any later
step numbers them. The Makefile's ``TMPDIR`` now takes the absolute path of ``FLOW``, which
had put Yosys's temporary files under the checkout when ``FLOW`` was an absolute path.

Result
======

====================================  ==================  =============================
run                                   netlists            checksums (``spd_engine.v``)
====================================  ==================  =============================
09c4069, three folders                3 different         938241f4, 9b356870, bcc5148e
``sort`` after ``splitnets``, three   3 equal             22d5717a (all three)
====================================  ==================  =============================

Cell counts and the synthesis log are unchanged but for the ``sort`` lines. final-10's
``make signoff`` of 31a4da7, in a clean clone at another path, gave the same netlist
(22d5717a), and ``make scan`` of 31a4da7 into a separate folder gave floorplan, taps, grid
and scan databases byte-equal to final-10's.

A second build of 31a4da7 at 8 threads, in another clean clone, gave databases
byte-equal to final-10's at every stage from synthesis to the final database (``gpl``,
``place``, ``cts``, ``cts_repair``, ``grt``, ``drt``, ``final``; md5 of each
``spd_engine.odb``).

Not checked: whether the ECO stage repeats; it was not run twice on one input.
