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

# FUNCTION CHECKS
# The bench, coverage and mutants of releases 1.0, 1.1, 1.3, 2.0, 3.0, 3.1 and
# 4.0 run side by side, each on its own copy of the RTL, since one after
# another they take over two hours. Releases 3.1 and 4.0 read the kit's
# read-port models. Each check first compiles three models of its bench,
# which take up to 15 GiB together for a few minutes, and all seven at once
# ran a 47 GiB machine out of memory. So a check starts only when
# FUNCTION_STAGGER_S have passed since the one before it and the machine has
# FUNCTION_FREE_GIB available, or when no check is running.
FUNCTION_FREE_GIB=${FUNCTION_FREE_GIB:-24}
FUNCTION_STAGGER_S=${FUNCTION_STAGGER_S:-180}
available_gib() { awk '/^MemAvailable:/ {printf "%d", $2 / 1048576}' /proc/meminfo; }
step eco1_source make eco1-source
step eco2_source make eco2-source
step fast_source make fast-source
step lp_source make lp-source
step rp_source make rp-source
step r4_source make r4-source
function_checks=(function signoff/rems_frag.toml eco1_function signoff/rems_frag_eco1.toml
                 eco2_function signoff/rems_frag_eco2.toml fast_function signoff/rems_frag_fast.toml
                 lp_function signoff/rems_frag_lp.toml rp_function signoff/rems_frag_rp_fast.toml
                 r4_function signoff/rems_frag_r4_fast.toml)
# The launcher runs in the background, and the steps below run beside the
# checks; their verdicts are read at the end.
start=$(date +%s)
launch_function_checks() {
  local pids=() last_start=0 running pid name config
  for ((index = 0; index < ${#function_checks[@]}; index += 2)); do
    name=${function_checks[index]}
    config=${function_checks[index + 1]}
    while :; do
      running=0
      for pid in "${pids[@]}"; do kill -0 "$pid" 2> /dev/null && running=$((running + 1)); done
      [ "$running" -eq 0 ] && break
      if [ $(( $(date +%s) - last_start )) -ge "$FUNCTION_STAGGER_S" ] && [ "$(available_gib)" -ge "$FUNCTION_FREE_GIB" ]; then
        break
      fi
      sleep 10
    done
    last_start=$(date +%s)
    echo "=== $name: signoff run $config --only lock,design,bench,coverage,mutants (side by side, from $((last_start - start)) s, $(available_gib) GiB available)"
    ( signoff run "$config" --only lock,design,bench,coverage,mutants --out "$log_dir/$name" > "$log_dir/$name.log" 2>&1
      echo $? > "$log_dir/$name.rc" ) &
    pids+=($!)
  done
  wait "${pids[@]}"
}
launch_function_checks &
launcher=$!


step eco1_own_checks make eco1-check-xprop eco1-check-counter-wrap eco1-check-counter-wrap-selftest
step eco2_own_checks make eco2-check-xprop
step rp_own_checks make rp-check-xprop read-port-selftest read-port-3.1 fifo-full report-rate
step r4_own_checks make r4-check-xprop read-port-4.0 fifo-full-4.0 report-rate-4.0 report-share-selftest power-window-selftest
signoff_step spare_config run signoff/rems_frag_spare.toml --only lock,design --out "$log_dir/spare_config"
step spare_own_checks make spare-check-spares-selftest
step release_chains_selftest make release-chains-selftest
step window_sweep make window-sweep
step window_sweep_4_0 make window-sweep-4.0
step layout make ci-layout
signoff_step early run signoff/rems_frag.toml --early build/layout/7_place.def --out "$log_dir/early"
step equivalence make equiv EQUIV_NETLIST=build/layout/7_place.v
step own_checks make checks checks-selftest LAYOUT_DIR=build/layout SCAN_NETLIST=build/layout/7_place.v CELLS_DEF=build/layout/7_place.def

# RELEASE 2.0
# The grade's synthesis and placement with its spares, its constraint check
# on the placed design, and equivalence of the placed netlist to its RTL.
step fast_layout make fast-spare
signoff_step fast_early run signoff/rems_frag_fast.toml --early build/fast/layout/7_spare.def --out "$log_dir/fast_early"
step fast_equivalence make fast-equiv-placed

# RELEASE 4.0
# The same for the release that the integration notes recommend at both
# grades: synthesis and placement with the constraint checks and its spares,
# the constraint check on the placed design, and equivalence of the placed
# netlist to its RTL.
step r4_layout make r4-spare
signoff_step r4_early run signoff/rems_frag_r4_fast.toml --early build/r4/layout/7_spare.def --out "$log_dir/r4_early"
step r4_equivalence make r4-equiv-placed

# FUNCTION CHECKS' VERDICTS
wait "$launcher"
for ((index = 0; index < ${#function_checks[@]}; index += 2)); do
  name=${function_checks[index]}
  if [ "$(cat "$log_dir/$name.rc" 2>/dev/null)" = 0 ] && tail -1 "$log_dir/$name.log" | grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)"; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($(( $(date +%s) - start )) s for the seven)"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    tail -40 "$log_dir/$name.log"
    echo "=== $name: FAIL, log in $log_dir/$name.log"
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed:$failed_steps"; exit 1; }
