#!/usr/bin/env bash
# Hand-off views of one level

set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

level=${1:?usage: handoff.sh rpu_slice|rpu_top base|eco}
variant=${2:?usage: handoff.sh rpu_slice|rpu_top base|eco}
name=$level
[[ $variant != base ]] && name=${level}_$variant
tag="handoff $name"

fail() {
  echo "$tag: FAIL $*"
  exit 1
}
say() {
  echo "$tag: $*"
}

case $level/$variant in
  rpu_slice/base) default_build=build/slice ;;
  rpu_slice/eco) default_build=build/eco/slice ;;
  rpu_top/base) default_build=build/top ;;
  rpu_top/eco) default_build=build/eco/top ;;
  *) fail "unknown level or variant $level $variant" ;;
esac

# Inputs, each of which can be given as HANDOFF_<NAME>_BUILD or _SIGNOFF
key=${name^^}
build_variable=HANDOFF_${key}_BUILD
signoff_variable=HANDOFF_${key}_SIGNOFF
build_dir=${!build_variable:-$default_build}
signoff_dir=${!signoff_variable:-build/signoff/$name}
config=signoff/$name.toml
out_root=${HANDOFF_DIR:-build/handoff}
threads=${HANDOFF_THREADS:-2}
corners=(SS TT FF)
modes=(func shift)

odb=$build_dir/6_final.odb
gds=$build_dir/6_final.gds
chains=$build_dir/reports/3_3_scan_stitch.chains.tsv
report=$signoff_dir/report.json
netlist=$signoff_dir/layout/final.v
inputs=("$config" "$odb" "$gds" "$chains" "$report" "$netlist")
for corner in "${corners[@]}"; do
  inputs+=("$signoff_dir/parasitics/$corner.spef")
done
for mode in "${modes[@]}"; do
  inputs+=("constraints/$level.$mode.sdc")
  for corner in "${corners[@]}"; do
    inputs+=("$signoff_dir/timing/$mode/$corner/effective.sdc")
  done
done

# The top takes the slice's hand-off of the same variant, which must be complete
slice_dir=$out_root/rpu_slice
[[ $variant != base ]] && slice_dir=${slice_dir}_$variant
if [[ $level == rpu_top ]]; then
  inputs+=("$slice_dir/MANIFEST.tsv")
fi

say "from $build_dir and $signoff_dir"
missing=0
for path in "${inputs[@]}"; do
  if [[ ! -s $path ]]; then
    echo "$tag: FAIL missing input $path"
    missing=$((missing + 1))
  fi
done
out=$out_root/$name
work=$out_root/$name.incomplete
rm -rf "$out" "$work"
if ((missing)); then
  if [[ $variant != base && ! -s $odb ]]; then
    echo "$tag: FAIL the $variant variant has no layout yet; HANDOFF_VARIANTS=base hands off the frozen design alone"
  fi
  fail "$missing inputs missing, nothing written to $out"
fi

# Check that sign-off's record is of these files
say "checking sign-off's record"
record_files=(--file "files.odb=$odb" --file "files.gds=$gds")
for index in "${!modes[@]}"; do
  record_files+=(--file "mode.${modes[$index]}.sdc.0=constraints/$level.${modes[$index]}.sdc")
done
if [[ $level == rpu_top ]]; then
  (cd "$slice_dir" && sed 1d MANIFEST.tsv | awk -F'\t' '{print $3 "  " $1}' | sha256sum --quiet -c -) \
    || fail "the slice's hand-off in $slice_dir does not match its manifest"
  record_files+=(--same "macro.rpu_slice.lef=$slice_dir/rpu_slice.lef" --same "macro.rpu_slice.gds=$slice_dir/rpu_slice.gds")
  for pair in slow:SS typical:TT fast:FF; do
    record_files+=(--same "macro.rpu_slice.lib.${pair%%:*}=$slice_dir/rpu_slice_${pair##*:}.lib")
  done
fi
python3 scripts/handoff_record.py inputs --config "$config" --report "$report" "${record_files[@]}" \
  || fail "sign-off's record in $signoff_dir is not of the files to hand off"

# Logs stay beside the hand-off, outside it
mkdir -p "$work"
log_dir=$out_root/logs/$name
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Layout, netlist, parasitics and constraints
say "copying layout, netlist, parasitics and constraints"
cp "$gds" "$work/$level.gds" || fail "cannot copy $gds"
cp "$netlist" "$work/$level.v" || fail "cannot copy $netlist"
for corner in "${corners[@]}"; do
  cp "$signoff_dir/parasitics/$corner.spef" "$work/${level}_$corner.spef" || fail "cannot copy $corner parasitics"
