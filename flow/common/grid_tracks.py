#!/usr/bin/env python3
"""Share of routing track length taken by the supply grid"""
import argparse
import bisect
import collections
import json
import sys


def merged_length(intervals):
    total = 0.0
    end = None
    start = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            if end is not None:
                total += end - start
            start, end = low, high
        else:
            end = max(end, high)
    if end is not None:
        total += end - start
    return total


def main():
    parser = argparse.ArgumentParser(description="track length taken by supply shapes on M2 to M6")
    parser.add_argument("shapes", help="output of grid_tracks.tcl")
    parser.add_argument("--out", help="result (JSON)")
    args = parser.parse_args()

    core = None
    finished = False
    rules = {}
    tracks = {}
    shapes = collections.defaultdict(list)
    with open(args.shapes) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "core":
                    core = [float(value) for value in fields[1:5]]
                elif fields[0] == "layer":
                    rules[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
                elif fields[0] == "tracks":
                    tracks[fields[1]] = sorted(float(value) for value in fields[2].split(","))
                elif fields[0] == "shape":
                    shapes[fields[1]].append([float(value) for value in fields[2:6]])
                elif fields[0] == "end":
                    finished = int(fields[1]) == sum(len(boxes) for boxes in shapes.values())
                else:
                    raise ValueError(fields[0])
            except (IndexError, ValueError):
                sys.exit(f"grid_tracks: unparsed line {number} of {args.shapes}")
    if core is None or not rules or not finished or not shapes:
        sys.exit(f"grid_tracks: {args.shapes} is incomplete or holds no supply shape")

    # A track is blocked wherever a minimum-width wire on it would be closer
    # than the minimum spacing to a supply shape.
    result = {}
    for layer, (direction, width, spacing) in rules.items():
        horizontal = direction == "horizontal"
        low_core, high_core = (core[1], core[3]) if horizontal else (core[0], core[2])
        along_low, along_high = (core[0], core[2]) if horizontal else (core[1], core[3])
        centres = [c for c in tracks[layer] if low_core <= c <= high_core]
        blocked = collections.defaultdict(list)
        margin = spacing + width / 2.0
        for x0, y0, x1, y1 in shapes[layer]:
            across = (y0, y1) if horizontal else (x0, x1)
            along = (x0, x1) if horizontal else (y0, y1)
            first = bisect.bisect_left(centres, across[0] - margin)
            last = bisect.bisect_right(centres, across[1] + margin)
            for index in range(first, last):
                blocked[index].append((max(along_low, along[0] - spacing), min(along_high, along[1] + spacing)))
        taken = sum(merged_length(intervals) for intervals in blocked.values())
        total = len(centres) * (along_high - along_low)
        whole = sum(1 for intervals in blocked.values() if merged_length(intervals) > 0.9 * (along_high - along_low))
        result[layer] = {"length_pct": round(100.0 * taken / total, 2), "tracks": len(centres),
                         "tracks_blocked_whole": whole}
        print(f"grid_tracks: {layer} {100.0 * taken / total:.2f}% of track length taken, "
              f"{whole} of {len(centres)} tracks blocked end to end")
    if args.out:
        with open(args.out, "w") as handle:
            json.dump(result, handle, indent=2)


if __name__ == "__main__":
    main()
