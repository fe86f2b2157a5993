#!/usr/bin/env bash
# Release run of both levels and the ECO
set -uo pipefail
cd "$(dirname "$0")/.." || exit 2

run_dir="${SIGNOFF_RUN_DIR:-build/release}"
dry_run="${SIGNOFF_DRY_RUN:-0}"
reuse_build="${SIGNOFF_REUSE_BUILD:-0}"
poll_seconds="${SIGNOFF_POLL_SECONDS:-30}"
memory_wait_minutes="${SIGNOFF_MEMORY_WAIT_MINUTES:-120}"
log_dir="$run_dir/logs"
state_dir="$run_dir/state"
machine_cores=15
machine_memory_gb=47

# Lanes and their cores. A step never uses more than its lane's cores, so the lanes never exceed the machine.
lanes=(A B C)
declare -A lane_cores=([A]=8 [B]=5 [C]=2)
declare -A lane_title=([A]="slice, ECO layouts, ECO sign-off" [B]="top layout, top sign-off, hand-off" [C]="checks")

steps=()
declare -A step_lane step_threads step_memory step_minutes step_needs step_after step_command

# Add a step: name, lane, threads, peak memory in GB, expected minutes, steps it needs (skipped if one of them
# did not pass), steps it only waits for, command
plan() {
  steps+=("$1")
  step_lane[$1]=$2
  step_threads[$1]=$3
  step_memory[$1]=$4
  step_minutes[$1]=$5
  step_needs[$1]=$6
  step_after[$1]=$7
  step_command[$1]=$8
}

# Recorded sign-off run of one level or variant: name, cores. The plan calls it through eval.
# shellcheck disable=SC2317
signoff_recorded() {
  local started
  started=$(date +%s)
  signoff run "signoff/$1.toml" --record -j "$2"
  local status=$?
  echo "release: signoff run of $1 exited with $status"
  python3 scripts/release_figures.py verdict "build/signoff/$1/report.json" --name "$1" --newer-than "$started" \
    && [ "$status" -eq 0 ]
}

# Release run after the recorded one, in its own folder, so that the recorded run stays for the checks
# shellcheck disable=SC2317
signoff_release() {
  local started out="$run_dir/signoff/$1"
  started=$(date +%s)
  signoff run "signoff/$1.toml" --release --out "$out" -j "$2"
  local status=$?
  echo "release: release run of $1 exited with $status"
  # Status 3: the release bars fail on tool: rows alone, which the summary shows apart from a failure
  python3 scripts/release_figures.py verdict "$out/report.json" --name "$1" --release --newer-than "$started"
  local verdict=$?
  [ "$verdict" -ne 0 ] || [ "$status" -eq 0 ] || verdict=1
  return "$verdict"
}

# Lane A: the slice, its sign-off, the ECO slice and the top that carries it, then the ECO's sign-off
plan slice-gds A 6 24 115 "" "" "make gds-slice SLICE_THREADS=6"
plan slice-signoff A 8 12 22 "slice-gds" "" "signoff_recorded rpu_slice 8"
plan eco-slice A 8 25 75 "slice-gds eco-synth" "" "ROUTE_MIN_FREE_GB=25 make eco-slice ECO_THREADS=8"
plan eco-top A 8 12 40 "eco-slice top-gds" "" "make eco-top-views eco-top-tick reassemble-top-eco gds-top-eco TOP_THREADS=4"
plan slice-release A 8 12 22 "slice-signoff" "" "signoff_release rpu_slice 8"

# Recorded runs write runs/signoff.csv, so they follow one another: slice, top, ECO slice, ECO top
plan eco-slice-signoff A 8 12 25 "eco-slice" "top-signoff" "signoff_recorded rpu_slice_eco 8"
plan top-eco-signoff A 8 12 45 "eco-top eco-slice-signoff" "" "signoff_recorded rpu_top_eco 8"
plan top-eco-release A 8 12 45 "top-eco-signoff" "" "signoff_release rpu_top_eco 8"

# Lane B: the ECO's synthesis while the slice builds, then the top on the slice's views, its sign-off and the
# hand-off views
plan eco-synth B 1 1 3 "" "" "make eco-rtl synth-eco"
plan top-gds B 4 12 70 "slice-gds" "" "make gds-top TOP_THREADS=4"
plan top-signoff B 5 12 70 "top-gds slice-signoff" "" "signoff_recorded rpu_top 5"
plan top-release B 5 12 70 "top-signoff" "" "signoff_release rpu_top 5"
plan eco-slice-release B 5 12 30 "eco-slice-signoff" "" "signoff_release rpu_slice_eco 5"
plan handoff B 2 4 10 "slice-signoff top-signoff eco-slice-signoff top-eco-signoff" "" "make handoff HANDOFF_THREADS=2"

