#!/bin/bash
# Equivalence of one unit with the reference release

set -u
here=$(cd "$(dirname "$0")" && pwd)
unit=$1
gold_rtl=$(cd "$2" && pwd)
gate_rtl=$(cd "$3" && pwd)
out=$4
step_limit=${EQ_STEP_LIMIT:-1800}
bmc_limit=${EQ_BMC_LIMIT:-1200}
bmc_depth=${EQ_BMC_DEPTH:-20}

read -r _ files parameters clocks reset held < <(grep "^$unit " "$here/units.txt")
[ -n "${held:-}" ] || { echo "unit-equiv $unit: not in units.txt, or a field is missing"; exit 2; }
[ "$parameters" = "-" ] && parameters=""
[ "$held" = "-" ] && held=""
aliases=$(awk -v unit="$unit" '$1 == unit { print $2 "=" $3 }' "$here/../gating/counterparts.txt")

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
start=$(date +%s)
step="-"
bmc="-"

# Record the result line and stop
finish() {
  local result=$1
  local seconds=$(( $(date +%s) - start ))
  local registers="-"
  [ -s "$out/registers.txt" ] && registers=$(awk '/^registers reference/ { g = $7 } /^registers under-test/ { m = $5; u = $7 }
    END { printf "%s/%s/%s", m, u, g }' "$out/registers.txt")
  printf '%s\t%s\t%s\t%s\t%s\t%ss\t%s\t%s\n' "$unit" "equiv_induct, bmc" "$result" "$step" "$bmc" "$seconds" "$registers" \
    "${held:--}" > "$out/result.txt"
  echo "unit-equiv $unit: $result (step: $step, bounded check: $bmc, ${seconds}s)"
  [ "$result" = PROVED ]
  exit $?
}

# Cut only wrappers that are the same on both sides
for wrapper in "$gold_rtl"/qps_sram_*.v; do
  if ! cmp -s "$wrapper" "$gate_rtl/$(basename "$wrapper")"; then
    step="$(basename "$wrapper") differs, so it cannot be cut"
    finish FAILED
  fi
done

# Name the words that the proof leaves out
for entry in ${held//,/ }; do
  IFS=: read -r register word stand_in <<< "$entry"
  echo "unit-equiv $unit: both sides read $word in $register as $stand_in, so the proof leaves out runs in which $register holds $word"
done

# Prepare both sides with the gates as load enables and the wrappers cut
for side in gold gate; do
  rtl=$gold_rtl
  [ $side = gate ] && rtl=$gate_rtl
  echo "unit-equiv $unit: preparing the $side side from $rtl"
  scan=0
  grep -qw scan_en "$rtl/${files%%,*}" && scan=1
  if ! EQ_UNIT=$unit EQ_RTL=$rtl EQ_OUT=$out EQ_SIDE=$side EQ_FILES="$files" EQ_SCAN=$scan EQ_PARAMS="$parameters" \
      EQ_CLOCKS="${clocks//,/ }" EQ_ALIASES="$([ $side = gate ] && echo $aliases)" EQ_HELD="$held" \
      timeout 600 yosys -q -c "$here/side.tcl" -l "$out/$side.log" > /dev/null 2>&1; then
    grep -m3 -i error "$out/$side.log"
    step="$side side not prepared"
    finish FAILED
  fi
done
echo "unit-equiv $unit: $(awk '/^gates/ { print $2 }' "$out/gold.gates.txt") gates in the reference release," \
  "$(awk '/^gates/ { print $2 }' "$out/gate.gates.txt") under test, all made load enables"

# Require every register that both sides name to take the same clock
clash=$(awk '$1 == "flop" { if (FILENAME ~ /gold/) gold[$2] = $3; else if (($2 in gold) && gold[$2] != $3) print $2 }' \
  "$out/gold.gates.txt" "$out/gate.gates.txt" | head -1)
if [ -n "$clash" ]; then
  step="register $clash takes another clock"
  finish FAILED
fi

# Pair the registers by name
if ! python3 "$here/match_registers.py" --gold "$out/gold.json" --gate "$out/gate.json" \
    --blacklist "$out/blacklist.txt" --report "$out/registers.txt" > "$out/match.log"; then
  cat "$out/match.log"
  step="ports differ"
  finish FAILED
fi
sed -n '1,2p' "$out/registers.txt" | sed "s/^/unit-equiv $unit: /"

# Prove the step of the correspondence
echo "unit-equiv $unit: proving the step, at most ${step_limit}s"
step_start=$(date +%s)
EQ_OUT=$out timeout "$step_limit" yosys -q -c "$here/equiv.tcl" -l "$out/step.log" > /dev/null 2>&1
status=$?
if [ $status -eq 124 ]; then
  step_result=UNDECIDED
  step="time limit of ${step_limit}s"
elif [ $status -ne 0 ]; then
  step_result=FAILED
  step="stopped with status $status"
else
  verdict=$(python3 "$here/check_status.py" "$out/step.txt")
  step_result=${verdict%%$'\t'*}
  step="${verdict#*$'\t'}, $(( $(date +%s) - step_start ))s"
fi
echo "unit-equiv $unit: step $step_result ($step)"

# Run the miter from equal registers in reset, which is also the base of the step
python3 "$here/make_miter.py" "$out" --reset "$reset" $(printf -- "--clock %s " ${clocks//,/ }) | sed "s/^/unit-equiv $unit: /"
sed "s/^depth .*/depth $bmc_depth/" "$here/miter.sby" > "$out/miter.sby"
echo "unit-equiv $unit: bounded check to $bmc_depth cycles, at most ${bmc_limit}s"
(cd "$out" && timeout "$bmc_limit" sby -f miter.sby > miter.log 2>&1)
status=$?
reached=$(grep -o 'Checking assertions in step [0-9]*' "$out/miter/logfile.txt" 2>/dev/null | tail -1 | awk '{print $5}')
passed=$(( ${reached:-0} ))
if grep -q 'DONE (PASS' "$out/miter.log"; then
  passed=$bmc_depth
  bmc="$bmc_depth cycles passed"
elif grep -q 'DONE (FAIL' "$out/miter.log"; then
  failed=$(grep -o 'miter.sv:[0-9]*' "$out/miter/logfile.txt" | sort -u | cut -d: -f2 \
    | while read -r line; do sed -n "${line}p" "$out/miter.sv" | sed 's/.*\/\/ //'; done | paste -sd, -)
  bmc="difference in cycle $reached: $failed, trace $out/miter/engine_0/trace.vcd"
  finish DIFFERENT
else
  bmc="$(( ${reached:-0} )) cycles passed, stopped"
  [ $status -eq 124 ] && bmc="$(( ${reached:-0} )) cycles passed in ${bmc_limit}s"
fi

# A proof needs the step and the first two cycles that the bounded check passed
# The step shows only that pairs equal in two cycles stay equal in the next (equiv_induct -seq 2),
# so the first two cycles close the induction.
if [ "$step_result" = PROVED ] && [ "$passed" -ge 2 ]; then
  finish PROVED
fi
[ "$step_result" = FAILED ] && finish FAILED
finish UNDECIDED
