========================================================
power-01: standard-cell power of final-01 at three loads
========================================================

The sign-off's power check on the final-01 database (commit 2c97b16), once for each load,
each with its own output folder::

    signoff run signoff/spd_engine.toml --only power -j 4 -D workload=test=workload --out build/power01_workload
    signoff run signoff/spd_engine.toml --only power -j 4 -D workload=test=quarter  --out build/power01_quarter
    signoff run signoff/spd_engine.toml --only power -j 4 -D workload=test=idle     --out build/power01_idle

Each run took about 21 minutes. Activity comes from the bench run on the routed netlist,
power is at TT. ``scripts/power_ratios.py`` (``make check-power``) gives the ratios.

========  ========  =========  ====================  ===========
load      total mW  macros mW  standard cells mW     of full
========  ========  =========  ====================  ===========
full      63.36     39.71      23.65                 100%
quarter   49.77     39.56      10.20                 43.15%
idle      41.76     39.51      2.24                  9.47%
========  ========  =========  ====================  ===========

Idle passes (limit 15%). Quarter load fails (limit 40%).

Where quarter load does not scale
=================================

The per-instance table of each run (``power/instances.tsv``) was summed by unit and by
register bank. With 128 of 512 channels enabled, the ideal quarter figure is the idle
figure plus a quarter of the rest, 7.6 mW. The excess of 2.6 mW came from:

==========================================================  ========  ========  ======
group                                                       full mW   quarter   idle
==========================================================  ========  ========  ======
clock buffers                                               3.03      1.89      0.75
balancing buffers of the SRAM and ungated clock pins        0.58      0.58      0.58
buffers on data nets (``place*``)                           3.00      1.41      0.18
lane write-back queue and write register clocks (2 lanes)   0.20      0.19      0.00
==========================================================  ========  ========  ======

The data-net buffers of quarter load sit mostly on the window bus from the front end
to both lanes, which switched on every beat whether a lane loaded it or not, and on the
write-back queue's read pointer. The SRAM clock pins were on the register tree without
a gate, so their balancing buffers, and the macros themselves, took every edge. The
write-back queue loaded every token, disabled channels included.

Changes
=======

In commit 33506a6: the window bus reads zero in a step from which no lane loads it; each
SRAM's clock is gated by its chip enable; a disabled channel's queue entry keeps only
its enable bit, and the write register loads only for an enabled channel. The bench
passes 11 of 11 runs after each change. Their effect is measured on the next routed
database.
