#!/usr/bin/env python3
# Banned cell check

import argparse
import re
import sys

KEYWORDS = ("input", "output", "inout", "wire", "assign", "supply0", "supply1")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)$", re.DOTALL)


def fail(message):
    print(message)
    print("BANNED CHECK FAIL")
    sys.exit(1)


def read_banned(path):
    try:
        with open(path) as stream:
            names = [line.strip() for line in stream if line.strip()]
    except OSError as error:
        fail(f"cannot read the banned list {path}: {error}")
    if not names:
        fail(f"the banned list {path} is empty")
    return set(names)


# Count the instances of each cell in a structural netlist, one statement at a time
def count_cells(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read the netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    counts = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            modules += 1
            continue
        if word in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {' '.join(statement.split())[:100]}")
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if modules != 1 or not counts:
        fail(f"{path}: expected one module with instances, found {modules} modules and {sum(counts.values())} instances")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Fail on any instance of a banned cell in a netlist")
    parser.add_argument("netlist", help="structural Verilog netlist")
    parser.add_argument("--banned", default="build/kit_update/banned_cells.txt", help="banned cells, one a line")
    args = parser.parse_args()

    banned = read_banned(args.banned)
    print(f"Reading {args.netlist} against {len(banned)} banned cells")
    counts = count_cells(args.netlist)
    print(f"Instances: {sum(counts.values())} of {len(counts)} cells")
    found = {cell: count for cell, count in counts.items() if cell in banned}
    for cell, count in sorted(found.items()):
        print(f"Banned {cell}: {count} instances")
    print(f"FIGURE banned_instances {sum(found.values())}")
    if found:
        print("BANNED CHECK FAIL")
        sys.exit(1)
    print("BANNED CHECK PASS")


if __name__ == "__main__":
    main()
