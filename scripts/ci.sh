#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with a count.
set -uo pipefail

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=""

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "=== $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    tail -40 "$log_dir/$name.log"
    echo "=== $name: FAIL ($(( $(date +%s) - start )) s), log in $log_dir/$name.log"
  fi
}

# A verdict line of SIGNOFF FAIL or ERROR fails the step even where the exit code is 0.
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff "$@" | tee /dev/stderr | tail -1 | grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)"' _ "$@"
}

signoff_step function run signoff/rems_frag.toml --only lock,design,bench,coverage,mutants --out "$log_dir/function"
step eco1_source make eco1-source
signoff_step eco1_function run signoff/rems_frag_eco1.toml --only lock,design,bench,coverage,mutants --out "$log_dir/eco1_function"
step eco1_own_checks make eco1-check-xprop eco1-check-counter-wrap eco1-check-counter-wrap-selftest
signoff_step spare_config run signoff/rems_frag_spare.toml --only lock,design --out "$log_dir/spare_config"
step spare_own_checks make spare-check-spares-selftest
step window_sweep make window-sweep
step layout make ci-layout
signoff_step early run signoff/rems_frag.toml --early build/layout/7_place.def --out "$log_dir/early"
step equivalence make equiv EQUIV_NETLIST=build/layout/7_place.v
step own_checks make checks checks-selftest LAYOUT_DIR=build/layout SCAN_NETLIST=build/layout/7_place.v CELLS_DEF=build/layout/7_place.def

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed:$failed_steps"; exit 1; }
