#!/usr/bin/env python3

import argparse
import collections
import json
import re

ENTRY = re.compile(r"violation type: (\w+) congestion.*?congestion:(-?\d+)\s*"
                   r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)

# the router writes at most this many entries of each direction
REPORT_LIMIT = 10000

REGIONS = ["west beside tables", "west elsewhere", "west gap", "C0", "C1", "C2", "C3", "C4", "column gaps",
           "east mouth", "east", "over macros", "other"]


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


# The congestion figure is the edge's overflow against the router's adjusted capacity, and it adds up
# to the router's own total. The capacity and usage beside it are not on the same basis.
def read_entries(path):
    with open(path) as report:
        text = report.read()
    for match in ENTRY.finditer(text):
        x0, y0, x1, y1 = map(float, match.group(3, 4, 5, 6))
        yield match.group(1), int(match.group(2)), (x0 + x1) / 2, (y0 + y1) / 2


def region_finder(plan, table_margin, mouth_width):
    core = plan["core"]
    field_west, field_east = plan["field"]
    bank_width, bank_height = plan["bank_size"]
    table_width, table_height = plan["table_size"]
    macros = [(b["x"], b["y"], b["x"] + bank_width, b["y"] + bank_height) for b in plan["banks"].values()]
    tables = [(t["x"], t["y"], t["x"] + table_width, t["y"] + table_height) for t in plan["tables"].values()]
    macros += tables
    boxes = plan["channel_boxes"]
    channels, west_gap, column_gaps = boxes[:5], boxes[5], boxes[6:8]
    table_bands = [(t[1] - table_margin, t[3] + table_margin) for t in tables]

    def find(x, y):
        # points in the die margin count with the core edge beside them
        x = min(max(x, core[0]), core[2] - 0.01)
        y = min(max(y, core[1]), core[3] - 0.01)
        if any(inside(x, y, box) for box in macros):
            return "over macros"
        if inside(x, y, west_gap):
            return "west gap"
        if x < west_gap[0]:
            beside = any(low <= y < high for low, high in table_bands)
            return "west beside tables" if beside else "west elsewhere"
        for index, box in enumerate(channels):
            if inside(x, y, box):
                return f"C{index}"
        if any(inside(x, y, box) for box in column_gaps):
            return "column gaps"
        if field_east <= x < field_east + mouth_width:
            return "east mouth"
        if x >= field_east + mouth_width:
            return "east"
        return "other"

    return find


def main():
    parser = argparse.ArgumentParser(description="global-route overflow of a floorplan, in tracks by region")
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("plan", help="floorplan plan JSON")
    parser.add_argument("--table-margin", type=float, default=20.0,
                        help="band above and below each table macro that counts as beside it (um)")
    parser.add_argument("--mouth", type=float, default=20.0, help="width of the east mouth (um)")
    parser.add_argument("--json", help="also write the figures here")
    args = parser.parse_args()

    with open(args.plan) as plan_file:
        plan = json.load(plan_file)
    find = region_finder(plan, args.table_margin, args.mouth)

    tracks = collections.defaultdict(collections.Counter)
    entries = collections.Counter()
    for direction, congestion, x, y in read_entries(args.report):
        tracks[find(x, y)][direction] += congestion
        entries[direction] += 1

    print(f"{'region':20s} {'horizontal':>10s} {'vertical':>10s} {'total':>10s}")
    for region in REGIONS:
        counts = tracks[region]
        print(f"{region:20s} {counts['Horizontal']:10d} {counts['Vertical']:10d} {sum(counts.values()):10d}")
    total = sum(sum(counts.values()) for counts in tracks.values())
    print(f"{'total':20s} {sum(t['Horizontal'] for t in tracks.values()):10d} "
          f"{sum(t['Vertical'] for t in tracks.values()):10d} {total:10d}")
    print(f"entries: {entries['Horizontal']} horizontal, {entries['Vertical']} vertical")
    truncated = [direction for direction, count in entries.items() if count >= REPORT_LIMIT]
    if truncated:
        print(f"report cut off at {REPORT_LIMIT} {' and '.join(truncated).lower()} entries: the total is a lower bound")

    if args.json:
        figures = {region: sum(tracks[region].values()) for region in REGIONS}
        figures["total"] = total
        figures["truncated"] = bool(truncated)
        with open(args.json, "w") as out:
            json.dump(figures, out, indent=1)


if __name__ == "__main__":
    main()
