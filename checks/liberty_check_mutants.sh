#!/bin/bash
# Spoiled Liberty models

set -u
cd "$(dirname "$0")/.."
python=${PYTHON:-python3}
model=${MODEL:?MODEL is not set}
timing=${TIMING:?TIMING is not set}
work=${LIBERTY_CHECK_DIR:?LIBERTY_CHECK_DIR is not set}/mutants
bounds=(--load "${LOAD:?LOAD is not set}" --optimistic "${OPTIMISTIC:?}" --pessimistic "${PESSIMISTIC:?}"
  --clock-bound "${CLOCK:?}")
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
# "value" lowers the first value of its first table by 20, "first:N" adds N to that value, "table:N"
# adds N to every value of the first table, "drop" removes the whole group, and any other edit
# names a new related pin.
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
if edit == "value" or edit.startswith("first:"):
    change = -20 if edit == "value" else float(edit.split(":")[1])
    number = next(n for n in range(timing, len(lines)) if "values(" in lines[n])
    head, first, tail = re.match(r'(\s*values\(")([-0-9.]+)(.*)', lines[number]).groups()
    lines[number] = f"{head}{float(first) + change:g}{tail}"
    print(f"  {pin} {kind}: first value {first} -> {float(first) + change:g} at line {number + 1}")
elif edit.startswith("table:"):
    change = float(edit.split(":")[1])
    number = next(n for n in range(timing, len(lines)) if "values(" in lines[n])
    head, values, tail = re.match(r'(\s*values\(")([^"]*)(".*)', lines[number]).groups()
    lines[number] = head + ",".join(f"{float(value) + change:g}" for value in values.split(",")) + tail
    print(f"  {pin} {kind}: every value of the first table {change:+g} at line {number + 1}")
elif edit == "drop":
    first = next(n for n in range(timing, start, -1) if lines[n].strip() == "timing() {")
    indent = lines[first][:len(lines[first]) - len(lines[first].lstrip())]
    last = next(n for n in range(timing, len(lines)) if lines[n] == indent + "}")
    del lines[first:last + 1]
    print(f"  {pin} {kind}: group at lines {first + 1} to {last + 1} removed")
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
spoil "$work/min_period.lib" clk minimum_period first:-10 || exit 1
spoil "$work/pulse_width.lib" axi_clk min_pulse_width first:-0.5 || exit 1
spoil "$work/clock_tree.lib" clk min_clock_tree_path table:0.05 || exit 1
spoil "$work/no_min_period.lib" axi_clk minimum_period drop || exit 1
grep -v -E '^(min_period|min_pulse_width|clock_tree_(min|max))\s' "$timing" > "$work/no_clock_figures.tsv"
head -c $(($(stat -c %s "$model") / 2)) "$model" > "$work/truncated.lib"
head -1 "$timing" > "$work/no_figures.tsv"
rm -f "$work/missing.lib" "$work/missing.tsv"

check model pass "PASS$" "$model" "$timing"
check setup_value fail "over: setup db_valid clk rise" "$work/setup_value.lib" "$timing"
check related_pin fail "model only: hold db_desc\[5\] axi_clk" "$work/related_pin.lib" "$timing"
check min_period fail "over: min_period clk clk rise -: .* optimistic by (9\.99|10\.0)" \
  "$work/min_period.lib" "$timing"
check pulse_width fail "over: min_pulse_width axi_clk axi_clk rise -: .* optimistic by 0\.5" \
  "$work/pulse_width.lib" "$timing"
check clock_tree fail "over: clock_tree_min clk clk rise rise: .* optimistic by 0\.0[45]" \
  "$work/clock_tree.lib" "$timing"
check no_min_period fail "lacking: the model has no minimum period \(rise\) for axi_clk" \
  "$work/no_min_period.lib" "$timing"
check no_clock_figures fail "lacking: the timing has no clock pin" "$model" "$work/no_clock_figures.tsv"
check other_corner fail "compared, .* [1-9][0-9,]* over" "${model/_slow/_fast}" "$timing"
check other_mode fail "timing only: hold rst_n clk" "$model" "${timing/func_/shift_}"
check truncated fail "ERROR .*truncated.lib: line [0-9]+" "$work/truncated.lib" "$timing"
check missing_model fail "ERROR .*cannot read" "$work/missing.lib" "$timing"
check missing_timing fail "ERROR .*cannot read" "$model" "$work/missing.tsv"
check no_figures fail "ERROR .*no figures" "$model" "$work/no_figures.tsv"

echo "liberty_check_mutant: $passed as expected, $failed not"
[ $failed -eq 0 ]
