#!/bin/sh
# Model check run
set -eu

if [ $# -lt 4 ]; then
    echo "usage: check.sh NAME MODEL pass|fail:PATTERN BUILD_DIR [CONSTANT=VALUE ...]" >&2
    exit 2
fi
name=$1
model=$2
expect=$3
build=$4
shift 4

threads=${THREADS:-4}
time_limit=${TIME_LIMIT:-280}
capacity=${SET_CAPACITY:-4294967296}

for tool in rumur gcc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "$name: FAIL, $tool not found (apt-get install rumur gcc coreutils)"
        exit 1
    fi
done
if [ ! -f "$model" ]; then
    echo "$name: FAIL, $model not found"
    exit 1
fi
mkdir -p "$build"
source_file=$build/$name.m
log=$build/$name.log

# Apply the constant overrides, each to exactly one declaration
cp "$model" "$source_file"
for override in "$@"; do
    constant=${override%%=*}
    value=${override#*=}
    count=$(grep -c "^  $constant: [^;]*;" "$source_file" || true)
    if [ "$count" != 1 ]; then
        echo "$name: FAIL, constant $constant declared $count times in $model"
        exit 1
    fi
    sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$source_file"
done

# Generate and compile the checker
echo "$name: generating checker from $(basename "$model")${*:+ with $*}"
if ! rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
        --set-capacity "$capacity" --output "$build/$name.c" "$source_file"; then
    echo "$name: FAIL, rumur could not generate the checker"
    exit 1
fi
if ! gcc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "$name: FAIL, the checker does not compile"
    exit 1
fi

# Run it with a time limit
echo "$name: checking with $threads threads, limit ${time_limit} s"
start=$(date +%s)
status=0
timeout "$time_limit" "$build/$name" >"$log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
if [ "$status" = 124 ]; then
    echo "$name: FAIL, no result within ${time_limit} s (log $log)"
    exit 1
fi

# Read the result
summary=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired in \([0-9][0-9]*\)s\./\1 states, \2 rules fired/p' "$log" | tail -n 1)
if [ -z "$summary" ]; then
    echo "$name: FAIL, no state count in the result (exit $status, log $log)"
    exit 1
fi
case $expect in
pass)
    if [ "$status" = 0 ] && grep -q "No error found\." "$log"; then
        echo "$name: PASS, $summary in $elapsed s"
        exit 0
    fi
    reason=$(grep -m 1 -A 2 "error trace for the error:" "$log" | sed -n '3s/^[[:space:]]*//p')
    if [ -z "$reason" ]; then
        reason=$(grep -m 1 "violated" "$log" | sed 's/^[[:space:]]*//')
    fi
    echo "$name: FAIL, $reason (exit $status, log $log)"
    exit 1
    ;;
fail:*)
    pattern=${expect#fail:}
    if [ "$status" = 1 ] && grep -q "1 error(s) found\." "$log" && grep -Eq "$pattern" "$log"; then
        echo "$name: PASS, fails as intended ($(grep -Eo "$pattern" "$log" | head -n 1 | tr -d '\t')), $summary in $elapsed s"
        exit 0
    fi
    echo "$name: FAIL, expected an error matching '$pattern' (exit $status, log $log)"
    exit 1
    ;;
*)
    echo "$name: FAIL, unknown expectation $expect"
    exit 1
    ;;
esac
