#!/usr/bin/env bash
# Capture through the root clock gate (Icarus)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out_dir=${CAPTURE_OUT:-build/checks/capture}
model_dir=$out_dir/models
time_limit=3600
threads=${CHECK_THREADS:-3}

fail() {
  echo "FAIL scan_capture: $*"
  exit 1
}

# Clock-tree checkpoint with the root gate and the restitched chains
design=${1:-}
if [[ -z "$design" ]]; then
  for stage in cts place; do
    if [[ -r build/flow/$stage/spd_engine.odb ]]; then
      design=build/flow/$stage/spd_engine.odb
      break
    fi
  done
fi
[[ -n "$design" && -r "$design" ]] || fail "no scan-stitched database (build/flow/cts or place, or an argument)"
for tool in openroad iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n "${FLOW_HOME:-}" ]] || fail "FLOW_HOME is not set"
rm -rf "$out_dir"
mkdir -p "$model_dir"
start=$(date +%s)

# Netlist, chain table and flop table. The flop table gives every chained flop its
# position, the inverting stages in front of it, its register and bit, and whether its
# clock passes the root gate.
cat > "$out_dir/flop_table.tcl" <<'EOF'
source scripts/scan_chains.tcl

proc clock_source {net} {
  set gates {}
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list [$net getName] $gates]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      fail "clock of [$inst getName] has no source"
    }
  }
}

set table [open $::env(CHECK_OUT)/flops.txt w]
set always_on 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inversions 0
  set position 0
  set last_core -1
  set chain_always_on 0
  while {1} {
    lassign [lindex [next_stages $net "scan_out\[$chain\]"] 0] kind object path_inversions
    set inversions [expr {$inversions + $path_inversions}]
    if {$kind eq "port"} {
      break
    }

    lassign [clock_source [[$object findITerm CLK] getNet]] source gates
    if {$source ne "clk"} {
      fail "clock of [$object getName] comes from $source, not clk"
    }
    set class always
    foreach gate $gates {
      if {[string match u_core_gate* $gate]} {
        set class core
      }
    }
    if {$class eq "core"} {
      set last_core $position
    } else {
      incr chain_always_on
    }

    # Register and bit from the synthesised name
    set name [string map {\\ {}} [$object getName]]
    regsub {\$.*$} $name {} name
    set bit 0
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    puts $table "$chain $position $inversions $class $name $bit"

    incr inversions
    incr position
    set net [output_net $object]
  }
  set always_on [expr {$always_on + $chain_always_on}]
  set tail [expr {$position - 1 - $last_core}]
  puts "scan_capture: chain $chain: always-on flops $chain_always_on, after the last gated flop $tail"
}
close $table
puts "scan_capture: $always_on always-on flops in the chains"
EOF
CHECK_DESIGN=$design CHECK_OUT=$out_dir openroad -exit -no_init -threads "$threads" "$out_dir/flop_table.tcl" \
  > "$out_dir/flop_table.log" 2>&1 || { grep -E '^FAIL|ERROR' "$out_dir/flop_table.log"; fail "flop table failed on $design"; }
grep -E '^scan_(chains|capture):' "$out_dir/flop_table.log"
[[ -s "$out_dir/spd_engine.v" && -s "$out_dir/chains.txt" && -s "$out_dir/flops.txt" ]] \
  || fail "no netlist, chain table or flop table from $design"

# SCAN_NETLIST simulates another netlist against the database's tables
netlist=${SCAN_NETLIST:-$out_dir/spd_engine.v}
[[ -r "$netlist" ]] || fail "no netlist $netlist"

# Kit models as in scan_flush.sh
sed -e 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g' -e 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' \
  "$netlist" > "$out_dir/spd_engine_rvt.v"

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

: > "$model_dir/physical.v"
for cell in $(grep -oE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$out_dir/spd_engine_rvt.v" | sort -u); do
  echo "module $cell; endmodule" >> "$model_dir/physical.v"
done

# shellcheck disable=SC2086
iverilog -g2012 -s spd_engine_capture_tb -o "$out_dir/spd_engine_capture_tb.vvp" \
  $cell_models "$model_dir/physical.v" "$out_dir/spd_engine_rvt.v" tb/spd_engine_capture_tb.sv \
  > "$out_dir/build.log" 2>&1 || { grep -iE 'error' "$out_dir/build.log" | head -20; fail "Icarus build of $netlist failed, see $out_dir/build.log"; }

# Shift, capture, shift
log=$out_dir/capture.log
timeout "$time_limit" vvp -n "$out_dir/spd_engine_capture_tb.vvp" "+chains=$out_dir/chains.txt" \
  "+flops=$out_dir/flops.txt" > "$log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "simulation ran past $time_limit s, see $log"
grep '^CAPTURE' "$log" | head -40

pattern_line='^CAPTURE (reset|hold) enable [01xz] edges [0-9]+ core_checked [0-9]+ core_mismatched [0-9]+ always_checked [0-9]+ always_mismatched [0-9]+ unchecked [0-9]+ changed [0-9]+$'
pattern_lines=$(grep -cE "$pattern_line" "$log")
[[ $pattern_lines -eq 2 ]] || fail "$pattern_lines of 2 pattern result lines in $log (exit status $status)"
reset_line=$(grep -E '^CAPTURE reset enable' "$log")
hold_line=$(grep -E '^CAPTURE hold enable' "$log")
read -r _ _ _ reset_enable _ reset_edges _ reset_core _ reset_core_bad _ reset_always _ reset_always_bad _ _ <<< "$reset_line"
read -r _ _ _ hold_enable _ hold_edges _ hold_core _ hold_core_bad _ _ _ _ _ hold_unchecked _ hold_changed <<< "$hold_line"
mismatched=$((reset_core_bad + reset_always_bad + hold_core_bad))
verdict=$(grep -E '^CAPTURE (PASS|FAIL)$' "$log" | tail -1)
elapsed=$(( $(date +%s) - start ))

figures="reset capture (core gate enable $reset_enable, core clock edges $reset_edges): $reset_core flops behind the core gate and $reset_always always-on flops checked against their reset values;"
figures="$figures hold capture (core gate enable $hold_enable, core clock edges $hold_edges): $hold_core flops behind the core gate checked against their shifted-in values, $hold_unchecked always-on flops not compared ($hold_changed changed);"
figures="$figures $mismatched mismatched (limit 0), database $design, netlist $netlist, $elapsed s"
if [[ "$verdict" == "CAPTURE PASS" && $mismatched -eq 0 ]]; then
  echo "PASS scan_capture: $figures"
  exit 0
fi
fail "$figures, see $log"
