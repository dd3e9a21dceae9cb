#!/usr/bin/env bash
# Top-level testbench runs (Verilator)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out_dir=${BENCH_OUT:-build/bench}
model_dir=$out_dir/models
object_dir=$out_dir/obj
log_dir=$out_dir/logs
threads=${BENCH_THREADS:-2}
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mkdir -p "$model_dir" "$log_dir"

# Kit memory models with the write corrected: the kit's models OR the new word into the old one
kit_verilog=$FLOW_HOME/platforms/asap7/verilog
for memory in fakeram_256x64 fakeram_256x128 fakeram7_256x256; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$kit_verilog/$memory.v" > "$model_dir/$memory.v"
  if ! grep -q 'mem\[addr_in\] <= wd_in;' "$model_dir/$memory.v"; then
    echo "run_bench: write correction did not apply to $memory.v" >&2
    exit 1
  fi
done

# Design files
if [[ -n "${BENCH_RTL:-}" ]]; then
  rtl_files=$BENCH_RTL
else
  rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

monitor_files="tb/spd_engine_monitors.sv tb/spd_engine_gate_monitor.sv"

# Build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module spd_engine_tb -j "$threads" --Mdir "$object_dir" -o spd_engine_tb \
  $model_dir/*.v tb/ICGx1_ASAP7_75t_L.sv $rtl_files $bench_files $monitor_files \
  > "$log_dir/build.log" 2>&1 || { tail -40 "$log_dir/build.log"; exit 1; }

# Scenarios named, from tests/cases or BENCH_CASES, or all
if [[ $# -gt 0 ]]; then
  runs=()
  for name in "$@"; do
    runs+=("+test=$name${BENCH_CASES:+ +cases=$BENCH_CASES}")
  done
else
  mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')

  # Clock gate cases beyond the sign-off's twelve runs
  for name in reset config backpressure pause; do
    runs+=("+test=$name +cases=tests/cases/gate")
  done
fi

failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$log_dir/${name//\//-}.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$object_dir/spd_engine_tb" $plusargs ${BENCH_PLUSARGS:-} "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
  [[ -z "$verdict" ]] && verdict="BENCH FAIL (no verdict line)"
  [[ "$verdict" == "BENCH PASS" ]] || failed=1
  printf '%-42s %-30s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done
exit $failed
