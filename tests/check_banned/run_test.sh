#!/usr/bin/env bash
# Banned cell check test
set -uo pipefail
cd "$(dirname "$0")/../.."

banned=${KIT_UPDATE_DIR:-build/kit_update}/banned_cells.txt
scratch=${1:-build/check_banned_test}
failures=0
mkdir -p "$scratch"

# Run the check and expect the given outcome and message
expect() {
    local name=$1 outcome=$2 message=$3 netlist=$4
    echo "== $name"
    python3 -u scripts/check_banned.py "$netlist" --banned "$banned" > "$scratch/$name.log" 2>&1
    local status=$?
    if [ "$outcome" = pass ] && [ $status -ne 0 ]; then
        echo "   the check failed, expected a pass, see $scratch/$name.log"
        failures=$((failures + 1))
    elif [ "$outcome" = fail ] && [ $status -eq 0 ]; then
        echo "   the check passed, expected a failure"
        failures=$((failures + 1))
    elif ! grep -q -- "$message" "$scratch/$name.log"; then
        echo "   no '$message' in $scratch/$name.log"
        failures=$((failures + 1))
    else
        echo "   $outcome as expected: $(grep -m1 -- "$message" "$scratch/$name.log")"
    fi
}

if [ ! -s "$banned" ]; then
    echo "No banned list $banned: run make kit-update first"
    echo "BANNED CHECK TEST FAIL"
    exit 1
fi

expect clean pass "BANNED CHECK PASS" tests/cases/banned_clean.v
expect one_banned fail "Banned OAI22x1_ASAP7_75t_L: 1 instances" tests/cases/banned_one.v
expect missing_netlist fail "cannot read the netlist" "$scratch/no_such.v"

# Break one statement of the clean netlist
sed 's/INVx1_ASAP7_75t_L u_invert (/INVx1_ASAP7_75t_L (/' tests/cases/banned_clean.v > "$scratch/unparsed.v"
expect unparsed fail "unparsed statement" "$scratch/unparsed.v"

if [ "$failures" -ne 0 ]; then
    echo "$failures cases went wrong"
    echo "BANNED CHECK TEST FAIL"
    exit 1
fi
echo "BANNED CHECK TEST PASS"
