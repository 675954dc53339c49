#!/bin/bash
# Mutants of the REVISION register

set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
work=$build/revision_mutants
make=${MAKE:-make}
csr=rtl/qps_csr.v
metal_bit=rtl/qps_metal_bit.v

word="  localparam [13:0] WORD_REVISION = 14'd17;"
base="  localparam [7:0]  BASE_REVISION = 8'd3;"
metal="  localparam [3:0]  METAL_REVISION = 4'd0;"
read_mapped="  assign read_mapped = (ar_word <= WORD_REVISION);"
write_mapped="  assign write_mapped = (aw_word <= WORD_REVISION);"
read_error="  assign read_error = ~read_mapped | ((read_limit | read_bist_ctrl) & core_blocked);"
read_value="      WORD_REVISION: read_value = {16'd0, BASE_REVISION, 4'd0, metal_revision};"
parameter="        .VALUE (METAL_REVISION[m])"
tie="  assign value = VALUE ? high : low;"

# Each mutant replaces one line of one file in a copy of rtl/
names=()
files=()
froms=()
tos=()
add() {
  names+=("$1")
  files+=("$2")
  froms+=("$3")
  tos+=("$4")
}
add base_2 "$csr" "$base" "  localparam [7:0]  BASE_REVISION = 8'd2;"
add base_4 "$csr" "$base" "  localparam [7:0]  BASE_REVISION = 8'd4;"
add base_0 "$csr" "$base" "  localparam [7:0]  BASE_REVISION = 8'd0;"
add metal_1 "$csr" "$metal" "  localparam [3:0]  METAL_REVISION = 4'd1;"
add metal_8 "$csr" "$metal" "  localparam [3:0]  METAL_REVISION = 4'd8;"
add word_18 "$csr" "$word" "  localparam [13:0] WORD_REVISION = 14'd18;"
add read_bound_free_tags "$csr" "$read_mapped" "  assign read_mapped = (ar_word <= WORD_FREE_TAGS);"
add read_bound_past "$csr" "$read_mapped" "  assign read_mapped = (ar_word <= WORD_REVISION + 14'd1);"
add write_bound_free_tags "$csr" "$write_mapped" "  assign write_mapped = (aw_word <= WORD_FREE_TAGS);"
add fields_swapped "$csr" "$read_value" "      WORD_REVISION: read_value = {16'd0, 4'd0, metal_revision, BASE_REVISION};"
add base_shifted "$csr" "$read_value" "      WORD_REVISION: read_value = {16'd0, 4'd0, BASE_REVISION, metal_revision};"
add value_zero "$csr" "$read_value" "      WORD_REVISION: read_value = 32'd0;"
add base_gated_by_core "$csr" "$read_value" \
  "      WORD_REVISION: read_value = {16'd0, BASE_REVISION & {8{~core_blocked}}, 4'd0, metal_revision};"
add base_after_settle "$csr" "$read_value" \
  "      WORD_REVISION: read_value = {16'd0, BASE_REVISION & {8{settle_count[6]}}, 4'd0, metal_revision};"
add error_in_core_reset "$csr" "$read_error" \
  "  assign read_error = ~read_mapped | ((read_limit | read_bist_ctrl | (ar_word == WORD_REVISION)) & core_blocked);"
add parameter_inverted "$csr" "$parameter" "        .VALUE (~METAL_REVISION[m])"
add tie_inverted "$metal_bit" "$tie" "  assign value = VALUE ? low : high;"

fail() {
  echo "revision mutants: $1"
  echo "revision mutants: FAIL"
  exit 1
}

# Run the revision test on one copy of rtl/
run_test() {
  local rtl_dir=$1
  local sim_dir=$2
  "$make" -s revision-sim REVISION_RTL_DIR="$rtl_dir" REVISION_SIM_DIR="$sim_dir" > "$sim_dir.log" 2>&1
}

# Check the lines that the mutants replace
for index in "${!names[@]}"; do
  file=${files[$index]}
  [ -s "$file" ] || fail "no $file"
  [ "$(grep -cxF -- "${froms[$index]}" "$file")" -eq 1 ] \
    || fail "${names[$index]}: the line to change is not in $file exactly once: ${froms[$index]}"
done
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# The RTL itself must pass
echo "revision mutants: control run on rtl"
if ! run_test rtl "$work/control"; then
  tail -5 "$work/control.log"
  fail "the RTL fails the revision test, so no mutant can be judged"
fi
echo "revision mutants: control passes"

caught=0
survived=()
broken=()
total=${#names[@]}
for index in "${!names[@]}"; do
  name=${names[$index]}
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
    echo "revision mutants: $name NOT APPLIED"
    broken+=("$name")
    continue
  fi

  # A mutant is caught only by the bench's own failure, never by a crash or a time-out
  echo "revision mutants: $((index + 1)) of $total, $name"
  run_test "$dir/rtl" "$dir/sim"
  status=$?
  log=$dir/sim/rtl/bench.log
  if [ "$status" -eq 0 ]; then
    echo "revision mutants: $name SURVIVED"
    survived+=("$name")
  elif grep -q '^BENCH FAIL' "$log" 2>/dev/null; then
    echo "revision mutants: $name caught: $(grep -m1 '^ERROR' "$log")"
    caught=$((caught + 1))
  else
    echo "revision mutants: $name NO VERDICT, see $dir/sim.log"
    broken+=("$name")
  fi
done

echo "revision mutants: $caught of $total caught in $(( $(date +%s) - start )) s"
[ ${#survived[@]} -eq 0 ] || echo "revision mutants: ${#survived[@]} survived: ${survived[*]}"
[ ${#broken[@]} -eq 0 ] || echo "revision mutants: ${#broken[@]} not run: ${broken[*]}"
[ "$caught" -eq "$total" ] || { echo "revision mutants: FAIL"; exit 1; }
echo "revision mutants: PASS"
