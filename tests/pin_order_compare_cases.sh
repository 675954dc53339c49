#!/bin/bash
# Spoiled pin orders for the pin order comparison

set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
layout=${LAYOUT_DEF:-$build/place/jorunna_qps.def}
python=${PYTHON:-python3}
work=$build/pin_order_compare_cases
passed=0
failed=0

if [ ! -f "$layout" ]; then
  echo "pin order cases: FAIL no file $layout"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Keep the header, outline and pins, which are all that the comparison reads
awk '{ print } /^END PINS/ { exit }' "$layout" > "$work/control.def"
if ! grep -q '^END PINS' "$work/control.def"; then
  echo "pin order cases: FAIL no PINS section in $layout"
  exit 1
fi

# Swap the names of two neighbouring completion inputs
sed -e 's/^\( *\)- cpl0_valid + NET cpl0_valid /\1- SWAPPED_A + NET SWAPPED_A /' \
  -e 's/^\( *\)- cpl0_data\[0\] + NET cpl0_data\[0\] /\1- cpl0_valid + NET cpl0_valid /' \
  -e 's/^\( *\)- SWAPPED_A + NET SWAPPED_A /\1- cpl0_data[0] + NET cpl0_data[0] /' \
  "$work/control.def" > "$work/swapped.def"

# Drop one register port
awk '/^ *- s_axi_rready / { skip = 1 } !skip { print } skip && /;[[:space:]]*$/ { skip = 0 }' \
  "$work/control.def" > "$work/dropped.def"

# Run the comparison and hold its exit status and last line to the expectation
check() {
  local name=$1 expected=$2 pattern=$3
  local output status line
  echo "pin order cases: running $name"
  output=$("$python" checks/pin_order_compare.py "$layout" "$work/$name.def" 2>&1)
  status=$?
  printf '%s\n' "$output" > "$work/$name.log"
  line=$(printf '%s\n' "$output" | tail -1)
  if cmp -s "$work/$name.def" "$work/control.def" && [ "$name" != control ]; then
    echo "pin order cases: MISS $name: the spoiled copy equals the control"
    failed=$((failed + 1))
  elif [ $status -eq "$expected" ] && printf '%s\n' "$output" | grep -qE "$pattern"; then
    echo "pin order cases: ok   $name: exit $status, $line"
    passed=$((passed + 1))
  else
    echo "pin order cases: MISS $name: exit $status, expected $expected with /$pattern/, $line"
    failed=$((failed + 1))
  fi
}

check control 0 'PASS: every port'
check swapped 1 'south: .*first difference'
check dropped 1 'ports missing: s_axi_rready'
echo "pin order cases: $passed passed, $failed missed"
[ $failed -eq 0 ]
