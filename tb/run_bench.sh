#!/bin/bash
# Build the testbench and run its tests

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
period=1.000
if [ $# -gt 0 ]; then
  tests=("$@")
else
  tests=(workload latency reset_core reset_axi errors fairness bist directed backlog stall)
fi

# Collect the design and bench sources from design.json
# BENCH_RTL_DIR names another copy of rtl/, as BENCH_RUN_RTL_DIR does for make bench-run-NAME.
rtl_dir=${BENCH_RTL_DIR:-rtl}
sources=$(python3 -c '
import json, sys
d = json.load(open("design.json"))
rtl = [sys.argv[1] + f[3:] if f.startswith("rtl/") else f for f in d["files"]]
print(" ".join(rtl + d["bench"]["files"]))
' "$rtl_dir")
cells=$(ls tb/macros/*.v | grep -v fakeram)

mkdir -p "$build"
echo "building the testbench on $rtl_dir in $build/obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module jorunna_qps_tb \
    --timescale 1ns/1ps -j 4 -Mdir "$build/obj" $cells $sources > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

passed=0
failed=0
start=$(date +%s.%N)
for test in "${tests[@]}"; do
  log="$build/$test.log"
  echo "running $test"
  test_start=$(date +%s.%N)
  "$build/obj/Vjorunna_qps_tb" +test=$test +period_ns=$period > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $test_start" | bc)
  grep '^FIGURE' "$log" | sed 's/^/  /'
  if [ "$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '  %s passed in %.1f s\n' "$test" "$seconds"
  else
    failed=$((failed + 1))
    printf '  %s FAILED in %.1f s, see %s\n' "$test" "$seconds" "$log"
    grep -m 5 '^ERROR' "$log" | sed 's/^/    /'
  fi
done
printf 'total run time %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
