# Roughy-SPD: spike-detection engine

`spd_engine` is a 512-channel whitened spike-detection engine on ASAP7. It takes
band-passed 12-bit samples from the probe hub on a 32-bit AXI4-Stream input, two
channels a beat, and processes each channel in two lanes: whitening against eight
neighbouring sites, the nonlinear energy of the whitened trace, a running mean of that
energy, and a crossing of the mean times a per-channel scale. A crossing that is the
largest within three channels, and not locked out by a nearby event, leaves as an event
on a 64-bit AXI4-Stream output. Every Nth frame a covariance unit updates each channel's
covariance with its next seven neighbours, which firmware reads back. One clock, 1.1 GHz
(909 ps) at SS; eight kit SRAM macros; full scan.

![routed block](runs/final-02.png)

The block is **not signed off**. It is routed to GDS with every check run: the whole
sign-off of final-02 (`runs/final-02.rst`) ends in SIGNOFF FAIL, with 26 checks passing
and two failing, slack (setup -17.5 ps at SS, hold -17.0 ps at FF) and clocks (clock pin
slew 73.1 ps at TT against 60 ps). Of the project's own checks, the clock insertion delay
(411.6 ps at SS against 350 ps) and the quarter-load power ratio (40.64% against 40%)
fail. The open items are listed below with their causes.

The flow of `d283fdd` (repeaters on long clock branches, centred leaf buffers, repeated
hold repair) was routed as final-03 (`runs/final-03.rst`): setup -10.7 ps, hold -1.1 ps,
insertion delay 376.0 ps at SS, quarter load 40.46%, but 43 pins over the slew limit at SS.
Its sign-off fails on electrical, so the figures below stay those of final-02.

**RTL freeze.** The RTL is frozen at commit `33506a6`. It synthesises to 114,392 cells,
13,516 um2 of standard cells and 11,204 um2 of memories. The outline (core 263.25 x
175.50 um, die 266.49 x 177.66 um) came from 13,595 um2 of standard cells at 54%
utilisation. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from final-02: RTL of `33506a6`, flow of `3c592fe`, sign-off
`build/signoff_final02` with the figures recorded in `runs/signoff.csv`, unless a row
names another run. Runs are recorded in `runs/`.

| target | limit | measured | run | state |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C | WNS >= 0 at 909 ps | -17.5 ps, 9 endpoints (clock-gate enables in the front end), TNS -79 ps | `runs/final-02.rst` | open |
| hold at FF | WNS >= 0 | -17.0 ps, 7 endpoints (lane 1 products) | `runs/final-02.rst` | open |
| setup and hold, scan shift | WNS >= 0 at 10 ns | setup +6,535 ps; hold -17.0 ps at FF (the same paths) | `runs/final-02.rst` | open |
| clock uncertainty, derates | 27 ps setup, 8 ps hold, 5% OCV | in `flow/sdc/spd_engine.sdc`; sign-off `sdc` passes | final-02 | closed |
| port budgets and port skew | 360 ps west, 430 ps east; skew at most 45.5 ps | output setup and hold pass; port skew 30.5 ps at SS | final-02 | closed |
| clock insertion delay | <= 350 ps at SS | mean 303.9 ps, maximum 411.6 ps (`make check-insertion` on the extracted SPEF) | `runs/final-02.rst` | open |
| clock pin slew | <= 60 ps at TT | 73.1 ps, 15 of 10,883 pins | final-02 | open |
| standard-cell power, idle / full | <= 15% | 8.14% (1.94 of 23.79 mW) | `runs/final-02.rst` | closed |
| standard-cell power, quarter / full | <= 40% | 40.64% (9.67 of 23.79 mW) | `runs/final-02.rst` | open |
| flops behind an ICG | >= 90% | 99.92% (10,874 of 10,883) | `make check-gating` on final-02 | closed |
| SLVT share of cells | <= 25% | 13.67% | `make check-vt` on final-02 | closed |
| outline | 1.5:1, 54% start | 263.25 x 175.50 um core; 59.1% at the end | final-02 | closed |
| routing | M1 to M7, no violation | 0 router markers, 0 nets above M7, 0 opens | final-02 | closed |
| DRC, LVS | no class beyond a stock block's | 0 markers beyond the stock classes; LVS 7 of 7 items | final-02 | closed |
| static IR drop | <= 2% per rail | 0.82% (5.7 mV) | final-02 | closed |
| slew, capacitance, port buffers | Liberty limits | 0 pins over at every corner; every port buffered | final-02 | closed |
| equivalence, RTL against layout | every point proved | equiv 6 of 6; rtl 7 of 7 (916 of 33,967 points on random runs) | final-02 | closed |
| event latency | <= 21 cycles | 12 cycles | sign-off bench, all runs | closed |
| ordinary frame | <= 256 cycles | 256 | sign-off bench | closed |
| covariance frame | <= 512 cycles | 512 | sign-off bench | closed |
| cells | about 50,000 placed (plan) | 125,831 placed, 114,392 synthesised | final-02 | planned size corrected, see below |
| full scan | eight chains, 100 MHz shift | 8 chains of 1,360 or 1,361 flops; flush passes on the final netlist | `make check-scan` on final-02 | closed |

The plan estimated 45,000 synthesised cells. The RTL gives 114,392 at `LANES` = 2.
Following the plan's sizing rule, the planned size is corrected and the design is neither
padded nor cut. The size check of the sign-off allows 150,000 logic cells, and the netlist
has 109,609.

