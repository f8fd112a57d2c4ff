#!/usr/bin/env python3
"""Share of a slice's current at each landing via"""
import argparse
import csv
import math
import os
import sys
from collections import defaultdict


def fail(message):
    print(f"grid_spread: FAIL {message}", flush=True)
    sys.exit(1)


def read_sources(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    sources = []
    with open(path) as handle:
        for line in handle:
            try:
                x, y, size, _ = (float(value) for value in line.split(","))
            except ValueError:
                fail(f"unparsed line in {path}: {line.strip()}")
            sources.append((x, y, size))
    if not sources:
        fail(f"{path} holds no source")
    return sources


def read_currents(path, layer):
    """Current leaving each node of the top layer, summed over its branches"""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    leaving = defaultdict(float)
    branches = 0
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[-1] != "Current":
            fail(f"{path} does not start with the branch current header")
        for row in reader:
            try:
                current = abs(float(row[6]))
                ends = ((row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                fail(f"unparsed line in {path}: {row}")
            if not math.isfinite(current):
                fail(f"a current in {path} is not a number: {row}")
            branches += 1
            for name, x, y in ends:
                if name == layer:
                    leaving[(x, y)] += current
    if not leaving:
        fail(f"{path} holds no branch on {layer}")
    return leaving, branches


def source_nodes(source, nodes):
    """The top-layer nodes inside a source's box, or else the nearest, as the solver takes them"""
    x, y, size = source
    half = size / 2 + 1e-4
    inside = [node for node in nodes if abs(node[0] - x) <= half and abs(node[1] - y) <= half]
    if inside:
        return inside
    return [min(nodes, key=lambda node: (node[0] - x) ** 2 + (node[1] - y) ** 2)]


def main():
    parser = argparse.ArgumentParser(description="share the slice's current out over its landing vias")
    parser.add_argument("--prefix", required=True, help="output prefix of the slice's solve, with branch currents")
    parser.add_argument("--power-mw", type=float, required=True, help="the power that the slice's solve drew")
    parser.add_argument("--vdd", type=float, required=True)
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    expected = args.power_mw * 1e-3 / args.vdd
    rows = []
    for net in ("VDD", "VSS"):
        sources = read_sources(f"{args.prefix}.{net}.vsrc")
        leaving, branches = read_currents(f"{args.prefix}.{net}.currents.csv", args.layer)
        print(f"grid_spread: {net} {branches} branches, {len(leaving)} nodes on {args.layer}, {len(sources)} landing vias",
              flush=True)

        # Bin the nodes so that each via looks only at its neighbourhood
        cells = defaultdict(list)
        for node in leaving:
            cells[(int(node[0] // 5), int(node[1] // 5))].append(node)
        taken = {}
        currents = []
        for source in sources:
            column, row = int(source[0] // 5), int(source[1] // 5)
            near = [node for dx in (-1, 0, 1) for dy in (-1, 0, 1) for node in cells.get((column + dx, row + dy), [])]
            chosen = source_nodes(source, near or list(leaving))
            for node in chosen:
                if node in taken:
                    fail(f"{net} landings at {taken[node]} and {source[:2]} feed the same node {node}")
                taken[node] = source[:2]
            currents.append(sum(leaving[node] for node in chosen))

        # Check that the landings carry the whole slice
        total = sum(currents)
        if abs(total / expected - 1.0) > 0.02:
            fail(f"{net} landings carry {total * 1e3:.3f} mA, against {expected * 1e3:.3f} mA drawn")
        even = total / len(currents)
        print(f"grid_spread: {net} landings carry {total * 1e3:.3f} mA of {expected * 1e3:.3f} mA, "
              f"{min(currents) / even:.2f} to {max(currents) / even:.2f} times an even share", flush=True)
        for source, current in zip(sources, currents):
            rows.append((net, source[0], source[1], current / total))

    with open(args.out, "w") as handle:
        handle.write("net\tlocal_x_um\tlocal_y_um\tfraction\n")
        for net, x, y, fraction in rows:
            handle.write(f"{net}\t{x:.4f}\t{y:.4f}\t{fraction:.8f}\n")
    print(f"grid_spread: wrote {args.out}")


if __name__ == "__main__":
    main()
