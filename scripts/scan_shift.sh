#!/usr/bin/env bash
# Scan shift simulation of a netlist
set -uo pipefail

fail() {
  echo "FAIL $*"
  echo "SCAN_SHIFT FAIL"
  exit 1
}

# The top takes its own layout log and then the tile's as REPORT, and its own netlist, the tile's
# and the SRAM model as NETLIST.
[[ $# -ge 3 ]] || fail "usage: $0 ekf_tile|ekf_engine LOG[,TILE_LOG] NETLIST [NETLIST...]"
top=$1
IFS=, read -r -a reports <<< "$2"
shift 2
netlists=("$@")
build=${SCAN_BUILD:-build/checks/scan_$top}
threads=${THREADS:-2}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

case $top in
  ekf_tile) chains=2 ;;
  ekf_engine) chains=16 ;;
  *) fail "no level $top" ;;
esac
for file in "${reports[@]}" "${netlists[@]}"; do
  [[ -s $file ]] || fail "missing input $file"
done
for tool in verilator yosys; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
mkdir -p "$build"

# Take each tile chain's length from the tile's report, then each chain's from the level's own.
declare -A tile_length
if [[ ${#reports[@]} -gt 1 ]]; then
  while read -r chain count; do
    tile_length[$chain]=$count
  done < <(sed -nE 's/^scan stitch: chain ([0-9]+) holds ([0-9]+) flops$/\1 \2/p' "${reports[1]}")
fi
declare -a lengths
while IFS= read -r line; do
  if [[ $line =~ ^scan\ stitch:\ chain\ ([0-9]+)\ holds\ ([0-9]+)\ flops$ ]]; then
    lengths[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
  elif [[ $line =~ ^scan\ stitch:\ chain\ ([0-9]+)\ enters\ tile\ [^\ ]+\ chain\ ([0-9]+),\ then\ holds\ ([0-9]+)\ top\ flops$ ]]; then
    inner=${tile_length[${BASH_REMATCH[2]}]:-}
    [[ -n $inner ]] || fail "chain ${BASH_REMATCH[1]} enters tile chain ${BASH_REMATCH[2]}, which no tile report gives"
    lengths[${BASH_REMATCH[1]}]=$(( BASH_REMATCH[3] + inner ))
  elif [[ $line =~ ^scan\ stitch:\ chain ]]; then
    fail "can't read the report line '$line'"
  fi
done < "${reports[0]}"
plusargs=()
for (( k = 0; k < chains; k++ )); do
  [[ -n ${lengths[$k]:-} ]] || fail "the report gives no length for chain $k"
  echo "scan shift: chain $k holds ${lengths[$k]} flops by the layout's report"
  plusargs+=("+length$k=${lengths[$k]}")
done

# Build cell models from the kit's Liberty, all three threshold flavours.
if [[ ! -s $build/cells.v ]]; then
  echo "scan shift: cell models from $library"
  mkdir -p "$build/lib"
  for file in "$library"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_*; do
    name=$(basename "$file" .gz)
    if [[ $file == *.gz ]]; then zcat "$file" > "$build/lib/$name"; else cp "$file" "$build/lib/$name"; fi
  done
  yosys -q -p "read_liberty -ignore_miss_func $build/lib/*.lib; write_verilog -noattr $build/cells.v" \
    > "$build/cells.log" 2>&1 || fail "cell models: $(tail -3 "$build/cells.log")"
fi

# Give each clock gate the project's gate model, and cells without logic an empty module.
{
  for cell in $(cat "${netlists[@]}" | grep -oE '^\s*ICGx[0-9A-Za-z]+_ASAP7_75t_[A-Z]+' | sort -u); do
    echo "module $cell (input CLK, input ENA, input SE, output GCLK);"
    echo "  scan_clock_gate u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
    echo "endmodule"
  done
  for cell in $(cat "${netlists[@]}" | grep -oE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+' | sort -u); do
    echo "module $cell; endmodule"
  done
} > "$build/physical_cells.v"

# Build without C++ optimization, which takes a third of the time, since the run is only a few
# thousand cycles.
echo "scan shift: build $top in $build"
verilator --binary --timing -j "$threads" --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-MULTITOP -DSCAN_TOP=$top -GCHAINS=$chains --Mdir "$build/obj" -o scan_shift \
  "$build/cells.v" "$build/physical_cells.v" tests/scan/scan_clock_gate.sv "${netlists[@]}" \
  tests/scan/scan_shift_tb.sv > "$build/build.log" 2>&1 || fail "build: $(grep -m3 '%Error' "$build/build.log")"

# run
"$build/obj/scan_shift" "${plusargs[@]}" +seed=${SEED:-1} 2>&1 | tee "$build/run.log"
grep -q '^SCAN PASS' "$build/run.log" || { echo "SCAN_SHIFT FAIL"; exit 1; }
echo "SCAN_SHIFT PASS: $top, $chains chains"