## Verification

| item | result | command |
|---|---|---|
| model unit tests | 35 passed | `python3 -m pytest -q model` |
| committed cases equal the generator's | 22 files match | `python3 model/gen_cases.py --check` |
| bench on RTL, 11 runs | all pass | `signoff run signoff/spd_engine.toml --only design,bench` |
| coverage | 100% of lines (876), 100% of branches (225) | `--only coverage` |
| mutants | 27 of 30 caught, 20 of 20 in control logic | `--only mutants` |
| gate simulation, synthesised and final netlists, 11 runs from four starts | all pass | sign-off `gatesim`, final-02 |
| four-state reset simulation (Icarus) | no unknown control output in 2,892 cycles | `make check-four-state` |
| bench at `LANES` = 4 | 11 of 11 runs pass | `make check-lanes4` |
| scan flush through eight chains | 10,883 flops, 0 mismatched bits of 8 x 256 at 100 MHz, on the final netlist of final-02 | `make check-scan CHECK_SCAN=build/flow/final/spd_engine.odb` |
| hand-off views | Liberty at SS, TT and FF, abstract LEF, SDC; 123 of 123 ports in each | `make views` |

Three mutants survive, and no port signal differs in any cycle of any run for any of them.
Mutant 0 sets the reset value of lane 1's copy of `WSHIFT` to 8: the copy reloads from the
front end's register in the cycle after reset, and the clear sequence keeps the input
closed for 256 cycles after that. Mutant 14 (lane 0 token enable stuck at 1) writes history
rows of disabled channels that are never read, since re-enabling a channel restarts its
history. Mutant 15 (covariance read pending never set) moves the first beat after a
covariance read up to 3 cycles earlier; the specification does not fix that cycle.

## Layout of the repository

| folder | content |
|---|---|
| `spec/` | the specification: formats, rounding, packets, registers, ordering, pipeline |
| `doc/` | floorplan and clocking plan, interface and collisions, design review |
| `rtl/` | SystemVerilog, one module a file; top `spd_engine` |
| `tb/` | self-checking bench `spd_engine_tb`, four-state and scan benches |
| `model/` | bit-exact reference model, its unit tests, the case generator |
| `tests/cases/` | bench stimulus and expected output, generated by `model/gen_cases.py` |
| `flow/` | SDC by mode, Yosys and OpenROAD scripts, one stage a file |
| `scripts/` | the project's own checks and the CI test command |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table, run records, report excerpts and pictures |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`.ci/run` installs pytest.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, case check, sign-off lock, design, bench and mutants, four-state and `LANES` = 4 checks, flow to global placement with its constraint checks, early sign-off, floorplan, gating and SLVT checks; prints `N passed, N failed` |
| `make place` | synthesis, floorplan, taps, power grid, scan, placement into `build/flow` |
| `make finish` | the whole flow to the final database, DEF, netlist, SPEF and GDS in `build/flow/final` (about 85 minutes at 8 threads) |
| `make eco` | the ECO stage on the final database, its own extraction, into `build/flow/eco` |
| `make views` | Liberty models at SS, TT and FF, abstract LEF and SDC of the final database, with their check |
| `make picture-final` | the layout picture of the final database |
| `signoff run signoff/spd_engine.toml -j 8 --record --out build/signoff_final` | the whole sign-off of `build/flow/final` (`-D stage=eco` for the ECO's), recording `runs/signoff.csv` |
| `signoff run signoff/spd_engine.toml --only power -D workload=test=quarter --out build/power_quarter` | power at quarter load (`test=idle` for idle), each run with its own folder |
| `make check-power POWER_FULL=... POWER_QUARTER=... POWER_IDLE=...` | standard-cell power ratios from three power runs' `report.json` |
| `make check-insertion CHECK_CTS=build/flow/final/spd_engine.odb` with `CHECK_SPEF` set | insertion delay per sink at SS and FF |
| `make check-scan CHECK_SCAN=build/flow/final/spd_engine.odb` | scan flush through the eight chains of a database's netlist |
| `make synth LANES=4 FLOW=build/flow_lanes4` | synthesis at four lanes |
| `scripts/run_bench.sh [NAME]` | the bench in Verilator outside the sign-off |
| `signoff run signoff/spd_engine.toml --only design,bench --out build/signoff_bench` | bench through the sign-off |

`build/` is best made a link to a folder under `/var/cache`; the flow redoes a stage when
the content of its inputs changes.

## Open

- Setup at SS: nine clock-gate enables in the front end miss by up to 17.5 ps; the gates
  take the clock 114 ps before their registers.
- Hold at FF and the insertion delay: one gate buffer drove lane 1's stage 1 cluster
  buffers over 74 by 67 um, and its 63 um branch added 100 ps. The flow of `d283fdd` adds
  repeaters on such branches and centres the leaf buffers: in final-03 hold is -1.1 ps and
  the insertion maximum 376.0 ps, still over 350 ps.
- Clock pin slew at TT: a leaf buffer at one end of a 55 um cluster (final-02).
- Data slew in final-03: 43 pins over 320 ps at SS after detailed routing.
- Quarter-load power, 40.64%: the lanes' mux selects and control registers switch for every
  channel, and the balancing buffers of the nine ungated registers run at every load.
- The ECO stage (`make eco`): its repair works, its detailed route broke connectivity on
  final-02 and was stopped (`runs/eco-01.rst`).
- `signoff/pending` lists what the sign-off still fails.
