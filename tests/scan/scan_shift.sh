#!/usr/bin/env bash
# Scan shift simulation of one level
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "scan: FAIL, $*" >&2
  exit 1
}

[ $# -ge 2 ] || fail "usage: $0 slice SLICE_NETLIST | top TOP_NETLIST SLICE_NETLIST"
level=$1
netlist=$2
slice_netlist=${3:-$2}
build_dir="${SCAN_DIR:-build/scan/$level}"
simulator="${SCAN_SIMULATOR:-icarus}"
threads="${SCAN_THREADS:-3}"
time_limit="${SCAN_TIME_LIMIT:-3600}"
cell_models="${SCAN_CELL_MODELS:-build/scan/cells.v}"
start=$(date +%s)

# Tools
case $simulator in
  icarus) tools=(iverilog vvp) ;;
  verilator) tools=(verilator make) ;;
  *) fail "unknown simulator $simulator, give icarus or verilator" ;;
esac
for tool in "${tools[@]}" timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done

# Sources
case $level in
  slice)
    module=rpu_slice
    wrapper=tests/scan/scan_slice_dut.sv
    chains_symbol=rpu_pkg::SLICE_CHAINS
    netlists=("$netlist")
    ;;
  top)
    module=rpu_top
    wrapper=tests/scan/scan_top_dut.sv
    chains_symbol=rpu_pkg::SCAN_PORTS
    netlists=("$netlist" "$slice_netlist")
    [ "$netlist" != "$slice_netlist" ] || fail "the top needs the slice netlist as well"
    ;;
  *)
    fail "unknown level $level, give slice or top"
    ;;
esac
sources=(rtl/common/rpu_pkg.sv "$cell_models" models/fakeram_256x128.v models/fakeregfile_128x64.v
  "${netlists[@]}" "$wrapper" tests/scan/scan_shift_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

# Chain count of the package
package_value() {
  sed -n "s/^ *localparam int $1 = \([0-9][0-9]*\);.*/\1/p" rtl/common/rpu_pkg.sv
}
slice_chains=$(package_value SLICE_CHAINS)
top_chains=$(package_value TOP_CHAINS)
slices=$(package_value SLICES)
[ -n "$slice_chains" ] && [ -n "$top_chains" ] && [ -n "$slices" ] || fail "chain counts not found in rpu_pkg.sv"
if [ "$level" = slice ]; then
  chains=$slice_chains
else
  chains=$((slices * slice_chains + top_chains))
fi

# Scan ports and scan flops of a netlist's module
module_text() {
  awk -v name="$2" '$1 == "module" && ($2 == name || index($2, name "(") == 1) { on = 1 } on { print } on && $1 == "endmodule" { exit }' "$1"
}
scan_width() {
  sed -n "s/^ *$2 *\[\([0-9][0-9]*\):0\] *$3 *;.*/\1/p" <<<"$1" | head -1
}
count_flops() {
  grep -cE '^ *SDF[HL]x[0-9]+_ASAP7_75t_(L|R|SL) ' <<<"$1"
}
slice_text=$(module_text "$slice_netlist" rpu_slice)
[ -n "$slice_text" ] || fail "module rpu_slice not found in $slice_netlist"
slice_flops=$(count_flops "$slice_text")
text=$slice_text
flops=$slice_flops
if [ "$level" = top ]; then
  text=$(module_text "$netlist" rpu_top)
  [ -n "$text" ] || fail "module rpu_top not found in $netlist"
  grep -q '^ *module  *rpu_slice\b' "$netlist" && fail "$netlist defines rpu_slice itself, an abstract in place of the slice netlist"
  instances=$(grep -cE '^ *rpu_slice ' <<<"$text")
  [ "$instances" -eq "$slices" ] || fail "$netlist has $instances rpu_slice instances, $slices expected"
  top_flops=$(count_flops "$text")
  flops=$((top_flops + instances * slice_flops))
  echo "scan: top netlist $netlist, $top_flops scan flops of its own and $instances slices of $slice_flops"
fi
for direction in input:scan_in output:scan_out; do
  width=$(scan_width "$text" "${direction%%:*}" "${direction##*:}")
  [ -n "$width" ] || fail "no ${direction##*:} port in $module: no chains found"
  [ $((width + 1)) -eq "$chains" ] || fail "$module has $((width + 1)) ${direction##*:} bits, $chains chains expected"
done
[ "$flops" -gt 0 ] || fail "no scan flops in the netlist"
echo "scan: $module from ${netlists[*]}, $chains chains, $flops scan flops"

mkdir -p "$build_dir"
log="$build_dir/shift.log"
report="$build_dir/chains.tsv"
rm -f "$log" "$report"
defines=(-DSCAN_CHAINS="$chains_symbol" -DSCAN_DUT=scan_${level}_dut)

# Compile and run
if [ "$simulator" = icarus ]; then
  image="$build_dir/shift.vvp"
  echo "scan: compiling with $(iverilog -V 2>/dev/null | head -1)"
  timeout "$time_limit" iverilog -g2012 "${defines[@]}" -s scan_shift_tb -o "$image" "${sources[@]}" \
    >"$build_dir/compile.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "compile stopped after $time_limit s"
  [ $status -eq 0 ] && [ -f "$image" ] || { tail -n 30 "$build_dir/compile.log" >&2; fail "compile gave status $status"; }
  echo "scan: compiled in $(($(date +%s) - start)) s; running, log in $log"
  timeout "$time_limit" vvp -n "$image" +scan_flops="$flops" +report="$report" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  [ $status -eq 124 ] && fail "simulation stopped after $time_limit s"
  [ $status -eq 0 ] || fail "simulation gave status $status"
else
  # Each variable starts random, so that a bit that would be unknown in four states fails in one of the
  # two runs at least
  object_dir="$build_dir/verilator"
  echo "scan: compiling with $(verilator --version) on $threads threads"
  timeout "$time_limit" verilator --binary --timing -j "$threads" --timescale 1ns/1ps -O3 \
    --x-assign unique --x-initial unique -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module scan_shift_tb --Mdir "$object_dir" "${defines[@]}" "${sources[@]}" \
    >"$build_dir/compile.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "compile stopped after $time_limit s"
  [ $status -eq 0 ] && [ -x "$object_dir/Vscan_shift_tb" ] || { tail -n 30 "$build_dir/compile.log" >&2; fail "compile gave status $status"; }
  echo "scan: compiled in $(($(date +%s) - start)) s; running twice from random states, log in $log"
  for seed in 1 2; do
    timeout "$time_limit" "$object_dir/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+$seed \
      +scan_flops="$flops" +report="$report" 2>&1 | tee -a "$log"
    status=${PIPESTATUS[0]}
    [ $status -eq 124 ] && fail "simulation stopped after $time_limit s"
    [ $status -eq 0 ] || fail "simulation gave status $status"
  done
fi

# Verdict
seconds=$(($(date +%s) - start))
grep -q "^SCAN FAIL" "$log" && fail "$module, $(grep -m1 '^SCAN FAIL' "$log" | sed 's/^SCAN FAIL: //'), after $seconds s; chains in $report"
passes=$(grep -c "^SCAN PASS" "$log")
[ "$passes" -ge 1 ] || fail "the simulation gave no verdict, after $seconds s"
echo "scan: PASS, $module, $(grep -m1 '^SCAN PASS' "$log" | sed 's/^SCAN PASS: //'), in $seconds s; chains in $report"
