#!/bin/bash
# Equivalence of a mutated design with its original, from reset
#
# usage: tools/mutant_equivalence.sh TOP ORIGINAL MUTANT FOLDER FILE...   (exit 0 equal, 10 different)
# ORIGINAL and MUTANT are folders that both hold every FILE. BLACKBOXES names modules that stay
# boxes in both designs, compared at their pins. LIBERTY, THREADS and EQUIVALENCE_BUDGET (seconds)
# are taken from the environment.
set -euo pipefail
trap 'echo "mutant equivalence: stopped at line $LINENO"; exit 2' ERR

top=$1
original=$2
mutant=$3
folder=$4
shift 4
synthesis=${SYNTHESIS:-gatesyn}
checker=${EQUIVALENCE:-eqcheck}
threads=${THREADS:-4}
budget=${EQUIVALENCE_BUDGET:-900}
read -r -a libraries <<< "${LIBERTY:?LIBERTY names no library}"
read -r -a boxes <<< "${BLACKBOXES:-}"

for library in "${libraries[@]}"; do
  [ -e "$library" ] || { echo "mutant equivalence: $library is missing"; exit 2; }
done

# eqcheck refuses a path through a link and inputs in its working folder
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")

options=()
for library in "${libraries[@]}"; do
  options+=(--lib "$library")
done
for box in "${boxes[@]}"; do
  options+=(--blackbox "$box")
done

# reference from the original RTL, word cells as read
echo "mutant equivalence: reference of $top from $original"
if ! (cd "$original" && "$synthesis" ref --top "$top" "${options[@]}" --ignore-assertions \
    --findings "$folder/findings.txt" -o "$folder/in/reference.v" "$@") > "$folder/reference.log" 2>&1; then
  tail -20 "$folder/reference.log"
  exit 2
fi

# Build the mutant's netlist. The search runs without the synthesis stages as hints, which led it
# to pair the changed register by name and left it without an answer.
echo "mutant equivalence: synthesis of $top from $mutant"
if ! (cd "$mutant" && "$synthesis" --top "$top" "${options[@]}" --threads "$threads" --same-polarity \
    --ignore-assertions -o "$folder/in/mutant.v" "$@") \
    > "$folder/synthesis.log" 2>&1; then
  tail -20 "$folder/synthesis.log"
  exit 2
fi
grep -o 'FLOW-040.*' "$folder/synthesis.log" | sed 's/^/  /' || true

# Let an unknown of the reference take any value only where the findings say the RTL leaves one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$folder/findings.txt"; then
  golden_x=dont_care
fi

# Hold the reset for RESET_EDGES edges, 2 by default, the least that the interface allows. The
# reset input stays free after that, so resets in mid-traffic are compared too.
liberty=$(printf "'%s', " "${libraries[@]}")
constants=""
if grep -qE '^ *input (\[[0-9:]+\] )?scan_en;' "$folder/in/reference.v"; then
  constants="constants: {scan_en: 0}"
fi
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/mutant.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: reset
reset: {rst_n: 0}
reset_cycles: ${RESET_EDGES:-2}
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
$constants
threads: $threads
budget_wall_s: $budget
report_json: 'equivalence.json'
JOB

# Exit 0 is a proof and 10 a difference shown by the checker. Anything else, a stop of this
# script included, is no answer.
echo "mutant equivalence: mutant against the original, budget $budget s, in $folder"
cd "$folder"
status=0
"$checker" --config job.yaml > equivalence.log 2>&1 &
checker_pid=$!
last=""
while kill -0 "$checker_pid" 2> /dev/null; do
  sleep 10
  line=$(grep -o 'search is at work.*' equivalence.log | tail -1 || true)
  if [ -n "$line" ] && [ "$line" != "$last" ]; then
    echo "  $line"
    last=$line
  fi
done
wait "$checker_pid" || status=$?
grep -o 'Found difference for PO: .*' equivalence.log | head -3 | sed 's/^/  /' || true
grep -o 'Verdict: .*' equivalence.log | tail -1 | cut -c1-240 || tail -5 equivalence.log
case $status in
  0) exit 0 ;;
  1) exit 10 ;;
  *) exit 2 ;;
esac
