#!/usr/bin/env bash
# Landing checks with a pass and fail count
set -uo pipefail
cd "$(dirname "$0")/.."

step_prefix=ci
step_log_dir=build/ci
source scripts/steps.sh

mkdir -p build/ci
rm -f build/ci/*.counts

# Run steps in order beside the others, in a subshell that leaves its counts for the end
lane_pids=()
lane() {
  local counts="${step_log_dir}/lane${#lane_pids[@]}.counts"
  (
    passed=0
    failed=0
    failures=()
    "$@"
    echo "${passed} ${failed} ${failures[*]}" >"$counts"
  ) &
  lane_pids+=("$!")
}

# Wait for every lane and add its counts, with a lane that left none counted as failed
join_lanes() {
  local index lane_passed lane_failed lane_failures
  wait "${lane_pids[@]}"
  for index in "${!lane_pids[@]}"; do
    if read -r lane_passed lane_failed lane_failures <"${step_log_dir}/lane${index}.counts"; then
      passed=$((passed + lane_passed))
      failed=$((failed + lane_failed))
      failures+=(${lane_failures})
    else
      failed=$((failed + 1))
      failures+=("lane${index}")
    fi
  done
}

# Stop a lane with everything that it started
stop_tree() {
  local child
  for child in $(pgrep -P "$1"); do
    stop_tree "$child"
  done
  kill "$1" 2>/dev/null
}

# Stop the lanes on an interrupt, which they ignore as background jobs
trap 'for pid in "${lane_pids[@]}"; do stop_tree "$pid"; done; exit 130' INT TERM

# Apply eco/*.patch to a copy of the frozen RTL with no fuzz, and show the step stopping on a stale patch
step eco-rtl make eco-rtl
step eco-rtl-fails-on-bad-input make eco-rtl-bad

# Check sources, bench, mutants and coverage of both levels and of the ECO variant beside the steps below.
# Each top run gets 5 threads and each slice run 2, so that the slices end before the tops and the four keep
# about 12 of the 15 cores busy beside the slice flow.
function_groups=lock,design,bench,mutants,coverage
lane step top-function signoff run signoff/rpu_top.toml --only "$function_groups" \
  --out build/signoff/ci/rpu_top.function -j 5
lane step top-eco-function signoff run signoff/rpu_top_eco.toml --only "$function_groups" \
  --out build/signoff/ci/rpu_top_eco.function -j 5
lane step slice-function signoff run signoff/rpu_slice.toml --only "$function_groups" \
  --out build/signoff/ci/rpu_slice.function -j 2
lane step slice-eco-function signoff run signoff/rpu_slice_eco.toml --only "$function_groups" \
  --out build/signoff/ci/rpu_slice_eco.function -j 2

# Run the short checks in one lane, since xcheck and its bad case share a build folder
short_checks() {
  # Four-state run of the whole RTL after reset, and its failure on an unknown input
  step xcheck make xcheck
  step xcheck-fails-on-bad-input make xcheck-bad

  # Release figures and verdicts, shown failing on a bad case
  step release-figures-fails-on-bad-input make release-figures-bad

  # Clock gates closed in the idle window and open with work
  step gate-idle make gate-idle
}
lane short_checks

# Slice through global placement with its own checks, then its constraints on that database
# The flow runs on 4 threads here, beside the lanes' 14. It checks the floorplan, supplies and constraints, which
# no thread count changes, while the layout that is signed off is built at the flow's own count.
step slice-flow make ci-slice SLICE_THREADS=4
step slice-early signoff run signoff/rpu_slice.toml --early build/slice/3_1_global_place.odb \
  --out build/signoff/ci/rpu_slice.early -j 4
step floorplan-check-fails-on-bad-input make check-floorplan-bad

# Top synthesis with the slice as a black box, then its constraints
step top-early make ci-top-early SLICE_ABSTRACT_SOURCE=build/slice/3_1_global_place.odb

join_lanes
step_summary
