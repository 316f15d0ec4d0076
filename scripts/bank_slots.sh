#!/bin/bash
# ----------------------------------------------------------------------------
# bank_slots.sh  The bench's twelve runs with the bank-slot checker bound in
# ----------------------------------------------------------------------------
# Builds the bench with tb/bank_slots.sv and tb/learn_checks.sv (Verilator),
# runs every test of the bench, and fails if a run fails, if any bank's
# checker reports a waiting request or a cycle taken by a full write buffer,
# or if a run reports fewer than four banks. The learn-check queue's
# assertion stops a run on overflow, which fails it.
# Usage: scripts/bank_slots.sh [build folder]
set -uo pipefail
cd "$(dirname "$0")/.."
OUT=${1:-build/bank_slots}
TESTS="workload learn conflict backpressure aging resolve axi reset_core reset_ctl reset_both vectors random"
rm -rf "$OUT"
mkdir -p "$OUT"
FILES=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
if ! verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module evpn_tb -Mdir "$OUT/obj" -o bench \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    tests/models/fakeram_256x128.sv tests/models/fakeram_256x64.sv $FILES tb/bank_slots.sv tb/learn_checks.sv >"$OUT/build.log" 2>&1; then
  tail -20 "$OUT/build.log"
  echo "bank_slots: FAIL, the bench did not build"
  exit 1
fi
failed=0
for t in $TESTS; do
  "$OUT/obj/bench" +test=$t >"$OUT/$t.log" 2>&1
  verdict=$(grep -a -c '^BENCH PASS' "$OUT/$t.log")
  banks=$(grep -a -c '^BANK SLOTS' "$OUT/$t.log")
  bad=$(grep -a '^BANK SLOTS' "$OUT/$t.log" | grep -v ': 0 waits, 0 forces$' || true)
  if [[ $verdict -ne 1 || $banks -ne 4 || -n $bad ]]; then
    echo "FAIL $t: bench pass $verdict, banks reported $banks"
    [[ -n $bad ]] && echo "$bad"
    failed=$((failed + 1))
  else
    echo "pass $t"
  fi
done
if [[ $failed -ne 0 ]]; then
  echo "bank_slots: FAIL, $failed runs"
  exit 1
fi
echo "bank_slots: pass, 12 runs, no request waited in a bank queue and no full write buffer took a cycle"
