#!/bin/bash
# Spoiled Liberty models

set -u
cd "$(dirname "$0")/.."
python=${PYTHON:-python3}
model=${MODEL:?MODEL is not set}
timing=${TIMING:?TIMING is not set}
work=${LIBERTY_CHECK_DIR:?LIBERTY_CHECK_DIR is not set}/mutants
bounds=(--load "${LOAD:?LOAD is not set}" --optimistic "${OPTIMISTIC:?}" --pessimistic "${PESSIMISTIC:?}")
passed=0
failed=0

for path in "$model" "${model/_slow/_fast}" "$timing" "${timing/func_/shift_}"; do
  if [ ! -f "$path" ]; then
    echo "liberty_check_mutant: FAIL no file $path (run make liberty_check first)"
    exit 1
  fi
done
mkdir -p "$work"

# Run the comparison and hold its exit status and last line to the expectation
check() {
  local name=$1 expected=$2 pattern=$3 copy=$4 figures=$5
  local output status line
  output=$("$python" checks/liberty_mode_check.py "$copy" "$figures" --label "$name" "${bounds[@]}" 2>&1)
  status=$?
  line=$(printf '%s\n' "$output" | grep -m1 -E "$pattern")
  if { [ "$expected" = pass ] && [ $status -eq 0 ]; } || { [ "$expected" = fail ] && [ $status -ne 0 ]; } \
    && [ -n "$line" ]; then
    echo "liberty_check_mutant: ok   $name: exit $status, $line"
    passed=$((passed + 1))
  else
    echo "liberty_check_mutant: MISS $name: exit $status, expected $expected with /$pattern/"
    printf '%s\n' "$output" | tail -3
    failed=$((failed + 1))
  fi
}

# Spoil one arc of a copy
# Each edit takes the first timing group of the pin whose type matches, and fails if it finds none.
spoil() {
  local copy=$1 pin=$2 type=$3 edit=$4
  "$python" - "$model" "$copy" "$pin" "$type" "$edit" <<'EOF'
import re
import sys

source, copy, pin, kind, edit = sys.argv[1:]
lines = open(source, encoding="latin-1").read().split("\n")
start = lines.index(f'    pin("{pin}") {{')
timing = None
for number in range(start, len(lines)):
    if lines[number].strip() == f"timing_type : {kind};":
        timing = number
        break
    if number > start and lines[number].startswith("    pin("):
        break
if timing is None:
    sys.exit(f"no {kind} arc on {pin}")
if edit == "value":
    number = next(n for n in range(timing, len(lines)) if "values(" in lines[n])
    head, first, tail = re.match(r'(\s*values\(")([-0-9.]+)(.*)', lines[number]).groups()
    lines[number] = f"{head}{float(first) - 20:g}{tail}"
    print(f"  {pin} {kind}: first value {first} -> {float(first) - 20:g} at line {number + 1}")
else:
    number = next(n for n in range(timing, start, -1) if "related_pin" in lines[n])
    old = lines[number]
    lines[number] = re.sub(r'"[^"]*"', f'"{edit}"', old)
    print(f"  {pin} {kind}: {old.strip()} -> {lines[number].strip()} at line {number + 1}")
open(copy, "w", encoding="latin-1").write("\n".join(lines))
EOF
}

# Build the spoiled copies from the model as written
spoil "$work/setup_value.lib" db_valid setup_rising value || exit 1
spoil "$work/related_pin.lib" "db_desc[5]" hold_rising axi_clk || exit 1
head -c $(($(stat -c %s "$model") / 2)) "$model" > "$work/truncated.lib"
head -1 "$timing" > "$work/no_figures.tsv"
rm -f "$work/missing.lib" "$work/missing.tsv"

check model pass "PASS$" "$model" "$timing"
check setup_value fail "over: setup db_valid clk rise" "$work/setup_value.lib" "$timing"
check related_pin fail "model only: hold db_desc\[5\] axi_clk" "$work/related_pin.lib" "$timing"
check other_corner fail "compared, .* [1-9][0-9,]* over" "${model/_slow/_fast}" "$timing"
check other_mode fail "timing only: hold rst_n clk" "$model" "${timing/func_/shift_}"
check truncated fail "ERROR .*truncated.lib: line [0-9]+" "$work/truncated.lib" "$timing"
check missing_model fail "ERROR .*cannot read" "$work/missing.lib" "$timing"
check missing_timing fail "ERROR .*cannot read" "$model" "$work/missing.tsv"
check no_figures fail "ERROR .*no figures" "$model" "$work/no_figures.tsv"

echo "liberty_check_mutant: $passed as expected, $failed not"
[ $failed -eq 0 ]
