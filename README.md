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

![routed block](runs/final-19.png)

**State.** HEAD's layout, final-19 (`runs/final-19.rst`), gives **SIGNOFF PASS (28
checks, the lock included; the record renewed with `--record`)** on its hand-off database.
It lays out the RTL of 8d7c6f9, which mends three faults of release 1.1: a one-cycle reset
could let an event or a response beat waiting on `m_axis` out during the clear (`make
check-reset`), the RTL assertions fired in scan shift (`make check-shift`), and the shift
mode held the scan flops' SE pins by case analysis, so `scan_en` was timed to them
nowhere. The flow is that of commit cb2e954: the clock tree hangs each gate's cluster
buffers on group buffers beside the gate and each gate on the nearest H-tree buffer, and
the ECO splits a late gate buffer's clusters. Setup is +0.4 ps at SS and hold +10.9 ps at
FF, and the latest clock arrival is 343.4 ps at SS. Idle standard-cell power is 0.484 mW
on its window. **`make signoff NUM_THREADS=8` from an empty `build/` and HOME in a clean
clone of b26eead (final-20, `runs/final-20.rst`) passed all 14 steps with SIGNOFF PASS
(28 checks)**, and built every stage database byte-equal to final-19's; the commits after
b26eead change only documents and run records. The clock tree still misses its
final-stage targets before the ECO (Open). The figures below are final-19's, which
final-20 repeats, unless a row names another run.

Release 1.1 (commit 9995ca0, section Release 1.1 below) remains the last release; it has
the three faults.

