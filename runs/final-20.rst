===========================================
final-20: make signoff from an empty build/
===========================================

final-19 was signed off by ``make signoff`` on a build whose stages up to the placement
were final-18's and whose tree, routing, ECO and recovery ran at two commits. final-20
builds the same commit from nothing, to show that one ``make signoff`` makes and signs off
HEAD's layout.

Run
===

``make signoff NUM_THREADS=8`` from an empty ``build/`` (linked to a new folder under
``/var/cache``) and an empty HOME, in a clean clone of b26eead, 13:06 to 15:50 (9,826 s).
Stage times: synthesis 102 s, global placement 815 s, clock tree 78 s and its repair 217
s, global route 1,461 s, detailed route 1,837 s, final 141 s, ECO 1,357 s, recovery 745
s; the flow step took 6,973 s and the hand-off 1,972 s.

The commits after b26eead change only documents and run records; no input of ``make
signoff`` differs.

Result
======

``make signoff: PASS (14 steps, commit b26eead)``, with the whole sign-off at **SIGNOFF
PASS** (28 checks pass, the lock included; ``runs/final-20-signoff.txt``). ``--record``
wrote the 17 figures to ``runs/signoff.csv``, which stayed equal to the committed file.

Every stage database is byte-equal to final-19's:

==========  ==================  ============  ============
stage       file                final-19      final-20
==========  ==================  ============  ============
synth       ``spd_engine.v``    b5f9b8342079  b5f9b8342079
floorplan   ``spd_engine.odb``  7b1dd2b15ac9  7b1dd2b15ac9
taps        ``spd_engine.odb``  a2fe0c1ea85b  a2fe0c1ea85b
pdn         ``spd_engine.odb``  677a0cd64557  677a0cd64557
scan        ``spd_engine.odb``  af25695808c2  af25695808c2
gpl         ``spd_engine.odb``  44294fbfbe0f  44294fbfbe0f
place       ``spd_engine.odb``  8e3a9996e3f8  8e3a9996e3f8
cts         ``spd_engine.odb``  5b7e288edb0e  5b7e288edb0e
cts_repair  ``spd_engine.odb``  8acc9ac8c6b5  8acc9ac8c6b5
grt         ``spd_engine.odb``  7c95603bcdeb  7c95603bcdeb
drt         ``spd_engine.odb``  a545126be737  a545126be737
final       ``spd_engine.odb``  e8686782ea88  e8686782ea88
eco         ``spd_engine.odb``  d895edd7a6af  d895edd7a6af
recover     ``spd_engine.odb``  b943076c048a  b943076c048a
==========  ==================  ============  ============

(first 12 hex digits of sha256). The recovery's netlist and DEF are equal too. Its SPEF
differs only in the ``*DATE`` line, and its GDS only in the time stamps of the library and
structure records (one BGNLIB, 210 BGNSTR).

The sign-off's 95 figures are equal to final-19's except the RTL simulation time (1.492
against 1.558 s). In the hand-off, every view is equal except the GDS and SPEF as above
and the power reports, whose figures are equal and whose run times differ; the idle
power per instance is equal. The project checks (insertion delay, gating, SLVT,
floorplan, utilisation, scan flush, power ratios) print the same lines as final-19's.

======================================  ==================  ==================
figure                                  final-19            final-20
======================================  ==================  ==================
setup at SS / hold at FF                +0.4 / +10.9 ps     +0.4 / +10.9 ps
latest / mean clock arrival at SS       343.4 / 303.7 ps    343.4 / 303.7 ps
idle / quarter / full standard cells    0.484 / 11.515 /    0.484 / 11.515 /
                                        33.548 mW           33.548 mW
whole sign-off                          PASS (28 checks)    PASS (28 checks)
make signoff                            PASS 14 of 14,      PASS 14 of 14,
                                        build reused        empty build/
======================================  ==================  ==================

Not done: ``make check-capture`` was not run on this netlist, no release run
(``--release``) was made, and the layout picture is final-19's (``runs/final-19.png``,
byte-equal).
