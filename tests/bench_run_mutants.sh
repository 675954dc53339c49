#!/bin/bash
# Mutants answered by the wait list and completion tag tests

set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
work=$build/bench_run_mutants
make=${MAKE:-make}

# Each mutant replaces one line of one file in a copy of rtl/ and must fail its test
names=()
tests=()
files=()
froms=()
tos=()
add() {
  names+=("$1")
  tests+=("$2")
  files+=("$3")
  froms+=("$4")
  tos+=("$5")
}
completion=rtl/qps_completion.v
scheduler=rtl/qps_scheduler.v
pass_load="      assign pass_load = done_record & (done_tag[7:4] == i);"
mark_bits="            if (mark_valid & ~group_dup[i] & (mark_cpl[7:0] == i * 16 + b)) begin"
mark_load="                          | (mark_valid & ~group_dup[i] & (mark_cpl[7:4] == i))"
pass_bits="          if (done_tag[3:0] == b) begin"
pop="            wire        pop = update_return & (update_port == g);"
push="            wire        push = resolve_wait & (resolve_port == g);"
count="                    count <= push ? (count + 9'd1) : (count - 9'd1);"
add pass_map_3_on_2 completion_tags "$completion" "$pass_load" \
  "      assign pass_load = done_record & (done_tag[7:4] == ((i == 3) ? 2 : i));"
add pending_map_1_never_marks completion_tags "$completion" "$mark_bits" \
  "            if (mark_valid & ~group_dup[i] & (mark_cpl[7:0] == i * 16 + b) & (i != 1)) begin"
add pending_map_1_gate_shut completion_tags "$completion" "$mark_load" \
  "                          | (mark_valid & ~group_dup[i] & (mark_cpl[7:4] == i) & (i != 1))"
add pending_map_18_never_marks completion_tags "$completion" "$mark_bits" \
  "            if (mark_valid & ~group_dup[i] & (mark_cpl[7:0] == i * 16 + b) & !((i == 1) && (b == 2))) begin"
add pending_map_157_never_marks completion_tags "$completion" "$mark_bits" \
  "            if (mark_valid & ~group_dup[i] & (mark_cpl[7:0] == i * 16 + b) & !((i == 9) && (b == 13))) begin"
add pending_map_0_never_marks completion_tags "$completion" "$mark_bits" \
  "            if (mark_valid & ~group_dup[i] & (mark_cpl[7:0] == i * 16 + b) & !((i == 0) && (b == 0))) begin"
add pass_map_182_on_group completion_tags "$completion" "$pass_bits" \
  "          if ((done_tag[3:0] == b) | ((i == 11) && (b == 6))) begin"
add pass_map_32_never_written completion_tags "$completion" "$pass_bits" \
  "          if ((done_tag[3:0] == b) & !((i == 2) && (b == 0))) begin"
add pass_map_200_never_written completion_tags "$completion" "$pass_bits" \
  "          if ((done_tag[3:0] == b) & !((i == 12) && (b == 8))) begin"
add wait_4_pops_on_0 wait_lists "$scheduler" "$pop" \
  "            wire        pop = update_return & (update_port == ((g == 4) ? 0 : g));"
add wait_1_pops_on_6 wait_lists "$scheduler" "$pop" \
  "            wire        pop = update_return & (update_port == ((g == 1) ? 6 : g));"
add wait_0_pushes_on_4 wait_lists "$scheduler" "$push" \
  "            wire        push = resolve_wait & (resolve_port == ((g == 0) ? 4 : g));"
add wait_6_pushes_on_7 wait_lists "$scheduler" "$push" \
  "            wire        push = resolve_wait & (resolve_port == ((g == 6) ? 7 : g));"
add wait_0_count_bit_4_stuck wait_lists "$scheduler" "$count" \
  "                    count <= (push ? (count + 9'd1) : (count - 9'd1)) & ((g == 0) ? 9'h1EF : 9'h1FF);"
add wait_5_count_bit_5_stuck wait_lists "$scheduler" "$count" \
  "                    count <= (push ? (count + 9'd1) : (count - 9'd1)) & ((g == 5) ? 9'h1DF : 9'h1FF);"
add wait_3_count_bit_4_stuck wait_lists "$scheduler" "$count" \
  "                    count <= (push ? (count + 9'd1) : (count - 9'd1)) & ((g == 3) ? 9'h1EF : 9'h1FF);"

fail() {
  echo "bench run mutants: $1"
  echo "bench run mutants: FAIL"
  exit 1
}

# Run one test of the testbench on one copy of rtl/
run_test() {
  local test=$1
  local rtl_dir=$2
  local sim_dir=$3
  "$make" -s "bench-run-$test" BENCH_RUN_RTL_DIR="$rtl_dir" BENCH_RUN_DIR="$sim_dir" > "$sim_dir.log" 2>&1
}

rm -rf "$work"
mkdir -p "$work"

# Check that the RTL passes both tests
for test in wait_lists completion_tags; do
  echo "bench run mutants: control run of $test on rtl"
  if ! run_test "$test" rtl "$work/control_$test"; then
    tail -5 "$work/control_$test.log"
    fail "the RTL fails $test, so no mutant can be judged"
  fi
  echo "bench run mutants: $(tail -1 "$work/control_$test.log")"
done

caught=0
survived=()
total=${#names[@]}
for index in "${!names[@]}"; do
  name=${names[$index]}
  test=${tests[$index]}
  dir=$work/$name
  mkdir -p "$dir"
  cp -r rtl "$dir/"

  # Apply the mutant to exactly one line
  if ! FROM="${froms[$index]}" TO="${tos[$index]}" python3 - "$dir/${files[$index]}" <<'PY'
import os, sys
path = sys.argv[1]
text = open(path).read()
if text.count(os.environ["FROM"] + "\n") != 1:
    sys.exit(1)
open(path, "w").write(text.replace(os.environ["FROM"] + "\n", os.environ["TO"] + "\n"))
PY
  then
    fail "$name: the line to change is not in ${files[$index]} exactly once"
  fi

  # Expect the test to fail
  echo "bench run mutants: $((index + 1)) of $total, $name on $test"
  if run_test "$test" "$dir/rtl" "$dir/sim"; then
    echo "bench run mutants: $name survives $test"
    survived+=("$name")
  else
    echo "bench run mutants: $name caught: $(grep -m1 '^ERROR' "$dir/sim/$test/bench.log" || tail -1 "$dir/sim.log")"
    caught=$((caught + 1))
  fi
done

echo "bench run mutants: $caught of $total caught"
[ ${#survived[@]} -eq 0 ] || fail "${#survived[@]} survive: ${survived[*]}"
echo "bench run mutants: PASS"
