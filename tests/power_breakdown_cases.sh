#!/bin/bash
# Bad inputs of the power breakdown

set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
netlist=${NETLIST:-$build/final/jorunna_qps.v}
table=${POWER_TABLE:-$build/signoff/jorunna_qps/power/instances.tsv}
activity=${ACTIVITY:-$build/signoff/jorunna_qps/activity/activity.tcl}
report=${REPORT:-$build/signoff/jorunna_qps/report.json}
python=${PYTHON:-python3}
cases=tests/cases/power_breakdown
work=$build/power_breakdown_cases
passed=0
failed=0

for path in "$netlist" "$table" "$activity" "$report"; do
  if [ ! -f "$path" ]; then
    echo "power_breakdown cases: FAIL no file $path"
    exit 1
  fi
done
mkdir -p "$work"

# Run the breakdown and hold its exit status and FAIL line to the expectation
check() {
  local name=$1 expected=$2 pattern=$3
  shift 3
  local output status line
  output=$("$python" checks/power_breakdown.py --out "$work/$name" "$@" 2>&1)
  status=$?
  line=$(printf '%s\n' "$output" | grep -m1 -E "$pattern")
  if [ "$expected" = pass ] && [ $status -eq 0 ] && [ -n "$line" ]; then
    echo "power_breakdown cases: ok   $name: exit $status, $line"
    passed=$((passed + 1))
  elif [ "$expected" = fail ] && [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "power_breakdown cases: ok   $name: exit $status, $line"
    passed=$((passed + 1))
  else
    echo "power_breakdown cases: MISS $name: exit $status, expected $expected with /$pattern/"
    printf '%s\n' "$output" | tail -3
    failed=$((failed + 1))
  fi
}

# Build the bad inputs from the release's own files
cat "$table" $cases/unknown_instance.tsv > "$work/unknown_instance.tsv"
cat "$table" $cases/bad_number.tsv > "$work/bad_number.tsv"
cat "$table" $cases/floating_cell.tsv > "$work/floating_cell.tsv"
sed "/^endmodule/e cat $cases/floating_cell.v" "$netlist" > "$work/floating_cell.v"
grep -v '^set "::so::activity(clk)"' "$activity" > "$work/no_clk.tcl"

release=(--table "$table" --activity "$activity" --netlist "$netlist" --report "$report")
check release pass "PASS logic" "${release[@]}"
check missing_column fail "FAIL .*lacks the column switching_w" \
  "${release[@]}" --table $cases/missing_column.tsv
check unknown_instance fail "FAIL .*not in the netlist" \
  "${release[@]}" --table "$work/unknown_instance.tsv"
check bad_number fail "FAIL .*unparsable number" \
  "${release[@]}" --table "$work/bad_number.tsv"
check floating_cell fail "FAIL .*cannot be placed in a unit" \
  "${release[@]}" --table "$work/floating_cell.tsv" --netlist "$work/floating_cell.v"
check no_clk fail "FAIL .*no activity for clk" \
  "${release[@]}" --activity "$work/no_clk.tcl"
check report_off fail "FAIL .*off the report" \
  "${release[@]}" --report $cases/report_off.json

echo "power_breakdown cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
