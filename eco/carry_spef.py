#!/usr/bin/env python3
# Frozen parasitics for the swapped netlist

import argparse
import re
import sys

NAME_MAP_ENTRY = re.compile(r"^\*(\d+)\s+(\S+)\s*$")


def fail(message):
    print(f"carry_spef: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]./:])", r"\\\1", name)


# Read the swap's list of outputs that moved from a swapped cell to its inverter
def read_outputs(path):
    outputs = {}
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, start=1):
                fields = line.split()
                if len(fields) != 5:
                    fail(f"{path}:{number}: expected five fields: {line.strip()}")
                instance, pin, inverter, inverter_pin, inverter_cell = fields
                outputs[(instance, pin)] = (inverter, inverter_pin, inverter_cell)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return outputs


def main():
    parser = argparse.ArgumentParser(description="Move the driver pins of swapped outputs to their inverters in a SPEF")
    parser.add_argument("spef", help="SPEF of the frozen database")
    parser.add_argument("outputs", help="the swap's list of inverted outputs")
    parser.add_argument("output", help="SPEF to write")
    args = parser.parse_args()

    outputs = read_outputs(args.outputs)
    print(f"Outputs moved to an inverter: {len(outputs)}")
    instances = {instance for instance, _ in outputs}

    # Pass over the file once: extend the name map, then rename the driver pins
    indices = {}
    replaced = set()
    in_map = False
    map_done = False
    last_index = 0
    pins = {}
    try:
        source = open(args.spef)
        target = open(args.output, "w")
    except OSError as error:
        fail(f"cannot open {error.filename}: {error}")
    with source, target:
        for line in source:
            if not map_done:
                if line.startswith("*NAME_MAP"):
                    in_map = True
                    target.write(line)
                    continue
                if in_map:
                    match = NAME_MAP_ENTRY.match(line)
                    if match:
                        index = int(match.group(1))
                        last_index = max(last_index, index)
                        name = unescape(match.group(2))
                        if name in instances:
                            indices[name] = (index, match.group(2))
                        target.write(line)
                        continue
                    if line.strip() == "":
                        target.write(line)
                        continue

                    # Add the inverters to the name map
                    missing = sorted(instances - set(indices))
                    if missing:
                        fail(f"{len(missing)} swapped instances are not in the name map, first {missing[0]}")
                    for (instance, pin), (inverter, inverter_pin, cell) in sorted(outputs.items()):
                        last_index += 1
                        escaped = indices[instance][1] + "_invert" if inverter == instance + "_invert" else escape(inverter)
                        target.write(f"*{last_index} {escaped}\n")
                        pins[f"*{indices[instance][0]}:{pin}"] = (f"*{last_index}:{inverter_pin}", cell)
                    target.write("\n")
                    in_map = False
                    map_done = True
                target.write(line)
                continue

            if ":" in line:
                fields = line.split()
                changed = False
                for position, field in enumerate(fields):
                    if field in pins:
                        new_pin, cell = pins[field]
                        fields[position] = new_pin
                        changed = True
                        if fields[0] == "*I":
                            replaced.add(field)
                            if "*D" in fields:
                                fields[fields.index("*D") + 1] = cell
                if changed:
                    line = " ".join(fields) + "\n"
            target.write(line)

    if not map_done:
        fail(f"{args.spef}: no name map")
    missing = sorted(set(pins) - replaced)
    if missing:
        fail(f"{len(missing)} swapped outputs drive no net of {args.spef}, first {missing[0]}")
    print(f"Driver pins moved: {len(replaced)}; wrote {args.output}")


if __name__ == "__main__":
    main()
