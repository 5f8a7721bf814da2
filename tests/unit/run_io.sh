#!/bin/sh
# Interface unit testbenches
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_io}
jobs=${JOBS:-2}
mkdir -p "$build"

# list the benches and their sources
benches=${*:-"ekf_wrapper_tb ekf_frontend_tb ekf_result_tb ekf_covport_tb"}
sources_ekf_wrapper_tb="rtl/ekf_sram.sv rtl/ekf_clock_gate.sv rtl/ekf_reset_sync.sv rtl/ekf_port_reset_sync.sv rtl/models/fakeram_256x64.sv rtl/models/ICGx3_ASAP7_75t_R.sv"
sources_ekf_frontend_tb="rtl/ekf_pkg.sv rtl/ekf_frontend.sv"
sources_ekf_result_tb="rtl/ekf_pkg.sv rtl/ekf_result.sv"
sources_ekf_covport_tb="rtl/ekf_covport.sv"

failed=0
for bench in $benches; do
  eval "sources=\$sources_$bench"
  files=""
  for file in $sources; do
    files="$files $root/$file"
  done
  echo "run_io: building $bench"
  if ! verilator --binary --timing --assert -j "$jobs" --timescale 1ns/1ps -Wall -Wno-fatal --top-module "$bench" \
      -Mdir "$build/$bench" $files "$root/tests/unit/$bench.sv" > "$build/$bench.build.log" 2>&1; then
    echo "run_io: FAIL $bench (build, see $build/$bench.build.log)"
    failed=1
    continue
  fi
  echo "run_io: running $bench"
  # count a run as passed only with its exit code and its PASS line
  if "$build/$bench/V$bench" +seed="${SEED:-1}" > "$build/$bench.log" 2>&1 && grep -q "^PASS $bench" "$build/$bench.log"; then
    grep -E "^PASS" "$build/$bench.log"
  else
    tail -n 20 "$build/$bench.log"
    echo "run_io: FAIL $bench"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL unit io benches"
  exit 1
fi
echo "PASS unit io benches"
