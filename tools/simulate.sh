#!/bin/bash
# Simulation check with Poppy

set -u
if [ $# -lt 4 ]; then
  echo "usage: $0 CHECK TOP LOG_DIR FILE... [+PLUSARG...]"
  echo "simulation check: FAIL"
  exit 1
fi
check=$1
top=$2
log_dir=$3
shift 3
poppy=${POPPY:-poppy}
threads=${SIM_THREADS:-4}
timeout_seconds=${SIM_TIMEOUT:-600}
verdict=$(echo "$check" | tr a-z A-Z)
log="$log_dir/$check.log"

fail() {
  echo "$check: $1"
  echo "$check: FAIL"
  exit 1
}

# Sort the sources from the plusargs
files=()
plusargs=()
for word in "$@"; do
  case "$word" in
    +*) plusargs+=("$word") ;;
    *) files+=("$word") ;;
  esac
done

# Check the inputs and the tool
command -v "$poppy" > /dev/null || fail "the simulator '$poppy' is not installed"
for file in "${files[@]}"; do
  [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$log_dir"

# Compile and run in four states
echo "$check: $top on ${files[-1]}, ${plusargs[*]:-no plusargs}, log in $log"
start=$(date +%s.%N)
set -o pipefail
timeout "$timeout_seconds" "$poppy" sim --top "$top" --timescale 1ns/1ps -nospecify --seed 1 \
  --threads "$threads" --build-threads "$threads" "${files[@]}" "${plusargs[@]}" 2>&1 | tee "$log"
status=$?
seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")

# Give the verdict
# A run passes only when the simulator exits 0 and the bench printed its pass line.
[ "$status" -eq 124 ] && fail "no verdict after $timeout_seconds s"
[ "$status" -eq 0 ] || fail "the simulator exited with $status after $seconds s"
grep -q "^$verdict PASS" "$log" || fail "no '$verdict PASS' line in $log"
echo "$check: PASS in $seconds s"
