#!/bin/bash
# Build the engine testbench and play its runs
#
# usage: tests/run_bench.sh [--stub FILE] [RUN ...]   (RUN: workload, limits, ..., random_1)
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# hold the build folder while building and running, so that two callers never share it
exec 9> "$build/.lock"
if ! flock -n 9; then
  echo "waiting for another run in $build"
  flock 9
fi
stub=""
if [ "${1:-}" = "--stub" ]; then
  stub=$2
  shift 2
fi

# runs and their plusargs
declare -A plusargs=(
  [workload]="+test=workload"
  [limits]="+test=limits"
  [backpressure]="+test=backpressure"
  [covport]="+test=covport"
  [errors]="+test=errors"
  [reset]="+test=reset"
  [claim]="+test=claim"
  [handoff]="+test=handoff"
  [random_1]="+test=random +seed=1"
  [random_2]="+test=random +seed=2"
)
order=(workload limits backpressure covport errors reset claim handoff random_1 random_2)
if [ $# -gt 0 ]; then
  order=("$@")
fi

# design files: the stub, or packages first, then the simulation models and every other source
if [ -n "$stub" ]; then
  sources=("$stub")
else
  sources=(rtl/ekf_pkg.sv)
  for file in rtl/*_pkg.sv rtl/models/*.sv rtl/*.sv; do
    case " ${sources[*]} " in
      *" $file "*) ;;
      *) [ -e "$file" ] && sources+=("$file") ;;
    esac
  done
fi

# build
echo "building the testbench in $build/obj"
mkdir -p "$build/logs"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module ekf_engine_tb --Mdir "$build/obj" -o ekf_engine_tb \
    "${sources[@]}" tb/ekf_engine_tb.sv > "$build/logs/build.log" 2>&1; then
  tail -20 "$build/logs/build.log"
  echo "BUILD FAIL"
  exit 1
fi

# runs
status=0
total_start=$(date +%s.%N)
for run in "${order[@]}"; do
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/ekf_engine_tb" ${plusargs[$run]} ${BENCH_PLUSARGS:-} +period_ns=1.111 > "$build/logs/$run.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$build/logs/$run.log" | tail -1)
  figure=$(grep -h '^FIGURE' "$build/logs/$run.log" | tr '\n' ' ')
  printf '%-14s %6.2f s  %s %s\n' "$run" "$seconds" "$last" "$figure"
  [ "$last" = "BENCH PASS" ] || status=1
done
printf 'all runs %.2f s, logs in %s/logs\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$build"
exit $status
