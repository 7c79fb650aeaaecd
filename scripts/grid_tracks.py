#!/usr/bin/env python3
"""Share of routing tracks taken by the power grid."""

import argparse
import collections
import math
import sys
from pathlib import Path

# Track pitch, minimum width, direction and wide-wire spacing of the signal layers
LAYERS = {
    "M2": (0.036, 0.018, "horizontal", 0.018),
    "M5": (0.048, 0.024, "vertical", 0.072),
    "M6": (0.064, 0.032, "horizontal", 0.072),
    "M7": (0.064, 0.032, "vertical", 0.072),
}


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def merged_length(spans, low, high):
    total = 0.0
    end = -math.inf
    for start, stop in sorted(spans):
        start, stop = max(start, low, end), min(stop, high)
        if stop > start:
            total += stop - start
            end = stop
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("shapes", type=Path, help="output of scripts/supply_shapes.tcl")
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    args = parser.parse_args()
    if not args.shapes.is_file():
        fail(f"{args.shapes} is missing")
    x0, y0, x1, y1 = args.core

    # Collect the spans that each strap takes from the tracks beside it
    taken = collections.defaultdict(lambda: collections.defaultdict(list))
    count = 0
    for number, line in enumerate(args.shapes.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) < 7:
            fail(f"{args.shapes}:{number}: cannot read '{line}'")
        if fields[1] != "wire" or fields[2] not in LAYERS:
            continue
        pitch, minimum, direction, spacing = LAYERS[fields[2]]
        try:
            left, bottom, right, top = (float(v) for v in fields[3:7])
        except ValueError:
            fail(f"{args.shapes}:{number}: cannot read '{line}'")
        across, along = ((left, right), (bottom, top)) if direction == "vertical" else ((bottom, top), (left, right))
        width = across[1] - across[0]
        reach = width / 2 + (spacing if width > minimum else minimum) + minimum / 2
        centre = (across[0] + across[1]) / 2
        for track in range(math.ceil((centre - reach) / pitch), math.floor((centre + reach) / pitch) + 1):
            if abs(track * pitch - centre) < reach - 1e-9:
                taken[fields[2]][track].append(along)
        count += 1
    if count == 0:
        fail(f"{args.shapes} has no strap on {', '.join(LAYERS)}")

    # Sum the taken track length over the core
    print(f"{'layer':<8}{'tracks':>8}{'taken':>8}")
    for layer, (pitch, minimum, direction, spacing) in LAYERS.items():
        across, along = ((x0, x1), (y0, y1)) if direction == "vertical" else ((y0, y1), (x0, x1))
        tracks = range(math.ceil(across[0] / pitch), math.floor(across[1] / pitch) + 1)
        length = sum(merged_length(taken[layer].get(track, []), *along) for track in tracks)
        print(f"{layer:<8}{len(tracks):>8}{length / (len(tracks) * (along[1] - along[0])):>8.1%}")


if __name__ == "__main__":
    main()