# Lane C: the project's checks as their inputs appear. Idle power waits for the ECO's detailed routing to end,
# since the two together would take most of the memory.
plan xcheck C 1 1 2 "" "" "make xcheck"
plan gate-idle C 2 2 3 "" "" "make gate-idle"
plan slvt-share C 1 2 2 "slice-gds top-gds" "" "make slvt-share"
plan layout-figures C 1 2 2 "slice-gds top-gds" "" "make layout-figures"
plan well-taps C 1 4 3 "top-gds" "" "make well-taps"
plan scan-shift C 2 3 17 "slice-gds top-gds" "" "make scan-shift SCAN_THREADS=2"
plan flat-timing C 2 6 25 "slice-signoff top-signoff" "" "make flat-timing FLAT_THREADS=2"
plan idle-power C 2 18 70 "slice-signoff top-signoff" "eco-slice" "POWER_THREADS=2 make idle-power"
plan flat-timing-eco C 2 6 25 "eco-slice-signoff top-eco-signoff" "" "make flat-timing-eco FLAT_THREADS=2"
plan release-figures C 1 1 1 "" "*" "make release-figures"

# Steps that a step waits for, needed or not
waits_for() {
  local name=$1 other
  if [ "${step_after[$name]}" = "*" ]; then
    for other in "${steps[@]}"; do
      [ "$other" = "$name" ] || echo "$other"
    done
  else
    for other in ${step_needs[$name]} ${step_after[$name]}; do
      echo "$other"
    done
  fi
}

clock() {
  printf "%d:%02d" $(($1 / 60)) $(($1 % 60))
}

# Check the plan, and lay it out with the expected minutes. A step starts when its lane is free and every step
# that it waits for has ended. Any step that can never start stops the plan here.
declare -A expected_start expected_end
lay_out_plan() {
  local lane name other start progress placed=0 problems=0
  declare -A lane_free lane_next
  for name in "${steps[@]}"; do
    if [ "${step_threads[$name]}" -gt "${lane_cores[${step_lane[$name]}]}" ]; then
      echo "release: plan error, $name takes ${step_threads[$name]} threads in lane ${step_lane[$name]}"
      problems=1
    fi
    for other in $(waits_for "$name"); do
      [ -n "${step_lane[$other]:-}" ] || { echo "release: plan error, $name waits for no step $other"; problems=1; }
    done
  done
  local total_cores=0
  for lane in "${lanes[@]}"; do
    total_cores=$((total_cores + lane_cores[$lane]))
    lane_free[$lane]=0
    lane_next[$lane]=0
  done
  [ "$total_cores" -le "$machine_cores" ] || { echo "release: plan error, lanes take $total_cores cores"; problems=1; }
  [ "$problems" -eq 0 ] || return 1

  local lane_steps
  while [ "$placed" -lt "${#steps[@]}" ]; do
    progress=0
    for lane in "${lanes[@]}"; do
      mapfile -t lane_steps < <(for name in "${steps[@]}"; do [ "${step_lane[$name]}" = "$lane" ] && echo "$name"; done)
      [ "${lane_next[$lane]}" -lt "${#lane_steps[@]}" ] || continue
      name=${lane_steps[${lane_next[$lane]}]}
      start=${lane_free[$lane]}
      for other in $(waits_for "$name"); do
        [ -n "${expected_end[$other]:-}" ] || continue 2
        [ "${expected_end[$other]}" -le "$start" ] || start=${expected_end[$other]}
      done
      expected_start[$name]=$start
      expected_end[$name]=$((start + step_minutes[$name]))
      lane_free[$lane]=${expected_end[$name]}
      lane_next[$lane]=$((lane_next[$lane] + 1))
      placed=$((placed + 1))
      progress=1
    done
    if [ "$progress" -eq 0 ]; then
      for lane in "${lanes[@]}"; do
        mapfile -t lane_steps < <(for name in "${steps[@]}"; do [ "${step_lane[$name]}" = "$lane" ] && echo "$name"; done)
        [ "${lane_next[$lane]}" -lt "${#lane_steps[@]}" ] \
          && echo "release: plan error, ${lane_steps[${lane_next[$lane]}]} in lane $lane can never start"
      done
      return 1
    fi
  done
}

