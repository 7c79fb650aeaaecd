#!/usr/bin/env bash
# Hand-off view check test
set -uo pipefail
cd "$(dirname "$0")/../.."

views=$(realpath "${1:-build/vlu/views}")
scratch=${2:-build/views_test}
failures=0

# Link the good views into a case folder, damage one file by a Python snippet, and expect
# the check to fail with the given message
expect_failure() {
    local name=$1 file=$2 message=$3 damage=$4
    echo "== Bad input: $name"
    rm -rf "$scratch/$name"
    mkdir -p "$scratch/$name"
    for path in "$views"/*; do
        ln -s "$path" "$scratch/$name/$(basename "$path")"
    done
    rm "$scratch/$name/$file"
    if ! python3 -c "$damage" "$views/$file" "$scratch/$name/$file"; then
        echo "   could not make the bad input"
        failures=$((failures + 1))
        return
    fi
    if python3 -u scripts/check_views.py "$scratch/$name" > "$scratch/$name.log" 2>&1; then
        echo "   the check passed, expected a failure"
        failures=$((failures + 1))
    elif ! grep -q -- "$message" "$scratch/$name.log"; then
        echo "   the check failed without '$message', see $scratch/$name.log"
        failures=$((failures + 1))
    else
        echo "   failed as expected: $(grep -m1 -- "$message" "$scratch/$name.log" | sed 's/^ *//')"
    fi
}

rm -rf "$scratch"
mkdir -p "$scratch"

echo "== Good views: $views"
if ! python3 -u scripts/check_views.py "$views" > "$scratch/good.log" 2>&1; then
    echo "   the check fails on the good views, see $scratch/good.log"
    exit 1
fi
echo "   $(tail -n 1 "$scratch/good.log")"

# Remove the pin l1_fill_mshr[2] from the abstract
expect_failure lef_pin_removed vlu.lef "LEF: missing pin l1_fill_mshr\[2\]" '
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"  PIN l1_fill_mshr\[2\]\n.*?  END l1_fill_mshr\[2\]\n", "", text, flags=re.S)
assert count == 1
open(sys.argv[2], "w").write(text)'

# Turn the input vrf_wr_ready into an output in the slow model
expect_failure liberty_direction vlu_SS.lib "Liberty SS: pin vrf_wr_ready is output" '
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(pin\(\"?vrf_wr_ready\"?\) \{\s*direction : )input", r"\1output", text)
assert count == 1
open(sys.argv[2], "w").write(text)'

# Name a port that the design does not have in the shift constraints
expect_failure sdc_unknown_port vlu_shift.sdc "shift SDC:" '
import sys
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(text + "set_load -pin_load 4.0 [get_ports {vrf_wr_parity}]\n")'

if [ "$failures" -ne 0 ]; then
    echo "VIEW CHECK TEST FAIL ($failures)"
    exit 1
fi
echo "VIEW CHECK TEST PASS"
