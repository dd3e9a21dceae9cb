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

![routed block](runs/final-04.png)

The block is **not signed off**. It is routed to GDS with every check run: the whole
sign-off of final-04's ECO database (`runs/final-04.rst`) ends in SIGNOFF OPEN, with 27
checks passing and one open on `signoff/pending`: electrical, where one 60-load net in
lane 1 has 27 pins at up to 338.7 ps against the 320 ps slew limit at FF (314.3 ps at SS).
Setup (+5.3 ps at SS), hold (+9.9 ps at FF), clocks, DRC, LVS and IR drop pass. The
project's own checks pass: insertion delay 340.7 ps at SS against 350 ps, quarter load
39.88% of full against 40%, idle 7.00% against 15%.

**RTL freeze.** The RTL is frozen at commit `33506a6`. It synthesises to 114,392 cells,
13,516 um2 of standard cells and 11,204 um2 of memories. The outline (core 263.25 x
175.50 um, die 266.49 x 177.66 um) came from 13,595 um2 of standard cells at 54%
utilisation. Later RTL changes need a reason from a report, a review or a failing test.
No RTL change was made after the freeze.

## Targets and results

Figures come from final-04: RTL of `33506a6`, flow of `63d3ca1` to the final database,
ECO stage of `12f43a7` (unchanged at `23688fb`), database `build/flow/eco`; sign-off
`build/signoff_final04` with its figures recorded in `runs/signoff.csv`, unless a row names
another run. Runs are recorded in `runs/`, final-04 in `runs/final-04.rst`.

| target | limit | measured | run | state |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C | WNS >= 0 at 909 ps | +5.3 ps (lane 1's window, from the front end's covariance count) | sign-off `slack` | closed |
| hold at FF | WNS >= 0 | +9.9 ps | sign-off `slack` | closed |
| setup and hold, scan shift | WNS >= 0 at 10 ns | setup +6,557 ps; hold +22.7 ps at SS, +9.9 ps at FF | sign-off `slack` | closed |
| clock uncertainty, derates | 27 ps setup, 8 ps hold, 5% OCV | in `flow/sdc/spd_engine.sdc`; sign-off `sdc` passes | final-04 | closed |
| port budgets and port skew | 360 ps west, 430 ps east; skew at most 45.5 ps | output setup and hold pass; port skew 22.3 ps at SS | sign-off `clocks` | closed |
| clock insertion delay | <= 350 ps at SS | mean 281.2 ps, maximum 340.7 ps; at FF 179.4 / 225.3 ps | `scripts/insertion_delay.tcl` on the extracted SPEF | closed |
| clock pin slew | <= 60 ps at TT | 41.9 ps worst at TT; 0 of 10,883 pins over | sign-off `clocks` | closed |
| standard-cell power, idle / full | <= 15% | 7.00% (1.65 of 23.55 mW) | `make check-power` | closed |
| standard-cell power, quarter / full | <= 40% | 39.88% (9.39 of 23.55 mW) | `make check-power` | closed |
| flops behind an ICG | >= 90% | 99.92% (10,874 of 10,883) | `make check-gating` | closed |
| SLVT share of cells | <= 25% | 14.11% (17,752 of 125,822) | `make check-vt` | closed |
| outline | 1.5:1, 54% start | 263.25 x 175.50 um core; 59% at the end | final-04 | closed |
| routing | M1 to M7, no violation | 0 router markers, 0 nets above M7, 0 opens, 0 shorts | sign-off `routing` | closed |
| DRC, LVS | no class beyond a stock block's | DRC: 0 markers beyond the stock classes (258 rules); LVS 7 of 7 items, 0 opens, 0 shorts | sign-off `drc`, `lvs` | closed |
| static IR drop | <= 2% per rail | 0.82% on VDD (5.8 mV), 1.02% on VSS (7.2 mV) | sign-off `ir` | closed |
| slew, capacitance, port buffers | Liberty and SDC limits | 27 pins over the 320 ps slew limit at FF (338.7 ps; 314.3 ps at SS), on one 60-load net in lane 1; capacitance 0 pins over; every port buffered | sign-off `electrical` | open, pending |
| equivalence, RTL against layout | every point proved | equiv 6 of 6; rtl 7 of 7 | sign-off | closed |
| event latency | <= 21 cycles | 12 cycles | sign-off bench, all runs | closed |
| ordinary frame | <= 256 cycles | 256 | sign-off bench | closed |
| covariance frame | <= 512 cycles | 512 | sign-off bench | closed |
| cells | about 50,000 placed (plan) | 125,822 placed, 114,392 synthesised | final-04 | planned size corrected, see below |
| full scan | eight chains, 100 MHz shift | 8 chains of 1,360 or 1,361 flops; flush passes on the ECO's netlist | `make check-scan` | closed |