# Print the plan: steps by lane with their threads, memory, expected times and commands
print_plan() {
  local lane name other end=0 moment threads memory worst_threads=0 worst_memory=0 threads_at=0 memory_at=0
  printf "%-4s %-18s %7s %6s %6s %6s %6s  %-66s %s\n" lane step threads GB minutes start end command \
    "needs / waits for"
  for lane in "${lanes[@]}"; do
    for name in "${steps[@]}"; do
      [ "${step_lane[$name]}" = "$lane" ] || continue
      local waits="${step_needs[$name]}"
      [ -z "${step_after[$name]}" ] || waits="$waits / ${step_after[$name]}"
      [ "${step_after[$name]}" != "*" ] || waits="every other step"
      printf "%-4s %-18s %7s %6s %6s %6s %6s  %-66s %s\n" "$lane" "$name" "${step_threads[$name]}" \
        "${step_memory[$name]}" "${step_minutes[$name]}" "$(clock "${expected_start[$name]}")" \
        "$(clock "${expected_end[$name]}")" "${step_command[$name]}" "${waits:--}"
      [ "${expected_end[$name]}" -le "$end" ] || end=${expected_end[$name]}
    done
  done

  # Find the largest sum of threads and of peak memory over the steps that run at once
  for moment in "${expected_start[@]}"; do
    threads=0
    memory=0
    for other in "${steps[@]}"; do
      if [ "${expected_start[$other]}" -le "$moment" ] && [ "$moment" -lt "${expected_end[$other]}" ]; then
        threads=$((threads + step_threads[$other]))
        memory=$((memory + step_memory[$other]))
      fi
    done
    [ "$threads" -le "$worst_threads" ] || { worst_threads=$threads; threads_at=$moment; }
    [ "$memory" -le "$worst_memory" ] || { worst_memory=$memory; memory_at=$moment; }
  done
  echo
  for lane in "${lanes[@]}"; do
    echo "lane $lane (${lane_cores[$lane]} cores): ${lane_title[$lane]}"
  done
  echo "expected wall clock $(clock "$end") (h:mm)"
  echo "most threads at once $worst_threads of $machine_cores, at $(clock "$threads_at")"
  echo "most peak memory at once $worst_memory GB of $machine_memory_gb, at $(clock "$memory_at"), if every peak met"
}

# Stop before anything is built unless the checkout is clean and the build folder empty
check_clean_start() {
  local problems=0
  if [ -n "$(git status --porcelain 2>/dev/null)" ]; then
    echo "release: the checkout has changes or untracked files (git status)"
    problems=1
  fi
  if [ -n "$(ls -A build/ 2>/dev/null)" ]; then
    echo "release: build/ is not empty"
    problems=1
  fi
  return "$problems"
}

# Free memory in whole GB
free_memory_gb() {
  awk '/^MemAvailable:/ { printf "%d", $2 / 1048576 }' /proc/meminfo
}

# Record the step's end: status, start, end and a note, written whole so that a waiting lane never reads half
finish_step() {
  echo "$2 $3 $4 ${5:-}" > "$state_dir/$1.status.new"
  mv "$state_dir/$1.status.new" "$state_dir/$1.status"
}

step_status() {
  local fields
  read -r -a fields < "$state_dir/$1.status"
  echo "${fields[0]}"
}

# Run one step once the steps before it have ended, or skip it
run_step() {
  local name=$1 lane=${step_lane[$1]} other status waited=0
  for other in $(waits_for "$name"); do
    until [ -f "$state_dir/$other.status" ]; do
      sleep "$poll_seconds"
    done
  done
  for other in ${step_needs[$name]}; do
    status=$(step_status "$other")
    if [ "$status" != passed ]; then
      echo "release: [$lane] $name skipped: $other $status"
      finish_step "$name" skipped - - "skipped: $other $status"
      return
    fi
  done

  # Wait until the step's peak fits in free memory
  until [ "$(free_memory_gb)" -ge "${step_memory[$name]}" ]; do
    [ "$waited" -gt 0 ] || echo "release: [$lane] $name waits for ${step_memory[$name]} GB free, $(free_memory_gb) GB now"
    if [ "$waited" -ge $((memory_wait_minutes * 60)) ]; then
      echo "release: [$lane] $name FAILED, under ${step_memory[$name]} GB free for $memory_wait_minutes minutes"
      finish_step "$name" failed - - "under ${step_memory[$name]} GB free for $memory_wait_minutes minutes"
      return
    fi
    sleep "$poll_seconds"
    waited=$((waited + poll_seconds))
  done

  local log="$log_dir/$name.log" start end
  start=$(date +%s)
  echo "release: [$lane] $name started at $(date +%H:%M:%S), ${step_threads[$name]} threads: ${step_command[$name]}"
  ( eval "${step_command[$name]}" ) > "$log" 2>&1
  status=$?
  end=$(date +%s)
  if [ "$status" -eq 0 ]; then
    echo "release: [$lane] $name passed in $(((end - start + 30) / 60)) min"
    finish_step "$name" passed "$start" "$end"
  elif [ "$status" -eq 3 ] && [[ ${step_command[$name]} == signoff_release* ]]; then
    echo "release: [$lane] $name held open by tool: rows alone after $(((end - start + 30) / 60)) min"
    finish_step "$name" tool-open "$start" "$end" "release bars held open by tool: rows alone, log $log"
  else
    echo "release: [$lane] $name FAILED with status $status after $(((end - start + 30) / 60)) min, last lines of $log:"
    tail -n 20 "$log" | sed "s/^/  [$lane] /"
    finish_step "$name" failed "$start" "$end" "status $status, log $log"
  fi
}

