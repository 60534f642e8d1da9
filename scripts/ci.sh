#!/usr/bin/env bash
# Runs the CI steps in two lanes side by side, keeps going after a failure,
# and ends with a count. Each step's output goes to its own log.
set -uo pipefail

build=${BUILD:-build}
logs=$build/ci
mkdir -p "$logs"
rm -f "$logs"/*.result

# STEPS
# The RTL lane needs no netlist. The layout lane synthesizes and places, and
# then runs the checks of the placed design together. Thread counts are
# pinned, so the lanes fit the machine and runs repeat.
rtl_steps=("model" "signoff-ci" "verify-xcheck-rtl")
placed_steps=("verify-xcheck-netlist" "check-floorplan" "check-bump-sources" "equiv-placed" "verify-placed" "early")
all_steps=("${rtl_steps[@]}" "place" "${placed_steps[@]}")
make_options=(--no-print-directory EARLY_JOBS=8 SIGNOFF_CI_JOBS=6)

run_step() {
  local step=$1
  local start
  start=$(date +%s)
  echo "=== $step started"
  if make "${make_options[@]}" "$step" > "$logs/$step.log" 2>&1; then
    echo "passed $(( $(date +%s) - start ))" > "$logs/$step.result"
    echo "=== $step passed in $(( $(date +%s) - start )) s"
  else
    echo "FAILED $(( $(date +%s) - start ))" > "$logs/$step.result"
    echo "=== $step FAILED in $(( $(date +%s) - start )) s"
  fi
}

rtl_lane() {
  run_step model &
  run_step verify-xcheck-rtl &
  run_step signoff-ci &
  wait
}

layout_lane() {
  run_step place
  for step in "${placed_steps[@]}"; do
    run_step "$step" &
  done
  wait
}

# LANES
start=$(date +%s)
rtl_lane &
layout_lane &
wait

# SUMMARY
passed=0
failed=0
failures=()
for step in "${all_steps[@]}"; do
  result="FAILED (no result)"
  if [ -s "$logs/$step.result" ]; then
    read -r state seconds < "$logs/$step.result"
    result="$state in $seconds s"
  fi
  if [[ $result == passed* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "=== last lines of $logs/$step.log"
    tail -40 "$logs/$step.log" 2>/dev/null
  fi
  printf '%-24s %s\n' "$step" "$result"
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
