#!/usr/bin/env bash
# Arithmetic unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/arith}
cd "$root"

# build one bench and run it on its vector file
run_bench() {
  local top=$1
  local vectors=$2
  local operation=$3
  shift 3
  echo "== $top on $vectors"
  if [ ! -s "$vectors" ]; then
    echo "FAIL: $top has no vector file $vectors"
    exit 1
  fi
  verilator --binary --timing -j 2 --top-module "$top" -Mdir "$build/$top" "$@" > "$build/$top.build.log" 2>&1 || {
    tail -n 20 "$build/$top.build.log"
    echo "FAIL: $top did not build"
    exit 1
  }
  "$build/$top/V$top" "+vectors=$vectors" "+operation=$operation"
}

mkdir -p "$build"
fma_sources=(rtl/ekf_fma.sv rtl/ekf_fma_multiplier.sv rtl/ekf_lzc.sv)
divsqrt_sources=(rtl/ekf_divsqrt.sv)

case "${1:-all}" in
  fma)
    run_bench ekf_fma_tb "${2:-tests/cases/fp/fma.hex}" fma tests/unit/ekf_fma_tb.sv "${fma_sources[@]}"
    ;;
  div | sqrt)
    run_bench ekf_divsqrt_tb "${2:-tests/cases/fp/$1.hex}" "$1" tests/unit/ekf_divsqrt_tb.sv "${divsqrt_sources[@]}"
    ;;
  all)
    run_bench ekf_fma_tb tests/cases/fp/fma.hex fma tests/unit/ekf_fma_tb.sv "${fma_sources[@]}"
    run_bench ekf_divsqrt_tb tests/cases/fp/div.hex div tests/unit/ekf_divsqrt_tb.sv "${divsqrt_sources[@]}"
    run_bench ekf_divsqrt_tb tests/cases/fp/sqrt.hex sqrt tests/unit/ekf_divsqrt_tb.sv "${divsqrt_sources[@]}"
    ;;
  *)
    echo "usage: $0 [fma|div|sqrt [vectors]|all]"
    exit 2
    ;;
esac
echo "PASS: arithmetic units"
