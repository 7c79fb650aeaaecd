#!/usr/bin/env python3
# Kit update check

import argparse
import glob
import gzip
import os
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CAP_FACTORS = {"M1": 1.12, "M2": 1.12, "M3": 1.12, "M4": 1.06, "M5": 1.06}
MINIMUM_BAN = ("AOI22", "AOI31", "AOI211", "OAI22", "OAI31", "OAI211", "HB1", "HB2", "HB3", "HB4")
TOLERANCE = 1e-5

errors = []


def error(message):
    print(f"  FAIL {message}")
    errors.append(message)


def stop(message):
    print(f"  FAIL {message}")
    print("KIT UPDATE CHECK FAIL")
    sys.exit(1)


def read_lines(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            return stream.read().splitlines()
    except OSError as problem:
        stop(f"cannot read {path}: {problem}")


def close(value, expected):
    return abs(value - expected) <= TOLERANCE * abs(expected) + 1e-30


# Find the banned cells from the Liberty functions: an output that is a sum of products of
# inverted inputs only, with more than one term and a product of two or more, on four or
# more inputs, is an inverting AND-OR cell. Hold buffers are known only by name.
def expected_bans(platform):
    lef_cells = set()
    for flavour in FLAVOURS:
        for path in glob.glob(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_*.lef")):
            lef_cells |= {line.split()[1] for line in read_lines(path) if line.startswith("MACRO ")}
    if not lef_cells:
        stop(f"no cell LEF in {platform}/lef")

    banned = set()
    files = 0
    for flavour, name in FLAVOURS.items():
        for group in ("AO", "OA", "SIMPLE", "INVBUF"):
            paths = glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{name}_SS_nldm_*.lib*"))
            if len(paths) != 1:
                stop(f"expected one {group} {name} SS Liberty file, found {len(paths)}")
            files += 1
            cell = None
            for line in read_lines(paths[0]):
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    if re.match(r"^HB\d+x", cell):
                        banned.add(cell)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell is not None:
                    terms = [term.strip().strip("()").split("*") for term in match.group(1).split("+")]
                    literals = [literal.strip() for term in terms for literal in term]
                    inverted = all(re.match(r"^!\w+$", literal) for literal in literals)
                    inputs = {literal[1:] for literal in literals}
                    if inverted and len(terms) > 1 and max(map(len, terms)) > 1 and len(inputs) >= 4:
                        banned.add(cell)
    print(f"  {files} Liberty files and {len(lef_cells)} LEF cells read")
    for cell in sorted(banned - lef_cells):
        error(f"{cell} has no LEF view")
    return banned


def check_banned(platform, folder):
    print("Checking the banned cells")
    expected = expected_bans(platform)
    listed = read_lines(os.path.join(folder, "banned_cells.txt"))
    if len(set(listed)) != len(listed):
        error("banned_cells.txt repeats a cell")
    for cell in sorted(expected - set(listed)):
        error(f"banned_cells.txt leaves out {cell}")
    for cell in sorted(set(listed) - expected):
        error(f"banned_cells.txt bans {cell}, which the rule does not")

    tcl = read_lines(os.path.join(folder, "banned_cells.tcl"))
    names = []
    state = "head"
    for number, line in enumerate(tcl, start=1):
        if state == "head" and line.startswith("#"):
            continue
        if state == "head" and line == "set kit_banned_cells {":
            state = "list"
        elif state == "list" and re.match(r"^\s+\S+_ASAP7_75t_\S+$", line):
            names.append(line.strip())
        elif state == "list" and line == "}":
            state = "end"
        else:
            error(f"banned_cells.tcl:{number}: unparsed line: {line}")
    if state != "end":
        error("banned_cells.tcl has no closed list")
    if names != listed:
        error("banned_cells.tcl and banned_cells.txt differ")

    for family in MINIMUM_BAN:
        for flavour in FLAVOURS:
            if not any(re.match(rf"^{family}x(p)?\d+_ASAP7_75t_{flavour}$", cell) for cell in listed):
                error(f"no {family} cell of flavour {flavour} banned")
    print(f"  {len(listed)} cells listed, {len(expected)} expected")


def read_layer_rc(path):
    lines = [line for line in read_lines(path) if not line.startswith("#")]
    if not lines or lines[0] != "layer,resistance,capacitance":
        stop(f"{path}: no header layer,resistance,capacitance")
    rows = []
    for line in lines[1:]:
        fields = line.split(",")
        try:
            rows.append((fields[0], float(fields[1]), float(fields[2])))
        except (ValueError, IndexError):
            stop(f"{path}: unparsed row: {line}")
        if len(fields) != 3:
            stop(f"{path}: unparsed row: {line}")
    return rows


# Sum routed wire length by layer for clock nets and for the other nets
def measure_wires(path):
    lengths = {"signal": {}, "clock": {}}
    units = None
    section = None
    net = []

    def add(statement):
        text = " ".join(statement)
        wire = "clock" if re.search(r"\+\s*USE\s+CLOCK\b", text) else "signal"
        options = r"(?:TAPER\s+|TAPERRULE\s+\S+\s+|STYLE\s+\d+\s+|MASK\s+\d+\s+)*"
        for layer, first, second in re.findall(rf"(?:ROUTED|NEW)\s+(M\d+)\s+{options}\(([^)]*)\)\s*\(([^)]*)\)", text):
            start = first.split()
            end = second.split()
            dx = 0 if end[0] == "*" else abs(int(end[0]) - int(start[0]))
            dy = 0 if end[1] == "*" else abs(int(end[1]) - int(start[1]))
            lengths[wire][layer] = lengths[wire].get(layer, 0.0) + (dx + dy) / units

    for line in read_lines(path):
        if section is None:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            elif line.startswith("NETS "):
                section = "nets"
            continue
        if line.startswith("END NETS"):
            add(net)
            section = "done"
            break
        if line.lstrip().startswith("- "):
            if net:
                add(net)
            net = []
        net.append(line)
    if units is None or section != "done" or not lengths["clock"]:
        stop(f"{path}: no routed nets read")
    return lengths


def check_layer_rc(installed_path, folder, def_file):
    print("Checking the layer RC")
    installed = read_layer_rc(installed_path)
    updated = read_layer_rc(os.path.join(folder, "layer_rc.csv"))
    if [row[0] for row in installed] != [row[0] for row in updated]:
        stop(f"layer_rc.csv rows {[row[0] for row in updated]} differ from {[row[0] for row in installed]}")
    capacitance = {name: cap for name, _, cap in installed}

    print(f"  Measuring routed wire in {def_file}")
    lengths = measure_wires(def_file)
    factors = dict(CAP_FACTORS)
    for wire in ("signal", "clock"):
        weights = {layer: length * capacitance[layer] for layer, length in lengths[wire].items()}
        factors[wire] = sum(weight * CAP_FACTORS.get(layer, 1.0) for layer, weight in weights.items()) / \
            sum(weights.values())
        print(f"  {wire} wire factor {factors[wire]:.6f}")

    for (name, resistance, cap), (_, new_resistance, new_cap) in zip(installed, updated):
        factor = factors.get(name, 1.0)
        if not close(new_resistance, resistance):
            error(f"layer_rc.csv {name}: resistance {new_resistance:g}, installed {resistance:g}")
        if not close(new_cap, cap * factor):
            error(f"layer_rc.csv {name}: capacitance {new_cap:g}, expected {cap:g} x {factor:.6f}")

    commands = {}
    for line in read_lines(os.path.join(folder, "layer_rc.tcl")):
        if not line or line.startswith("#"):
            continue
        match = re.match(r"^set_layer_rc -layer (M\d) -resistance (\S+)(?: -capacitance (\S+))?$", line) or \
            re.match(r"^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$", line)
        if not match or match.group(1) in commands:
            error(f"layer_rc.tcl: unparsed or repeated line: {line}")
            continue
        commands[match.group(1)] = (float(match.group(2)), float(match.group(3) or 0.0))
    for name, resistance, cap in updated:
        if name not in commands:
            error(f"layer_rc.tcl sets nothing for {name}")
        elif not (close(commands[name][0], resistance) and close(commands[name][1], cap)):
            error(f"layer_rc.tcl {name}: {commands[name]} differs from layer_rc.csv")


# Walk both rule files together: only the capacitance columns of M1 to M5's capacitance
# tables may change, each by its layer's factor
def check_rules(platform, folder):
    print("Checking the extraction rules")
    installed = read_lines(os.path.join(platform, "rcx_patterns.rules"))
    updated = read_lines(os.path.join(folder, "rcx_patterns.rules"))
    if len(installed) != len(updated):
        error(f"rcx_patterns.rules has {len(updated)} lines, the kit's {len(installed)}")
    metal = None
    table = None
    rows_left = 0
    changed = {}
    for number, (old, new) in enumerate(zip(installed, updated), start=1):
        if rows_left:
            rows_left -= 1
            old_fields = old.split()
            new_fields = new.split()
            try:
                old_values = [float(field) for field in old_fields]
                new_values = [float(field) for field in new_fields]
            except ValueError:
                error(f"rcx_patterns.rules:{number}: unparsed row: {new}")
                continue
            if len(old_values) != 4 or len(new_values) != 4:
                error(f"rcx_patterns.rules:{number}: unparsed row: {new}")
                continue
            factor = 1.0 if table == "RESOVER" else CAP_FACTORS.get(f"M{metal}", 1.0)
            if factor == 1.0 and new != old:
                error(f"rcx_patterns.rules:{number}: Metal {metal} {table} row changed: {new}")
            if new_fields[0] != old_fields[0] or new_fields[3] != old_fields[3]:
                error(f"rcx_patterns.rules:{number}: distance or resistance changed: {new}")
            for column, kind in ((1, "coupling"), (2, "ground" if table != "DIAGUNDER" else "diagonal")):
                if not close(new_values[column], old_values[column] * factor):
                    error(f"rcx_patterns.rules:{number}: Metal {metal} {table} {kind} {new_fields[column]}, "
                          f"expected {old_fields[column]} x {factor}")
                elif new_values[column] != old_values[column]:
                    key = (metal, kind)
                    changed[key] = changed.get(key, 0) + 1
            continue
        if new != old:
            error(f"rcx_patterns.rules:{number}: line changed: {new}")
        match = re.match(r"^Metal (\d+) (RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b", old)
        if match:
            metal, table = int(match.group(1)), match.group(2)
            continue
        match = re.match(r"^DIST count (\d+) width \S+$", old)
        if match:
            rows_left = int(match.group(1))
        elif old and not re.match(r"^(Extraction Rules for OpenRCX|DIAGMODEL ON|LayerCount \d+|DensityRate [\d ]+|"
                                  r"DensityModel \d+|END DensityModel \d+|END DIST|WIDTH Table \d+ entries:.*)$",
                                  old):
            error(f"rcx_patterns.rules:{number}: unparsed line in the kit's rules: {old}")
    if rows_left:
        error("rcx_patterns.rules ends inside a table")
    for metal_index in range(1, 10):
        counts = [f"{changed.get((metal_index, kind), 0)} {kind}" for kind in ("ground", "coupling", "diagonal")]
        print(f"  M{metal_index}: {', '.join(counts)} entries scaled")
        if metal_index <= 5 and not changed.get((metal_index, "ground")):
            error(f"rcx_patterns.rules: no ground entry of M{metal_index} scaled")


def main():
    parser = argparse.ArgumentParser(description="Compare the updated kit with the installed one")
    parser.add_argument("folder", help="folder that scripts/kit_update.py wrote")
    parser.add_argument("--layer-rc", default="flow/settings/layer_rc.csv", help="the flow's layer RC (CSV)")
    parser.add_argument("--def", dest="def_file", default="build/vlu/9_final.def",
                        help="routed DEF whose layer mix the wire RC rows stand for")
    parser.add_argument("--platform", default=None,
                        help="ASAP7 platform folder (default $FLOW_HOME/platforms/asap7)")
    args = parser.parse_args()

    platform = args.platform
    if platform is None:
        if "FLOW_HOME" not in os.environ:
            stop("FLOW_HOME is not set")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    check_banned(platform, args.folder)
    check_rules(platform, args.folder)
    check_layer_rc(args.layer_rc, args.folder, args.def_file)

    if errors:
        print(f"{len(errors)} problems")
        print("KIT UPDATE CHECK FAIL")
        sys.exit(1)
    print("KIT UPDATE CHECK PASS")


if __name__ == "__main__":
    main()
