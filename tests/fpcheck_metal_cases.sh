#!/bin/bash
# Spoiled metal revision cells for the floorplan check

set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
placed=${PLACED_DEF:-$build/place/jorunna_qps.def}
floorplan=${FLOORPLAN_DEF:-$build/floorplan/jorunna_qps.def}
csr=${CSR_RTL:-rtl/qps_csr.v}
openroad=${OPENROAD:-openroad}
work=$build/fpcheck_metal_cases
passed=0
failed=0
start=$(date +%s)

for path in "$placed" "$floorplan" "$csr"; do
  if [ ! -f "$path" ]; then
    echo "fpcheck metal cases: FAIL no file $path"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# Run the floorplan check and hold its exit status, its FAIL line and its count of failed checks
# to the expectation
check() {
  local name=$1 def=$2 rtl=$3 expected=$4 pattern=$5
  local output status line count
  echo "fpcheck metal cases: running $name"
  output=$(FLOORPLAN_DEF="$floorplan" PLACED_DEF="$def" CSR_RTL="$rtl" FLOW_DIR=flow \
    "$openroad" -no_init -exit checks/floorplan_check.tcl 2>&1)
  status=$?
  printf '%s\n' "$output" > "$work/$name.log"
  line=$(printf '%s\n' "$output" | grep -m1 -E "$pattern")
  count=$(printf '%s\n' "$output" | grep -oE '^fpcheck: [0-9]+ checks, [0-9]+ failed' | awk '{ print $4 }')
  if { { [ "$expected" = 0 ] && [ $status -eq 0 ]; } || { [ "$expected" != 0 ] && [ $status -ne 0 ]; }; } \
    && [ -n "$line" ] && [ "$count" = "$expected" ]; then
    echo "fpcheck metal cases: ok   $name: exit $status, $count failed, $line"
    passed=$((passed + 1))
  else
    echo "fpcheck metal cases: MISS $name: exit $status, ${count:-no count of} failed, expected $expected with /$pattern/"
    printf '%s\n' "$output" | grep -E '^fpcheck: FAIL' | head -5
    failed=$((failed + 1))
  fi
}

# Make a spoiled copy and require it to differ from the original
spoil() {
  local original=$1 copy=$2
  shift 2
  "$@" "$original" > "$copy"
  if cmp -s "$original" "$copy"; then
    echo "fpcheck metal cases: MISS $(basename "$copy"): the copy is not changed"
    failed=$((failed + 1))
  fi
}

# Move bit 2's tie-low three sites east
echo "fpcheck metal cases: writing the spoiled copies in $work"
site=$(awk '$1 == "ROW" { print $(NF - 2); exit }' "$placed")
spoil "$placed" "$work/pulled_apart.def" awk -v step=$((3 * site)) \
  '/^ *- u_csr\.g_metal\\\[2\\\]\.u_cell\.u_tie_low / { for (k = 1; k < NF; k++) if ($k == "(") { $(k + 1) += step; break } } { print }'

# Swap bit 1's nets between its two tie outputs
spoil "$placed" "$work/other_tie.def" sed \
  -e 's/( u_csr\.g_metal\\\[1\\\]\.u_cell\.u_tie_low L )/( TIE_SWAP_HIGH )/' \
  -e 's/( u_csr\.g_metal\\\[1\\\]\.u_cell\.u_tie_high H )/( u_csr.g_metal\\[1\\].u_cell.u_tie_low L )/' \
  -e 's/( TIE_SWAP_HIGH )/( u_csr.g_metal\\[1\\].u_cell.u_tie_high H )/'

# Leave bit 0's pair placed but not fixed
spoil "$placed" "$work/not_fixed.def" sed -E \
  '/^ *- u_csr\.g_metal\\\[0\\\]\.u_cell\.u_tie_(high|low) /s/\+ FIXED/+ PLACED/'

# Give the RTL a metal revision of 4, which the layout does not carry, and one that is no number
spoil "$csr" "$work/revision_4.v" sed -E "s/(METAL_REVISION *= *)[^;]*;/\14'd4;/"
spoil "$csr" "$work/revision_expression.v" sed -E "s/(METAL_REVISION *= *)[^;]*;/\1BASE_REVISION[3:0];/"

check placed "$placed" "$csr" 0 "^fpcheck: PASS metal bit 3:"
check pulled_apart "$work/pulled_apart.def" "$csr" 1 "^fpcheck: FAIL metal bit 2: .*not abutting"
check other_tie "$work/other_tie.def" "$csr" 1 "^fpcheck: FAIL metal bit 1: .*on the tie-low has no load.*open tie-high output on net"
check not_fixed "$work/not_fixed.def" "$csr" 1 "^fpcheck: FAIL metal bit 0: .*tie-high PLACED, not FIXED"
check revision_4 "$placed" "$work/revision_4.v" 1 "^fpcheck: FAIL metal bit 2: .*on the tie-high has no load"
check revision_expression "$placed" "$work/revision_expression.v" 5 "^fpcheck: FAIL metal revision value: no single METAL_REVISION number"

echo "fpcheck metal cases: $passed passed, $failed failed in $(( $(date +%s) - start ))s"
if [ $failed -eq 0 ]; then
  echo "fpcheck metal cases: PASS"
else
  echo "fpcheck metal cases: FAIL"
  exit 1
fi
