#!/bin/bash
# ----------------------------------------------------------------------------
# ci.sh  Landing checks: model, bench, early sign-off, floorplans
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# One step: name, then command. Its log and status land in build/ci.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$LOGS/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" >"$LOGS/$name.status"
  else
    echo "FAIL $((SECONDS - start))" >"$LOGS/$name.status"
    return 1
  fi
}

# Waits until a step of another lane has ended, whatever its verdict.
await() {
  until [[ -s $LOGS/$1.status ]]; do
    sleep 5
  done
}

# ============================================================================
# Three lanes side by side, four threads each
# ============================================================================

function_lane() {
  step model_tests python3 -m pytest -q tests
  step lint make lint
  step function signoff run signoff/evpn_top.toml -j 8 \
    --only "$(tr -d '[:space:]' <signoff/ci_checks)" --out build/signoff/ci_function
}

bank_lane() {
  step place_mac_bank make ci-place &&
    step floorplan_mac_bank python3 scripts/floorplan_check.py mac_bank \
      build/mac_bank/results/asap7/mac_bank/ci/2_floorplan.odb
  step early_mac_bank make early-mac_bank THREADS=4
}

synth_lane() {
  step synth_resolve make synth-resolve
  step early_resolve make early-resolve THREADS=4
  step synth_evpn_top make ci-synth-evpn_top
  step early_evpn_top make early-evpn_top THREADS=4
  step plan_resolve make ci-floorplan-resolve
  step bank_slots scripts/bank_slots.sh
  # The top's floorplan reads mac_bank's CI floorplan
  await place_mac_bank
  step plan_evpn_top make ci-floorplan-evpn_top &&
    step floorplan_evpn_top python3 scripts/floorplan_check.py evpn_top \
      build/evpn_top/results/asap7/evpn_top/ci/2_floorplan.odb
}

function_lane &
bank_lane &
synth_lane &
wait

# ============================================================================
# Summary
# ============================================================================

passed=0
failed=0
for status in "$LOGS"/*.status; do
  name=$(basename "$status" .status)
  read -r verdict seconds <"$status"
  echo "$verdict $name (${seconds} s)"
  if [[ $verdict == pass ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 25 "$LOGS/$name.log" | sed 's/^/    /'
  fi
done

echo "CI: ${passed} passed, ${failed} failed"
((failed == 0))
