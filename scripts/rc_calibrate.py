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


# Read each net's global-route wire per layer and via count from report_wire_length -verbose
def read_groute_lengths(path):
    lengths = {}
    with open_text(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0] != "grt:":
                continue
            if len(fields) < 5 + len(LAYERS):
                fail(f"unparsed global-route line in {path}: {line.strip()}")
            try:
                layers = [float(value) for value in fields[5:5 + len(LAYERS)]]
                vias = int(fields[4])
            except ValueError:
                fail(f"unparsed global-route line in {path}: {line.strip()}")
            lengths[plain_name(fields[1])] = layers + [vias]
    if not lengths:
        fail(f"no global-route wire lengths in {path}")
    return lengths


# Compare an estimate's capacitance and resistance with the extraction by group of nets
def compare_estimate(path, wires, clock_nets, extracted, selected, min_length):
    print("Reading estimated parasitics")
    estimated = read_spef(path)
    signal = [name for name in wires if name not in clock_nets and name in extracted]
    missing = [name for name in signal if name not in estimated]
    if len(missing) > len(signal) // 100:
        fail(f"{len(missing)} routed signal nets have no parasitics in {path}, for example {missing[0]}")
    groups = [("Signal nets", signal),
              (f"Signal nets of {min_length} um or more",
               [name for name in signal if sum(wires[name][0].values()) >= min_length])]
    if selected is not None:
        groups.append(("Listed nets", [name for name in signal if name in selected]))
        groups.append(("Other signal nets", [name for name in signal if name not in selected]))
    groups.append(("Clock nets", [name for name in clock_nets if name in extracted]))
    lines = [f"{'Estimate against extraction':<36} {'Nets':>6} {'C extr.':>9} {'C est.':>9} {'C diff':>7} "
             f"{'R extr.':>8} {'R est.':>8} {'R diff':>7}"]
    for label, names in groups:
        names = [name for name in names if name in estimated]
        cap_extracted = sum(extracted[name][0] for name in names)
        cap_estimated = sum(estimated[name][0] for name in names)
        res_extracted = sum(extracted[name][1] for name in names) / 1e3
        res_estimated = sum(estimated[name][1] for name in names) / 1e3
        lines.append(f"{label:<36} {len(names):>6} {cap_extracted:>9.0f} {cap_estimated:>9.0f} "
                     f"{cap_estimated / cap_extracted - 1:>+7.1%} {res_extracted:>8.0f} {res_estimated:>8.0f} "
                     f"{res_estimated / res_extracted - 1:>+7.1%}")
    lines.append("C in fF, R in kohm")
    return lines


