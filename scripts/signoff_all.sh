#!/usr/bin/env bash
# Full sign-off run (make signoff)
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
flow=${FLOW:-build/flow}
out=${SIGNOFF_OUT:-build/signoff_run}
database=$flow/recover/spd_engine.odb
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name: FAILED in $((SECONDS - start)) s (last lines of $out/$name.log)"
    tail -n 30 "$out/$name.log"
  fi
}

# Only SIGNOFF PASS passes, because OPEN and PARTIAL exit 0 but are not signed off
signed_off() {
  local log=$1
  shift
  "$@" >"$log" 2>&1
  local status=$?
  tail -n 40 "$log"
  [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log" | cut -d' ' -f1-2)" = "SIGNOFF PASS" ]
}

# Flow to GDS, ECO and leakage recovery included
step flow make recover picture-recover NUM_THREADS="$threads" FLOW="$flow"
if [ ! -f "$database" ]; then
  echo "no hand-off database $database"
  echo "make signoff: FAIL (flow did not finish)"
  exit 1
fi

# Background sign-off beside hand-off: a release build checks the recorded figures
# (--release), a working build renews them (--record)
if [ "${RELEASE:-0}" = 1 ]; then
  verdict=--release
else
  verdict=--record
fi
signed_off "$out/whole.txt" signoff run signoff/spd_engine.toml -j "$threads" -D stage=recover $verdict \
  --out "$out/whole" >/dev/null &
whole=$!
step handoff make handoff NUM_THREADS=4 FLOW="$flow" HANDOFF_FROM="$flow/recover" HANDOFF_DIR=build/handoff

# Project checks
step insertion env CHECK_SPEF="$flow/recover/spd_engine.spef" make check-insertion CHECK_CTS="$database"
step gating make check-gating CHECK_DESIGN="$database"
step vt make check-vt CHECK_DESIGN="$database"
step floorplan make check-floorplan CHECK_FLOORPLAN="$flow/floorplan/spd_engine.odb" \
  CHECK_PLACED="$flow/place/spd_engine.odb"
step utilisation_end env CHECK_DESIGN="$database" openroad -exit -no_init -threads 1 scripts/utilisation.tcl
step scan make check-scan CHECK_SCAN="$database"
for corner in SS FF; do
  step fanout_$corner env CHECK_DESIGN="$database" CHECK_SPEF="$flow/recover/spd_engine.spef" CHECK_CORNER=$corner \
    openroad -exit -no_init -threads 1 scripts/fanout_nets.tcl
done
step four_state make check-four-state
step lanes4 make check-lanes4

# Sign-off verdict and power ratios
step whole_signoff wait $whole
step power_ratios make check-power POWER_FULL="$out/whole/report.json" \
  POWER_QUARTER=build/handoff_work/power_quarter/report.json POWER_IDLE=build/handoff_work/power_idle/report.json

echo "sign-off ($verdict): $(tail -n 1 "$out/whole.txt" 2>/dev/null)"
echo "failed steps:${failures:- none}"
if [ "$failed" -eq 0 ]; then
  echo "make signoff: PASS ($passed steps, commit $(git rev-parse --short HEAD))"
else
  echo "make signoff: FAIL ($passed passed, $failed failed, commit $(git rev-parse --short HEAD))"
  exit 1
fi
