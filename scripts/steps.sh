# Step runner shared by the landing checks and the full sign-off

passed=0
failed=0
failures=()

# Run one step, log it and count it
step() {
  local name="$1"
  shift
  local log="${step_log_dir}/${name}.log"
  echo "${step_prefix}: ${name} started at $(date +%H:%M:%S)"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "${step_prefix}: ${name} passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "${step_prefix}: ${name} FAILED, last lines of ${log}:"
    tail -n 40 "$log"
  fi
}

# Print the count and fail when any step failed
step_summary() {
  echo "${step_prefix}: failed steps: ${failures[*]:-none}"
  echo "${passed} passed, ${failed} failed"
  [ "$failed" -eq 0 ]
}
