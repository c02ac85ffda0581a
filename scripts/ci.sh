#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh
# Landing checks, one line of verdict each
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

# Step runner
step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  local start
  start=$(date +%s)
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS ${name} ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "FAIL ${name} ($(( $(date +%s) - start )) s), last lines of ${log}:"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
}

step documents   make docs
step function    make signoff-function
step flow        make ci-flow
step floorplan   make check-floorplan
step floorplan_fails_on_bad_input make check-floorplan-bad-case
step equivalence make equivalence
step early       make early
step scan_shift  make scan-shift
step scan_shift_fails_on_bad_input make scan-shift-bad-case
step scan_shift_gates_closed make scan-shift-gates-closed
step scan_shift_gates_closed_fails_on_bad_input make scan-shift-gates-closed-bad-case
step scan_shift_gates_closed_port_fails_on_bad_input make scan-shift-gates-closed-port-bad-case
step scan_shift_gates_closed_split_fails_on_bad_input make scan-shift-gates-closed-split-bad-case
step gate_copies make gate-copies
step gate_copies_fails_on_bad_input make gate-copies-bad-case
step four_state  make four-state
step crossing_sim make crossing-sim
step four_state_fails_on_bad_input make four-state-bad-case
step gated_share make gated-share
step gated_share_fails_on_bad_input make gated-share-bad-case
step utilisation make utilisation UTILISATION_DEF=build/sugarberry_tsn/scan_stitch/scan_stitch.def
step utilisation_fails_on_bad_input make utilisation-bad-case UTILISATION_DEF=build/sugarberry_tsn/scan_stitch/scan_stitch.def

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
