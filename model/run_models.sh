#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_models.sh  Build and check the Murphi protocol models
# ----------------------------------------------------------------------------
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD:-/var/cache/evpn/build/model}
threads=4
limit=300
mkdir -p "$build_dir"

# check NAME SOURCE [RUMUR OPTIONS]
check() {
  local name=$1
  local source=$2
  shift 2
  local log=$build_dir/$name.log

  echo "== $name"
  if ! rumur --threads $threads "$@" --output "$build_dir/$name.c" "$source" > "$build_dir/$name.gen.log" 2>&1; then
    cat "$build_dir/$name.gen.log"
    echo "FAIL $name: rumur could not generate the verifier"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread > "$build_dir/$name.cc.log" 2>&1; then
    cat "$build_dir/$name.cc.log"
    echo "FAIL $name: verifier did not compile"
    return 1
  fi

  local start=$SECONDS
  timeout $limit "$build_dir/$name" > "$log" 2>&1
  local status=$?
  local elapsed=$((SECONDS - start))

  grep -E 'not hit|failed|[Dd]eadlock|error\(s\) found|No error found|states, .* rules fired' "$log"
  echo "wall time ${elapsed}s"
  if [ $status -eq 124 ]; then
    echo "FAIL $name: no result within ${limit}s"
    return 1
  fi
  if [ $status -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "FAIL $name: see $log"
    return 1
  fi
  echo "PASS $name"
}

# The complete bank model does not finish in the limit, so it runs to a depth
# of 8 cycles, and a copy without installs runs to the end.
learn_source=$build_dir/bank_rmw_learn.m
sed 's/^  INSTALLS    : true;/  INSTALLS    : false;/' "$model_dir/bank_rmw.m" > "$learn_source"
if ! grep -q '^  INSTALLS    : false;' "$learn_source"; then
  echo "FAIL bank_rmw_learn: INSTALLS line not found"
  exit 1
fi

failures=0
check credit_link      "$model_dir/credit_link.m" || failures=$((failures + 1))
check bank_rmw_learn   "$learn_source" || failures=$((failures + 1))
check bank_rmw_depth8  "$model_dir/bank_rmw.m" --bound 8 || failures=$((failures + 1))

if [ $failures -ne 0 ]; then
  echo "$failures model check(s) failed"
  exit 1
fi
echo "all model checks passed"
