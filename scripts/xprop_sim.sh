#!/usr/bin/env bash
# Four-state simulation of the engine's control outputs
set -uo pipefail

fail() {
  echo "FAIL $*"
  echo "XPROP_SIM FAIL"
  exit 1
}

# The simulator's command comes from the tools' make include, as SIMULATOR_RUN.
[[ -n ${SIMULATOR_RUN:-} ]] || fail "SIMULATOR_RUN is not set (make passes it from the tools' include)"
design=${1:-design.json}
build=${XPROP_BUILD:-build/checks/xprop}
mkdir -p "$build"

# List the design's sources, from design.json or the file named as the argument, then the
# simulation models and the testbench.
[[ -s $design ]] || fail "missing $design"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$build/files.f" \
  || fail "can't read the file list of $design"
models=${XPROP_MODELS:-rtl/models}
ls "$models"/*.sv >> "$build/files.f" 2> /dev/null || fail "no simulation models in $models"
echo tests/xprop/xprop_tb.sv >> "$build/files.f"
while read -r file; do
  [[ -s $file ]] || fail "missing source $file"
done < "$build/files.f"

# run
echo "xprop: $(wc -l < "$build/files.f") files, top xprop_tb"
# shellcheck disable=SC2086
$SIMULATOR_RUN -f "$build/files.f" --top xprop_tb --timescale 1ns/1ps --seed ${SEED:-1} ${XPROP_PLUSARGS:-} 2>&1 \
  | tee "$build/run.log"
status=${PIPESTATUS[0]}
[[ $status -eq 0 ]] || fail "the simulator exited with $status"
grep -q '^XPROP PASS' "$build/run.log" || fail "no XPROP PASS line"
echo "XPROP_SIM PASS"
