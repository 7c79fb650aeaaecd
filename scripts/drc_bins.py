#!/usr/bin/env python3
"""Detailed-route violations by bin and layer.

Bins the violations of one detailed-route iteration report (detailed_route -output_drc with
-drc_report_iter_step) into square bins by the centre of each box, and lists the bins that
hold at least --min violations. With --guides, it also gives each layer's global-route guide
area in those bins and its correlation with the violation count.

    drc_bins.py build/vlu/reports/8_route_drc.rpt-1.rpt --bin 10 --min 250 --guides guides.txt

Every entry of the report and of the guide dump must parse, or the script stops.
"""

import argparse
import collections
import re
import sys

ENTRY = re.compile(r"violation type: (?P<type>[^\n]*)\n(?:\t[^\n]*\n)*?\tbbox = \((?P<x0>[-\d.]+), (?P<y0>[-\d.]+)\) - "
                   r"\((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) on Layer (?P<layer>\S+)")


def read_report(path):
    text = open(path).read()
    count = text.count("violation type: ")
    entries = [m.groupdict() for m in ENTRY.finditer(text)]
    if count == 0 or len(entries) != count:
        sys.exit(f"{path}: {count} entries, {len(entries)} parsed")
    return entries


def guide_table(path, size, bins, hot):
    """Guide area per layer and bin, and its correlation with the violation count over all bins."""
    area = collections.defaultdict(float)
    extent = [0, 0]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.rstrip("\n").split("|")
            fields = parts[3].split() if len(parts) == 4 else []
            if len(parts) != 4 or len(fields) % 5 or not fields:
                sys.exit(f"{path}:{number}: cannot parse")
            for k in range(0, len(fields), 5):
                layer = fields[k]
                x0, y0, x1, y1 = map(float, fields[k + 1:k + 5])
                extent = [max(extent[0], x1), max(extent[1], y1)]
                for bx in range(int(x0 // size), int(x1 // size) + 1):
                    for by in range(int(y0 // size), int(y1 // size) + 1):
                        ox = min(x1, (bx + 1) * size) - max(x0, bx * size)
                        oy = min(y1, (by + 1) * size) - max(y0, by * size)
                        if ox > 0 and oy > 0:
                            area[(layer, bx, by)] += ox * oy
    layers = sorted({key[0] for key in area})
    every = [(bx, by) for bx in range(int(extent[0] // size) + 1) for by in range(int(extent[1] // size) + 1)]
    print("guide area per bin area, by layer: mean of all bins, mean of the bins above, correlation with the violations")
    counts = [bins[key] for key in every]
    for layer in layers:
        values = [area[(layer,) + key] / size / size for key in every]
        mean_all = sum(values) / len(values)
        mean_hot = sum(area[(layer,) + key] / size / size for key in hot) / max(len(hot), 1)
        mv, mc = mean_all, sum(counts) / len(counts)
        cov = sum((v - mv) * (c - mc) for v, c in zip(values, counts))
        norm = (sum((v - mv) ** 2 for v in values) * sum((c - mc) ** 2 for c in counts)) ** 0.5
        print(f"  {layer}: {mean_all:5.2f} {mean_hot:5.2f} {cov / norm if norm else float('nan'):5.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size, um")
    parser.add_argument("--min", type=int, default=250, help="violations a bin needs to be listed")
    parser.add_argument("--guides", help="guide dump of the routed design's global route (scripts/guide_dump.tcl): "
                        "print each layer's guide area in the bins and its correlation with the violations")
    args = parser.parse_args()

    entries = read_report(args.report)
    bins = collections.Counter()
    layers = collections.Counter()
    for entry in entries:
        x = (float(entry["x0"]) + float(entry["x1"])) / 2
        y = (float(entry["y0"]) + float(entry["y1"])) / 2
        bins[(int(x // args.bin), int(y // args.bin))] += 1
        layers[entry["layer"]] += 1
    hot = sorted((key for key, n in bins.items() if n >= args.min), key=lambda k: (-bins[k], k))

    print(f"{len(entries)} violations, {len(bins)} bins of {args.bin:g} um")
    print("layers: " + ", ".join(f"{layer} {n}" for layer, n in layers.most_common()))
    share = sum(bins[k] for k in hot) / len(entries)
    print(f"{len(hot)} bins with at least {args.min}, holding {share:.0%} of the violations:")
    for bx, by in hot:
        print(f"  x {bx * args.bin:6.1f} to {(bx + 1) * args.bin:6.1f}, y {by * args.bin:6.1f} to {(by + 1) * args.bin:6.1f}: {bins[(bx, by)]}")
    if args.guides:
        guide_table(args.guides, args.bin, bins, hot)


if __name__ == "__main__":
    main()
