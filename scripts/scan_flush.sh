#!/usr/bin/env bash
# Scan flush (Icarus)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out_dir=build/checks/scan
model_dir=$out_dir/models
time_limit=1800
threads=${CHECK_THREADS:-3}

fail() {
  echo "FAIL scan_flush: $*"
  exit 1
}

# Stitched checkpoint
design=${1:-}
if [[ -z "$design" ]]; then
  for stage in place gpl; do
    if [[ -r build/flow/$stage/spd_engine.odb ]]; then
      design=build/flow/$stage/spd_engine.odb
      break
    fi
  done
fi
[[ -n "$design" && -r "$design" ]] || fail "no scan-stitched database (build/flow/place or gpl, or an argument)"
for tool in openroad iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n "${FLOW_HOME:-}" ]] || fail "FLOW_HOME is not set"
rm -rf "$out_dir"
mkdir -p "$model_dir"

# Netlist and chain table
CHECK_DESIGN=$design CHECK_OUT=$out_dir openroad -exit -no_init -threads "$threads" scripts/scan_chains.tcl \
  > "$out_dir/scan_chains.log" 2>&1 || { grep -E '^FAIL|ERROR' "$out_dir/scan_chains.log"; fail "chain trace failed on $design"; }
grep '^scan_chains:' "$out_dir/scan_chains.log"
[[ -s "$out_dir/spd_engine.v" && -s "$out_dir/chains.txt" ]] || fail "no netlist or chain table from $design"

# SCAN_NETLIST simulates another netlist against the database's chain table
netlist=${SCAN_NETLIST:-$out_dir/spd_engine.v}
[[ -r "$netlist" ]] || fail "no netlist $netlist"

# The kit ships RVT models only: LVT and SLVT cells take them by name
sed -e 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g' -e 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' \
  "$netlist" > "$out_dir/spd_engine_rvt.v"

# Flip-flop outputs take 50 ps, so that no flop sees the new value of a flop whose clock
# arrives a zero-delay gate earlier.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
sequential=$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[[ -r "$sequential" ]] || fail "no kit model $sequential"
sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.05) (\2, \3);/' "$sequential" > "$model_dir/sequential.v"
grep -q 'buf #(0.05) (QN, int_fwire_IQN);' "$model_dir/sequential.v" || fail "flop output delay did not apply to $sequential"
cell_models="$model_dir/sequential.v"
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
  [[ -r "$stdcell/asap7sc7p5t_$group.v" ]] || fail "no kit model asap7sc7p5t_$group.v"
  cell_models="$cell_models $stdcell/asap7sc7p5t_$group.v"
done

# Memories play no part in shifting: stubs with the macros' ports
for memory in fakeram_256x64:64 fakeram_256x128:128 fakeram7_256x256:256; do
  name=${memory%:*}
  bits=${memory#*:}
  cat > "$model_dir/$name.v" <<EOF
module $name (output [$((bits - 1)):0] rd_out, input [7:0] addr_in, input we_in,
  input [$((bits - 1)):0] wd_in, input clk, input ce_in);
  assign rd_out = '0;
endmodule
EOF
  cell_models="$cell_models $model_dir/$name.v"
done

# Physical cells without logic, in case the netlist lists them
: > "$model_dir/physical.v"
for cell in $(grep -oE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$out_dir/spd_engine_rvt.v" | sort -u); do
  echo "module $cell; endmodule" >> "$model_dir/physical.v"
done

# shellcheck disable=SC2086
iverilog -g2012 -s spd_engine_scan_tb -o "$out_dir/spd_engine_scan_tb.vvp" \
  $cell_models "$model_dir/physical.v" "$out_dir/spd_engine_rvt.v" tb/spd_engine_scan_tb.sv \
  > "$out_dir/build.log" 2>&1 || { grep -iE 'error' "$out_dir/build.log" | head -20; fail "Icarus build of $netlist failed, see $out_dir/build.log"; }

# Flush and verdict
log=$out_dir/flush.log
timeout "$time_limit" vvp -n "$out_dir/spd_engine_scan_tb.vvp" "+chains=$out_dir/chains.txt" > "$log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "simulation ran past $time_limit s, see $log"
grep '^SCAN' "$log" | head -40

chain_lines=$(grep -cE '^SCAN chain [0-9]+ length [0-9]+ inversions [0-9]+ compared [0-9]+ mismatched [0-9]+$' "$log")
[[ $chain_lines -eq 8 ]] || fail "$chain_lines of 8 chain result lines in $log (exit status $status)"
flops=$(awk '/^SCAN chain [0-9]+ length/ {sum += $5} END {print sum + 0}' "$log")
mismatched=$(awk '/^SCAN chain [0-9]+ length/ {sum += $11} END {print sum + 0}' "$log")
verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$log" | tail -1)

figures="8 chains, $flops flops, $mismatched mismatched bits of 8 x 256 shifted at 100 MHz (limit 0), database $design, netlist $netlist"
if [[ "$verdict" == "SCAN PASS" && $mismatched -eq 0 ]]; then
  echo "PASS scan_flush: $figures"
  exit 0
fi
fail "$figures, see $log"
