#!/usr/bin/env bash
# CI steps and their summary
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name: FAILED (last lines of $out/$name.log)"
    tail -n 30 "$out/$name.log"
  fi
}

verdict_ok() {
  # signoff prints its verdict last; PARTIAL and OPEN exit 0, FAIL and ERROR do not
  local log=$1
  shift
  "$@" >"$log" 2>&1
  local status=$?
  cat "$log"
  return $status
}

# The flow to global placement runs in the background, because it is the longest step
ci_flow_start=$SECONDS
make ci-flow NUM_THREADS=8 >"$out/flow_to_placement.log" 2>&1 &
ci_flow=$!

# Model, function and bench
step model_tests python3 -m pytest -q model
step cases_current python3 model/gen_cases.py --check
step signoff_function verdict_ok "$out/signoff_function.txt" \
  signoff run signoff/spd_engine.toml -j 6 --only lock,design,bench,mutants,coverage --out build/ci/signoff_function
step bench_monitors env BENCH_OUT=build/ci/bench BENCH_THREADS=4 scripts/run_bench.sh
step four_state make check-four-state
step lanes4_bench make check-lanes4
step shift_assertions make check-shift
step reset_output make check-reset
step root_gate_proof make prove

echo "=== flow_to_placement: make ci-flow (started with the first step)"
if wait $ci_flow; then
  passed=$((passed + 1))
  echo "--- flow_to_placement: passed, $((SECONDS - ci_flow_start)) s after its start"
else
  failed=$((failed + 1))
  failures="$failures flow_to_placement"
  echo "--- flow_to_placement: FAILED (last lines of $out/flow_to_placement.log)"
  tail -n 30 "$out/flow_to_placement.log"
fi

# Checks of the placed design
step signoff_early verdict_ok "$out/signoff_early.txt" \
  signoff run signoff/spd_engine.toml -j 8 --early build/flow/gpl/spd_engine.odb --out build/ci/signoff_early
step floorplan_targets make check-floorplan
step gated_share make check-gating CHECK_DESIGN=build/flow/gpl/spd_engine.odb
step slvt_share make check-vt CHECK_DESIGN=build/flow/gpl/spd_engine.odb

echo "wall time $SECONDS s"
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
