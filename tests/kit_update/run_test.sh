#!/usr/bin/env bash
# Kit update test
set -uo pipefail
cd "$(dirname "$0")/../.."

scratch=${1:-build/kit_update_test}
layer_rc=$(realpath "${LAYER_RC:-flow/settings/layer_rc.csv}")
def_file=${KIT_DEF:-build/vlu/9_final.def}
rules=$FLOW_HOME/platforms/asap7/rcx_patterns.rules
failures=0

check() {
    python3 -u scripts/check_kit_update.py "$1" --layer-rc "$layer_rc" --def "$def_file" > "$1.log" 2>&1
}

# Copy the good update, damage it by the given Python lines, and expect the check to fail
expect_failure() {
    local name=$1 message=$2 damage=$3
    echo "== Bad input: $name"
    rm -rf "$scratch/$name"
    cp -r "$scratch/good" "$scratch/$name"
    if ! (cd "$scratch/$name" && RULES=$rules LAYER_RC=$layer_rc python3 -c "$damage"); then
        echo "   could not make the bad input"
        failures=$((failures + 1))
        return
    fi
    if check "$scratch/$name"; then
        echo "   the check passed, expected a failure"
        failures=$((failures + 1))
    elif ! grep -q -- "$message" "$scratch/$name.log"; then
        echo "   the check failed without '$message', see $scratch/$name.log"
        failures=$((failures + 1))
    else
        echo "   failed as expected: $(grep -m1 -- "$message" "$scratch/$name.log" | sed 's/^ *//')"
    fi
}

# Make the update and check it
rm -rf "$scratch"
mkdir -p "$scratch"
echo "== Making the update in $scratch/good"
if ! python3 -u scripts/kit_update.py "$scratch/good" --layer-rc "$layer_rc" --def "$def_file" \
        > "$scratch/update.log" 2>&1; then
    cat "$scratch/update.log"
    echo "KIT UPDATE TEST FAIL"
    exit 1
fi
echo "== Checking the good update"
if check "$scratch/good"; then
    tail -n 1 "$scratch/good.log"
else
    cat "$scratch/good.log"
    echo "   the check failed on the good update"
    failures=$((failures + 1))
fi

# Put M2's installed capacitance back
expect_failure unscaled_layer "layer_rc.csv M2: capacitance" '
import os
installed = [line for line in open(os.environ["LAYER_RC"]) if line.startswith("M2,")]
lines = [installed[0] if line.startswith("M2,") else line for line in open("layer_rc.csv")]
open("layer_rc.csv", "w").writelines(lines)
'

# Scale the first coupling entry of M2 over the substrate by M4's factor
expect_failure coupling_entry "Metal 2 OVER coupling" '
import os
kit = open(os.environ["RULES"]).read().splitlines(True)
lines = open("rcx_patterns.rules").read().splitlines(True)
row = kit.index("Metal 2 OVER 0\n") + 2
fields = kit[row].split()
fields[1] = "%.6g" % (float(fields[1]) * 1.06)
lines[row] = " ".join(fields) + "\n"
open("rcx_patterns.rules", "w").writelines(lines)
'

# Scale a ground entry of M6, which the update leaves alone
expect_failure scaled_m6 "Metal 6 OVER row changed" '
import os
kit = open(os.environ["RULES"]).read().splitlines(True)
lines = open("rcx_patterns.rules").read().splitlines(True)
row = kit.index("Metal 6 OVER 0\n") + 2
fields = kit[row].split()
fields[2] = "%.6g" % (float(fields[2]) * 1.06)
lines[row] = " ".join(fields) + "\n"
open("rcx_patterns.rules", "w").writelines(lines)
'

# Leave one banned cell out of both lists
expect_failure banned_cell_left_out "leaves out AOI22x1_ASAP7_75t_L" '
for name in ("banned_cells.txt", "banned_cells.tcl"):
    lines = [line for line in open(name) if line.strip() != "AOI22x1_ASAP7_75t_L"]
    open(name, "w").writelines(lines)
'

# Put a word in place of a number in one of M3's rows
expect_failure unparsed_row "unparsed row" '
import os
kit = open(os.environ["RULES"]).read().splitlines(True)
lines = open("rcx_patterns.rules").read().splitlines(True)
row = kit.index("Metal 3 UNDER 4\n") + 2
fields = lines[row].split()
fields[2] = "fringe"
lines[row] = " ".join(fields) + "\n"
open("rcx_patterns.rules", "w").writelines(lines)
'

# Remove the Tcl view of the layer RC
expect_failure missing_file "cannot read" '
import os
os.remove("layer_rc.tcl")
'

if [ "$failures" -ne 0 ]; then
    echo "$failures cases went wrong"
    echo "KIT UPDATE TEST FAIL"
    exit 1
fi
echo "KIT UPDATE TEST PASS"
