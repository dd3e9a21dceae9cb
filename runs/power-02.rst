========================================================
power-02: what does not scale with CH_EN at quarter load
========================================================

final-04 met the quarter-load limit with 0.12 points to spare (9.39 of 23.55 mW of
standard-cell power, 39.88% against 40%). We split its three power runs by instance
(``instances.tsv`` of ``build/signoff_final04``, ``build/power04_quarter`` and
``build/power04_idle``, TT, bench activity on the ECO's netlist), traced every repair
buffer back to its first non-buffer driver, and walked each clock gate down to its flops.
The quarter bench enables channels 0 to 127, so only beats 0 to 63 carry enabled channels.

Causes
======

Power in mW at quarter and full load.

===  =============================================  ============  ===============================
#    cause                                          quarter/full  fix
===  =============================================  ============  ===============================
1    gated branches on in 53 to 96% of cycles at    1.43 / 1.43   frame counts on their own gate
     both loads (front-end control, lane control,                 (the rest carry tags that the
     front-end window, head, lookahead)                           event unit reads for every
                                                                  token)
2    clock trunk above the gates (BUFx16f, BUFx24,  0.63 / 0.63   none: it sets insertion delay
     balancing chains)                                            (340.7 of 350 ps)
3    lane write-back queue: its 8:1 read mux        0.38 / 0.38   the head's fields are selected
     follows queue_read, which steps on every                     by a pointer that moves only
     token, over stale entries                                    onto enabled entries
4    lane window D logic behind beat-derived        0.32 / 0.39   not made (the expression that
     selects (net8090, 126 loads; net8334, 102)                   synthesis spread there is not
                                                                  pinned down)
5    CH_EN write data: head_data drives the 512     0.25 / 0.24   write data reads zero outside
     enable flops' D pins, and their master                       a register write
     latches follow it while the clock is held
6    beat-indexed lookups of CH_EN and history      0.23 / 0.32   not made
     valid (four 256:1 muxes)
7    front-end window and head_data loaded on       0.18 / 0.18   not made (needs a per-beat
     every beat                                                   lookup of the enables)
===  =============================================  ============  ===============================

Each enable flop drew 0.22 uW with its clock pulsing once in a thousand cycles: its D pin
toggled 0.318 times a cycle, since it was wired to ``head_data``, and its leakage is only
3 nW.

The hold buffers drew 0.06 mW at quarter and 0.16 mW at full, so they are not a cause.

Fix
===

Commit 73f7cfc makes fixes 1, 3 and 5 in the RTL. The bench's output is the same in
every cycle of all 11 runs, coverage stays at 100%, and the mutant survivors are the same
two. From final-04's activity we estimated quarter load at about 37.8% of full with the
three fixes. The flow's new fanout bound (32 loads) adds buffers on select nets that
switch at step rate at any load, which the same estimate puts at +0.1 mW at quarter and
+0.13 mW at full.

The routed figures are in final-05 (``runs/final-05.rst``).

Not checked
===========

The savings above are estimates from final-04's netlist and activity. Fixes 4, 6 and 7
were not written.
