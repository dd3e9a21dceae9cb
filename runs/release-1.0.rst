========================
release-1.0: release run
========================

``signoff run signoff/spd_engine.toml --release -j 8 -D stage=eco`` ran in the clean clone
at commit eb81526, on the database of final-08's ``make signoff`` (ECO of 41fcb33; eb81526
changes only documents and the run records, and the recorded figures)::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS spd_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults

Its figures equal those of final-08's own sign-off, which the README's targets table
gives: setup +10.1 ps at SS (``setup_slack_ns=0.010067``), hold +8.7 ps at FF
(``hold_slack_ns=0.008654``), full-load power 49.78 mW, 673,410 um of wire, 46,200 timed
endpoints. The ``record`` check held 19 figures to ``runs/signoff.csv`` and passed.

Not checked: the lock reads N/A in the clone, which has no lock beside it (``signoff
lock`` in the working tree passes). The stages up to the final database were built from
an empty ``build/`` at bf04c34 and reused by content at 41fcb33, so the release run does
not rest on one uninterrupted ``make signoff`` at a single commit. The comment-only style
commit of the flow scripts (0ccc7cd) came after the run. The README was not compared
with the release run line by line beyond the figures above.