run_lane() {
  local name
  for name in "${steps[@]}"; do
    [ "${step_lane[$name]}" != "$1" ] || run_step "$name"
  done
}

# Table of every step's status and times
print_summary() {
  local lane name status start end minutes note passed=0 failed=0 skipped=0 tool_open=0
  printf "%-4s %-18s %7s  %-8s %-8s %-8s %7s  %s\n" lane step threads status start end minutes note
  for lane in "${lanes[@]}"; do
    for name in "${steps[@]}"; do
      [ "${step_lane[$name]}" = "$lane" ] || continue
      if [ -f "$state_dir/$name.status" ]; then
        read -r status start end note < "$state_dir/$name.status"
      else
        status="not run"
        start=-
        end=-
        note=""
      fi
      minutes=-
      if [ "$start" != - ]; then
        minutes=$(awk -v seconds=$((end - start)) 'BEGIN { printf "%.1f", seconds / 60 }')
        start=$(date -d "@$start" +%H:%M:%S)
        end=$(date -d "@$end" +%H:%M:%S)
      fi
      case "$status" in
        passed) passed=$((passed + 1)) ;;
        tool-open) tool_open=$((tool_open + 1)) ;;
        skipped) skipped=$((skipped + 1)) ;;
        *) failed=$((failed + 1)) ;;
      esac
      printf "%-4s %-18s %7s  %-8s %-8s %-8s %7s  %s\n" "$lane" "$name" "${step_threads[$name]}" "$status" \
        "$start" "$end" "$minutes" "$note"
    done
  done
  echo "release: $passed passed, $tool_open held open by tool: rows alone, $failed failed, $skipped skipped"
  [ "$failed" -eq 0 ] && [ "$skipped" -eq 0 ]
}

lay_out_plan || exit 2

if [ "$dry_run" = 1 ]; then
  echo "release: dry run, nothing is started"
  print_plan
  check_clean_start || echo "release: a real run would stop here (SIGNOFF_REUSE_BUILD=1 goes on)"
  exit 0
fi

if ! check_clean_start; then
  if [ "$reuse_build" != 1 ]; then
    echo "release: FAIL a release run starts from a clean checkout with an empty build folder"
    exit 2
  fi
  echo "release: going on in a used checkout or build folder, so this is no release run"
fi

rm -rf "$run_dir"
mkdir -p "$log_dir" "$state_dir"
print_plan | tee "$run_dir/plan.txt"

# Sample free memory for the next plan
( while sleep 60; do echo "$(date +%H:%M:%S) $(free_memory_gb)"; done ) > "$run_dir/memory.log" &
sampler=$!

# Stop every lane and its tools on an interrupt
trap 'trap - INT TERM; echo "release: interrupted"; kill 0' INT TERM

lane_pids=()
for lane in "${lanes[@]}"; do
  run_lane "$lane" &
  lane_pids+=($!)
done
wait "${lane_pids[@]}"
kill "$sampler" 2>/dev/null

echo
print_summary | tee "$run_dir/summary.txt"
result=${PIPESTATUS[0]}
if [ -s "$run_dir/memory.log" ]; then
  sort -k2 -n "$run_dir/memory.log" | head -n 1 | awk '{ print "release: least free memory " $2 " GB, at " $1 }'
fi
echo "release: figures in $log_dir/release-figures.log, logs in $log_dir"
exit "$result"
