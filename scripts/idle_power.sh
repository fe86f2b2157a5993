#!/usr/bin/env bash
# Idle power against full load
set -uo pipefail
cd "$(dirname "$0")/.."

signoff_dir=build/signoff
top_netlist="${POWER_TOP_NETLIST:-$signoff_dir/rpu_top/layout/final.v}"
slice_netlist="${POWER_SLICE_NETLIST:-$signoff_dir/rpu_slice/layout/final.v}"
top_spef="${POWER_TOP_SPEF:-}"
slice_spef="${POWER_SLICE_SPEF:-}"
allow_estimate="${POWER_ALLOW_ESTIMATE:-0}"
power_dir="${POWER_DIR:-build/power}"
threads="${POWER_THREADS:-3}"
limit_pct="${POWER_LIMIT_PCT:-15}"
min_annotated_pct="${POWER_MIN_ANNOTATED_PCT:-90}"
min_parasitic_pct="${POWER_MIN_PARASITIC_PCT:-95}"
idle_activity="${POWER_IDLE_ACTIVITY:-}"
load_activity="${POWER_LOAD_ACTIVITY:-}"
rule="${POWER_RULE:-base}"
period_ns=1.25
sdc=constraints/rpu_top.func.sdc
configs=(signoff/rpu_top.toml signoff/rpu_slice.toml)
scope=TOP/rpu_tb/dut
helper=scripts/idle_power.py
begin=$(date +%s)

fail() {
  echo "idle-power: FAIL cannot run, $*" >&2
  exit 1
}

elapsed() {
  echo $(( $(date +%s) - begin ))
}

# Tools and inputs
for tool in verilator yosys sta python3 make sha256sum; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$sdc" "${configs[@]}" models/ICGx1_ASAP7_75t_R.v models/fakeram_256x128.v models/fakeregfile_128x64.v \
  scripts/idle_power_main.cpp scripts/idle_power.tcl; do
  [ -f "$file" ] || fail "$file missing"
done
for netlist in "$top_netlist" "$slice_netlist"; do
  [ -s "$netlist" ] || fail "netlist $netlist missing or empty"
done
case "$allow_estimate" in
  0|1) ;;
  *) fail "POWER_ALLOW_ESTIMATE is $allow_estimate, not 0 or 1" ;;
esac
mkdir -p "$power_dir"
echo "idle-power: top netlist $top_netlist, slice netlist $slice_netlist"

# Sign-off's power corner
corner=$(python3 "$helper" corner "${configs[@]}") || fail "no power corner"

# Extracted parasitics of each level at that corner, by default from the sign-off run
case "$corner" in
  TT|TC) corner_names="TT TC" ;;
  SS|WC) corner_names="SS WC" ;;
  FF|BC) corner_names="FF BC" ;;
  *) corner_names="$corner" ;;
esac
signoff_spef() {
  local name
  for name in $corner_names; do
    if [ -f "$signoff_dir/$1/parasitics/$name.spef" ]; then
      echo "$signoff_dir/$1/parasitics/$name.spef"
      return
    fi
  done
  echo "$signoff_dir/$1/parasitics/$corner.spef"
}
[ -n "$top_spef" ] || top_spef=$(signoff_spef rpu_top)
[ -n "$slice_spef" ] || slice_spef=$(signoff_spef rpu_slice)

# A level without its parasitics stops the run, unless an estimate is asked for
estimate=""
for level in rpu_slice rpu_top; do
  [ "$level" = rpu_top ] && spef="$top_spef" || spef="$slice_spef"
  if [ ! -s "$spef" ]; then
    [ "$allow_estimate" = 1 ] || fail "parasitics $spef of $level missing or empty (POWER_ALLOW_ESTIMATE=1 runs without them)"
    echo "idle-power: ESTIMATE, POWER_ALLOW_ESTIMATE=1 and $spef missing, so $level is computed without parasitics"
    estimate+="${estimate:+, }$level without parasitics"
    [ "$level" = rpu_top ] && top_spef="" || slice_spef=""
  else
    python3 "$helper" spef-design "$spef" "$level" || fail "parasitics $spef are not of $level"
  fi
done
parasitics="top ${top_spef:-none}, slice ${slice_spef:-none}"
[ -z "$estimate" ] || parasitics+=" (ESTIMATE: $estimate)"
echo "idle-power: parasitics $parasitics"