done
for mode in "${modes[@]}"; do
  cp "constraints/$level.$mode.sdc" "$work/$level.$mode.sdc" || fail "cannot copy the $mode constraints"
  for corner in "${corners[@]}"; do
    cp "$signoff_dir/timing/$mode/$corner/effective.sdc" "$work/$level.$mode.$corner.effective.sdc" \
      || fail "cannot copy the $mode $corner constraints"
  done
done

# Abstract and timing views
if [[ $level == rpu_slice ]]; then
  say "writing the abstract and timing views with make abstract-slice"
  # The database is given by its absolute path, which no stage rule names, so no flow stage can start
  ${MAKE:-make} --no-print-directory -C "$root" abstract-slice TOP_BUILD="$(realpath -m -s "$work/abstract")" \
    SLICE_ABSTRACT_SOURCE="$(realpath -s "$odb")" TOP_THREADS="$threads" > "$log_dir/abstract.log" 2>&1 \
    || fail "make abstract-slice failed, see $log_dir/abstract.log"
  views=$work/abstract/abstract
  cp "$views/rpu_slice.lef" "$work/rpu_slice.lef" || fail "no LEF in $views"
  for pair in slow:SS typical:TT fast:FF; do
    cp "$views/rpu_slice_${pair%%:*}.lib" "$work/rpu_slice_${pair##*:}.lib" || fail "no ${pair%%:*} Liberty in $views"
  done
  rm -rf "$work/abstract"
else
  for corner in "${corners[@]}"; do
    say "writing the $corner timing view"
    FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} HANDOFF_CORNER=$corner HANDOFF_ODB=$odb \
      HANDOFF_SPEF=$signoff_dir/parasitics/$corner.spef HANDOFF_SDC=$signoff_dir/timing/func/$corner/effective.sdc \
      HANDOFF_SLICE_LIB=$slice_dir/rpu_slice_$corner.lib HANDOFF_OUT_DIR=$work \
      openroad -exit -no_init -no_splash -threads "$threads" -log "$log_dir/views_$corner.log" \
      scripts/handoff_top_views.tcl > /dev/null 2>&1
    [[ -s $work/rpu_top_$corner.lib ]] || fail "no $corner timing view, see $log_dir/views_$corner.log"
  done
  [[ -s $work/rpu_top.lef ]] || fail "no abstract, see $log_dir/views_SS.log"
fi

# Scan chains and the flop order, traced in the final database
say "tracing the scan chains"
scan_block=()
if [[ $level == rpu_top ]]; then
  scan_block=(SCAN_BLOCK_CHAINS="$slice_dir/rpu_slice.scan_chains.tsv" SCAN_BLOCK_ORDER="$slice_dir/rpu_slice.scan_order.tsv")
fi
env SCAN_ODB="$odb" SCAN_CHAINS="$chains" SCAN_OUT_CHAINS="$work/$level.scan_chains.tsv" \
  SCAN_OUT_ORDER="$work/$level.scan_order.tsv" "${scan_block[@]}" \
  openroad -exit -no_init -no_splash -threads "$threads" -log "$log_dir/scan_order.log" scripts/scan_order.tcl > /dev/null 2>&1
grep "scan_order: FAIL" "$log_dir/scan_order.log"
[[ -s $work/$level.scan_order.tsv ]] || fail "the scan chains could not be traced, see $log_dir/scan_order.log"
say "$(tail -1 "$log_dir/scan_order.log")"

# Power and IR drop
python3 scripts/handoff_record.py figures --report "$report" --out "$work/$level.power.tsv" \
  || fail "no power or IR figures from $report"

# Manifest of every view, then the folder under its own name
manifest=$out_root/logs/$name.manifest
(
  cd "$work" || exit 1
  printf 'file\tsize\tsha256\n'
  for file in $(ls | sort); do
    printf '%s\t%s\t%s\n' "$file" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)"
  done
) > "$manifest" || fail "cannot write the manifest"
mv "$manifest" "$work/MANIFEST.tsv"
mv "$work" "$out" || fail "cannot move $work to $out"
say "$(($(wc -l < "$out/MANIFEST.tsv") - 1)) files in $out"
