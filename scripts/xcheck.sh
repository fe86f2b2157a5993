#!/usr/bin/env bash
# Four-state check of rpu_top control outputs
set -uo pipefail
cd "$(dirname "$0")/.."

build_dir="${XCHECK_DIR:-build/xcheck}"
time_limit="${XCHECK_TIME_LIMIT:-120}"
bench=tests/xcheck/rpu_xcheck_tb.sv

fail() {
  echo "xcheck: FAIL, $*" >&2
  exit 1
}

# Tools
for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done

# Name the run after its plusarg
run=clean
if [ $# -gt 0 ]; then
  run="$(echo "$*" | tr -c 'A-Za-z0-9_\n' '_' | sed 's/^_*//')"
fi
mkdir -p "$build_dir"
image="$build_dir/${run}.vvp"
compile_log="$build_dir/${run}.compile.log"
run_log="$build_dir/${run}.log"
rm -f "$image" "$run_log"

# Sources, the package first
sources=(rtl/common/rpu_pkg.sv)
for file in rtl/common/*.sv; do
  [ "$file" = rtl/common/rpu_pkg.sv ] || sources+=("$file")
done
sources+=(rtl/slice/*.sv rtl/top/*.sv models/*.v "$bench")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "source $file missing"
done
start=$(date +%s.%N)

# Compile
# Icarus prints a "sorry: constant selects in always_* processes" notice for many
# processes. It only widens their sensitivity, so the notices are counted and not shown.
echo "xcheck: compiling ${#sources[@]} files with $(iverilog -V 2>/dev/null | head -1)"
timeout "$time_limit" iverilog -g2012 -s rpu_xcheck_tb -o "$image" "${sources[@]}" >"$compile_log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile stopped after $time_limit s"
notices=$(grep -c "sorry: constant selects in always_\* processes" "$compile_log")
if [ $status -ne 0 ] || [ ! -f "$image" ]; then
  grep -v "sorry: constant selects in always_\* processes" "$compile_log" | tail -n 30 >&2
  fail "compile gave status $status, log in $compile_log"
fi
echo "xcheck: compiled, $notices sensitivity notices in $compile_log"

# Run
echo "xcheck: running $image${*:+ $*}, limit $time_limit s, log in $run_log"
timeout "$time_limit" vvp -n "$image" "$@" 2>&1 | tee "$run_log"
status=${PIPESTATUS[0]}
seconds=$(echo "$(date +%s.%N) - $start" | bc)
[ $status -eq 124 ] && fail "run stopped after $time_limit s"
[ $status -eq 0 ] || fail "vvp gave status $status"
if grep -q -i -e "error" "$run_log"; then
  fail "simulator error in $run_log"
fi

# Judge from the bench's closing line and its unknown reports
closing=$(grep -E "^XCHECK (PASS|FAIL)$" "$run_log" | tail -n 1)
[ -n "$closing" ] || fail "closing line of the bench missing"
unknown=$(grep -o "UNKNOWN [a-z_]* in" "$run_log" | awk '{print $2}' | paste -s -d ' ')
if [ -n "$unknown" ] || [ "$closing" != "XCHECK PASS" ]; then
  fail "unknown control outputs: ${unknown:-none listed}"
fi
printf 'xcheck: passed in %.1f s\n' "$seconds"
