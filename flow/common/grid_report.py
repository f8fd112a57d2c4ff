#!/usr/bin/env python3
"""Static drop of each slice across both levels"""
import argparse
import csv
import json
import math
import os
import re
import sys

SLICES = [f"u_slice{index}" for index in range(8)]
RAILS = ("VDD", "VSS")
LANDING = re.compile(r"^(u_slice[0-7])_landing_(VDD|VSS)_([0-9]+)$")


def fail(message):
    print(f"grid_report: FAIL {message}", flush=True)
    sys.exit(1)


def read_voltages(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    nodes = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                node = (row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
            except (KeyError, TypeError, ValueError):
                fail(f"unparsed line in {path}: {row}")
            if not all(math.isfinite(value) for value in node[1:]):
                fail(f"a value in {path} is not a number: {row}")
            nodes.append(node)
    if not nodes:
        fail(f"{path} holds no node")
    return nodes


def read_landings(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    counts = {}
    origins = {}
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        try:
            name, net = row["slice"], row["net"]
            x, y = float(row["x_um"]), float(row["y_um"])
            local_x, local_y = float(row["local_x_um"]), float(row["local_y_um"])
        except (KeyError, TypeError, ValueError):
            fail(f"unparsed line in {path}: {row}")
        counts[(name, net)] = counts.get((name, net), 0) + 1
        origins[name] = (round(x - local_x, 3), round(y - local_y, 3))
    for name in SLICES:
        for net in RAILS:
            if not counts.get((name, net)):
                fail(f"{path} gives no {net} landing of {name}")
    return counts, origins


def drop(volts, net, vdd):
    return 1e3 * (volts if net == "VSS" else vdd - volts)


def worst(nodes, net, vdd):
    name, x, y, volts = max(nodes, key=lambda node: drop(node[3], net, vdd))
    return {"mv": round(drop(volts, net, vdd), 3), "node": name, "x_um": x, "y_um": y}


def main():
    parser = argparse.ArgumentParser(description="add the top's drop at each slice's landing vias to the slice's own")
    parser.add_argument("--slice-prefix", required=True, help="output prefix of the slice's solve")
    parser.add_argument("--top-prefix", required=True, help="output prefix of the top's solve")
    parser.add_argument("--landings", required=True, help="the landing vias (TSV)")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--vdd", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True, help="multiple of the workload's power")
    parser.add_argument("--peak-mv", type=float, required=True, help="the limit a rail at 1.25 times the workload")
    parser.add_argument("--slice-pct", type=float, required=True, help="the slice's share of the supply at 1.0 times")
    parser.add_argument("--top-pct", type=float, required=True, help="the top's share of the supply at 1.0 times")
    parser.add_argument("--spread", choices=["even", "slice"], default="even",
                        help="how each slice's current was shared out over its landing vias in the top's solve")
    parser.add_argument("--source", default="", help="databases and run")
    parser.add_argument("--out", help="result (JSON)")
    parser.add_argument("--measure", help="per-slice drops (JSON) for make measure, written at 1.0 times only")
    args = parser.parse_args()

    if args.scale <= 0 or args.vdd <= 0:
        fail(f"scale {args.scale} and supply {args.vdd} V must be positive")
    limit_mv = args.peak_mv * args.scale / 1.25
    slice_share_mv = args.vdd * args.slice_pct * 10.0 * args.scale
    top_share_mv = args.vdd * args.top_pct * 10.0 * args.scale
    spread_text = ("evenly over its vias" if args.spread == "even"
                   else "over its vias as the slice's own solve feeds them")
    print(f"grid_report: own solve of both levels at {args.corner}, {args.vdd:.3f} V, {args.scale:g} times the "
          f"workload's power, with the M7 to M6 landing vias as the one boundary: the slice fed at them, the top "
          f"solved down to them with each slice's current spread {spread_text}. This is not sign-off's "
          f"ir check, which solves each level apart at 1.0 times against the shares.", flush=True)
    print(f"grid_report: each rail of each slice is held to {limit_mv:.2f} mV ({args.peak_mv:g} mV at 1.25 times)")

    counts, origins = read_landings(args.landings)
    slice_rails = {net: read_voltages(f"{args.slice_prefix}.{net}.voltage.csv") for net in RAILS}
    top_rails = {net: read_voltages(f"{args.top_prefix}.{net}.voltage.csv") for net in RAILS}

    # Sort the top's nodes into each slice's landings and the top's own
    landings = {}
    own = {net: [] for net in RAILS}
    for net, nodes in top_rails.items():
        for node in nodes:
            match = LANDING.match(node[0])
            if match and match.group(2) == net:
                landings.setdefault((match.group(1), net), []).append(node)
            elif match:
                fail(f"{node[0]} is on {net} in {args.top_prefix}.{net}.voltage.csv")
            else:
                own[net].append(node)
    for name in SLICES:
        for net in RAILS:
            found = len(landings.get((name, net), []))
            if found != counts[(name, net)]:
                fail(f"{name} has {found} {net} landing nodes in the top's solve, against {counts[(name, net)]} vias")
    for net in RAILS:
        if not own[net]:
            fail(f"the top's solve gives no node of its own cells on {net}")

    # Add the levels for each slice and rail
    failed = []
    slice_worst = {net: worst(nodes, net, args.vdd) for net, nodes in slice_rails.items()}
    slices = {}
    for name in SLICES:
        origin_x, origin_y = origins[name]
        entry = {}
        for net in RAILS:
            top = worst(landings[(name, net)], net, args.vdd)
            own_slice = slice_worst[net]
            total = round(top["mv"] + own_slice["mv"], 3)
            entry[net] = {"sum_mv": total, "top_mv": top["mv"], "slice_mv": own_slice["mv"],
                          "top_node": [top["x_um"], top["y_um"]], "slice_node": own_slice["node"],
                          "slice_node_at": [round(own_slice["x_um"] + origin_x, 3), round(own_slice["y_um"] + origin_y, 3)]}
            if total > limit_mv:
                failed.append(f"{name} {net} {total:.2f} mV")
        rail = max(RAILS, key=lambda net: entry[net]["sum_mv"])
        entry.update(drop_mv=entry[rail]["sum_mv"], drop_pct=round(entry[rail]["sum_mv"] / args.vdd / 10, 4),
                     top_mv=entry[rail]["top_mv"], slice_mv=entry[rail]["slice_mv"], rail=rail)
        slices[name] = entry

    # Print slice 0 beside the keep-out apart from the rest
    print(f"{'slice':30} {'rail':4} {'top':>7} {'slice':>7} {'sum':>7} {'of':>7}  top's worst landing (um)  "
          f"slice's worst node, at (um)")
    for name in SLICES:
        if name == "u_slice1":
            print()
        label = f"{name} (beside the keep-out)" if name == "u_slice0" else name
        for net in RAILS:
            item = slices[name][net]
            verdict = "over" if item["sum_mv"] > limit_mv else "within"
            print(f"{label:30} {net:4} {item['top_mv']:7.2f} {item['slice_mv']:7.2f} {item['sum_mv']:7.2f} "
                  f"{limit_mv:7.2f}  ({item['top_node'][0]:.2f}, {item['top_node'][1]:.2f}){'':6}"
                  f"{item['slice_node']} ({item['slice_node_at'][0]:.2f}, {item['slice_node_at'][1]:.2f}) {verdict}")
            label = ""

    # The top's own cells have no slice drop under them
    top_own = {net: worst(nodes, net, args.vdd) for net, nodes in own.items()}
    for net in RAILS:
        item = top_own[net]
        verdict = "over" if item["mv"] > limit_mv else "within"
        print(f"grid_report: top's own cells {net} worst {item['mv']:.2f} mV at {item['node']} "
              f"({item['x_um']:.2f}, {item['y_um']:.2f}), {verdict} {limit_mv:.2f} mV")
        if item["mv"] > limit_mv:
            failed.append(f"top's own cells {net} {item['mv']:.2f} mV")

    # Give each level's own figure beside its share, for comparison only
    for net in RAILS:
        top_landing = max(slices[name][net]["top_mv"] for name in SLICES)
        print(f"grid_report: {net} slice's own worst {slice_worst[net]['mv']:.2f} mV (share {slice_share_mv:.2f}), "
              f"top's worst landing {top_landing:.2f} mV (share {top_share_mv:.2f})")

    result = {"made_by": "make grid-analysis, the project's own solve of both levels with the landing vias as boundary",
              "corner": args.corner, "vdd": args.vdd, "scale": args.scale, "limit_mv": round(limit_mv, 3),
              "slice_share_mv": round(slice_share_mv, 3), "top_share_mv": round(top_share_mv, 3),
              "current_at_landings": args.spread, "source": args.source, "slices": slices,
              "slice_worst": slice_worst, "top_own": top_own}
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            json.dump(result, handle, indent=2)
        print(f"grid_report: wrote {args.out}")
    if args.measure:
        if args.scale != 1.0:
            fail(f"the drops for make measure are taken at 1.0 times, not {args.scale:g}")
        os.makedirs(os.path.dirname(os.path.abspath(args.measure)), exist_ok=True)
        with open(args.measure, "w") as handle:
            json.dump(result, handle, indent=2)
        print(f"grid_report: wrote {args.measure}")

    if failed:
        fail(f"{len(failed)} figures over {limit_mv:.2f} mV: {', '.join(failed)}")
    print(f"grid_report: every slice within {limit_mv:.2f} mV on both rails")


if __name__ == "__main__":
    main()
