#!/usr/bin/env python3
# Layer RC calibration against extraction

import argparse
import csv
import gzip
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    print(f"rc_calibrate: {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def plain_name(name):
    return name.replace("\\", "")


# Read each routed net's wire length per layer and its via count from a DEF
def read_def_wires(path):
    wires = {}
    clock_nets = set()
    units = None
    in_nets = False
    statement = []
    with open_text(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if not in_nets:
                if re.match(r"^NETS \d+", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                net = parse_net("".join(statement), units)
                statement = []
                if net is None:
                    continue
                name, lengths, vias, use = net
                wires[name] = (lengths, vias)
                if use == "CLOCK":
                    clock_nets.add(name)
    if units is None or not wires:
        fail(f"no routed nets found in {path}")
    return wires, clock_nets


def parse_net(text, units):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens or tokens[0] != "-":
        fail(f"unparsed DEF net statement: {text[:80]}")
    name = plain_name(tokens[1])
    use = None
    if "USE" in tokens:
        use = tokens[tokens.index("USE") + 1]
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = 0
    routed = False
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            routed = True
            layer = tokens[index + 1]
            index += 2
            previous = None
            while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    coords = tokens[index + 1:close]
                    x = previous[0] if coords[0] == "*" else int(coords[0])
                    y = previous[1] if coords[1] == "*" else int(coords[1])
                    if previous is not None and layer in lengths:
                        lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                    previous = (x, y)
                    index = close + 1
                elif token == "RECT":
                    index = tokens.index(")", index + 2) + 1
                elif token in ("TAPER", "VIRTUAL"):
                    index += 1
                elif token in ("STYLE", "TAPERRULE", "MASK"):
                    index += 2
                else:
                    vias += 1
                    index += 1
        else:
            index += 1
    if not routed:
        return None
    return name, lengths, vias, use


# Read each net's total capacitance (fF) and summed resistance (ohm) from a SPEF
def read_spef(path):
    names = {}
    nets = {}
    cap_scale = None
    res_scale = None
    section = None
    net = None
    with open_text(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                key = fields[1]
                net = plain_name(names.get(key, key))
                nets[net] = [float(fields[2]) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and re.match(r"\*\d+\s+\S", line):
                key, name = line.split()[:2]
                names[key] = name
            elif section == "map" and line.startswith("*"):
                section = None
            elif section == "res" and line.strip():
                nets[net][1] += float(line.split()[3]) * res_scale
    if not nets or cap_scale is None or res_scale is None:
        fail(f"no nets or units found in {path}")
    return nets


# Read the flow's layer RC table
def read_layer_rc(path):
    table = {}
    with open(path) as stream:
        for row in csv.DictReader(line for line in stream if not line.startswith("#")):
            table[row["layer"]] = (float(row["resistance"]), float(row["capacitance"]))
    for layer in LAYERS:
        if layer not in table:
            fail(f"{path} has no row for {layer}")
    return table


# Fit per-layer values with a per-via term by non-negative least squares
def fit(matrix, values):
    columns = list(range(matrix.shape[1]))
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, columns], values, rcond=None)
        if (solution >= 0).all():
            result = numpy.zeros(matrix.shape[1])
            result[columns] = solution
            return result
        columns.pop(int(numpy.argmin(solution)))


def main():
    parser = argparse.ArgumentParser(description="Fit layer RC to an extracted routed design")
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("layer_rc", help="the flow's current layer RC table (CSV)")
    parser.add_argument("--table", help="write the comparison table here (reStructuredText)")
    parser.add_argument("--output", help="write the calibrated layer RC table here (CSV)")
    parser.add_argument("--source", default="", help="name of the run for the generated file's header")
    parser.add_argument("--min-length", type=float, default=5.0,
                        help="fit only nets with at least this much wire (um)")
    args = parser.parse_args()

    print("Reading routed wires")
    wires, clock_nets = read_def_wires(args.def_file)
    print(f"  {len(wires)} routed nets, {len(clock_nets)} clock nets")
    print("Reading extracted parasitics")
    extracted = read_spef(args.spef_file)
    print(f"  {len(extracted)} extracted nets")
    current = read_layer_rc(args.layer_rc)

    rows = []
    cap = []
    res = []
    missing = 0
    for name, (lengths, vias) in wires.items():
        if name not in extracted:
            missing += 1
            continue
        total = sum(lengths.values())
        if total < args.min_length or name in clock_nets:
            continue
        rows.append([lengths[layer] for layer in LAYERS] + [vias])
        cap.append(extracted[name][0])
        res.append(extracted[name][1])
    if missing > len(wires) // 100:
        fail(f"{missing} routed nets have no extracted parasitics")
    if len(rows) < 1000:
        fail(f"only {len(rows)} nets to fit")
    matrix = numpy.array(rows)
    cap = numpy.array(cap)
    res = numpy.array(res)
    print(f"Fitting {len(rows)} signal nets")
    # The flow's estimate has no via capacitance, so the layers' values take it on
    cap_fit = numpy.append(fit(matrix[:, :len(LAYERS)], cap), 0.0)
    res_fit = fit(matrix, res)

    # Compare the totals that each table predicts on these nets
    lengths_by_layer = matrix[:, :len(LAYERS)].sum(axis=0)
    current_cap = matrix[:, :len(LAYERS)] @ numpy.array([current[layer][1] for layer in LAYERS])
    fitted_cap = matrix @ cap_fit
    current_res = matrix[:, :len(LAYERS)] @ numpy.array([current[layer][0] for layer in LAYERS]) * 1e3
    fitted_res = matrix @ res_fit
    summary = {
        "cap_extracted": cap.sum(), "cap_current": current_cap.sum(), "cap_fitted": fitted_cap.sum(),
        "res_extracted": res.sum(), "res_current": current_res.sum(), "res_fitted": fitted_res.sum(),
        "res_wires": (matrix[:, :len(LAYERS)] @ res_fit[:len(LAYERS)]).sum(),
        "cap_error": float(numpy.sqrt(numpy.mean(((fitted_cap - cap) / numpy.maximum(cap, 1e-3)) ** 2))),
    }

    # Wire RC for the placement estimate, weighted by each layer's share of signal and clock wire
    signal_share = lengths_by_layer / lengths_by_layer.sum()
    clock_lengths = numpy.zeros(len(LAYERS))
    for name in clock_nets:
        clock_lengths += numpy.array([wires[name][0][layer] for layer in LAYERS])
    if clock_lengths.sum() == 0:
        fail("no routed clock wire")
    clock_share = clock_lengths / clock_lengths.sum()

    calibrated = {}
    for index, layer in enumerate(LAYERS):
        resistance = res_fit[index] / 1e3 if res_fit[index] > 0 else current[layer][0]
        capacitance = cap_fit[index] if cap_fit[index] > 0 else current[layer][1]
        calibrated[layer] = (resistance, capacitance)
    signal_rc = tuple(sum(signal_share[i] * calibrated[layer][k] for i, layer in enumerate(LAYERS)) for k in (0, 1))
    clock_rc = tuple(sum(clock_share[i] * calibrated[layer][k] for i, layer in enumerate(LAYERS)) for k in (0, 1))

    lines = []
    lines.append(f"{'Layer':<6} {'Wire (um)':>10} {'Share':>6} {'C flow':>8} {'C fit':>8} {'Ratio':>6} "
                 f"{'R flow':>8} {'R fit':>8} {'Ratio':>6}")
    for index, layer in enumerate(LAYERS):
        r_flow, c_flow = current[layer]
        r_fit, c_fit = calibrated[layer]
        ratio_c = c_fit / c_flow if c_flow > 1e-6 else float("nan")
        lines.append(f"{layer:<6} {lengths_by_layer[index]:>10.0f} {signal_share[index]:>6.3f} {c_flow:>8.4f} "
                     f"{c_fit:>8.4f} {ratio_c:>6.2f} {r_flow * 1e3:>8.1f} {r_fit * 1e3:>8.1f} "
                     f"{r_fit / r_flow:>6.2f}")
    lines.append(f"{'via':<6} {matrix[:, -1].sum():>10.0f} {'':>6} {'':>8} {'':>8} {'':>6} "
                 f"{'17.2':>8} {res_fit[-1]:>8.1f}")
    lines.append("")
    lines.append(f"Signal nets fitted: {len(rows)}; C in fF/um, R in ohm/um, via R in ohm each")
    lines.append(f"Total C extracted {summary['cap_extracted']:.0f} fF, flow table {summary['cap_current']:.0f} fF "
                 f"({summary['cap_extracted'] / summary['cap_current']:.3f}x), fit {summary['cap_fitted']:.0f} fF")
    lines.append(f"Total R extracted {summary['res_extracted'] / 1e3:.0f} kohm, fit {summary['res_fitted'] / 1e3:.0f} "
                 f"kohm, of which wires: flow table {summary['res_current'] / 1e3:.0f} kohm, "
                 f"fit {summary['res_wires'] / 1e3:.0f} kohm")
    lines.append(f"Per-net C error of the fit (rms, relative): {summary['cap_error']:.3f}")
    lines.append(f"Signal wire RC: R {signal_rc[0] * 1e3:.1f} ohm/um, C {signal_rc[1]:.4f} fF/um")
    lines.append(f"Clock wire RC: R {clock_rc[0] * 1e3:.1f} ohm/um, C {clock_rc[1]:.4f} fF/um")
    print("\n".join(lines))

    if args.table:
        with open(args.table, "w") as stream:
            stream.write("::\n\n" + "\n".join("    " + line if line else "" for line in lines) + "\n")
    if args.output:
        with open(args.output, "w") as stream:
            stream.write(f"# Generated by scripts/rc_calibrate.py from {args.source or args.spef_file}\n")
            stream.write("layer,resistance,capacitance\n")
            for layer in LAYERS:
                stream.write(f"{layer},{calibrated[layer][0]:.5e},{calibrated[layer][1]:.5e}\n")
            for layer in ("M8", "M9"):
                if layer in current:
                    stream.write(f"{layer},{current[layer][0]:.5e},{current[layer][1]:.5e}\n")
            stream.write(f"signal,{signal_rc[0]:.5e},{signal_rc[1]:.5e}\n")
            stream.write(f"clock,{clock_rc[0]:.5e},{clock_rc[1]:.5e}\n")
        print(f"Wrote {args.output}")


if __name__ == "__main__":
    main()
