#!/usr/bin/env python3
"""Static drop by grid level, from a sign-off IR run."""

import argparse
import collections
import csv
import heapq
import math
import re
import sys
from pathlib import Path

BIN = 5.0
SLACK = 0.002


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        fail(f"unknown layer {name}")
    return int(match.group(1))


class Shapes:
    """Rectangles of one net by layer, binned for lookup."""

    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, key, rect, payload):
        x0, y0, x1, y1 = rect
        for bx in range(int(x0 // BIN), int(x1 // BIN) + 1):
            for by in range(int(y0 // BIN), int(y1 // BIN) + 1):
                self.bins[(key, bx, by)].append((rect, payload))

    def containing(self, key, points):
        x, y = points[0]
        found = []
        for rect, payload in self.bins.get((key, int(x // BIN), int(y // BIN)), []):
            x0, y0, x1, y1 = rect
            if all(x0 - SLACK <= px <= x1 + SLACK and y0 - SLACK <= py <= y1 + SLACK for px, py in points):
                found.append((rect, payload))
        return found

    def nearest(self, key, point, reach):
        x, y = point
        best = []
        for rect, payload in self.bins.get((key, int(x // BIN), int(y // BIN)), []):
            x0, y0, x1, y1 = rect
            gap = math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
            if gap <= reach and (not best or gap < best[0]):
                best = [gap, (rect, payload)]
        return best[1:]


def read_shapes(path, net):
    shapes = Shapes()
    shapes.pins = []
    count = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if len(fields) not in (7, 8) or fields[0] not in ("VDD", "VSS"):
            fail(f"{path}:{number}: cannot read '{line}'")
        if fields[0] != net:
            continue
        try:
            if fields[1] == "via" and len(fields) == 8:
                rect = tuple(float(v) for v in fields[4:8])
                shapes.add(("via", fields[2]), rect, [int(fields[3]), 0])
            elif fields[1] in ("wire", "pin") and len(fields) == 7:
                rect = tuple(float(v) for v in fields[3:7])
                shapes.add(("wire", fields[2]), rect, None)
                if fields[1] == "pin":
                    shapes.pins.append(rect)
            else:
                fail(f"{path}:{number}: cannot read '{line}'")
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
        count += 1
    if count == 0:
        fail(f"{path} has no shape of {net}")
    return shapes


def read_resistances(path):
    match = re.search(r"set ::so::ohms \[list ([^\]]*)\]", read_text(path))
    if not match:
        fail(f"{path} gives no layer resistances")
    values = re.findall(r'"([^"]*)"', match.group(1))
    return {values[i]: float(values[i + 1]) for i in range(0, len(values), 2)}


def read_log(path):
    text = read_text(path)
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop"), ("percent", "Percentage drop")):
        match = re.search(label + r"\s*:\s*([-0-9.e+]+)", text)
        if not match:
            fail(f"{path} has no '{label}' line")
        figures[key] = float(match.group(1))
    return figures


def read_edges(path):
    if not path.is_file():
        fail(f"{path} is missing")
    edges = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[0] != "Node0 Layer" or len(header) != 7:
            fail(f"{path} does not start with the current header")
        for number, row in enumerate(rows, 2):
            try:
                edges.append(((row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5])), abs(float(row[6]))))
            except (ValueError, IndexError):
                fail(f"{path}:{number}: cannot read '{','.join(row)}'")
    if not edges:
        fail(f"{path} has no edges")
    return edges


def read_voltages(path):
    if not path.is_file():
        fail(f"{path} is missing")
    terminals = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[0] != "Instance" or len(header) != 6:
            fail(f"{path} does not start with the voltage header")
        for number, row in enumerate(rows, 2):
            try:
                terminals.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])))
            except (ValueError, IndexError):
                fail(f"{path}:{number}: cannot read '{','.join(row)}'")
    if not terminals:
        fail(f"{path} has no terminals")
    return terminals


def macro_outlines(pins):
    """Outlines of the macros, from their supply pins, which share an x span."""
    columns = collections.defaultdict(list)
    for x0, y0, x1, y1 in pins:
        columns[(x0, x1)].append((y0, y1))
    outlines = []
    for (x0, x1), spans in columns.items():
        spans.sort()
        low, high = spans[0]
        for y0, y1 in spans[1:]:
            if y0 - high > 3.0:
                outlines.append((x0, low, x1, high))
                low = y0
            high = max(high, y1)
        outlines.append((x0, low, x1, high))
    return outlines


def resistance_of(edges, shapes, ohms):
    """Resistance of each edge, from the shape that carries it."""
    owners = []
    for node0, node1, _ in edges:
        points = [(node0[1], node0[2]), (node1[1], node1[2])]
        if node0[0] == node1[0]:
            found = shapes.containing(("wire", node0[0]), points)
            if not found:
                fail(f"no {node0[0]} shape holds the edge {node0} to {node1}")
            vertical = abs(node0[1] - node1[1]) < abs(node0[2] - node1[2])
            width = max((r[2] - r[0]) if vertical else (r[3] - r[1]) for r, _ in found)
            length = math.hypot(node0[1] - node1[1], node0[2] - node1[2])
            owners.append(("wire", ohms[node0[0]] * length / width))
        else:
            lower = min(node0[0], node1[0], key=layer_number)
            middle = [((points[0][0] + points[1][0]) / 2, (points[0][1] + points[1][1]) / 2)]
            found = [f for p in middle + points for f in shapes.containing(("via", lower), [p])][:1]
            if not found:
                found = shapes.nearest(("via", lower), middle[0], 0.5)
            if not found:
                fail(f"no via above {lower} holds the edge {node0} to {node1}")
            payload = found[0][1]
            payload[1] += 1
            owners.append(("via", payload))
    result = []
    for (kind, value), (node0, node1, _) in zip(owners, edges):
        if kind == "wire":
            result.append(value)
        else:
            lower = min(node0[0], node1[0], key=layer_number)
            cuts = value[0] / value[1]
            result.append(ohms["V" + lower[1:]] / cuts)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", type=Path, help="the run's ir folder")
    parser.add_argument("net", choices=("VDD", "VSS"))
    parser.add_argument("shapes", type=Path, help="output of scripts/supply_shapes.tcl for the same database")
    parser.add_argument("--source-layer", default="M9", help="layer whose pin shapes feed the net")
    parser.add_argument("--instance", help="split the path of this instance instead of the worst one")
    args = parser.parse_args()

    print(f"reading {args.ir_dir} for {args.net}")
    log = read_log(args.ir_dir / f"{args.net}.log")
    ohms = read_resistances(args.ir_dir / f"{args.net}.tcl")
    shapes = read_shapes(args.shapes, args.net)
    edges = read_edges(args.ir_dir / f"{args.net}.current.csv")
    terminals = read_voltages(args.ir_dir / f"{args.net}.voltage.csv")
    print(f"{len(edges)} edges, {len(terminals)} terminals")

    # Find the resistance of every edge
    resistances = resistance_of(edges, shapes, ohms)
    graph = collections.defaultdict(list)
    for (node0, node1, current), resistance in zip(edges, resistances):
        drop = current * resistance
        graph[node0].append((node1, drop))
        graph[node1].append((node0, drop))
    print("resistances assigned")

    # Walk down from the supply pins: a node's drop is its least drop over any path, since the
    # current into every node that draws current flows along such a path
    drops = {}
    best = {}
    parent = {}
    heap = [(0.0, node) for node in graph if node[0] == args.source_layer]
    if not heap:
        fail(f"no node lies on {args.source_layer}")
    for _, node in heap:
        parent[node] = None
        best[node] = 0.0
    heapq.heapify(heap)
    while heap:
        drop, node = heapq.heappop(heap)
        if node in drops:
            continue
        drops[node] = drop
        for other, step in graph[node]:
            if other not in drops and drop + step < best.get(other, math.inf):
                best[other] = drop + step
                parent[other] = node
                heapq.heappush(heap, (drop + step, other))

    # Compare macros with the cells beside and away from them
    supply = log["supply"]
    outlines = macro_outlines(shapes.pins)
    if not outlines:
        fail(f"{args.shapes} has no macro pin of {args.net}")

    def drop_of(terminal):
        return abs(supply - terminal[3]) if args.net == "VDD" else terminal[3]

    def distance(terminal):
        return min(max(x0 - terminal[1], terminal[1] - x1, y0 - terminal[2], terminal[2] - y1)
                   for x0, y0, x1, y1 in outlines)

    groups = collections.OrderedDict((("macros", []), ("cells within 5 um of a macro", []), ("other cells", [])))
    for terminal in terminals:
        gap = distance(terminal)
        key = "macros" if gap <= 0 else "cells within 5 um of a macro" if gap <= 5.0 else "other cells"
        groups[key].append(drop_of(terminal))
    print(f"{len(outlines)} macros; drop by group in mV (worst, mean, count):")
    for key, values in groups.items():
        if values:
            print(f"  {key:<30}{1000 * max(values):>8.2f}{1000 * sum(values) / len(values):>8.2f}{len(values):>8}")

    # Find the nodes under the worst or the named terminal
    terminals.sort(key=lambda t: abs(supply - t[3]) if args.net == "VDD" else t[3], reverse=True)
    chosen = [t for t in terminals if t[0] == args.instance] if args.instance else terminals[:1]
    if not chosen:
        fail(f"{args.instance} has no terminal in the voltage map")
    name, x, y, voltage = chosen[0]
    tool_drop = abs(supply - voltage) if args.net == "VDD" else voltage
    if distance(chosen[0]) <= 0:
        near = [n for n in drops if n[0] != args.source_layer and abs(n[1] - x) < 0.2 and abs(n[2] - y) < 15]
        if near:
            lowest = min((n[0] for n in near), key=layer_number)
            near = [n for n in near if n[0] == lowest]
    else:
        near = [n for n in drops if n[0] == "M1" and abs(n[1] - x) < 1.0 and abs(n[2] - y) < 0.2]
    near.sort(key=lambda n: drops[n])
    if not near:
        fail(f"no node lies under the terminal {name} at ({x}, {y})")
    print(f"{len(near)} nodes under the terminal, {1000 * drops[near[0]]:.2f} to {1000 * drops[near[-1]]:.2f} mV")

    # The terminal joins its pin nodes without resistance, which the current map leaves out, so
    # the walk takes the median of them
    worst = near[len(near) // 2]
    print(f"terminal {name} ({x}, {y}): tool {1000 * tool_drop:.2f} mV, "
          f"this walk {1000 * drops[worst]:.2f} mV at {worst[0]} ({worst[1]}, {worst[2]})")

    # Split the worst path by level
    levels = collections.OrderedDict()
    node = worst
    while parent.get(node) is not None:
        above = parent[node]
        step = next(s for other, s in graph[node] if other == above)
        if above[0] == node[0]:
            level = node[0]
        else:
            level = "V" + min(node[0], above[0], key=layer_number)[1:]
        levels[level] = levels.get(level, 0.0) + step
        node = above
    print(f"{'level':<8}{'drop mV':>10}{'share':>8}")
    for level in sorted(levels, key=lambda l: (int(l[1:]), l[0] == "V")):
        print(f"{level:<8}{1000 * levels[level]:>10.2f}{levels[level] / drops[worst]:>8.0%}")
    print(f"{'total':<8}{1000 * drops[worst]:>10.2f}")

    # The current map leaves out how the analysis joins a macro terminal to its rails, which
    # puts the walk about 1.5 mV high at a macro
    if abs(drops[worst] - tool_drop) > max(0.15 * tool_drop, 0.002):
        fail("the walk differs from the tool by more than 15% and 2 mV")


if __name__ == "__main__":
    main()