# Read the nets to fit and their weights
def read_net_weights(path, column):
    weights = {}
    with open_text(path) as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames is None or "net" not in reader.fieldnames:
            fail(f"{path} has no net column")
        if column and column not in reader.fieldnames:
            fail(f"{path} has no {column} column")
        for row in reader:
            weight = 1.0
            if column:
                try:
                    weight = float(row[column])
                except ValueError:
                    fail(f"{path}: unparsed {column} '{row[column]}' of net {row['net']}")
                if weight <= 0:
                    fail(f"{path}: {column} of net {row['net']} is not positive")
            weights[plain_name(row["net"])] = weight
    if not weights:
        fail(f"no nets listed in {path}")
    return weights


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
    parser.add_argument("--nets", help="fit only the nets listed in this CSV (column net)")
    parser.add_argument("--weight-by", help="weight each listed net's row by this column of --nets")
    parser.add_argument("--groute-lengths",
                        help="fit the resistance on the global route's wire and vias (report_wire_length output)")
    parser.add_argument("--via-resistance", type=float, default=17.2,
                        help="ohm per global-route via that the estimate adds, with --groute-lengths")
    parser.add_argument("--estimate", help="compare the totals of this estimated SPEF with the extraction")
    parser.add_argument("--resistance-factor", type=float, default=1.0,
                        help="scale the fitted layer resistances of the written table by this factor")
    args = parser.parse_args()
    if args.resistance_factor <= 0:
        fail("--resistance-factor must be positive")
    if args.weight_by and not args.nets:
        fail("--weight-by needs --nets")
    selected = read_net_weights(args.nets, args.weight_by) if args.nets else None
    groute = read_groute_lengths(args.groute_lengths) if args.groute_lengths else None

    print("Reading routed wires")
    wires, clock_nets = read_def_wires(args.def_file)
    print(f"  {len(wires)} routed nets, {len(clock_nets)} clock nets")
    print("Reading extracted parasitics")
    extracted = read_spef(args.spef_file)
    print(f"  {len(extracted)} extracted nets")
    current = read_layer_rc(args.layer_rc)


    rows = []
    res_rows = []
    cap = []
    res = []
    weights = []
    all_rows = []
    all_cap = []
    missing = 0
    missing_groute = 0
    for name, (lengths, vias) in wires.items():
        if name not in extracted:
            missing += 1
            continue
        total = sum(lengths.values())
        if total < args.min_length or name in clock_nets:
            continue
        if groute is not None and name not in groute:
            missing_groute += 1
            continue
        all_rows.append([lengths[layer] for layer in LAYERS] + [vias])
        all_cap.append(extracted[name][0])
        if selected is not None and name not in selected:
            continue
        rows.append(all_rows[-1])
        res_rows.append(groute[name] if groute is not None else all_rows[-1])
        cap.append(extracted[name][0])
        res.append(extracted[name][1])
        weights.append(selected[name] if selected is not None else 1.0)
    if missing > len(wires) // 100:
        fail(f"{missing} routed nets have no extracted parasitics")
    if missing_groute > len(all_rows) // 100:
        fail(f"{missing_groute} routed signal nets have no global route in {args.groute_lengths}")
    if selected is not None:
        unknown = [name for name in selected if name not in wires]
        if len(unknown) > len(selected) // 100:
            fail(f"{len(unknown)} of the {len(selected)} listed nets are not routed in {args.def_file}, "
                 f"for example {unknown[0]}")
        print(f"  {len(rows)} of the {len(selected)} listed nets have {args.min_length} um of wire or more")
    minimum = 1000 if selected is None else 100
    if len(rows) < minimum:
        fail(f"only {len(rows)} nets to fit")
    matrix = numpy.array(rows)
    res_matrix = numpy.array(res_rows)
    cap = numpy.array(cap)
    res = numpy.array(res)
    print(f"Fitting {len(rows)} signal nets")

    # Scale each row by the root of its weight, so that the squared error is weighted
    scale = numpy.sqrt(numpy.array(weights))
    # The flow's estimate has no via capacitance, so the layers' values take it on
    cap_fit = numpy.append(fit(matrix[:, :len(LAYERS)] * scale[:, None], cap * scale), 0.0)
    if groute is None:
        res_fit = fit(matrix * scale[:, None], res * scale)
    else:
        # The estimate charges each global-route via at the platform's via resistance, so the
        # layers take on the rest, including the vias that only the detailed route makes
        via_resistance = res_matrix[:, -1] * args.via_resistance
        res_fit = numpy.append(fit(res_matrix[:, :len(LAYERS)] * scale[:, None], (res - via_resistance) * scale),
                               args.via_resistance)

    # Compare the totals that each table predicts on these nets
    lengths_by_layer = matrix[:, :len(LAYERS)].sum(axis=0)
    current_cap = matrix[:, :len(LAYERS)] @ numpy.array([current[layer][1] for layer in LAYERS])
    fitted_cap = matrix @ cap_fit
    current_res = res_matrix[:, :len(LAYERS)] @ numpy.array([current[layer][0] for layer in LAYERS]) * 1e3
    fitted_res = res_matrix @ res_fit
    summary = {
        "cap_extracted": cap.sum(), "cap_current": current_cap.sum(), "cap_fitted": fitted_cap.sum(),
        "res_extracted": res.sum(), "res_current": current_res.sum(), "res_fitted": fitted_res.sum(),
        "res_wires": (res_matrix[:, :len(LAYERS)] @ res_fit[:len(LAYERS)]).sum(),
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
        resistance = res_fit[index] / 1e3 * args.resistance_factor if res_fit[index] > 0 else current[layer][0]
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
    if args.resistance_factor != 1.0:
        lines.append(f"Layer R of the table scaled by {args.resistance_factor} after the fit, which the totals above leave out")
    if groute is not None:
        lines.append(f"R fitted on the global route: wire {res_matrix[:, :len(LAYERS)].sum():.0f} um "
                     f"(detailed {lengths_by_layer.sum():.0f} um), vias {res_matrix[:, -1].sum():.0f} "
                     f"(detailed {matrix[:, -1].sum():.0f}) at {args.via_resistance} ohm")
    if selected is not None:
        all_matrix = numpy.array(all_rows)
        all_cap = numpy.array(all_cap)
        all_fitted = all_matrix[:, :len(LAYERS)] @ cap_fit[:len(LAYERS)]
        all_current = all_matrix[:, :len(LAYERS)] @ numpy.array([current[layer][1] for layer in LAYERS])
        other_extracted = all_cap.sum() - summary["cap_extracted"]
        other_fitted = all_fitted.sum() - summary["cap_fitted"]
        lines.append(f"All signal nets ({len(all_rows)}): C extracted {all_cap.sum():.0f} fF, flow table "
                     f"{all_current.sum():.0f} fF, fit {all_fitted.sum():.0f} fF "
                     f"({all_fitted.sum() / all_cap.sum() - 1:+.1%})")
        lines.append(f"Nets not fitted ({len(all_rows) - len(rows)}): C extracted {other_extracted:.0f} fF, "
                     f"fit {other_fitted:.0f} fF ({other_fitted / other_extracted - 1:+.1%})")
    lines.append(f"Signal wire RC: R {signal_rc[0] * 1e3:.1f} ohm/um, C {signal_rc[1]:.4f} fF/um")
    lines.append(f"Clock wire RC: R {clock_rc[0] * 1e3:.1f} ohm/um, C {clock_rc[1]:.4f} fF/um")
    if args.estimate:
        lines.append("")
        lines.extend(compare_estimate(args.estimate, wires, clock_nets, extracted, selected, args.min_length))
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
