#!/usr/bin/env bash
# Runs the landing checks in order and keeps going after a failure, so that
# one run reports every check. Logs go to build/ci/.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), log $logs/$name.log"
    tail -n 25 "$logs/$name.log" | sed 's/^/      /'
  fi
}

# reference model
step model python3 -m unittest discover -s model

# testbench, coverage and mutants on the RTL, at both levels
step function_tcb signoff run signoff/tcb.toml --only lock,design,bench,coverage,mutants --out "$logs/signoff_tcb"
step function_tcb_bank signoff run signoff/tcb_bank.toml --only lock,design,bench,coverage,mutants --out "$logs/signoff_tcb_bank"

# no control output unknown after reset, and the check's own failure
step four_state make check-four-state
step four_state_fails make check-four-state-fails

# bank through global placement, then its constraints and floorplan
step place_tcb_bank make place-tcb_bank
step early_tcb_bank signoff run signoff/tcb_bank.toml --early build/tcb_bank/results/3_place.odb --out "$logs/early_tcb_bank"
step floorplan_tcb_bank make check-floorplan-tcb_bank
step floorplan_tcb_bank_fails make check-floorplan-tcb_bank-fails
step scan_tcb_bank make check-scan-tcb_bank
step scan_tcb_bank_fails make check-scan-tcb_bank-fails

# top synthesis on the bank's placed views, then its constraints
step views_tcb_bank make early-views-tcb_bank
step synth_tcb make synth-tcb
step early_tcb signoff run signoff/tcb.toml --early build/tcb/results/1_synth.v --out "$logs/early_tcb"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
