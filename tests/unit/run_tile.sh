#!/usr/bin/env bash
# Tile unit test runner
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${TILE_BUILD:-build/tile}
lanes_list=${TILE_LANES:-"1 2 3"}
seeds=${TILE_SEEDS:-"1 2 3 4 5"}
fault=${TILE_FAULT:-none}
threads=${TILE_THREADS:-2}

sources=(
  rtl/ekf_pkg.sv
  rtl/models/ICGx3_ASAP7_75t_R.sv
  rtl/ekf_clock_gate.sv
  rtl/ekf_lzc.sv
  rtl/ekf_fma_multiplier.sv
  rtl/ekf_fma.sv
  rtl/ekf_tile_operands.sv
  rtl/ekf_tile_lane.sv
  rtl/ekf_tile_accumulator.sv
  rtl/ekf_tile_drain.sv
  rtl/ekf_tile.sv
  tests/unit/ekf_tile_tb.sv
)

# fail when a source is missing
for source in "${sources[@]}"; do
  if [[ ! -f $source ]]; then
    echo "FAIL: missing $source"
    exit 1
  fi
done

failed=()
for lanes in $lanes_list; do
  objects=$build/obj_lanes$lanes
  echo "== LANES=$lanes: build"
  verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --top-module ekf_tile_tb -GLANES="$lanes" --Mdir "$objects" -o simulation \
    "${sources[@]}" > "$build/build_lanes$lanes.log" 2>&1 || {
      tail -20 "$build/build_lanes$lanes.log"
      echo "FAIL: LANES=$lanes does not build"
      failed+=("$lanes")
      continue
    }

  for seed in $seeds; do
    cases=$build/lanes$lanes
    if [[ $seed != 1 ]]; then
      cases=$build/lanes${lanes}_seed$seed
    fi
    echo "== LANES=$lanes seed $seed: cases"
    python3 tests/unit/gen_tile_cases.py --lanes "$lanes" --seed "$seed" --fault "$fault" --out "$cases"

    echo "== LANES=$lanes seed $seed: simulation"
    log=$cases/run.log
    if "$objects/simulation" +cases="$cases" | tee "$log" && grep -q '^PASS' "$log"; then
      echo "== LANES=$lanes seed $seed: PASS"
    else
      echo "== LANES=$lanes seed $seed: FAIL"
      failed+=("$lanes/$seed")
    fi
  done
done

if (( ${#failed[@]} )); then
  echo "FAIL: LANES/seed ${failed[*]}"
  exit 1
fi
echo "PASS: LANES $lanes_list, seeds $seeds"
