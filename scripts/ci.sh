#!/bin/bash
# ----------------------------------------------------------------------------
# ci.sh  Landing checks: model, bench, early sign-off, placed floorplan
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAIL ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# Reference model
step model_tests python3 -m pytest -q tests

# Function: lock, design, bench, mutants
step function signoff run signoff/evpn_top.toml -j "$THREADS" \
  --only "$(cat signoff/ci_checks)" --out build/signoff/ci_function

# Flow through global placement of the main partition
step place_mac_bank make ci-place
step floorplan_mac_bank python3 scripts/floorplan_check.py mac_bank

# Early sign-off of every level
for level in mac_bank resolve evpn_top; do
  step "early_$level" make "early-$level"
done

echo "CI: ${passed} passed, ${failed} failed"
if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
