#!/bin/bash
# Equivalence of a placed netlist with its RTL
#
# usage: tools/equivalence.sh TOP NETLIST STAGES FOLDER RTL...
# STAGES is the folder that synthesis wrote with --stages. The libraries come from LIBERTY (the slow
# corner, as synthesis read it); THREADS and EQUIVALENCE_BUDGET (seconds) bound the run.
set -euo pipefail

top=$1
netlist=$2
stages=$3
folder=$4
shift 4
synthesis=${SYNTHESIS:-gatesyn}
checker=${EQUIVALENCE:-eqcheck}
threads=${THREADS:-4}
budget=${EQUIVALENCE_BUDGET:-900}
read -r -a libraries <<< "${LIBERTY:?LIBERTY names no library}"
template=$(dirname "$0")/equivalence_job.yaml.in

for input in "$netlist" "$stages" "${libraries[@]}" "$@"; do
  [ -e "$input" ] || { echo "equivalence: $input is missing"; exit 1; }
done

# eqcheck refuses a path through a link and inputs in its working folder, so the job runs in the
# real folder and its inputs lie one folder below.
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")

# reference from the RTL, without the scan outputs that only the netlist drives
echo "equivalence: reference of $top from $# RTL files"
lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done
if ! "$synthesis" ref --top "$top" "${lib_options[@]}" --remove-port scan_out \
    --findings "$folder/findings.txt" -o "$folder/in/reference.v" "$@" > "$folder/reference.log" 2>&1; then
  tail -20 "$folder/reference.log"
  exit 1
fi

# Let an unknown of the reference take any value only where the findings say the RTL leaves one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$folder/findings.txt"; then
  golden_x=dont_care
  echo "equivalence: the RTL leaves values unknown, so they may take any value:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$folder/findings.txt" | sed 's/^/  /'
fi

# netlist copy with scan_out turned into an inner wire
python3 - "$netlist" "$folder/in/netlist.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text, ports = re.subn(r"\n\s*scan_out,", "", text, count=1)
text, outputs = re.subn(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", text, count=1)
if ports != 1 or outputs != 1:
    sys.exit("equivalence: scan_out is not a port of the netlist")
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$stages" "$folder/in/stages"

# job
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCK@|clk|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" "$template" > "$folder/job.yaml"

# Only exit 0 is a proof: 1 is a difference, and 2 an open answer that may hide one.
echo "equivalence: $netlist against the RTL of $top, in $folder"
cd "$folder"
status=0
"$checker" --config job.yaml > equivalence.log 2>&1 || status=$?
grep -o 'Verdict: .*' equivalence.log | cut -c1-200 || tail -5 equivalence.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL (exit $status), see $folder/equivalence.log"
  exit 1
fi
echo "equivalence: PASS"