**RTL freeze.** The outline was frozen at commit `33506a6` (13,595 um2 of standard cells
and 11,204 um2 of memories at 54%, core 263.25 x 175.50 um, die 266.49 x 177.66 um) and is
now fixed in the floorplan's settings. Later RTL changes, each with its report as the
reason: commit 5c19a21 (final-04's worst path, `runs/final-04-paths.txt`), 73f7cfc
(quarter load, `runs/power-02.rst`), d3eb184 (the root clock gate, idle power in
`runs/release-1.1.rst`) and 8d7c6f9 (`m_axis_tvalid` through a one-cycle reset, the
reset bench). Release 1.1's RTL synthesises to 113,800 cells and fills 53.77% of the
frozen outline at the floorplan (final-14); HEAD's synthesises to 113,401 (final-18, final-19).

## Targets and results

Figures are final-19's (RTL 8d7c6f9, flow cb2e954, `runs/final-19.rst`) unless a row
names another run. Release 1.1's figures (final-14) and release 1.0's (final-11) are in
`runs/release-1.1.rst`.

| target | limit | measured (final-19) | run | state |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C | WNS >= 0 at 909 ps | +0.4 ps, lane 0 `lane_cov_shift[0]` to the covariance unit's `write_data[122]` | sign-off `slack` | closed |
| hold at FF | WNS >= 0 | +10.9 ps, scan link lane 1 `gen_tail[5].data[51]` to lane 0 `gen_queue[2].data[33]` (SI pin) | sign-off `slack` | closed |
| setup and hold, scan shift | WNS >= 0 at 10 ns | `scan_en` free: `scan_en` to the SE pins (scan flops and ICGs) setup +3,871.9 ps at SS; hold +10.9 ps at FF on the chain link above; the functional D paths are timed at 10 ns too | sign-off `slack` | closed |
| clock uncertainty, derates | 27 ps setup, 8 ps hold, 5% OCV | in `flow/sdc/spd_engine.sdc`; sign-off `sdc` passes | sign-off | closed |
| port budgets and port skew | 360 ps west, 430 ps east; skew at most 45.5 ps | output setup +175.3 ps and hold +61.5 ps worst; port skew 27.5 ps at SS | sign-off `clocks`, `slack` | closed |
| clock insertion delay, hand-off database | <= 350 ps at SS | mean 303.7 ps, latest 343.4 ps; at FF 195.0 / 228.0 ps | `make check-insertion` on the recovery's SPEF | closed |
| mean clock arrival at the final stage | within 5 ps of 271.7 ps at SS and 174.3 ps at FF | 304.4 ps at SS, 196.1 ps at FF | `scripts/insertion_delay.tcl` on the final stage's SPEF | open |
| latest clock arrival at the final stage | <= 350 ps at SS | 353.3 ps (lane 0 `stage_2` clusters) | same | open |
| skew over the registers at the final stage | about 60 ps at SS | 83.4 ps (73.6 ps after the ECO) | same | open |
| clock pin slew | <= 60 ps at TT | 44.4 ps worst; 0 of 10,894 pins over | sign-off `clocks` | closed |
| idle standard-cell power, idle window | at most half of release 1.0's (0.589 mW) | 0.484 mW | `make check-power` | closed |
| standard-cell power, idle / full | <= 15% | 1.44% (0.484 of 33.548 mW) | `make check-power` | closed |
| standard-cell power, quarter / full | <= 40% | 34.32% (11.515 of 33.548 mW) | `make check-power` | closed |
| flops behind an ICG | >= 90% | 99.35% (10,887 of 10,958, spares included) | `make check-gating` | closed |
| SLVT share of cells | <= 25% | 11.13% (13,435 of 120,736) | `make check-vt` | closed |
| outline | 1.5:1, 54% start | die 266.49 x 177.66 um (47,344.6 um2, goal at most 47,345); 53.69% at the floorplan, 57.83% at the end | sign-off `goals`, `make check-floorplan`, `scripts/utilisation.tcl` | closed |
| routing | M1 to M7, no violation | 0 router markers in the sign-off's own check, 0 opens of 121,423 nets | sign-off `routing` | closed |
| DRC, LVS | no class beyond a stock block's | DRC: 0 markers beyond the stock classes (98 of 486 windows); LVS 7 of 7, 0 opens, 0 shorts | sign-off `drc`, `lvs` | closed |
| static IR drop | <= 2% per rail | 1.00% on VDD (7.00 mV), 0.90% on VSS (6.33 mV); an estimate, from the assumed memory power | sign-off `ir` | closed |
| slew, capacitance, port buffers | Liberty and SDC limits | 0 pins over; worst slew 314.0 ps at FF (320 ps), worst load 18.2 fF (23.04 fF); every port buffered | sign-off `electrical` | closed |
| equivalence, RTL against layout | every point proved | equiv 6 of 6; rtl 7 of 7 | sign-off | closed |
| event latency | <= 21 cycles | 12 cycles, also on the first frame after a long idle | sign-off bench, all runs | closed |
| ordinary frame | <= 256 cycles | 256, also after a long idle | sign-off bench | closed |
| covariance frame | <= 512 cycles | 512 | sign-off bench | closed |
| cells | about 115,000 (planned size, corrected); ceiling 230,000 | 120,736 placed (384 spares included); 113,401 after synthesis | sign-off `size`, synthesis | closed |
| full scan | eight chains, 100 MHz shift | 8 chains of 1,361 or 1,362 flops (10,894), 0 mismatched bits of 8 x 256 at 100 MHz | `make check-scan` | closed |
| `make signoff` | SIGNOFF PASS and every script | PASS, 14 of 14 steps in 9,826 s, SIGNOFF PASS (28 checks), from an empty `build/` in a clean clone of b26eead (final-20) | `make signoff NUM_THREADS=8` | closed |
| release run | SIGNOFF PASS, nothing open | release 1.1: SIGNOFF PASS (29 checks) at 9995ca0 on final-16's database; not run on final-19 | `signoff run signoff/spd_engine.toml --release -j 6 -D stage=recover --out build/signoff_release` | open |

Timing on paths to or from a memory pin, memory power and IR drop rest on the kit's
typical-only memory views (derated by 10% in the SDC), so they are estimates. The power
figures are standard-cell power (`power_mw - macro_power_mw`) at TT with bench activity on
the routed netlist, each load on its own window (from the bench's `load_start_ns` to
`load_end_ns`).

## Power

| load, own window | standard cells | memories, Liberty | memories, assumed full access | run |
|---|---|---|---|---|
| full | 33.548 mW | 17.116 mW | 14.800 mW | final-19, sign-off |
| quarter | 11.515 mW | 5.175 mW | 14.800 mW | final-19, hand-off |
| idle | 0.484 mW | 1.031 mW (leakage) | 14.800 mW | final-19, hand-off |

The sign-off adds the specification's assumed full-access power of the eight memories
(14.8 mW) at every load to what their Liberty gives, so `macro_power_mw` at idle (15.831
mW) is 14.800 assumed and 1.031 mW of Liberty leakage.

Release 1.0 on the same windows (power-10): full 34.674 mW, quarter 11.801 mW (34.03%),
idle 1.178 mW (3.40%); over whole runs, as its README gave them: 23.620, 8.526 (36.10%)
and 1.576 mW (6.67%).

Average standard-cell power over one 33 us sample period (36,300 cycles), one frame at
full-load power and the rest at idle power, from the figures above (`make check-power`):

| period | release 1.0 (power-10) | release 1.1 (final-14) | HEAD (final-19) |
|---|---|---|---|
| one ordinary frame (256 cycles) | 1.414 mW | 0.736 mW | 0.718 mW |
| one covariance frame (512 cycles) | 1.651 mW | 0.970 mW | 0.951 mW |

## Verification

Function figures are from the RTL at HEAD (8d7c6f9) unless a row names a run. Layout rows
are final-19's, from `make signoff` at cb2e954, which final-20 repeats at b26eead.

| item | result | command |
|---|---|---|
| model unit tests | 35 passed | `python3 -m pytest -q model` |
| committed cases equal the generator's | 32 files match | `python3 model/gen_cases.py --check` |
| bench on RTL, 12 runs (the gate's first frame after idle among them) | all pass; frame 256 cycles, covariance frame 512, event latency 12 | `signoff run signoff/spd_engine.toml --only design,bench --out build/signoff_bench` |
| coverage | 100% of lines (920), 100% of branches (249) | sign-off `coverage`, also in CI |
| mutants | 27 of 30 caught, 20 of 20 in control logic; survivors 0, 6 and 14 | sign-off `mutants`, also in CI |
| mutants at the release | 26 of 30 caught, 20 of 20 in control logic; survivors 0, 6, 9 and 14 (extra benches do not count at a release) | release run at 9995ca0 |
| bench with the lane and clock gate monitors, 16 runs | all pass; each assertion seen to fail on its mutant (0, 14; 6 for the gate) | `scripts/run_bench.sh` |
| root gate enable covers every register update | proved for `LANES` = 2 and 4 (abc pdr); a 262-cycle counterexample with the lanes' term removed | `make prove` |
| scan shift with random inputs, RTL assertions and monitors on | 16 of 16 runs quiet (`LANES` = 2 and 4, seeds 1 to 8); every `LANES` = 4 run fails with the RTL before 8d7c6f9 | `make check-shift` |
| one-cycle reset with a beat waiting on `m_axis` | 12 of 12 runs (cases a to d, `LANES` = 2 and 4, seeds 1 to 6); cases a, b and c each fail with the RTL before 8d7c6f9, the two-cycle control d passes; the gate cases' `+test=reset` run fails before 8d7c6f9 as well | `make check-reset`, `scripts/run_bench.sh reset` with `BENCH_CASES=tests/cases/gate` |
| equivalence and gate simulation, final-19 (HEAD) | equiv 6 of 6, rtl 7 of 7, gatesim 24 of 24 (12 runs on each of the synthesised and hand-off netlists) | sign-off of final-19 (`runs/final-19-signoff.txt`) |
| four-state reset simulation (Icarus) | no unknown control output in 2,892 cycles | `make check-four-state` |
| bench at `LANES` = 4, with the monitors | 16 of 16 runs pass | `make check-lanes4` |
| scan flush through eight chains, final-19's netlist | 8 chains, 10,894 flops, 0 mismatched bits of 8 x 256 at 100 MHz | `make check-scan CHECK_SCAN=build/flow/recover/spd_engine.odb` |
| one capture cycle through the root and leaf gates, final-14's netlist | reset capture: 1,286 flops behind the core gate and 9 always-on flops at their reset values; hold capture with the gate closed: 10,817 flops keep their shifted-in values; 0 mismatched | `make check-capture CHECK_CAPTURE=build/flow/recover/spd_engine.odb` |
| hand-off views of final-19 | Liberty, LEF, SDC and netlist checks pass (`check_views`) | `make handoff` in `make signoff` |
| the flow repeats | final-20 (b26eead, from an empty `build/`) is byte-equal to final-19 at every stage database from synthesis to the recovery; its GDS differs only in record time stamps and its SPEF in the date line. Release 1.1's: final-15, final-16 and final-17 byte-equal to final-14; release 1.0's in `runs/synth-02.rst` and `runs/release-1.0.rst` | `runs/final-20.rst`, `runs/release-1.1.rst` |

Mutants 0, 6 and 14 survive in the sign-off, and no port signal differs in any cycle of
any of its runs for any of them. Mutant 0 sets the reset value of lane 1's copy of
`WSHIFT` to 8: the copy reloads from the front end's register in the cycle after reset,
and the clear sequence keeps the input closed well past that. Mutant 14 (lane 0
token enable stuck at 1) writes history rows of disabled channels that are never read.
Mutant 6 drops the lanes' activity from the root gate's enable; the front end's busy flags
keep the gate open in every frame of the benches. The lane monitors
(`tb/spd_engine_monitors.sv`) catch 0 and 14, and the clock gate monitor
(`tb/spd_engine_gate_monitor.sv`, every register behind the gate that would change has
the gate open) and `make prove` catch 6. The sign-off's mutant runs simulate a flattened
netlist without the modules' names, and its bench may not bind into the design, so the
monitors run only in the project's own Verilator benches (`run_bench.sh`, `lanes4.sh`,
and so in CI). At a release the sign-off counts only the benches of `design.json`, not
the clock gate cases under `[[extra_bench]]`, so mutant 9 (`head_valid` stuck at 1 in
the front end's header take) survives there too; the gate cases' `+test=config` run
catches it in the working sign-off (final-16). The locked bench is not changed for it.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, plan (floorplan, clocking, sizes and margins), interface and collisions, integration notes, design review |
| `rtl/` | SystemVerilog, one module a file; top `spd_engine` |
| `tb/` | self-checking bench `spd_engine_tb`, lane and gate monitors, four-state, scan, scan shift and reset benches |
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
| `make ci` | the test command that CI runs: model tests, case check, sign-off lock, design, bench, mutants and coverage, the bench with the lane and gate monitors, four-state and `LANES` = 4 checks, the scan shift and reset benches, the root gate proof, and beside them the flow to global placement with its constraint checks; then early sign-off, floorplan, gating and SLVT checks; prints `N passed, N failed` and its wall time |
| `make signoff` | from an empty `build/`: the flow to the recovery stage's GDS, the whole sign-off with `--record`, `make handoff`, insertion delay, ICG and SLVT shares, outline and utilisation, scan flush, four-state reset, the `LANES` = 4 bench and the power ratios; one verdict line, and only SIGNOFF PASS passes |
| `make signoff RELEASE=1` | as `make signoff`, with the whole sign-off run as the release run (`--release`: the recorded figures are checked, not renewed) |
| `make grt ALWAYS_ON_TRUNK=1` | trial tree with one shared chain for the always-on registers, in `build/flow_trunk` (`runs/release-1.1.rst`, trunk-16) |
| `make place` | synthesis, floorplan, taps, power grid, scan, placement into `build/flow` |
| `make finish` | the flow to the final database, DEF, netlist, SPEF and GDS in `build/flow/final` |
| `make eco` | the ECO stage on the final database into `build/flow/eco`: a copy beside a gate buffer of four clusters or more for the half of them with a register after 340 ps, the tree buffers that feed the gates as BUFx16f, a stronger buffer on a data net over the slew limit, setup by Vt swaps, hold buffers, an incremental route of the nets it touched, fill, GDS |
| `make recover` | leakage recovery on the ECO's database into `build/flow/recover`: Vt swaps toward RVT by slack on the ECO's own extraction (no wire changes), setup kept at 25 ps through each swapped cell, swaps near a path that fell taken back; the hand-off database |
| `make handoff` | every hand-off view of `build/flow/recover` (or `HANDOFF_FROM`) into `build/handoff`, with power at three loads and a manifest; `make views` builds the views without power |
| `signoff run signoff/spd_engine.toml -j 8 -D stage=recover --record --out build/signoff_run/whole` | the whole sign-off of `build/flow/recover` (`-D stage=NAME` for `build/flow/NAME`) |
| `signoff run signoff/spd_engine.toml --only power -D stage=recover -D workload=test=quarter --out build/power_quarter` | power at quarter load (`test=idle` for idle), each run with its own folder |
| `make check-power POWER_FULL=... POWER_QUARTER=... POWER_IDLE=...` | standard-cell power ratios and the idle target from three power runs' `report.json`, and the average over a 33 us sample period |
| `make check-insertion CHECK_CTS=build/flow/recover/spd_engine.odb` with `CHECK_SPEF` in the environment | insertion delay per sink at SS and FF |
| `make check-scan CHECK_SCAN=build/flow/recover/spd_engine.odb` | scan flush through the eight chains of a database's netlist |
| `make check-capture CHECK_CAPTURE=...` | shift, one capture cycle and shift through a database's netlist, with the gates in test mode |
| `make prove` | the root gate's enable against every register update behind it (SymbiYosys) |
| `make check-shift` | RTL assertions and monitors through 600 cycles of scan shift with random inputs, `LANES` = 2 and 4 |
| `make check-reset` | `m_axis` through one-cycle resets with an event or a response beat waiting, `LANES` = 2 and 4 |
| `scripts/run_bench.sh [NAME]` | the bench with the lane and gate monitors in Verilator |
| `python3 scripts/power_groups.py INSTANCES.tsv` | a power run's standard-cell power by group (clock tree, ICGs, chains, registers, leakage by Vt) |

`build/` is best made a link to a folder under `/var/cache`; the flow redoes a stage when
the content of its inputs changes.

CI (`.ci/run` on a clean clone with an empty HOME) passed all 14 steps in 1,341 s (22.4
min) of wall time at commit 1ffb979, beside a layout run, in 1,294 s at b26eead, the
previous landing, and in 1,258 s at 451aec4 in a clean clone. Its aim is 20 minutes, so it stays a listed miss (`signoff/pending`). The
flow to global placement sets the time (synthesis 122 s, global placement 949 s at 8
threads); the function steps, coverage included, end beside it in under ten minutes.

## Open

Items open at HEAD (final-19 unless named):

- The clock tree at the final stage, before the ECO: mean arrival 304.4 ps at SS and
  196.1 ps at FF, against release 1.0's 271.7 and 174.3 ps within 5 ps; latest 353.3 ps
  against 350 ps (lane 0's stage 2 clusters, 45 um south of their gate); skew 83.4 ps
  against about 60 ps. The ECO's split of that gate buffer brings the hand-off database
  to 343.4 ps. The root gate adds a stage (release 1.1: six placements of it tried).
  Two earlier attempts at the late clusters at the tree stage (copies of spread leaf
  gates; far cluster buffers fed from a gate buffer at their own centre) made the latest
  worse, and the third, final-19's group buffers and nearest tree feet, took it from
  392.0 ps (final-18) to 353.3 ps. Release 1.1 read 302.5, 364.7 and 93.8 ps.
- Setup at SS passes by 0.4 ps in the sign-off (lane 0's `lane_cov_shift[0]` to the
  covariance unit's `write_data[122]`, through a BUFx24 with 79 loads), so any change to
  the layout needs its timing read again.
- CI takes 1,258 to 1,341 s against its 20-minute aim (above, and `signoff/pending`). The
  timing-driven pass of global placement takes 844 of its 883 s (at 4 threads, on
  final-18's scan database).
- The scan shift bench clocks the RTL's registers with `scan_en` at 1 and random inputs;
  the RTL has no chains, so it does not load arbitrary chain contents.
- The reset bench's event cases (a, b and d) always meet the same waiting event, of
  channel 488, and no case has an `m_axis` handshake at the reset edge itself, which
  must be delivered.
- The always-on branch's balance chains take 0.149 mW of the 0.484 mW at idle. One chain
  shared by the seven always-on flops (`ALWAYS_ON_TRUNK=1`, trunk-16, on release 1.1's
  flow) took them from 0.159 to 0.058 mW at its final stage. It has had no ECO, recovery
  or sign-off beyond power, and is not in the default flow.
- Mutants 0, 6 and 14 survive in the sign-off's draw (27 of 30), and 9 as well at a
  release (release 1.1: 26 of 30): the lane monitors catch 0 and 14, the clock gate
  monitor and `make prove` catch 6, and the gate cases' bench catches 9.
- The RVT Liberty at SS times XOR2, XNOR2 and HAxp5 with separate unate arcs where FF has
  one: with both corners loaded, OpenSTA drops the FF arcs of those RVT cells (STA-1111).
  The recovery's own hold reading at FF rests on that; the sign-off reads one corner at a
  time.
- No release run (`--release`) has been made at HEAD; release 1.1 is the last release.
- `make check-capture` was last run on final-14's netlist, not on final-19's.

Release 1.0's weaknesses stand as listed in its README at 3267e1e.

## Release 1.1

Release 1.1 is commit 9995ca0 (`runs/release-1.1.rst`). The release run, `signoff run
signoff/spd_engine.toml --release -j 6 -D stage=recover --out build/signoff_release` at
that commit on final-16's recovery database, gives **SIGNOFF PASS (29 checks, the lock and
the record included)** in 3,402 s (`runs/release-1.1-signoff.txt`). Its figures (setup
+9.9 ps at SS, hold +2.5 ps at FF, 65.504 mW at full load with the memories, 113,800
cells after synthesis, die 47,345 um2, frames of 256 and 512 cycles, event latency 12)
equal the recorded ones and this README's. final-16, `make signoff NUM_THREADS=8` from an
empty `build/` and HOME in a clean clone of dc5ce7d, passed all 14 steps with SIGNOFF
PASS (28 checks) and left `runs/signoff.csv` unchanged. From dc5ce7d to 9995ca0 only run
records, this README, the `RELEASE` option of `make signoff` and the opt-in trial tree
(`ALWAYS_ON_TRUNK=1`) change. final-17, `make signoff NUM_THREADS=8 RELEASE=1` from an
empty `build/` and HOME in a clean clone of 9995ca0, built every stage database from
synthesis to the recovery byte-equal to final-16's (hand-off database sha256
bf6fcc27...); its sign-off and project steps were still running when this was written,
so no verdict of its own is claimed.

Release 1.1 is rebuilt from its commit: `git checkout 9995ca0`, link `build/` to an empty
folder, and `make signoff NUM_THREADS=8 RELEASE=1`, about 5.6 hours on 15 cores at 2.0
GHz. The hand-off database is then `build/flow/recover`, its views are in
`build/handoff`, and the release verdict is the last line of
`build/signoff_run/whole.txt`.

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

Release 1.0 is rebuilt from its commit: `git checkout 3267e1e`, link `build/` to an empty
folder, and `make signoff NUM_THREADS=8`; its hand-off database is then
`build/flow/eco`. Its power figures on each load's own window are in the table under
Power (power-10).
