#!/usr/bin/env bash
# Four-state reset check (Icarus)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

case_name=${1:-config}
frames=${2:-4}
out_dir=build/checks/four_state
model_dir=$out_dir/models
rtl_dir=$out_dir/rtl
log=$out_dir/$case_name.log
time_limit=300

fail() {
  echo "FAIL four_state: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n "${FLOW_HOME:-}" ]] || fail "FLOW_HOME is not set"
[[ -r "tests/cases/$case_name.stim" && -r "tests/cases/$case_name.exp" ]] || fail "no case tests/cases/$case_name"
rm -rf "$out_dir"
mkdir -p "$model_dir" "$rtl_dir"

# Kit memory models with the write corrected, since it ORs into the old word, and without
# the specify block, which Icarus rejects
kit_verilog=$FLOW_HOME/platforms/asap7/verilog
for memory in fakeram_256x64 fakeram_256x128 fakeram7_256x256; do
  [[ -r "$kit_verilog/$memory.v" ]] || fail "no kit model $kit_verilog/$memory.v"
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' \
      "$kit_verilog/$memory.v" > "$model_dir/$memory.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$model_dir/$memory.v" || fail "write correction did not apply to $memory.v"
done

# Design files
if [[ -n "${FOUR_STATE_RTL:-}" ]]; then
  source_files=$FOUR_STATE_RTL
else
  source_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read design.json"
fi

# Icarus rejects a genvar in an instance's port expression when the same generate block
# also assigns an array element by it; the copy routes the genvar through a localparam.
rtl_files=""
for file in $source_files; do
  [[ -r "$file" ]] || fail "no design file $file"
  copy=$rtl_dir/$(basename "$file")
  sed -e 's/begin : gen_tail$/begin : gen_tail\n    localparam int TAIL_INDEX = t;/' \
      -e 's/== TAIL_FIRST + t)/== TAIL_FIRST + TAIL_INDEX)/' "$file" > "$copy"
  rtl_files="$rtl_files $copy"
done

# shellcheck disable=SC2086
iverilog -g2012 -s spd_engine_x_tb -o "$out_dir/spd_engine_x_tb.vvp" \
  "$model_dir"/*.v tb/ICGx1_ASAP7_75t_L.sv $rtl_files tb/spd_engine_x_tb.sv \
  > "$out_dir/build.log" 2>&1 || { grep -i error "$out_dir/build.log" | head -20; fail "Icarus build failed, see $out_dir/build.log"; }

timeout "$time_limit" vvp -n "$out_dir/spd_engine_x_tb.vvp" "+case=tests/cases/$case_name" "+frames=$frames" > "$log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "simulation ran past $time_limit s, see $log"
grep '^XCHECK' "$log" | head -30

# Summary and verdict
summary=$(grep -E '^XCHECK cycles [0-9]+ frames [0-9]+ unknown [0-9]+ beats [0-9]+ matched [0-9]+ differed [0-9]+ errors [0-9]+$' "$log" | tail -1)
[[ -n "$summary" ]] || fail "no summary line in $log (exit status $status)"
read -r _ _ cycles _ driven _ unknown _ beats _ matched _ differed _ errors <<< "$summary"
assertions=$(grep -c -E '^(ERROR|FATAL)' "$log")
verdict=$(grep -E '^XCHECK (PASS|FAIL)$' "$log" | tail -1)

figures="$unknown unknown control outputs (limit 0) in $cycles cycles from reset, case $case_name, $driven frames, $beats m_axis beats ($matched as expected, $differed differed), $assertions assertions fired"
if [[ "$verdict" == "XCHECK PASS" && $unknown -eq 0 && $errors -eq 0 && $assertions -eq 0 && $beats -gt 0 ]]; then
  echo "PASS four_state: $figures"
  exit 0
fi
fail "$figures, $errors bench errors, see $log"
