#!/bin/bash
# Sequential equivalence of a mutated design by a miter of open tools
#
# usage: scripts/mutant_miter.sh TOP ORIGINAL MUTANT FOLDER FILE...   (exit 0 equal, 10 different)
# Both designs start from all registers at zero, as sign-off's own mutant proof does, and every
# input (the reset included) is free in every cycle. MITER_BUDGET bounds the proof in seconds.
set -euo pipefail
trap 'echo "mutant miter: stopped at line $LINENO"; exit 2' ERR

top=$1
original=$2
mutant=$3
folder=$4
shift 4
budget=${MITER_BUDGET:-600}

rm -rf "$folder"
mkdir -p "$folder"
folder=$(realpath "$folder")

# flatten each design into a module of its own
for side in original mutant; do
  source_folder=$original
  name=gold
  if [ "$side" = mutant ]; then
    source_folder=$mutant
    name=gate
  fi
  echo "mutant miter: reading the $side design"
  if ! (cd "$source_folder" && yosys -q -l "$folder/$side.log" -p "read_slang $* --top $top \
      --ignore-assertions --allow-use-before-declare; hierarchy -top $top; proc; flatten; \
      hierarchy -top $top; rename $top $name; write_rtlil $folder/$name.il") > /dev/null 2>&1; then
    grep -m 5 -i 'error' "$folder/$side.log" || tail -5 "$folder/$side.log"
    exit 2
  fi
done

# Join them on shared inputs. An unknown becomes zero alike in both, and the reset synchronizers'
# asynchronous clear is modelled on the clock's cycles.
echo "mutant miter: building the miter"
if ! yosys -q -l "$folder/miter.log" -p "read_rtlil $folder/gold.il; read_rtlil $folder/gate.il; \
    miter -equiv -flatten gold gate miter; hierarchy -top miter; async2sync; memory; opt -fast; \
    setundef -undriven -zero; setundef -zero; setundef -init -zero; techmap; opt -fast; dffunmap; \
    aigmap; opt_clean; write_aiger -zinit $folder/miter.aig" > /dev/null 2>&1; then
  grep -m 5 -i 'error' "$folder/miter.log" || tail -5 "$folder/miter.log"
  exit 2
fi
read -r _ _ inputs registers _ gates < <(head -1 "$folder/miter.aig")
echo "  miter: $inputs inputs, $registers registers, $gates and-gates"

# Prove that the miter's output never rises. Only "Networks are equivalent" passes, and a trace
# that raises it is a difference.
echo "mutant miter: induction on the miter, budget $budget s"
status=0
timeout "$budget" yosys-abc -c "read_aiger $folder/miter.aig; print_stats; dprove -v" > "$folder/proof.log" 2>&1 \
  || status=$?
grep -E 'Networks are|asserted|UNDECIDED' "$folder/proof.log" | tail -2 | sed 's/^/  /' || true
if [ "$status" -ne 0 ]; then
  echo "mutant miter: no answer (exit $status)"
  exit 2
fi
if grep -q '^Networks are equivalent' "$folder/proof.log"; then
  exit 0
fi
if grep -qiE 'Networks are not equivalent|asserted in frame' "$folder/proof.log"; then
  exit 10
fi
exit 2
