#!/usr/bin/env bash
# Landing checks with a pass and fail count
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
step_prefix=ci
step_log_dir=build/ci
source scripts/steps.sh

mkdir -p build/ci

# Sources, bench and mutants of each level
step slice-function signoff run signoff/rpu_slice.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci/rpu_slice.function -j "$threads"
step top-function signoff run signoff/rpu_top.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci/rpu_top.function -j "$threads"

# Four-state run of the whole RTL after reset, and its failure on an unknown input
step xcheck make xcheck
step xcheck-fails-on-bad-input make xcheck-bad

# Release figures and verdicts, shown failing on a bad case
step release-figures-fails-on-bad-input make release-figures-bad

# Clock gates closed in the idle window and open with work
step gate-idle make gate-idle

# Slice through global placement with its own checks, then its constraints on that database
step slice-flow make ci-slice
step slice-early signoff run signoff/rpu_slice.toml --early build/slice/3_1_global_place.odb \
  --out build/signoff/ci/rpu_slice.early -j "$threads"
step floorplan-check-fails-on-bad-input make check-floorplan-bad

# Top synthesis with the slice as a black box, then its constraints
step top-early make ci-top-early SLICE_ABSTRACT_SOURCE=build/slice/3_1_global_place.odb

step_summary
