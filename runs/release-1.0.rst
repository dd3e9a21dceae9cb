========================
release-1.0: release run
========================

``signoff run signoff/spd_engine.toml --release -j 8 -D stage=eco --out
build/signoff_release`` ran in final-10's clean clone at commit 8cb71d0, on the database
of final-10b's ``make signoff`` (ECO of 6baa4ec; 8cb71d0 adds only the recorded figures
and a run record)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS spd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults

Every check's items equal those of final-10b's own sign-off (``make signoff``, with
``--record``), but for the record check, which that run writes and this one compares, and
the RTL simulation's run time. Setup is +9.4 ps at SS (``setup_slack_ns=0.009419``), hold
+2.5 ps at FF (``hold_slack_ns=0.002489``), full-load power 50.66 mW, 670,910 um of wire,
46,196 timed endpoints.

Comparison with the README
==========================

Each row of the README's targets and verification tables was held to this run's items,
or, for the project's own steps (insertion delay, power ratios, ICG and SLVT shares,
utilisation, scan flush, four-state reset, ``LANES`` = 4, views), to final-10b's
``make signoff`` logs. Every figure matches, with one difference in counting: the README
gives 113,836 cells after synthesis (Yosys's count, the eight memories included), the
sign-off's ``synth_cells`` 113,828.

Against the README before this run (final-08), the figures that changed:

==================================  ==============  ==============
figure                              final-08        final-10b
==================================  ==============  ==============
setup at SS                         +10.1 ps        +9.4 ps
hold at FF                          +8.7 ps         +2.5 ps
port skew at SS                     38.1 ps         23.3 ps
clock pin slew at TT                53.6 ps         45.2 ps
insertion delay at SS, maximum      317.8 ps        333.2 ps
quarter / full standard-cell power  36.34%          36.10%
idle / full standard-cell power     6.69%           6.67%
SLVT share                          15.56%          18.20%
IR drop, VSS                        0.53%           0.58%
placed cells                        121,089         122,360
==================================  ==============  ==============

Not checked
===========

The run's database is not from one uninterrupted ``make signoff`` at one commit: its
stages up to the final database were built from an empty ``build/`` at 31a4da7 (final-10)
and kept their content stamps at 6baa4ec (``runs/final-10.rst``). A second build of
31a4da7 in another clone repeated every one of those stages byte for byte, the final
database included (``runs/synth-02.rst``), but that is two runs, not one uninterrupted
``make signoff``. Release 1.0 is therefore not declared.
