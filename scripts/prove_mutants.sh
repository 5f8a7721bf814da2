#!/bin/bash
# Mutant proofs
#
# usage: scripts/prove_mutants.sh FOLDER [PATCH ...]
# Proves each mutant of tests/mutants/proofs.txt (or only the patches named) against the original
# RTL, with the equivalence checker or with the miter of open tools as the list says, and checks
# that each control mutant is found.
set -u
cd "$(dirname "$0")/.."

folder=$1
shift
list=tests/mutants/proofs.txt
mkdir -p "$folder"

passed=0
failed=0
report=()

while read -r patch design cone boxes method expect; do
  case $patch in
    ''|'#'*) continue ;;
  esac
  if [ $# -gt 0 ] && [[ " $* " != *" $patch "* ]]; then
    continue
  fi
  name=${patch%.patch}
  work=$folder/$name
  echo "== $name: cone $cone, $method, expected $expect"
  start=$(date +%s)

  # copy the sources, then mutate the second copy by the patch's context
  rm -rf "$work"
  mkdir -p "$work/original" "$work/mutant"
  for side in original mutant; do
    cp -r rtl "$work/$side/rtl"
    mkdir -p "$work/$side/tests/mutants"
    cp tests/mutants/*.sv "$work/$side/tests/mutants/"
  done
  if ! patch -p1 -F3 --no-backup-if-mismatch -d "$work/mutant" < "tests/mutants/$patch" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log"
    echo "$name: FAIL (the patch does not apply)"
    failed=$((failed + 1))
    report+=("$name: patch does not apply")
    continue
  fi
  head -1 "tests/mutants/$patch" | sed 's/^/  /'

  # sources in the order of the design, the SRAM model and the proof harnesses last
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  extra=""
  [[ $boxes == *fakeram_256x64* ]] && extra="rtl/models/fakeram_256x64.sv"
  [ "$boxes" = "-" ] && boxes=""
  case $method in
    checker) prover=tools/mutant_equivalence.sh ;;
    miter) prover=scripts/mutant_miter.sh ;;
    *) prover=false ;;
  esac
  # shellcheck disable=SC2086
  BLACKBOXES=${boxes//,/ } "$prover" "$cone" "$work/original" "$work/mutant" "$work/proof" \
    $extra $files tests/mutants/*.sv
  status=$?
  seconds=$(( $(date +%s) - start ))

  case $expect:$status in
    equal:0) verdict="PASS (proved equal)" ;;
    different:10) verdict="PASS (difference found, as expected)" ;;
    equal:10) verdict="FAIL (a difference was found)" ;;
    different:0) verdict="FAIL (proved equal)" ;;
    *) verdict="FAIL (no answer)" ;;
  esac
  echo "$name: $verdict in $seconds s"
  report+=("$name: $verdict, $seconds s")
  if [[ $verdict == PASS* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done < "$list"

echo "== summary"
for line in "${report[@]}"; do
  echo "  $line"
done
echo "mutant proofs: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
