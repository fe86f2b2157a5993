#!/usr/bin/env bash
# Full sign-off of both levels from a clean build
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
step_prefix=signoff
step_log_dir=build/signoff_all
source scripts/steps.sh

mkdir -p "$step_log_dir"

# Count a level as passed only on SIGNOFF PASS, since an open run also exits with 0
signoff_level() {
  signoff run "signoff/$1.toml" --record -j "$threads" | tee "build/signoff_all/$1.verdict"
  tail -n 1 "build/signoff_all/$1.verdict" | grep -q "^SIGNOFF PASS"
}

# Slice to GDS, then its abstract and the top to GDS
step slice-gds make gds-slice
step top-gds make gds-top

# Sign-off of each level, with the figures recorded in runs/signoff.csv
step slice-signoff signoff_level rpu_slice
step top-signoff signoff_level rpu_top

# Project checks on the final layouts and netlists
step xcheck make xcheck
step scan-shift make scan-shift
step flat-timing make flat-timing
step slvt-share make slvt-share
step layout-figures make layout-figures
step well-taps make well-taps
step gate-idle make gate-idle
step idle-power make idle-power

step_summary
