#!/bin/bash
# Schedule assertions against deliberate faults
#
# usage: tests/faults/run_assertion_faults.sh [PATCH ...]   (PATCH: a file name in tests/faults)
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)

work=${FAULT_WORK:-/var/cache/shiyan-ekf/h-assert/faults}
mkdir -p "$work"

patches=()
if [ $# -gt 0 ]; then
  for name in "$@"; do
    patches+=("tests/faults/${name%.patch}.patch")
  done
else
  for file in tests/faults/*.patch; do
    patches+=("$file")
  done
fi

# copy the checkout without its builds
fresh_copy() {
  local copy=$1
  rm -rf "$copy"
  mkdir -p "$copy"
  tar -C "$root" --exclude=./build --exclude=./.git -cf - . | tar -C "$copy" -xf -
}

# build the tile testbench of one copy
tile_build() {
  local copy=$1
  (
    cd "$copy" || exit 1
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module ekf_tile_tb --Mdir "$copy/tile_obj" -o ekf_tile_tb \
      rtl/ekf_pkg.sv rtl/models/ICGx3_ASAP7_75t_R.sv rtl/ekf_lzc.sv rtl/ekf_fma_multiplier.sv rtl/ekf_fma.sv \
      rtl/ekf_clock_gate.sv rtl/ekf_tile_operands.sv rtl/ekf_tile_lane.sv rtl/ekf_tile_accumulator.sv \
      rtl/ekf_tile_drain.sv rtl/ekf_tile.sv tb/ekf_tile_tb.sv > "$copy/tile_build.log" 2>&1
  )
}

# play one run in a copy; tile_NAME runs the tile testbench on tests/cases/tile/NAME
play() {
  local copy=$1
  local run=$2
  local log=$3
  case "$run" in
    tile_*)
      if [ ! -x "$copy/tile_obj/ekf_tile_tb" ] && ! tile_build "$copy"; then
        cp "$copy/tile_build.log" "$log"
        return 1
      fi
      (cd "$copy" && "$copy/tile_obj/ekf_tile_tb" "+cases=tests/cases/tile/${run#tile_}" +period_ns=1.111) > "$log" 2>&1
      ;;
    *)
      (cd "$copy" && BENCH_BUILD="$copy/bench" tests/run_bench.sh "$run") > "$copy/bench.out" 2>&1
      if [ -f "$copy/bench/logs/$run.log" ]; then
        cp "$copy/bench/logs/$run.log" "$log"
      else
        cp "$copy/bench.out" "$log"
      fi
      ;;
  esac
  grep -v "^- " "$log" | tail -1 | grep -qx "BENCH PASS"
}

# read a header field of a patch
field() {
  sed -n "s/^$2: //p" "$1" | head -1
}

status=0
declare -A clean_runs=()

# patched copies must stop at their own assertion
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  run=$(field "$patch" Run)
  expect=$(field "$patch" Expect)
  if [ -z "$run" ] || [ -z "$expect" ]; then
    echo "FAIL $name: no Run or Expect line"
    status=1
    continue
  fi
  clean_runs[$run]=1
  copy=$work/$name
  start=$(date +%s.%N)
  echo "$name: copying and patching"
  fresh_copy "$copy"
  if ! (cd "$copy" && patch -p1 --quiet < "$root/$patch"); then
    echo "FAIL $name: the patch does not apply"
    status=1
    continue
  fi
  echo "$name: playing $run"
  log=$work/$name.log
  if play "$copy" "$run" "$log"; then
    verdict="FAIL"
    reason="the run passed"
  elif message=$(grep -m1 "Assertion failed.*$expect" "$log"); then
    verdict="PASS"
    reason=$(echo "$message" | sed 's/^\[[0-9]*\] //')
  else
    verdict="FAIL"
    reason="no assertion names '$expect': $(grep -m1 -E '%Error|BENCH FAIL|FAIL' "$log")"
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  printf '%s %s, %s, %.0f s: %s\n' "$verdict" "$name" "$run" "$seconds" "$reason"
  [ "$verdict" = "PASS" ] || status=1
done

# the unpatched copy passes the same runs
copy=$work/unpatched
echo "unpatched: copying"
fresh_copy "$copy"
for run in "${!clean_runs[@]}"; do
  start=$(date +%s.%N)
  echo "unpatched: playing $run"
  log=$work/unpatched.$run.log
  if play "$copy" "$run" "$log"; then
    verdict="PASS"
  else
    verdict="FAIL"
    status=1
  fi
  printf '%s unpatched, %s, %.0f s: %s\n' "$verdict" "$run" "$(echo "$(date +%s.%N) - $start" | bc)" \
    "$(grep -v '^- ' "$log" | tail -1)"
done

if [ $status -eq 0 ]; then
  echo "ASSERTION FAULTS PASS"
else
  echo "ASSERTION FAULTS FAIL"
fi
exit $status