The plan estimated 45,000 synthesised cells. The RTL gives 114,392 at `LANES` = 2.
Following the plan's sizing rule, the planned size is corrected and the design is neither
padded nor cut. The size check of the sign-off allows 150,000 logic cells.

The power figures are standard-cell power (`power_mw - macro_power_mw`) of three sign-off
power runs on the ECO's database, with bench activity at TT: full load from the whole
sign-off, quarter and idle load from `build/power04_quarter` and `build/power04_idle`.

## Verification

| item | result | command |
|---|---|---|
| model unit tests | 35 passed | `python3 -m pytest -q model` |
| committed cases equal the generator's | 22 files match | `python3 model/gen_cases.py --check` |
| bench on RTL, 11 runs | all pass | `signoff run signoff/spd_engine.toml --only design,bench` |
| coverage | 100% of lines (876), 100% of branches (225) | `--only coverage` |
| mutants | 27 of 30 caught, 20 of 20 in control logic | `--only mutants` |
| gate simulation, synthesised and final netlists, 11 runs from four starts | all pass | sign-off `gatesim`, final-04 |
| four-state reset simulation (Icarus) | no unknown control output in 2,892 cycles | `make check-four-state` |
| bench at `LANES` = 4 | 11 of 11 runs pass | `make check-lanes4` |
| scan flush through eight chains | 10,883 flops, 0 mismatched bits of 8 x 256 at 100 MHz, on the ECO's netlist of final-04 | `make check-scan CHECK_SCAN=build/flow/eco/spd_engine.odb` |
| hand-off views | Liberty at SS, TT and FF, abstract LEF, SDC of the ECO's database; 123 of 123 ports in each | `make views VIEWS_FROM=build/flow/eco/spd_engine.odb` |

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
| `make finish` | the whole flow to the final database, DEF, netlist, SPEF and GDS in `build/flow/final` (about 90 minutes at 8 threads) |
| `make eco` | the ECO stage on the final database into `build/flow/eco`, the block's hand-off: its own extraction, a driver of its own for any cluster whose registers arrive after 340 ps, the tree buffers that feed the gates as BUFx16f, setup by Vt swaps, hold buffers, every net routed again, fill, GDS (about 35 minutes at 8 threads) |
| `make views VIEWS_FROM=build/flow/eco/spd_engine.odb` | Liberty models at SS, TT and FF, abstract LEF and SDC of the hand-off database, with their check |
| `make picture-eco` | the layout picture of the ECO's database (`picture-final` for the final database) |
| `signoff run signoff/spd_engine.toml -j 8 -D stage=eco --record --out build/signoff_final04` | the whole sign-off of the hand-off database `build/flow/eco` (without `-D stage=eco`, of `build/flow/final`), recording `runs/signoff.csv` |
| `signoff run signoff/spd_engine.toml --only power -D stage=eco -D workload=test=quarter --out build/power04_quarter` | power at quarter load (`test=idle` for idle), each run with its own folder |
| `make check-power POWER_FULL=... POWER_QUARTER=... POWER_IDLE=...` | standard-cell power ratios from three power runs' `report.json` |
| `make check-insertion CHECK_CTS=build/flow/eco/spd_engine.odb` with `CHECK_SPEF=build/flow/eco/spd_engine.spef` in the environment | insertion delay per sink at SS and FF |
| `make check-scan CHECK_SCAN=build/flow/eco/spd_engine.odb` | scan flush through the eight chains of a database's netlist |
| `make synth LANES=4 FLOW=build/flow_lanes4` | synthesis at four lanes |
| `scripts/run_bench.sh [NAME]` | the bench in Verilator outside the sign-off |
| `signoff run signoff/spd_engine.toml --only design,bench --out build/signoff_bench` | bench through the sign-off |

`build/` is best made a link to a folder under `/var/cache`; the flow redoes a stage when
the content of its inputs changes.

## Open

- Data slew after the ECO stage: one 60-load net in lane 1 (`net12789`, a BUFx10) reads
  338.7 ps at FF against 320 ps on 27 of its pins (314.3 ps at SS). It read 282.3 ps in the
  final database, which has no slew miss; the ECO stage routes every net again, and that
  moved it by a fifth. It is the one row of `signoff/pending`.
- Splitting such nets in the ECO stage closed the slew and gave +9.0 ps of setup, but its
  database failed LVS: 4 nets open at the inputs of the split buffers and 5 wires of the
  database missing from the GDS, with 0 router markers. The cause is not yet found, so the
  change was withdrawn (`runs/final-04.rst`).
- The ECO stage cannot keep untouched routes: the router lays new wires over kept ones
  (`runs/eco-01.rst`), so every net is routed again (28 minutes at 8 threads).
- Quarter-load power is 39.88% of full, 0.12 points under the limit. The front end's
  registers and the lanes' mux selects still switch for every channel; the margin came from
  the clock tree (BUFx2 balancing chains, one tree level fewer, BUFx16f feeding the gates).
- Three mutants survive (above); no port differs for any of them.
