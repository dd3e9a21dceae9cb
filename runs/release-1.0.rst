========================
release-1.0: release run
========================

Release 1.0 is commit 3267e1e. Two runs make it, both in a clean clone of that commit
with an empty HOME, at 8 threads, on one machine with nothing else running:

- final-11: ``make signoff NUM_THREADS=8`` from an empty ``build/`` link, 09:25 to
  11:42, 8,226 s. All 14 steps pass; the whole sign-off with ``--record`` gives SIGNOFF
  PASS with 28 checks, the lock included. ``runs/signoff.csv`` came out unchanged.
- the release run: ``signoff run signoff/spd_engine.toml --release -j 8 -D stage=eco
  --out build/signoff_release`` on final-11's database, in about 1,100 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults

final-11's steps (``build/signoff_run/*.log``)::

  --- flow: passed in 6080 s
  --- handoff: passed in 1423 s
  --- insertion: passed in 102 s
  --- scan: passed in 439 s
  sign-off: SIGNOFF PASS spd_engine: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
  failed steps: none
  make signoff: PASS (14 steps, commit 3267e1e)

Flow stages at 8 threads (seconds): synthesis 81, floorplan 9, taps 6, grid 64, scan 7,
global placement 808, placement 86, tree 76, tree repair 257, global route 1,859,
detailed route 1,575, final 121, ECO 1,099, stream 16.

Repeatability
=============

Every stage database of final-11, from the floorplan to the ECO, is byte-equal to that
of final-10b (``cmp`` on each ``spd_engine.odb``). In the hand-off, the database, DEF,
netlist, LEF, three Liberty models and both SDC files have the same SHA-256 as
final-10b's. The SPEF files differ only in their ``*DATE`` line, the GDS only in its
library and structure dates (20,524,845 records, compared record by record with the
dates left out), and the power reports only in their run times. The release run's items
equal those of final-11's own sign-off, but for the record check, which that run writes
and this one compares, and the RTL simulation's run time.

Comparison with the README
==========================

Each row of the README's targets and verification tables was held to the release run's
items, or, for the project's own steps (insertion delay, power ratios, ICG and SLVT
shares, utilisation at the floorplan and at the end, scan flush, four-state reset,
``LANES`` = 4, views), to final-11's ``make signoff`` logs. Every figure matches. One
difference in counting stands: the README gives 113,836 cells after synthesis (Yosys's
count, the eight memories included), the sign-off's ``synth_cells`` 113,828.

==================================  ==============  ==============
figure                              final-10b       final-11
==================================  ==============  ==============
commit                              6baa4ec         3267e1e
stages built from an empty build    to final        all
setup at SS                         +9.4 ps         +9.4 ps
hold at FF                          +2.5 ps         +2.5 ps
insertion delay at SS, maximum      333.2 ps        333.2 ps
quarter / full standard-cell power  36.10%          36.10%
idle / full standard-cell power     6.67%           6.67%
SLVT share                          18.20%          18.20%
placed cells                        122,360         122,360
==================================  ==============  ==============

The picture and report excerpts of this run are ``runs/final-11.png`` and
``runs/final-11-*.txt``.

Not checked
===========

- The ECO stage ran from the same final database twice (final-10b and final-11) and gave
  the same bytes; other thread counts were not tried, and the flow's figures hold for 8
  threads.
- The first ``make`` of a run prints ``make: TMPDIR value .../build/flow/tmp: No such
  file or directory`` and uses ``/tmp`` until the folder exists. Which steps ran with
  which temporary folder was not traced; the databases repeat either way.
- Hold at FF has 2.5 ps, on an input (``s_axis_tlast``), and rests on the port's input
  delay.
- Figures on paths to or from a memory pin, macro power and IR drop are estimates, from
  the memories' typical-only views.
