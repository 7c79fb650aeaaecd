#!/usr/bin/env bash
# Macro place check test
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/vlu/9_final.odb}
scratch=${2:-build/check_macros_test}
openroad="openroad -no_init -no_splash -exit -threads 1"
failures=0
mkdir -p "$scratch"

# Compare a database with the given one and expect the outcome and message
expect() {
    local name=$1 outcome=$2 message=$3 eco=$4
    echo "== $name"
    FROZEN_DB=$database ECO_DB=$eco $openroad scripts/check_macros.tcl > "$scratch/$name.log" 2>&1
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

# Write a copy of the database with one macro damaged
damage() {
    DAMAGE_DB=$database DAMAGE_OUT=$scratch/$1.odb DAMAGE=$1 $openroad tests/check_macros/damage.tcl \
        > "$scratch/$1_damage.log" 2>&1 || { echo "   could not damage $database, see $scratch/$1_damage.log"; return 1; }
}

expect same pass "MACRO CHECK PASS" "$database"
damage move && expect moved fail "Differs:" "$scratch/move.odb" || failures=$((failures + 1))
damage turn && expect turned fail "Differs:" "$scratch/turn.odb" || failures=$((failures + 1))
expect missing fail "No database" "$scratch/no_such.odb"

if [ "$failures" -ne 0 ]; then
    echo "$failures cases went wrong"
    echo "MACRO CHECK TEST FAIL"
    exit 1
fi
echo "MACRO CHECK TEST PASS"
