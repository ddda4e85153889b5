#!/usr/bin/env bash
# Runs each continuous-integration step, prints its verdict, and ends with the counts.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# signoff exits 0 for PARTIAL (a run limited by --only or --early) and for OPEN (every failure
# is a listed pending row); FAIL and ERROR end the step
signoff_step() {
  local out=$1
  shift
  signoff "$@" --out "$out" -j "${CI_THREADS:-8}"
}

THREADS=${CI_THREADS:-8}

step lock signoff lock
step reference_model python3 -m pytest -q model
step top_function signoff_step build/ci/signoff_top run signoff/helene_stm.toml --only lock,design,bench,mutants,coverage
step bank_function signoff_step build/ci/signoff_bank run signoff/stash_bank.toml --only lock,design,bench,coverage
step bank_place make THREADS="$THREADS" stash_bank-place
step bank_floorplan_check make check-floorplan-stash_bank
step bank_early signoff_step build/ci/early_bank run signoff/stash_bank.toml --early build/stash_bank/place.odb
step top_synth make THREADS="$THREADS" helene_stm-synth
step top_early signoff_step build/ci/early_top run signoff/helene_stm.toml --early build/helene_stm/synth.v

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
