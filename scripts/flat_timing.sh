#!/usr/bin/env bash
# Flat timing of the engine in every mode and corner
set -uo pipefail

fail() {
  echo "FAIL $*"
  echo "FLAT_TIMING FAIL"
  exit 1
}

# Each level's sign-off output folder holds its final netlist and parasitics. The router's command
# comes from the tools' make include, as ROUTER_RUN.
[[ $# -eq 2 ]] || fail "usage: $0 TOP_SIGNOFF_FOLDER TILE_SIGNOFF_FOLDER"
[[ -n ${ROUTER_RUN:-} ]] || fail "ROUTER_RUN is not set (make passes it from the tools' include)"
build=${FLAT_BUILD:-build/checks/flat_timing}
mkdir -p "$build"

# one session a mode and corner
failed=0
for mode in func shift; do
  for corner in SS FF; do
    log=$build/${mode}_$corner.log
    echo "flat timing: $mode at $corner, log $log"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP=$1 FLAT_TILE=$2 $ROUTER_RUN scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL) |^flat timing: (with the derates|clk period|clock at)' "$log"
    if [[ $status -ne 0 ]] || ! grep -q "^FLAT_TIMING $mode $corner PASS" "$log"; then
      echo "FAIL $mode/$corner: the session ended with $status"
      grep -m1 -E '^(Error|\[ERROR)' "$log"
      failed=$(( failed + 1 ))
    fi
  done
done
[[ $failed -eq 0 ]] || { echo "FLAT_TIMING FAIL: $failed of 4 sessions"; exit 1; }
echo "FLAT_TIMING PASS"
