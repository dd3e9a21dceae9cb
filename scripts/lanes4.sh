#!/usr/bin/env bash
# Bench regression at LANES = 4
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

lanes=4
threads=${CHECK_THREADS:-3}
run_limit=300
out_dir=${LANES4_OUT:-build/checks/lanes4}
model_dir=$out_dir/models
object_dir=$out_dir/obj
log_dir=$out_dir/logs

fail() {
  echo "FAIL lanes4: $*"
  exit 1
}

for tool in verilator python3 make; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n "${FLOW_HOME:-}" ]] || fail "FLOW_HOME is not set"
rm -rf "$out_dir"
mkdir -p "$model_dir" "$log_dir"

# Kit memory models with the write corrected: the kit's models OR the new word into the old one
kit_verilog=$FLOW_HOME/platforms/asap7/verilog
for memory in fakeram_256x64 fakeram_256x128 fakeram7_256x256; do
  [[ -r "$kit_verilog/$memory.v" ]] || fail "no kit model $kit_verilog/$memory.v"
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$kit_verilog/$memory.v" > "$model_dir/$memory.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$model_dir/$memory.v" || fail "write correction did not apply to $memory.v"
done

design_query() {
  python3 -c "import json; design = json.load(open('design.json')); $1"
}
# Design files
if [[ -n "${LANES4_RTL:-}" ]]; then
  rtl_files=$LANES4_RTL
else
  rtl_files=$(design_query 'print(" ".join(design["files"]))') || fail "cannot read design.json"
fi
bench_files=$(design_query 'print(" ".join(design["bench"]["files"]))') || fail "no bench files in design.json"
bench_top=$(design_query 'print(design["bench"]["top"])') || fail "no bench top in design.json"
period_ns=$(design_query 'print(design["clocks"][0]["period_ns"])') || fail "no clock period in design.json"
mapfile -t runs < <(design_query '[print(p) for p in design["bench"]["plusargs"]]')
[[ ${#runs[@]} -gt 0 ]] || fail "no bench plusargs in design.json"

# Clock gate cases beyond the sign-off's twelve runs
for name in reset config backpressure pause; do
  runs+=("+test=$name +cases=tests/cases/gate")
done

monitor_files="tb/spd_engine_monitors.sv tb/spd_engine_gate_monitor.sv"

# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  -DSPD_LANES=$lanes --top-module "$bench_top" -j "$threads" --Mdir "$object_dir" -o "$bench_top" \
  "$model_dir"/*.v tb/ICGx1_ASAP7_75t_L.sv $rtl_files $bench_files $monitor_files \
  > "$log_dir/build.log" 2>&1 || { tail -20 "$log_dir/build.log"; fail "Verilator build failed, see $log_dir/build.log"; }

# The define must have reached the top: the model holds a lane with index LANES - 1
last_lane="gen_lane__BRA__$((lanes - 1))__KET__"
grep -rqs "$last_lane" "$object_dir"/*.h || fail "the build has no $last_lane, so SPD_LANES=$lanes did not take effect"

# Bench runs
passed=0
failed_runs=""
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$log_dir/${name//\//-}.log
  # shellcheck disable=SC2086
  timeout "$run_limit" "$object_dir/$bench_top" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  # Verilator's own report lines after $finish start with "- ", and the lane monitors' CHECK lines follow the verdict
  last_line=$(grep -v -E '^- |^CHECK ' "$log" | tail -n 1)
  if [[ "$last_line" == "BENCH PASS" ]] && ! grep -q -E '^BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    echo "  $name: BENCH PASS"
  else
    failed_runs="$failed_runs $name"
    echo "  $name: '$last_line' (exit status $status), see $log"
  fi
done

figures="$passed of ${#runs[@]} runs end in BENCH PASS at LANES = $lanes (limit: all)"
if [[ -z "$failed_runs" ]]; then
  echo "PASS lanes4: $figures"
  exit 0
fi
fail "$figures; failed:$failed_runs"
