#!/bin/sh
# Check one Murphi model with rumur

set -u

# read the arguments
expect=pass
if [ "$1" = "--expect-fail" ]; then
    expect=fail
    shift
fi
name=$1
source=$2
build=$3
shift 3

threads=${THREADS:-4}
limit=${TIME_LIMIT:-300}
rumur=${RUMUR:-rumur}
cc=${CC:-cc}
flags=${RUMUR_FLAGS:-}

mkdir -p "$build"
model="$build/$name.m"
log="$build/$name.log"

# set NAME=VALUE constants, and the mutant constants to false
cp "$source" "$model"
for constant in "$@"; do
    case "$constant" in
    *=*)
        key=${constant%%=*}
        value=${constant#*=}
        if ! grep -q "^  $key: .*;" "$model"; then
            echo "$name: FAIL constant $key not found in $source"
            exit 1
        fi
        sed -i "s/^  $key: .*;/  $key: $value;/" "$model"
        ;;
    *)
        if ! grep -q "^  $constant: true;" "$model"; then
            echo "$name: FAIL constant $constant not found in $source"
            exit 1
        fi
        sed -i "s/^  $constant: true;/  $constant: false;/" "$model"
        ;;
    esac
done

# generate and compile the verifier
echo "$name: generating verifier ($threads threads)"
if ! $rumur --threads "$threads" $flags --output "$build/$name.c" "$model" > "$build/$name.rumur.log" 2>&1; then
    cat "$build/$name.rumur.log"
    echo "$name: FAIL rumur could not generate the verifier"
    exit 1
fi
echo "$name: compiling"
if ! $cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    cat "$build/$name.cc.log"
    echo "$name: FAIL the verifier does not compile"
    exit 1
fi

# run with a time limit and report progress
echo "$name: checking, limit ${limit} s"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1 &
pid=$!
ticks=0
while kill -0 "$pid" 2>/dev/null; do
    sleep 1
    ticks=$(( ticks + 1 ))
    if [ $(( ticks % 10 )) -eq 0 ] && kill -0 "$pid" 2>/dev/null; then
        latest=$(grep "states explored in" "$log" | tail -n 1 | sed 's/^[[:space:]]*thread [0-9]*: //; s/ explored in.*//')
        remaining=$(grep "liveness constraints proved" "$log" | tail -n 1 | sed 's/.* with //; s/ remaining.*//')
        if [ -n "$remaining" ]; then
            echo "$name: $(( $(date +%s) - start )) s, ${latest}, liveness: $remaining states left to prove"
        else
            echo "$name: $(( $(date +%s) - start )) s, ${latest:-starting}"
        fi
    fi
done
wait "$pid"
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep "rules fired in" "$log" | sed 's/^[[:space:]]*//; s/ rules fired in.*/ rules fired/')

# decide
if [ "$status" -eq 124 ]; then
    echo "$name: FAIL timed out after $limit s"
    exit 1
fi
if grep -q "No error found" "$log"; then
    result=pass
elif grep -q "error(s) found" "$log"; then
    result=fail
    reason=$(grep -A 2 "error trace for the error" "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
    if [ -z "$reason" ]; then
        reason=$(grep -m 1 "not hit" "$log" | sed 's/^[[:space:]]*//')
    fi
else
    echo "$name: FAIL the verifier ended without a result (exit $status)"
    exit 1
fi

if [ "$expect" = pass ] && [ "$result" = pass ]; then
    echo "$name: PASS $explored, $seconds s"
    exit 0
fi
if [ "$expect" = fail ] && [ "$result" = fail ]; then
    echo "$name: FAILED AS EXPECTED ($reason), $seconds s, trace in $log"
    exit 0
fi
if [ "$expect" = pass ]; then
    echo "$name: FAIL ($reason), $seconds s, trace in $log"
else
    echo "$name: FAIL the mutant passed, $seconds s"
fi
exit 1
