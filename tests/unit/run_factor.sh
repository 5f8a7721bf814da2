#!/usr/bin/env bash
# Factor unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/factor}
cd "$root"
mkdir -p "$build"

# arithmetic units, clock gate and the gate cell's simulation model
units=(rtl/ekf_fma.sv rtl/ekf_fma_multiplier.sv rtl/ekf_lzc.sv rtl/ekf_divsqrt.sv rtl/ekf_clock_gate.sv rtl/models/ICGx3_ASAP7_75t_R.sv)

# confirm that the ROM matches the program for its latency
q=$(sed -n '1s/.*(Q = \([0-9]*\)).*/\1/p' rtl/ekf_factor_rom.sv)
if [ -z "$q" ]; then
  echo "FAIL: no latency in the title of rtl/ekf_factor_rom.sv"
  exit 1
fi
echo "== ROM (Q = $q)"
python3 scripts/gen_factor_rom.py --q "$q" --output "$build/ekf_factor_rom.sv"
if ! cmp -s "$build/ekf_factor_rom.sv" rtl/ekf_factor_rom.sv; then
  echo "FAIL: rtl/ekf_factor_rom.sv is out of date, run scripts/gen_factor_rom.py --q $q"
  exit 1
fi

# write the cases from the model
echo "== cases"
python3 tests/unit/gen_factor_cases.py --output "$build/factor_cases.hex" "$@"

# build the bench
echo "== build"
verilator --binary --timing -j 2 --top-module ekf_factor_tb -Mdir "$build/obj" \
  -Wno-fatal -Irtl \
  tests/unit/ekf_factor_tb.sv rtl/ekf_factor.sv rtl/ekf_factor_issue.sv rtl/ekf_factor_regfile.sv \
  rtl/ekf_factor_nwriter.sv rtl/ekf_factor_rom.sv "${units[@]}" > "$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log"
  echo "FAIL: factor unit bench did not build"
  exit 1
}

# run it
echo "== run"
"$build/obj/Vekf_factor_tb" "+cases=$build/factor_cases.hex"