# Liberty of the power corner
libs=$(python3 "$helper" libs "$corner" "$top_netlist" "$slice_netlist") || fail "Liberty of corner $corner not found"
echo "idle-power: corner $corner, $(echo "$libs" | wc -w) Liberty files"

# Cell models from the corner's Liberty, for the flavours in use
models_dir="$power_dir/models"
mkdir -p "$models_dir"
script=""
for lib in $libs; do
  case "$lib" in
    */asap7sc7p5t_*) script+="read_liberty -ignore_miss_func $lib; " ;;
  esac
done
TMPDIR=/tmp yosys -q -p "${script}write_verilog -noattr $models_dir/kit_cells.v" >"$models_dir/yosys.log" 2>&1 \
  || fail "yosys could not model the Liberty cells, log in $models_dir/yosys.log"

# Simulate the netlists without their cells that have no pins, so that fill and taps leave the bench as it is
netlists_dir="$power_dir/netlists"
mkdir -p "$netlists_dir"
sim_netlists=("$netlists_dir/rpu_slice.v" "$netlists_dir/rpu_top.v")
python3 "$helper" strip "$slice_netlist" "${sim_netlists[0]}" || fail "cannot read $slice_netlist"
python3 "$helper" strip "$top_netlist" "${sim_netlists[1]}" || fail "cannot read $top_netlist"
model_files=("$models_dir/kit_cells.v" models/ICGx1_ASAP7_75t_R.v models/fakeram_256x128.v models/fakeregfile_128x64.v)
python3 "$helper" models "$models_dir/extra_cells.v" --netlists "${sim_netlists[@]}" \
  --models "${model_files[@]}" || fail "the netlists use cells without a model"
model_files+=("$models_dir/extra_cells.v")

# Figures of each run from the RTL bench, which fix the windows
bench_dir="$power_dir/bench"
echo "idle-power: RTL bench for the windows, in $bench_dir"
make -s "$bench_dir/Vrpu_tb" BENCH_DIR="$bench_dir" BENCH_THREADS="$threads" >"$power_dir/bench_build.log" 2>&1 \
  || fail "RTL bench build failed, log in $power_dir/bench_build.log"

figure() {
  grep -m1 "^FIGURE $2 " "$1" | awk '{print $3}'
}

declare -A window_from window_to
for run in idle workload; do
  log="$bench_dir/$run.log"
  "$bench_dir/Vrpu_tb" +verilator+seed+1 +test=$run +period_ns=$period_ns >"$log" 2>&1
  [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] || fail "RTL run $run failed, log in $log"
  [ "$run" = idle ] && key=idle || key=workload
  window_from[$run]=$(figure "$log" ${key}_start_ns)
  window_to[$run]=$(figure "$log" ${key}_end_ns)
  [ -n "${window_from[$run]}" ] && [ -n "${window_to[$run]}" ] || fail "run $run prints no window, log in $log"
  echo "idle-power: $run window ${window_from[$run]} to ${window_to[$run]} ns"
done

# Gate-level bench, rebuilt only when a source or an option changes
sim_dir="$power_dir/sim"
sources=("${model_files[@]}" "${sim_netlists[@]}" tb/rpu_ref_model.sv tb/rpu_scoreboard.sv
  tb/rpu_stimulus.sv tb/rpu_tb.sv)
options=(--cc --exe --build --timing --trace-saif --trace-underscore -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
  --x-initial unique --x-assign unique --output-groups "$threads" --output-split-cfuncs 1000 --top-module rpu_tb)
