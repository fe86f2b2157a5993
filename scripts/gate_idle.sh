#!/usr/bin/env bash
# Unit clock gates against idle and work
set -uo pipefail
cd "$(dirname "$0")/.."

rtl_root="${GATE_IDLE_RTL:-rtl}"
build_dir="${GATE_IDLE_BUILD:-build/checks/gate_idle/build}"
run_dir="${GATE_IDLE_DIR:-build/checks/gate_idle}"
table="${GATE_IDLE_TABLE:-build/checks/gate_idle.txt}"
# Runs beside idle, the longest first. latency, axi and ticks open no gate that these leave closed.
runs="${GATE_IDLE_RUNS:-workload quotes appends crossing credits edges rescan fullslice resets malformed}"
time_limit="${GATE_IDLE_TIME_LIMIT:-120}"
period=1.25
settle=16
harness=scripts/gate_idle.sv

fail() {
  echo "gate-idle: FAIL cannot run: $*"
  exit 1
}

# Tools
for tool in verilator python3 timeout bc; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done

# Sources in the bench's order, the package first
[ -f "$rtl_root/common/rpu_pkg.sv" ] || fail "no RTL package in $rtl_root"
sources=("$rtl_root/common/rpu_pkg.sv")
for file in "$rtl_root"/common/*.sv; do
  [ "$file" = "$rtl_root/common/rpu_pkg.sv" ] || sources+=("$file")
done
sources+=("$rtl_root"/slice/*.sv "$rtl_root"/top/*.sv models/*.v
  tb/rpu_ref_model.sv tb/rpu_scoreboard.sv tb/rpu_stimulus.sv tb/rpu_tb.sv "$harness")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "source $file missing"
done

# Build when a source is newer than the image. The C++ is built without optimization, which halves
# the build and leaves the runs short enough.
image="$build_dir/Vgate_idle"
mkdir -p "$build_dir" "$run_dir"
if [ ! -x "$image" ] || [ -n "$(find "${sources[@]}" -newer "$image" 2>/dev/null)" ]; then
  echo "gate-idle: building $rtl_root with the probes, log in $build_dir/build.log"
  rm -f "$image"
  start=$(date +%s)
  timeout 1200 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module rpu_tb -Mdir "$build_dir/obj" -o ../Vgate_idle "${sources[@]}" >"$build_dir/build.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -x "$image" ]; then
    grep -E "%Error|error:" "$build_dir/build.log" | head -n 20
    [ $status -eq 124 ] && fail "build stopped after 1200 s"
    fail "build gave status $status, log in $build_dir/build.log"
  fi
  echo "gate-idle: built in $(( $(date +%s) - start )) s"
else
  echo "gate-idle: $image is up to date"
fi

# One bench run with the probes. A run that the bench fails still ends with $finish, so the probes
# report the cycles that it ran and the table script judges them.
run_bench() {
  local name="$1"
  shift
  timeout "$time_limit" "$image" +verilator+seed+1 +verilator+error+limit+100 "$@" +period_ns=$period \
    >"$run_dir/$name.log" 2>&1
  echo $? >"$run_dir/$name.status"
}

check_status() {
  local name="$1"
  local status
  status=$(cat "$run_dir/$name.status" 2>/dev/null) || fail "run $name left no status"
  [ "$status" -eq 124 ] && fail "run $name stopped after $time_limit s"
  if [ "$status" -ne 0 ]; then
    echo "gate-idle: run $name gave status $status, log in $run_dir/$name.log"
  else
    echo "gate-idle: run $name done"
  fi
}

rm -f "$run_dir"/*.log "$run_dir"/*.status
extra=("$@")
start=$(date +%s)

# Start a run once a slot is free, two at a time
start_run() {
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
  run_bench "$@" &
}

# The idle run first, to learn the bench's window
echo "gate-idle: runs idle $runs${extra:+, with ${extra[*]}}"
start_run idle_first +test=idle "${extra[@]}"
idle_job=$!
queue=($runs)
next=0
if [ ${#queue[@]} -gt 0 ]; then
  start_run "${queue[0]}" +test="${queue[0]}" "${extra[@]}"
  next=1
fi
wait $idle_job
check_status idle_first

# Window: from the settling cycles after the bench's idle_start_ns to its idle_end_ns
start_ns=$(awk '$1 == "FIGURE" && $2 == "idle_start_ns" {print $3}' "$run_dir/idle_first.log")
end_ns=$(awk '$1 == "FIGURE" && $2 == "idle_end_ns" {print $3}' "$run_dir/idle_first.log")
window_log=none
if [ -n "$start_ns" ] && [ -n "$end_ns" ]; then
  first_edge=$(printf '%.0f' "$(echo "$start_ns / $period + $settle + 1" | bc -l)")
  last_edge=$(printf '%.0f' "$(echo "$end_ns / $period" | bc -l)")
  echo "gate-idle: idle window edges $first_edge to $last_edge (idle_start_ns $start_ns, idle_end_ns $end_ns, $settle cycles to settle)"
  start_run idle +test=idle +gate_idle_first="$first_edge" +gate_idle_last="$last_edge" "${extra[@]}"
  window_log="$run_dir/idle.log"
else
  echo "gate-idle: the idle run printed no idle window, so the window is not judged"
fi

# The other runs
for name in "${queue[@]:$next}"; do
  start_run "$name" +test="$name" "${extra[@]}"
done
wait
logs=()
for name in "${queue[@]}"; do
  check_status "$name"
  logs+=("$run_dir/$name.log")
done
[ "$window_log" = none ] || check_status idle
echo "gate-idle: runs took $(( $(date +%s) - start )) s"

# Table and verdict
python3 scripts/gate_idle.py --table "$table" --idle "$run_dir/idle_first.log" --window-run "$window_log" \
  --period $period --settle $settle "${logs[@]}"
