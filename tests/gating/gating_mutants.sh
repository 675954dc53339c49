#!/bin/bash
# Mutants of the new clock-gate enables

set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build}
work=${GATING_DIR:-$build/gating}/mutants
old=${GATING_OLD:-$build/gating/release-1.2}
rtl_dir=${GATING_RTL_DIR:-rtl}
map=${GATING_MAP:-tests/gating/counterparts.txt}
enables=${GATING_ENABLES:-tests/gating/enables.txt}
match=${GATING_MUTANTS:-.}
make=${MAKE:-make}

fail() {
  echo "gating mutants: $1"
  echo "gating mutants: FAIL"
  exit 1
}

# Run the lockstep check on one copy of rtl/, stopping at the first failing test
run_check() {
  local rtl=$1
  local dir=$2
  "$make" -s gating-test GATING_RTL_DIR="$rtl" GATING_DIR="$dir" GATING_OLD="$old" GATING_MAP="$map" \
    GATING_ENABLES="$enables" GATING_STOP=1 > "$dir.log" 2>&1
}

rm -rf "$work"
mkdir -p "$work"
[ -s "$old/design.json" ] || fail "no release 1.2 copy in $old"

# The RTL itself must pass
echo "gating mutants: control run on $rtl_dir"
if ! run_check "$rtl_dir" "$work/control"; then
  tail -5 "$work/control.log"
  fail "the RTL fails the lockstep check, so no mutant can be judged"
fi
echo "gating mutants: control passes"

# Write one copy of the RTL for each mutant
rtl=$(python3 -c '
import json, sys
print(" ".join(p.replace("rtl/", sys.argv[1] + "/", 1) for p in json.load(open("design.json"))["files"]))
' "$rtl_dir")
python3 tests/gating/make_checker.py --old "$old" --map "$map" --enables "$enables" --out "$work/checker" \
  --mutants "$work/copies" $rtl > "$work/copies.log" 2>&1 || { tail -5 "$work/copies.log"; fail "the mutants could not be written"; }

caught=0
survived=0
broken=0
total=0
while IFS=$'\t' read -r name folder what; do
  [[ "$name" =~ $match ]] || continue
  if [ "$folder" = none ]; then
    echo "mutant $name: not made, $what"
    continue
  fi
  total=$((total + 1))
  dir=$work/$name
  mkdir -p "$dir"

  # A mutant is caught only by a mismatch, never by a crash or a time-out
  run_check "$folder" "$dir"
  status=$?
  first=$(grep -h -m1 '^MISMATCH' "$dir"/*.out 2>/dev/null | head -1)
  if [ "$status" -eq 0 ]; then
    echo "mutant $name: SURVIVED ($what)"
    survived=$((survived + 1))
  elif [ -n "$first" ] && grep -q '^GATING FAIL' "$dir"/*/gating.log; then
    echo "mutant $name: caught in $(grep -l '^MISMATCH' "$dir"/*.out | xargs -n1 basename | sed 's/\.out$//')"
    echo "  $first"
    caught=$((caught + 1))
  else
    echo "mutant $name: NO MISMATCH, see $dir.log"
    broken=$((broken + 1))
  fi
done < "$work/copies/mutants.txt"

echo "gating mutants: $caught caught, $survived survived, $broken failed without a mismatch, of $total"
[ "$total" -gt 0 ] || fail "no mutant was run"
[ "$caught" -eq "$total" ] || { echo "gating mutants: FAIL"; exit 1; }
echo "gating mutants: PASS"