stamp=$( (echo "${options[*]}"; cat "${sources[@]}" scripts/idle_power_main.cpp) | sha256sum | cut -d' ' -f1)
if [ -z "$idle_activity" ] || [ -z "$load_activity" ]; then
  if [ -x "$sim_dir/Vrpu_tb" ] && [ "$(cat "$sim_dir/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "idle-power: gate-level bench up to date in $sim_dir"
  else
    echo "idle-power: building the gate-level bench in $sim_dir, log in $sim_dir/build.log ($(elapsed) s)"
    rm -rf "$sim_dir"
    mkdir -p "$sim_dir"
    verilator "${options[@]}" -Mdir "$sim_dir/obj" -o ../Vrpu_tb "${sources[@]}" "$PWD/scripts/idle_power_main.cpp" \
      >"$sim_dir/build.log" 2>&1 || fail "gate-level bench build failed, log in $sim_dir/build.log"
    echo "$stamp" >"$sim_dir/stamp"
    echo "idle-power: gate-level bench built ($(elapsed) s)"
  fi
fi

# Activity of each window on the netlists; the run must pass and repeat the RTL's figures
declare -A activity
activity[idle]="$idle_activity"
activity[workload]="$load_activity"
for run in idle workload; do
  if [ -n "${activity[$run]}" ]; then
    [ -f "${activity[$run]}" ] || fail "activity ${activity[$run]} missing"
    echo "idle-power: $run activity given, ${activity[$run]}"
    continue
  fi
  log="$power_dir/$run.gate.log"
  raw="$power_dir/$run.raw.saif"
  # The windows come from the frozen RTL under the base rule, since the stimulus and its timing do not depend on
  # the rule. The netlists' own rule is given here, so that the bench checks them against it.
  echo "idle-power: gate-level run $run under the $rule rule, log in $log ($(elapsed) s)"
  "$sim_dir/Vrpu_tb" +verilator+seed+1 +test=$run +rule=$rule +period_ns=$period_ns +power_saif="$raw" \
    +power_from_ns="${window_from[$run]}" +power_to_ns="${window_to[$run]}" >"$log" 2>&1
  status=$?
  [ $status -eq 0 ] || fail "gate-level run $run exited with $status, log in $log"
  [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log" \
    || fail "gate-level run $run failed, log in $log"
  diff <(grep '^FIGURE' "$bench_dir/$run.log") <(grep '^FIGURE' "$log") >/dev/null \
    || fail "gate-level run $run printed other figures than the RTL run, so its window is not the same"
  python3 "$helper" saif "$raw" "$power_dir/$run.saif" "${window_from[$run]}" "${window_to[$run]}" \
    || fail "activity of run $run not usable"
  rm -f "$raw"
  activity[$run]="$power_dir/$run.saif"
done

# Standard-cell power of each window
for run in idle workload; do
  out="$power_dir/$run"
  mkdir -p "$out"
  echo "idle-power: power of the $run window, log in $out/sta.log ($(elapsed) s)"
  POWER_THREADS="$threads" POWER_TOP=rpu_top POWER_BLOCK=rpu_slice POWER_OUT="$out" POWER_LIBS="$libs" \
    POWER_NETLISTS="$slice_netlist $top_netlist" POWER_SDC="$sdc" POWER_TOP_SPEF="$top_spef" \
    POWER_BLOCK_SPEF="$slice_spef" POWER_SCOPE="$scope" POWER_SAIF="${activity[$run]}" \
    sta -no_init -no_splash -exit scripts/idle_power.tcl >"$out/sta.log" 2>&1
  status=$?
  grep -q '^power: COUNTS' "$out/sta.log" && [ $status -eq 0 ] || { tail -n 20 "$out/sta.log" >&2; fail "timer failed on the $run window"; }
  grep '^Error' "$out/sta.log" && fail "timer reported errors on the $run window"
  python3 "$helper" parasitics "$out" "$min_parasitic_pct" || fail "parasitics reach too few drivers"
  python3 "$helper" annotation "$out" "$min_annotated_pct" || fail "activity of the $run window reaches too few pins"
done

# Report and verdict
python3 "$helper" report --idle "$power_dir/idle" --load "$power_dir/workload" --out "$power_dir/idle_power.rpt" \
  --corner "$corner" --libs $libs --top-netlist "$top_netlist" --slice-netlist "$slice_netlist" \
  --parasitics "$parasitics" --block rpu_slice \
  --idle-window "run idle, ${window_from[idle]} to ${window_to[idle]} ns" \
  --load-window "run workload, ${window_from[workload]} to ${window_to[workload]} ns" \
  --limit "$limit_pct" --min-annotated "$min_annotated_pct" --min-parasitic "$min_parasitic_pct" --estimate "$estimate"
status=$?
echo "idle-power: report in $power_dir/idle_power.rpt ($(elapsed) s)"
exit $status
