#!/usr/bin/env python3
# Late kit update

import argparse
import csv
import glob
import gzip
import os
import re
import sys

FLAVOURS = ("R", "L", "SL", "SRAM")
LIBERTY_FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CAP_FACTORS = {"M1": 1.12, "M2": 1.12, "M3": 1.12, "M4": 1.06, "M5": 1.06}
MINIMUM_BAN = ("AOI22", "AOI31", "AOI211", "OAI22", "OAI31", "OAI211", "HB1", "HB2", "HB3", "HB4")
CELL_NAME = re.compile(r"^(?P<family>[A-Z0-9]+?)(?P<drive>x(?:p)?\d+)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
INVERTING_AND_OR = re.compile(r"^(?:(?:AOI|OAI)(?P<groups>\d+)|(?P<compound>(?:[AO]\d)+)I)$")
HOLD_BUFFER = re.compile(r"^HB\d+$")


def fail(message):
    print(f"kit_update: {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def format_value(value):
    return f"{value:.6g}"


# Read the cell names of the kit's LEF views, by flavour
def read_lef_cells(platform):
    cells = set()
    for flavour in FLAVOURS:
        paths = glob.glob(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_*.lef"))
        if len(paths) != 1:
            fail(f"expected one {flavour} cell LEF in {platform}/lef, found {len(paths)}")
        with open_text(paths[0]) as stream:
            found = {line.split()[1] for line in stream if line.startswith("MACRO ")}
        if not found:
            fail(f"no MACRO in {paths[0]}")
        print(f"  {os.path.basename(paths[0])}: {len(found)} cells")
        cells |= found
    return cells


# Read the cells of the combinational Liberty views at TT with their input pin counts
def read_liberty_inputs(platform):
    inputs = {}
    for flavour in FLAVOURS:
        for group in ("AO", "OA", "SIMPLE", "INVBUF"):
            pattern = f"asap7sc7p5t_{group}_{LIBERTY_FLAVOURS[flavour]}_TT_nldm_*.lib*"
            paths = glob.glob(os.path.join(platform, "lib", "NLDM", pattern))
            if len(paths) != 1:
                fail(f"expected one Liberty file {pattern}, found {len(paths)}")
            cell = None
            pin = None
            count = 0
            with open_text(paths[0]) as stream:
                for line in stream:
                    match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        inputs[cell] = 0
                        count += 1
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    if pin is not None and re.match(r"\s*direction\s*:\s*input\s*;", line):
                        inputs[cell] += 1
                        pin = None
                    elif pin is not None and re.match(r"\s*direction\s*:", line):
                        pin = None
            if count == 0:
                fail(f"no cell in {paths[0]}")
    return inputs


# Ban every inverting AND-OR cell of four or more inputs, and every hold buffer
def banned_cells(platform):
    print("Reading cell names")
    lef_cells = read_lef_cells(platform)
    liberty_inputs = read_liberty_inputs(platform)
    print(f"  Liberty at TT: {len(liberty_inputs)} cells")

    banned = []
    for name in sorted(lef_cells | set(liberty_inputs)):
        match = CELL_NAME.match(name)
        if not match:
            continue
        family = match.group("family")
        if HOLD_BUFFER.match(family):
            banned.append(name)
            continue
        match = INVERTING_AND_OR.match(family)
        if not match:
            continue
        digits = match.group("groups") or re.sub(r"[AO]", "", match.group("compound"))
        width = sum(int(digit) for digit in digits)
        if name in liberty_inputs and liberty_inputs[name] != width:
            fail(f"{name} has {liberty_inputs[name]} inputs in Liberty, its name says {width}")
        if width >= 4:
            banned.append(name)

    # Every cell must have both views, and every family of the minimum ban every flavour
    for name in banned:
        if name not in lef_cells or name not in liberty_inputs:
            fail(f"{name} lacks a LEF or a Liberty view")
    for family in MINIMUM_BAN:
        for flavour in FLAVOURS:
            if not any(re.match(rf"^{family}x(p)?\d+_ASAP7_75t_{flavour}$", name) for name in banned):
                fail(f"no {family} cell of flavour {flavour} found")
    return banned


def write_banned(banned, output):
    with open(os.path.join(output, "banned_cells.txt"), "w") as stream:
        stream.write("".join(f"{name}\n" for name in banned))
    with open(os.path.join(output, "banned_cells.tcl"), "w") as stream:
        stream.write("# Cells that the kit update bans, made by scripts/kit_update.py\n")
        stream.write("set kit_banned_cells {\n")
        stream.write("".join(f"    {name}\n" for name in banned))
        stream.write("}\n")
    families = sorted({CELL_NAME.match(name).group("family") for name in banned})
    print(f"  {len(banned)} cells banned, families: {' '.join(families)}")


def read_layer_rc(path):
    rows = []
    with open_text(path) as stream:
        lines = stream.read().splitlines()
    comments = 0
    while comments < len(lines) and lines[comments].startswith("#"):
        comments += 1
    reader = csv.reader(lines[comments:])
    header = next(reader, None)
    if header != ["layer", "resistance", "capacitance"]:
        fail(f"{path}: header is {header}, expected layer,resistance,capacitance")
    for number, row in enumerate(reader, start=comments + 2):
        if len(row) != 3:
            fail(f"{path}:{number}: unparsed row {row}")
        try:
            rows.append((row[0], float(row[1]), float(row[2])))
        except ValueError:
            fail(f"{path}:{number}: unparsed row {row}")
    names = [row[0] for row in rows]
    for name in [f"M{index}" for index in range(1, 10)] + ["signal", "clock"]:
        if names.count(name) != 1:
            fail(f"{path}: {names.count(name)} rows for {name}, expected one")
    if len(names) != 11:
        fail(f"{path}: unexpected rows {names}")
    return rows


# Measure routed wire length by layer for signal and for clock nets from a DEF
def read_wire_lengths(path):
    lengths = {"signal": {}, "clock": {}}
    options = r"(?:(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+)\s+)*"
    point = r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
    end = r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)"
    segment = re.compile(rf"^\s*(?:\+\s*ROUTED|NEW)\s+(M\d+)\s+{options}{point}\s*(?:{end}|\S+)")
    units = None
    in_nets = False
    net_lengths = None
    net_class = "signal"
    nets = 0

    def close_net():
        if net_lengths is not None:
            for layer, length in net_lengths.items():
                lengths[net_class][layer] = lengths[net_class].get(layer, 0.0) + length

    with open_text(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if not in_nets:
                in_nets = bool(re.match(r"^NETS \d+", line))
                continue
            if line.startswith("END NETS"):
                close_net()
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                close_net()
                net_lengths = {}
                net_class = "signal"
                nets += 1
            if "+ USE CLOCK" in line:
                net_class = "clock"
            if not re.match(r"^(\+\s*ROUTED|NEW)\s", stripped):
                continue
            match = segment.match(line)
            if not match:
                fail(f"{path}: unparsed wire: {stripped[:80]}")
            if match.group(4) is None:
                continue
            x1, y1 = int(match.group(2)), int(match.group(3))
            x2 = x1 if match.group(4) == "*" else int(match.group(4))
            y2 = y1 if match.group(5) == "*" else int(match.group(5))
            layer = match.group(1)
            net_lengths[layer] = net_lengths.get(layer, 0.0) + (abs(x2 - x1) + abs(y2 - y1)) / units
    if units is None or nets == 0 or not lengths["signal"] or not lengths["clock"]:
        fail(f"{path}: no routed signal and clock nets found")
    return lengths


# Scale the layers' capacitance, and the wire rows by the layer mix that they stand for
def update_layer_rc(layer_rc, def_file, output):
    print(f"Reading layer RC from {layer_rc}")
    rows = read_layer_rc(layer_rc)
    capacitance = {name: cap for name, _, cap in rows}
    print(f"Measuring routed wire by layer in {def_file}")
    lengths = read_wire_lengths(def_file)

    factors = {}
    with open(os.path.join(output, "layer_mix.csv"), "w") as stream:
        stream.write("wire,layer,length,share_of_capacitance,factor\n")
        for wire in ("signal", "clock"):
            weights = {layer: length * capacitance[layer] for layer, length in lengths[wire].items()}
            total = sum(weights.values())
            if total <= 0:
                fail(f"no {wire} wire capacitance to weigh")
            factors[wire] = sum(weight * CAP_FACTORS.get(layer, 1.0) for layer, weight in weights.items()) / total
            for layer in sorted(lengths[wire], key=lambda name: int(name[1:])):
                stream.write(f"{wire},{layer},{lengths[wire][layer]:.3f},{weights[layer] / total:.6f},"
                             f"{CAP_FACTORS.get(layer, 1.0)}\n")
            print(f"  {wire}: {sum(lengths[wire].values()):.0f} um, capacitance factor {factors[wire]:.6f}")

    updated = []
    for name, resistance, cap in rows:
        factor = factors.get(name, CAP_FACTORS.get(name, 1.0))
        updated.append((name, resistance, cap * factor))
    with open(os.path.join(output, "layer_rc.csv"), "w") as stream:
        stream.write(f"# Made by scripts/kit_update.py from {layer_rc}\n")
        stream.write("layer,resistance,capacitance\n")
        for name, resistance, cap in updated:
            stream.write(f"{name},{resistance:.6e},{cap:.6e}\n")
    with open(os.path.join(output, "layer_rc.tcl"), "w") as stream:
        stream.write("# Layer RC of the kit update, made by scripts/kit_update.py\n")
        for name, resistance, cap in updated:
            if name in ("signal", "clock"):
                stream.write(f"set_wire_rc -{name} -resistance {resistance:.6e} -capacitance {cap:.6e}\n")
            elif cap > 0:
                stream.write(f"set_layer_rc -layer {name} -resistance {resistance:.6e} -capacitance {cap:.6e}\n")
            else:
                stream.write(f"set_layer_rc -layer {name} -resistance {resistance:.6e}\n")


# Scale every capacitance of the tables of M1 to M5, keeping distances and resistance
def update_rules(platform, output):
    source = os.path.join(platform, "rcx_patterns.rules")
    print(f"Scaling {source}")
    metal = None
    table = None
    rows_left = 0
    scaled = {}
    lines = []
    with open_text(source) as stream:
        for number, line in enumerate(stream, start=1):
            text = line.rstrip("\n")
            if rows_left:
                fields = text.split()
                if len(fields) != 4:
                    fail(f"{source}:{number}: expected four numbers: {text}")
                try:
                    values = [float(field) for field in fields]
                except ValueError:
                    fail(f"{source}:{number}: expected four numbers: {text}")
                rows_left -= 1
                factor = CAP_FACTORS.get(f"M{metal}", 1.0)
                if table != "RESOVER" and factor != 1.0:
                    fields[1] = format_value(values[1] * factor)
                    fields[2] = format_value(values[2] * factor)
                    lines.append(" ".join(fields) + "\n")
                    scaled[metal] = scaled.get(metal, 0) + 1
                else:
                    lines.append(line)
                continue
            match = re.match(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b", text)
            if match:
                metal = int(match.group(1))
                table = match.group(2)
            match = re.match(r"^DIST count (\d+) width \S+$", text)
            if match:
                if metal is None:
                    fail(f"{source}:{number}: table before any Metal line")
                rows_left = int(match.group(1))
            elif text and not re.match(r"^(Extraction Rules for OpenRCX|DIAGMODEL ON|LayerCount \d+|"
                                       r"DensityRate .*|DensityModel \d+|END DensityModel \d+|END DIST|"
                                       r"Metal \d+ [A-Z]+( \d+)*( UNDER \d+)?|WIDTH Table \d+ entries:.*)$", text):
                fail(f"{source}:{number}: unparsed line: {text}")
            lines.append(line)
    if rows_left:
        fail(f"{source}: ends inside a table")
    for metal_index in range(1, 6):
        if not scaled.get(metal_index):
            fail(f"{source}: no capacitance row found for M{metal_index}")
        print(f"  M{metal_index}: {scaled[metal_index]} rows times {CAP_FACTORS[f'M{metal_index}']}")
    with open(os.path.join(output, "rcx_patterns.rules"), "w") as stream:
        stream.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description="Make the late kit update from the installed ASAP7 kit")
    parser.add_argument("output", help="folder for the updated kit files")
    parser.add_argument("--layer-rc", default="flow/settings/layer_rc.csv", help="the flow's layer RC (CSV)")
    parser.add_argument("--def", dest="def_file", default="build/vlu/9_final.def",
                        help="routed DEF whose layer mix the wire RC rows stand for")
    parser.add_argument("--platform", default=None,
                        help="ASAP7 platform folder (default $FLOW_HOME/platforms/asap7)")
    args = parser.parse_args()

    platform = args.platform
    if platform is None:
        if "FLOW_HOME" not in os.environ:
            fail("FLOW_HOME is not set")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    os.makedirs(args.output, exist_ok=True)

    write_banned(banned_cells(platform), args.output)
    update_layer_rc(args.layer_rc, args.def_file, args.output)
    update_rules(platform, args.output)
    print(f"Kit update written to {args.output}")


if __name__ == "__main__":
    main()
