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

![routed block](runs/final-11.png)

**State.** Release 1.0 (commit 3267e1e) is the last release; the README's tables below
still give its figures (final-11). The work for release 1.1 (a clock gate at the root of
the tree, 384 spare cells, power on each load's own window, shift constraints that time
every chain link) is at HEAD, and its build is final-13 (`runs/release-1.1.rst`):
`make signoff` from an empty `build/` in a clean clone of 22d94f1, whose checkout moved
to 8886b62 (leakage recovery withdrawn) before the ECO stage. Its whole sign-off gives
**SIGNOFF PASS (27 checks)**, with setup +9.9 ps at SS and hold +2.5 ps at FF; 13 of 14
steps pass, and the power step fails on its new idle target: idle standard-cell power
0.639 mW on its window, against at most 0.589 mW (half of release 1.0's 1.178 mW).
Quarter and idle ratios are 34.63% and 1.85%; insertion delay at SS after the ECO is
300.3 ps mean and 334.9 ps latest (66.2 ps skew). Release 1.1 is not declared.

**RTL freeze.** The outline was frozen at commit `33506a6` (13,595 um2 of standard cells
and 11,204 um2 of memories at 54%, core 263.25 x 175.50 um, die 266.49 x 177.66 um) and is
now fixed in the floorplan's settings. Later RTL changes, each with its report as the
reason: commit 5c19a21 (final-04's worst path, `runs/final-04-paths.txt`) and 73f7cfc
(quarter load, `runs/power-02.rst`). The RTL synthesises to 113,836 cells and fills 53.86%
of the frozen outline at the floorplan (final-11).

## Targets and results

| target | limit | measured (final-11) | run | state |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C | WNS >= 0 at 909 ps | +9.4 ps | sign-off `slack` | closed |
| hold at FF | WNS >= 0 | +2.5 ps, input `s_axis_tlast` to `u_frontend.skid_last` | sign-off `slack` | closed |
| setup and hold, scan shift | WNS >= 0 at 10 ns | setup +6,593.6 ps; hold +7.9 ps at SS, +2.5 ps at FF | sign-off `slack` | closed |
| clock uncertainty, derates | 27 ps setup, 8 ps hold, 5% OCV | in `flow/sdc/spd_engine.sdc`; sign-off `sdc` passes | sign-off | closed |
| port budgets and port skew | 360 ps west, 430 ps east; skew at most 45.5 ps | output setup and hold pass; port skew 23.3 ps at SS | sign-off `clocks` | closed |
| clock insertion delay | <= 350 ps at SS | mean 271.7 ps, maximum 333.2 ps; at FF 174.3 / 214.9 ps | `make check-insertion` on the extracted SPEF | closed |
| clock pin slew | <= 60 ps at TT | 45.2 ps worst; 0 of 10,894 pins over | sign-off `clocks` | closed |
| standard-cell power, idle / full | <= 15% | 6.67% (1.58 of 23.62 mW) | `make check-power` | closed |
| standard-cell power, quarter / full | <= 40% | 36.10% (8.53 of 23.62 mW) | `make check-power` | closed |
| flops behind an ICG | >= 90% | 99.92% (10,885 of 10,894) | `make check-gating` | closed |
| SLVT share of cells | <= 25% | 18.20% (22,270 of 122,360) | `make check-vt` | closed |
| outline | 1.5:1, 54% start | die 266.49 x 177.66 um (47,344.6 um2, goal at most 47,345); 53.86% at the floorplan, 57.92% at the end | sign-off `goals`, `make check-floorplan`, `scripts/utilisation.tcl` | closed |
| routing | M1 to M7, no violation | 0 router markers in the sign-off's own check, 0 nets above M7, 0 opens, 0 shorts | sign-off `routing` | closed |
| DRC, LVS | no class beyond a stock block's | DRC: 0 markers beyond the stock classes (258 rules, 98 of 486 windows); LVS 7 of 7, 0 opens, 0 shorts | sign-off `drc`, `lvs` | closed |
| static IR drop | <= 2% per rail | 0.52% on VDD (3.66 mV), 0.58% on VSS (4.05 mV); an estimate, from the assumed memory power | sign-off `ir` | closed |
| slew, capacitance, port buffers | Liberty and SDC limits | 0 pins over; worst slew 311.4 ps at FF (320 ps), worst load 19.3 fF (23.04 fF); every port buffered | sign-off `electrical` | closed |
| equivalence, RTL against layout | every point proved | equiv 6 of 6; rtl 7 of 7 | sign-off | closed |
| event latency | <= 21 cycles | 12 cycles | sign-off bench, all runs | closed |
| ordinary frame | <= 256 cycles | 256 | sign-off bench | closed |
| covariance frame | <= 512 cycles | 512 | sign-off bench | closed |
| cells | about 115,000 (planned size, corrected); ceiling 230,000 | 122,360 placed; 113,836 after synthesis | sign-off `size`, synthesis | closed |
| full scan | eight chains, 100 MHz shift | 8 chains of 1,361 or 1,362 flops (10,894), 0 mismatched bits of 8 x 256 at 100 MHz | `make check-scan` | closed |
| `make signoff` from a clean checkout | SIGNOFF PASS and every script | final-11 at 3267e1e from an empty `build/`: PASS, 14 of 14 steps, SIGNOFF PASS, in 8,226 s at 8 threads | `make signoff` | closed |
| release run | SIGNOFF PASS, nothing open | SIGNOFF PASS, 29 checks, the lock and the record included | `signoff run --release` at 3267e1e | closed |

Timing on paths to or from a memory pin, memory power and IR drop rest on the kit's
typical-only memory views (derated by 10% in the SDC), so they are estimates. The power
figures are standard-cell power (`power_mw - macro_power_mw`) at TT with bench activity on
the routed netlist.

## Verification

Function figures are from the RTL at HEAD (unchanged since 73f7cfc but for comments) unless a row names a run.

| item | result | command |
|---|---|---|
| model unit tests | 35 passed | `python3 -m pytest -q model` |
| committed cases equal the generator's | 22 files match | `python3 model/gen_cases.py --check` |
| bench on RTL, 11 runs | all pass; frame 256 cycles, covariance frame 512, event latency 12 | `signoff run signoff/spd_engine.toml --only design,bench --out build/signoff_bench` |
| coverage | 100% of lines (920), 100% of branches (249) | `--only coverage` |
| mutants | 28 of 30 caught, 20 of 20 in control logic; survivors 0 and 14 | sign-off `mutants` of final-11 |
| lane monitors, 11 runs | all pass; each assertion seen to fail on its mutant (0, 14) | `scripts/run_bench.sh` |
| four-state reset simulation (Icarus) | no unknown control output in 2,892 cycles | `make check-four-state` |
| bench at `LANES` = 4, with the lane monitors | 11 of 11 runs pass | `make check-lanes4` |
| gate simulation, synthesised and ECO netlists of final-11 | 22 of 22 runs pass (11 on each netlist) | sign-off `gatesim` of final-11 |
| scan flush through eight chains, final-11's netlist | 8 chains of 1,361 or 1,362 flops (10,894), 0 mismatched bits of 8 x 256 at 100 MHz | `make check-scan CHECK_SCAN=build/flow/eco/spd_engine.odb` |
| hand-off views of final-11 | Liberty at SS, TT and FF within 0.05 ps of the block on all 336 arcs (tolerance 1 ps); LEF, SDC and netlist match | `make handoff` in `make signoff` |
| the flow repeats | synthesis: three runs, one netlist, the same in a clone at another path; every stage to the final database byte-equal in two clones of 31a4da7; final-11 (3267e1e) byte-equal to final-10b at every stage, the ECO included | `runs/synth-02.rst`, `runs/release-1.0.rst` |

Mutants 0 and 14 survive in the sign-off, and no port signal differs in any cycle of any
run for either. Mutant 0 sets the reset value of lane 1's copy of `WSHIFT` to 8: the copy
reloads from the front end's register in the cycle after reset, and the clear sequence
keeps the input closed for 256 cycles after that. Mutant 14 (lane 0 token enable stuck at
1) writes history rows of disabled channels that are never read. The lane monitors
(`tb/spd_engine_monitors.sv`) catch both: they assert that every lane copy of the
configuration equals the front end's from the first cycle after reset, and that no
history row of a disabled channel is written. The sign-off's mutant runs simulate a
flattened netlist without the lanes' names, and its bench may not bind into the design,
so the monitors run only in the project's own Verilator benches (`run_bench.sh`,
`lanes4.sh`, and so in CI). Mutant 15 of the frozen RTL (a covariance read's pending flag
never set) is now caught at the ports.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, plan (floorplan, clocking, sizes and margins), interface and collisions, integration notes, design review |
| `rtl/` | SystemVerilog, one module a file; top `spd_engine` |
| `tb/` | self-checking bench `spd_engine_tb`, lane monitors, four-state and scan benches |
| `model/` | bit-exact reference model, its unit tests, the case generator |
| `tests/cases/` | bench stimulus and expected output, generated by `model/gen_cases.py` |
| `flow/` | SDC by mode, Yosys and OpenROAD scripts, one stage a file, hand-off views |
| `scripts/` | the project's own checks, `make signoff` and the CI test command |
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
| `make ci` | the test command that CI runs: model tests, case check, sign-off lock, design, bench and mutants, the bench with the lane monitors, four-state and `LANES` = 4 checks, and beside them the flow to global placement with its constraint checks; then early sign-off, floorplan, gating and SLVT checks; prints `N passed, N failed` and its wall time |
| `make signoff` | from an empty `build/`: the flow to the ECO's GDS, the whole sign-off with `--record`, `make handoff`, insertion delay, ICG and SLVT shares, outline and utilisation, scan flush, four-state reset, the `LANES` = 4 bench and the power ratios; one verdict line, and only SIGNOFF PASS passes |
| `make place` | synthesis, floorplan, taps, power grid, scan, placement into `build/flow` |
| `make finish` | the flow to the final database, DEF, netlist, SPEF and GDS in `build/flow/final` |
| `make eco` | the ECO stage on the final database into `build/flow/eco`: a driver of its own for a cluster whose registers arrive after 340 ps, the tree buffers that feed the gates as BUFx16f, a stronger buffer on a data net over the slew limit, setup by Vt swaps, hold buffers, an incremental route of the nets it touched, fill, GDS |
| `make handoff` | every hand-off view of `build/flow/eco` (or `HANDOFF_FROM`) into `build/handoff`, with power at three loads and a manifest; `make views` builds the views without power |
| `signoff run signoff/spd_engine.toml -j 8 -D stage=eco --record --out build/signoff_run/whole` | the whole sign-off of `build/flow/eco` (`-D stage=NAME` for `build/flow/NAME`) |
| `signoff run signoff/spd_engine.toml --only power -D stage=eco -D workload=test=quarter --out build/power_quarter` | power at quarter load (`test=idle` for idle), each run with its own folder |
| `make check-power POWER_FULL=... POWER_QUARTER=... POWER_IDLE=...` | standard-cell power ratios from three power runs' `report.json` |
| `make check-insertion CHECK_CTS=build/flow/eco/spd_engine.odb` with `CHECK_SPEF` in the environment | insertion delay per sink at SS and FF |
| `make check-scan CHECK_SCAN=build/flow/eco/spd_engine.odb` | scan flush through the eight chains of a database's netlist |
| `scripts/run_bench.sh [NAME]` | the bench with the lane monitors in Verilator |

`build/` is best made a link to a folder under `/var/cache`; the flow redoes a stage when
the content of its inputs changes.

CI (`.ci/run` on a clean clone with an empty HOME) passed in 1,126 s of wall time at
commit b5799dc with nothing else running, the flow to global placement running beside the
function steps (11 passed, 0 failed).

## Open

Release 1.1 items still open (final-13 and final-12, `runs/release-1.1.rst`):

- Idle standard-cell power 0.639 mW, against half of release 1.0's (0.589 mW). The
  always-on branch's balance chains take 0.159 mW and leakage about 0.41 mW. A leakage
  recovery in the ECO reached 0.499 mW (final-12) but broke setup at SS (-11.8 ps), and
  was withdrawn.
- Mean clock arrival at SS is 300.3 ps after the ECO (302.5 ps at the final stage),
  against release 1.0's 271.7 ps within 5 ps: the root gate adds a stage, and six
  placements of it were tried. Skew at the final stage is 93.8 ps (one late cluster).
- Hold at FF is still +2.5 ps on `s_axis_tlast`.
- DRC with four further seeds, the release run, and a build from one commit were not run.
- Mutants 0, 6 and 14 survive in the sign-off's draw at HEAD (27 of 30): the lane
  monitors catch 0 and 14, and the clock gate monitor and `make prove` catch 6.
- CI (`.ci/run` on a clean clone of 8886b62): 12 passed, 0 failed, 1,547 s.

Release 1.0's weaknesses stand as listed in its README at 3267e1e.

## Release 1.0

Release 1.0 is commit 3267e1e (`runs/release-1.0.rst`). final-11, `make signoff` at that
commit from an empty `build/` in a clean clone, passed all 14 steps with SIGNOFF PASS in
8,226 s at 8 threads. The release run, `signoff run signoff/spd_engine.toml --release -j 8
-D stage=eco --out build/signoff_release` on that database at the same commit, gives
**SIGNOFF PASS (29 checks pass, the lock and the record included)**. Its figures were
compared with this README line by line and match. Every stage database of final-11,
the ECO included, is byte-equal to final-10b's, which the earlier release run at 8cb71d0
passed too. `make handoff` at 3267e1e builds every view (`doc/integration.rst`), and the
views check passes on them.
