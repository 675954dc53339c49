#!/bin/bash
# Mutants of the counter stop rule

set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
work=$build/counter_mutants
make=${MAKE:-make}
csr=rtl/qps_csr.v

stops="localparam [COUNTERS-1:0] STOPS = 7'b1110010;"
enable="assign counter_enable = ~axi_rst_n | counter_clear[c] | ((|increment) & ~(STOPS[c] & value[31]));"

# Each mutant replaces one line of the stop rule in a copy
names=()
froms=()
tos=()
add() {
  names+=("$1")
  froms+=("$2")
  tos+=("$3")
}
add no_stop "$enable" "assign counter_enable = ~axi_rst_n | counter_clear[c] | (|increment);"
add inverted_bit "$enable" "assign counter_enable = ~axi_rst_n | counter_clear[c] | ((|increment) & ~(STOPS[c] & ~value[31]));"
add bit_30 "$enable" "assign counter_enable = ~axi_rst_n | counter_clear[c] | ((|increment) & ~(STOPS[c] & value[30]));"
add or_increment "$enable" "assign counter_enable = ~axi_rst_n | counter_clear[c] | ((|increment) | ~(STOPS[c] & value[31]));"
add stop_blocks_clear "$enable" "assign counter_enable = ~axi_rst_n | ((counter_clear[c] | (|increment)) & ~(STOPS[c] & value[31]));"
add stop_blocks_reset "$enable" "assign counter_enable = counter_clear[c] | ((~axi_rst_n | (|increment)) & ~(STOPS[c] & value[31]));"
for bit in 0 1 2 3 4 5 6; do
  flipped=$(python3 -c "print(format(0b1110010 ^ (1 << $bit), '07b'))")
  add "stops_bit_$bit" "$stops" "localparam [COUNTERS-1:0] STOPS = 7'b$flipped;"
done

fail() {
  echo "counter mutants: $1"
  echo "counter mutants: FAIL"
  exit 1
}

# Run the bench on one copy of rtl/, and print its last verdict line
run_bench() {
  local rtl_dir=$1
  local sim_dir=$2
  "$make" -s counter-sim-rtl COUNTER_RTL_DIR="$rtl_dir" COUNTER_SIM_DIR="$sim_dir" > "$sim_dir.log" 2>&1
}

# Check the lines that the mutants replace
[ -s "$csr" ] || fail "no $csr"
for line in "$stops" "$enable"; do
  [ "$(grep -cF -- "$line" "$csr")" -eq 1 ] || fail "the stop rule line is not in $csr exactly once: $line"
done
rm -rf "$work"
mkdir -p "$work"

# The RTL itself must pass
echo "counter mutants: control run on rtl"
if ! run_bench rtl "$work/control"; then
  tail -5 "$work/control.log"
  fail "the RTL fails the bench, so no mutant can be judged"
fi
echo "counter mutants: control passes"

caught=0
survived=0
broken=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  dir=$work/$name
  mkdir -p "$dir"
  cp -r rtl "$dir/"

  # Apply the mutant to exactly one line
  if ! FROM="${froms[$index]}" TO="${tos[$index]}" python3 - "$dir/$csr" <<'EOF'
import os, sys
path = sys.argv[1]
text = open(path).read()
if text.count(os.environ["FROM"]) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(os.environ["FROM"], os.environ["TO"]))
EOF
  then
    echo "mutant $name: NOT APPLIED"
    broken=$((broken + 1))
    continue
  fi

  # A mutant is caught only by failing checks, never by a crash or a time-out
  run_bench "$dir/rtl" "$dir/sim"
  status=$?
  verdict=$(grep -m1 -E '^COUNTER (PASS|FAIL)' "$dir/sim/rtl/counter.log" 2>/dev/null)
  if [ "$status" -eq 0 ]; then
    echo "mutant $name: SURVIVED ($verdict)"
    survived=$((survived + 1))
  elif [[ "$verdict" == "COUNTER FAIL"* ]]; then
    echo "mutant $name: caught ($verdict; first: $(grep -m1 '^ERROR' "$dir/sim/rtl/counter.log"))"
    caught=$((caught + 1))
  else
    echo "mutant $name: NO VERDICT, see $dir/sim.log"
    broken=$((broken + 1))
  fi
done

echo "counter mutants: $caught caught, $survived survived, $broken not run, of ${#names[@]}"
[ "$caught" -eq "${#names[@]}" ] || { echo "counter mutants: FAIL"; exit 1; }
echo "counter mutants: PASS"
