#!/usr/bin/env python3
# Hand-off view check

import argparse
import os
import re
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"

failures = []


class Unreadable(Exception):
    pass


def fail(message):
    print(f"  FAIL {message}")
    failures.append(message)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as problem:
        raise Unreadable(f"cannot read {path}: {problem}")


def expand(name, msb, lsb, direction, bits):
    if msb is None:
        bits[name] = direction
        return
    step = 1 if lsb >= msb else -1
    for index in range(msb, lsb + step, step):
        bits[f"{name}[{index}]"] = direction


# Read the ANSI port list of the RTL top, one port a line
def rtl_ports(path, top):
    lines = read_text(path).splitlines()
    start = None
    for number, line in enumerate(lines):
        if re.match(rf"\s*module\s+{top}\b", line):
            start = number
            break
    if start is None:
        raise Unreadable(f"{path}: no module {top}")
    number = start
    while not re.search(r"\)\s*\($", lines[number].strip()) and not re.match(rf"\s*module\s+{top}\s*\($", lines[number]):
        number += 1
        if number == len(lines):
            raise Unreadable(f"{path}: no port list for {top}")
    declaration = re.compile(r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?$")
    bits = {}
    for line in lines[number + 1:]:
        text = line.split("//")[0].strip()
        if not text:
            continue
        if text == ");":
            return bits
        match = declaration.fullmatch(text)
        if not match:
            raise Unreadable(f"{path}: unparsed port line '{text}'")
        direction, msb, lsb, name = match.groups()
        expand(name, None if msb is None else int(msb), None if lsb is None else int(lsb), direction, bits)
    raise Unreadable(f"{path}: port list of {top} does not end")


# Read the pins of the abstract's macro
def lef_pins(path, top):
    pins = {}
    layers = {}
    macro = None
    pin = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != top:
            continue
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL"}
            layers[pin] = set()
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layers[pin].add(words[1])
        elif pin and words == ["END", pin]:
            if not layers[pin]:
                raise Unreadable(f"{path} line {number}: pin {pin} has no shape")
            if pins[pin]["direction"] is None:
                raise Unreadable(f"{path} line {number}: pin {pin} has no direction")
            pin = None
    if not pins:
        raise Unreadable(f"{path}: no pins of macro {top}")
    return pins, layers


# Split Liberty text into words, strings and punctuation
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


# Parse Liberty groups into (name, arguments, attributes, children)
def liberty_groups(tokens):
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise Unreadable("unbalanced braces")
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            value = []
            position += 2
            while position < len(tokens) and tokens[position] not in (";", "}"):
                value.append(tokens[position].strip('"'))
                position += 1
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            stack[-1][2][name] = " ".join(value)
        elif following == "(":
            arguments = []
            position += 2
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                group = (name, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        else:
            raise Unreadable(f"unexpected token '{token}'")
    if len(stack) != 1:
        raise Unreadable("unbalanced braces")
    return root


# Read the pins of the model's cell, bus bits included
def liberty_pins(path, top):
    try:
        root = liberty_groups(liberty_tokens(read_text(path)))
    except Unreadable as problem:
        raise Unreadable(f"{path}: {problem}")
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    types = {group[1][0]: group[2] for group in library[3] if group[0] == "type"}
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == [top]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named {top}")
    bits = {}
    for group in cells[0][3]:
        kind, arguments, attributes, children = group
        if kind == "pin":
            bits[arguments[0]] = attributes.get("direction")
        elif kind == "bus":
            name = arguments[0]
            bus_type = types.get(attributes.get("bus_type"))
            if bus_type is None:
                raise Unreadable(f"{path}: bus {name} has no known bus_type")
            direction = attributes.get("direction")
            expand(name, int(bus_type["bit_from"]), int(bus_type["bit_to"]), direction, bits)
            for child in children:
                if child[0] == "pin" and "direction" in child[2]:
                    bits[child[1][0]] = child[2]["direction"]
    if not bits:
        raise Unreadable(f"{path}: cell {top} has no pins")
    return bits


# Read the port declarations of the netlist's top module
def netlist_ports(path, top):
    bits = {}
    inside = False
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;")
    with open(path) as stream:
        for line in stream:
            if re.match(rf"\s*module\s+{top}\b", line):
                inside = True
            elif inside:
                match = declaration.match(line)
                if match:
                    direction, msb, lsb, name = match.groups()
                    expand(name.lstrip("\\"), None if msb is None else int(msb),
                           None if lsb is None else int(lsb), direction, bits)
                elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(", line):
                    if bits:
                        return bits
    raise Unreadable(f"{path}: no port declarations of module {top}")


def compare(label, found, expected):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    for name in missing:
        fail(f"{label}: missing pin {name}")
    for name in extra:
        fail(f"{label}: extra pin {name}")
    for name in turned:
        fail(f"{label}: pin {name} is {found[name]}, the RTL says {expected[name]}")
    if not (missing or extra or turned):
        print(f"  ok   {label}: {len(found)} pins match the RTL")


# Read a mode's constraints on the netlist in a fresh timer and reject any message
def check_sdc(views, top, mode, script):
    path = os.path.join(views, f"{top}_{mode}.sdc")
    if not os.path.isfile(path):
        fail(f"{path}: missing")
        return
    environment = dict(os.environ, VIEWS_DIR=views, VIEW_TOP=top, VIEW_MODE=mode)
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], env=environment,
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    messages = [line for line in output.splitlines() if re.search(r"\b(warning|error)\b", line, re.I)]
    for line in messages[:10]:
        fail(f"{mode} SDC: {line.strip()}")
    if result.returncode != 0:
        fail(f"{mode} SDC: the timer exited with {result.returncode}")
    elif f"SDC READ {mode}" not in output:
        fail(f"{mode} SDC: the timer stopped before the end of its script")
    elif not messages:
        summary = [line for line in output.splitlines() if line.startswith(f"SDC READ {mode}")][0]
        print(f"  ok   {summary}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="the views folder")
    parser.add_argument("--rtl", default="rtl/vlu.sv")
    parser.add_argument("--top", default="vlu")
    arguments = parser.parse_args()
    views, top = arguments.views, arguments.top

    print(f"Reading the ports of {top} in {arguments.rtl}")
    try:
        expected = rtl_ports(arguments.rtl, top)
    except Unreadable as problem:
        fail(str(problem))
        print("VIEW CHECK FAIL")
        return 1
    print(f"  {len(expected)} port bits")

    print("Checking that every view is there")
    names = [f"{top}.gds", f"{top}.lef", f"{top}.v"]
    names += [f"{top}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{top}_{mode}.sdc" for mode in MODES]
    for name in names:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path}: missing or empty")

    print("Checking the abstract")
    try:
        pins, layers = lef_pins(os.path.join(views, f"{top}.lef"), top)
        for name, use in SUPPLY_PINS.items():
            if name not in pins:
                fail(f"LEF: no supply pin {name}")
            elif pins[name]["use"] != use:
                fail(f"LEF: supply pin {name} has USE {pins[name]['use']}, expected {use}")
            elif layers[name] != {SUPPLY_LAYER}:
                fail(f"LEF: supply pin {name} is on {sorted(layers[name])}, expected {SUPPLY_LAYER}")
            else:
                print(f"  ok   LEF: supply pin {name} on {SUPPLY_LAYER}")
        signals = {name: pin["direction"] for name, pin in pins.items() if name not in SUPPLY_PINS}
        compare("LEF", signals, expected)
    except Unreadable as problem:
        fail(str(problem))

    print("Checking the timing models")
    for corner in CORNERS:
        try:
            compare(f"Liberty {corner}", liberty_pins(os.path.join(views, f"{top}_{corner}.lib"), top), expected)
        except Unreadable as problem:
            fail(str(problem))

    print("Checking the netlist")
    try:
        compare("netlist", netlist_ports(os.path.join(views, f"{top}.v"), top), expected)
    except (Unreadable, OSError) as problem:
        fail(str(problem))

    print("Reading each mode's SDC on the netlist")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_view_sdc.tcl")
    for mode in MODES:
        check_sdc(views, top, mode, script)

    if failures:
        print(f"VIEW CHECK FAIL ({len(failures)} problems)")
        return 1
    print("VIEW CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
