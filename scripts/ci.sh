#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Run the function checks beside the flow
echo "== Function checks: lock, design, bench, mutants, coverage (log in build/ci/function.log)"
signoff run signoff/vlu.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci-function \
    > build/ci/function.log 2>&1 &
function_pid=$!

scripts/ci_flow.sh 2>&1 | tee build/ci/flow.log
flow_status=${PIPESTATUS[0]}

wait $function_pid
function_status=$?
cat build/ci/function.log

# Report both verdicts
echo "== Function checks exit status $function_status, flow checks exit status $flow_status"
if [ "$function_status" -ne 0 ] || [ "$flow_status" -ne 0 ]; then
    echo "CI FAIL"
    exit 1
fi
echo "CI PASS"
