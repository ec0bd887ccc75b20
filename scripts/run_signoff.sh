#!/usr/bin/env bash
# Rebuilds both levels to GDS and runs the sign-off command and the project's
# own checks on them. Every step runs, whatever failed before it, so that one
# run lists every miss. Logs go to build/signoff_logs/, and each step's
# verdict to build/signoff_logs/steps.txt.
#
# The top's synthesis and placement read the placed bank's early views, so
# they run beside the bank's route; the bank's sign-off and checks run beside
# the top's later stages. Steps that run side by side build no common target.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff_logs
mkdir -p "$logs"
part=${SIGNOFF_PART:-all}
case $part in
  all) verdicts=$logs/steps.txt ;;
  bank | top) verdicts=$logs/steps_$part.txt ;;
  *) echo "SIGNOFF_PART must be bank, top or unset, not '$part'" >&2; exit 2 ;;
esac
jobs=${CORES:-4}
: > "$verdicts"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" | tee -a "$verdicts"
  else
    echo "FAIL  $name ($((SECONDS - start)) s), log $logs/$name.log" | tee -a "$verdicts"
    tail -n 15 "$logs/$name.log" | sed 's/^/      /'
  fi
}

bank_build() {
  step build_tcb_bank make gds-tcb_bank views-tcb_bank
}

top_place() {
  step place_tcb make place-tcb
}

bank_signoff() {
  step signoff_tcb_bank signoff run signoff/tcb_bank.toml --record -j "$jobs"
  step scan_tcb_bank make check-scan-tcb_bank SCAN_STAGE=6_final
  step scan_tcb_bank_fails make check-scan-tcb_bank-fails SCAN_STAGE=6_final
  step clock_tree_tcb_bank make clock-tree-tcb_bank
  step vt_tcb_bank make check-vt-tcb_bank
  step vt_tcb_bank_fails make check-vt-tcb_bank-fails
  step rc_tcb_bank make check-rc-tcb_bank
  step rc_tcb_bank_fails make check-rc-tcb_bank-fails
  step slack_tcb_bank make check-slack-tcb_bank
  step slack_tcb_bank_fails make check-slack-tcb_bank-fails
  step floorplan_tcb_bank make check-floorplan-tcb_bank
}

top_build() {
  step build_tcb make gds-tcb
}

# The top's sign-off run reads the built files only, so the project's
# checks, which build nothing new either, run beside it.
top_project_checks() {
  step scan_tcb make check-scan-tcb SCAN_STAGE=6_final
  step floorplan_tcb make check-floorplan-tcb
  step vt_tcb make check-vt-tcb
  step rc_tcb make check-rc-tcb
  step slack_tcb make check-slack-tcb
  step flat_timing make flat-timing
  step flat_timing_fails make flat-timing-fails
  step clock_tree make clock-tree
  step four_state make check-four-state
  step four_state_fails make check-four-state-fails
  step four_state_netlist make check-four-state-netlist
}

top_checks() {
  step bumps_tcb make check-bumps-tcb
  step signoff_tcb signoff run signoff/tcb.toml --record -j "$jobs" &
  top_project_checks &
  wait
}

case $part in
  bank)
    step early_views_tcb_bank make early-views-tcb_bank
    bank_build
    bank_signoff
    ;;
  top)
    top_place
    top_build
    top_checks
    ;;
  all)
    # the placed bank and its early views
    step early_views_tcb_bank make early-views-tcb_bank

    # the bank to GDS beside the top to placement
    bank_build &
    top_place &
    wait

    # the bank's sign-off and checks beside the top's tree, route and GDS
    bank_signoff &
    top_build &
    wait

    # the top's sign-off, its own checks and those across the hierarchy
    top_checks
    ;;
esac

passed=$(grep -c '^PASS' "$verdicts")
failed=$(grep -c '^FAIL' "$verdicts")
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
