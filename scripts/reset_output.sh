#!/usr/bin/env bash
# m_axis through a one-cycle reset (Verilator)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

lane_counts=${RESET_LANES:-2 4}
seeds=${RESET_SEEDS:-1 2 3 4 5 6}
cases=${RESET_CASES:-abcd}
threads=${CHECK_THREADS:-3}
run_limit=300
out_dir=${RESET_OUT:-build/checks/reset}
model_dir=$out_dir/models
bench_top=spd_engine_reset_tb
start=$(date +%s)

fail() {
  echo "FAIL reset_output: $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n "${FLOW_HOME:-}" ]] || fail "FLOW_HOME is not set"
[[ -n "$lane_counts" && -n "$seeds" ]] || fail "no lane counts or no seeds given"
[[ "$cases" =~ ^[abcd]+$ ]] || fail "RESET_CASES=$cases names a case other than a, b, c and d"
rm -rf "$out_dir"
mkdir -p "$model_dir"

# Kit memory models with the write corrected: the kit's models OR the new word into the old one
kit_verilog=$FLOW_HOME/platforms/asap7/verilog
for memory in fakeram_256x64 fakeram_256x128 fakeram7_256x256; do
  [[ -r "$kit_verilog/$memory.v" ]] || fail "no kit model $kit_verilog/$memory.v"
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$kit_verilog/$memory.v" > "$model_dir/$memory.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$model_dir/$memory.v" || fail "write correction did not apply to $memory.v"
done

# Design files
if [[ -n "${RESET_RTL:-}" ]]; then
  rtl_files=$RESET_RTL
else
  rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read design.json"
fi
for file in $rtl_files; do
  [[ -r "$file" ]] || fail "no design file $file"
done

monitor_files="tb/spd_engine_monitors.sv tb/spd_engine_gate_monitor.sv"
case_count=${#cases}

runs=0
passed=0
failed_runs=""
for lanes in $lane_counts; do
  object_dir=$out_dir/lanes$lanes/obj
  log_dir=$out_dir/lanes$lanes/logs
  mkdir -p "$log_dir"

  # shellcheck disable=SC2086
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    -DSPD_LANES="$lanes" -DSPD_BENCH=$bench_top --top-module $bench_top -j "$threads" \
    --Mdir "$object_dir" -o $bench_top \
    "$model_dir"/*.v tb/ICGx1_ASAP7_75t_L.sv $rtl_files tb/$bench_top.sv $monitor_files \
    > "$log_dir/build.log" 2>&1 || { tail -20 "$log_dir/build.log"; fail "Verilator build at LANES = $lanes failed, see $log_dir/build.log"; }

  # The define must have reached the top, and the model must hold the units' assertions
  last_lane="gen_lane__BRA__$((lanes - 1))__KET__"
  grep -rqs "$last_lane" "$object_dir"/*.h || fail "the build has no $last_lane, so SPD_LANES=$lanes did not take effect"
  for unit in spd_lane spd_frontend spd_covariance; do
    grep -qs "$unit.sv:[0-9]*: Assertion failed" "$object_dir"/*.cpp \
      || fail "the build at LANES = $lanes holds no assertion of $unit.sv"
  done

  for seed in $seeds; do
    runs=$((runs + 1))
    name=lanes$lanes,seed$seed
    log=$log_dir/seed$seed.log
    timeout "$run_limit" "$object_dir/$bench_top" "+seed=$seed" "+cases=$cases" > "$log" 2>&1
    status=$?

    # Verilator's own report lines after $finish start with "- ", and the monitors' CHECK lines follow the verdict
    last_line=$(grep -v -E '^- |^CHECK ' "$log" | tail -n 1)
    case_passes=$(grep -c -E '^CASE [abcd] PASS' "$log")
    if [[ $status -eq 0 && "$last_line" == "RESET PASS" && $case_passes -eq $case_count ]] \
      && ! grep -q -E '^RESET FAIL|%Error|%Fatal|Assertion failed' "$log"; then
      passed=$((passed + 1))
      echo "  $name: $(grep -E '^RESET cycles' "$log")"
    else
      failed_runs="$failed_runs $name"
      first=$(grep -m 1 -E '%Error|%Fatal|^ERROR' "$log")
      echo "  $name: '${first:-$last_line}' (exit status $status), see $log"
      grep -E '^CASE ' "$log" | sed "s/^/    /"
    fi
  done
done

figures="$passed of $runs runs with cases $cases clean through the reset and the clear"
figures="$figures (LANES $lane_counts, seeds $seeds; limit: all), $(( $(date +%s) - start )) s"
if [[ -z "$failed_runs" ]]; then
  echo "PASS reset_output: $figures"
  exit 0
fi
fail "$figures; failed:$failed_runs"
