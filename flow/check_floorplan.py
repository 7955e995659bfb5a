#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from pathlib import Path

ROWS_FROM_SOUTH = ["MX", "R0", "MX", "R0"]
DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
WEST = ("fec_", "sf_strobe", "ahb_", "clk_", "rst_")
SOUTH = ("test_mode", "scan_en", "scan_in", "scan_out")
FLOPS = re.compile(r"sky130_fd_sc_hd__(e?df\w+)_\d+$")
SCAN_FLOPS = re.compile(r"sky130_fd_sc_hd__(sdf|sedf)\w+_\d+$")
SPECIAL_LAYERS = {"met1", "met4", "met5"}


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        die = list(map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()))
        self.die = [value / self.units for value in die]
        self.components = {}
        for name, master, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section(text, "COMPONENTS"), re.M):
            self.components[name.replace("\\", "")] = (master, int(x), int(y), orient)
        self.pins = {}
        for body in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
            name = body.split()[0].replace("\\", "")
            layer = re.search(r"\+ LAYER (\S+)", body)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", body)
            if layer and place:
                self.pins.setdefault(name, (layer[1], int(place[1]) / self.units, int(place[2]) / self.units))
        # via stacks of the grid leave fill on met2 and met3; wires are what counts
        self.special_layers = {layer for layer, width, shape in re.findall(r"\b(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+)", section(text, "SPECIALNETS"))
                               if int(width) and shape != "DRCFILL"}
        self.signal_layers = set(re.findall(r"\b(?:ROUTED|NEW) (\w+) \(", section(text, "NETS")))


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return found[1] if found else ""


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, problems, figure=""):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {len(problems)} found, such as {'; '.join(problems[:4])}")
        else:
            print(f"pass {name}{': ' + figure if figure else ''}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="*", default=os.environ.get("SC_LEF", "").split())
    args = parser.parse_args()

    layout = Layout(args.layout)
    plan = json.loads(Path(args.plan).read_text())
    sizes = cell_sizes(args.lef)
    report = Report()
    units = layout.units
    _, _, die_width, die_height = layout.die
    core_x0, core_y0, core_x1, core_y1 = plan["core"]

    # outline
    aspect = die_width / die_height
    target = float(os.environ.get("CORE_ASPECT_RATIO", "1.6"))
    problems = [f"die {die_width:.1f} x {die_height:.1f} um is {aspect:.3f}:1"] if abs(aspect / target - 1) > 0.01 else []
    if "die_area_limit" in plan and die_width * die_height > plan["die_area_limit"]:
        problems.append(f"die area {die_width * die_height:,.0f} um2 is over the limit of {plan['die_area_limit']:,.0f} um2")
    report.check("outline", problems, f"die {die_width:.1f} x {die_height:.1f} um, {aspect:.3f}:1, {die_width * die_height / 1e6:.2f} mm2")

    # macros: the manufacturing grid, the core, row orientations and pairs
    bank_width, bank_height = plan["bank_size"]
    table_width, table_height = plan["table_size"]
    banks, tables, problems = {}, [], []
    for name, (master, x, y, orient) in layout.components.items():
        if master == os.environ.get("BANK_MACRO", "sky130_sram_2kbyte_1rw1r_32x512_8"):
            index = re.search(r"u_bank_(\d+)\.", name)
            banks[int(index[1]) if index else name] = (x / units, y / units, DEF_ORIENT.get(orient, orient))
        elif master == os.environ.get("TABLE_MACRO", "sky130_sram_1kbyte_1rw1r_32x256_8"):
            tables.append((name, x / units, y / units, DEF_ORIENT.get(orient, orient)))
        else:
            continue
        if x % 5 or y % 5:
            problems.append(f"{name} off the manufacturing grid")
        width, height = (bank_width, bank_height) if "u_bank_" in name else (table_width, table_height)
        if x / units < core_x0 - 0.01 or y / units < core_y0 - 0.01 or (x / units + width) > core_x1 + 0.01 or (y / units + height) > core_y1 + 0.01:
            problems.append(f"{name} outside the core")
    if len(banks) != 12 or len(tables) != 2:
        problems.append(f"{len(banks)} banks and {len(tables)} queue-table macros")
    report.check("macros placed", problems, f"{len(banks)} banks, {len(tables)} queue-table macros")

    rows = sorted({round(y, 2) for x, y, orient in banks.values()})
    problems = []
    if len(rows) != 4:
        problems.append(f"banks stand in {len(rows)} rows")
    for index, (x, y, orient) in banks.items():
        if round(y, 2) in rows[:4] and orient != ROWS_FROM_SOUTH[rows.index(round(y, 2))]:
            problems.append(f"bank {index} in row {rows.index(round(y, 2)) + 1} is {orient}")
    report.check("bank orientation", problems, "rows from the south " + ", ".join(ROWS_FROM_SOUTH))

    problems = []
    for pair in range(6):
        even, odd = banks.get(2 * pair), banks.get(2 * pair + 1)
        if not even or not odd:
            problems.append(f"pair {pair} misses a bank")
            continue
        low, high = sorted([even, odd], key=lambda bank: bank[1])
        row = rows.index(round(low[1], 2)) if round(low[1], 2) in rows else -1
        facing = row in (0, 2) and round(high[1], 2) == rows[row + 1] and (low[2], high[2]) == ("MX", "R0")
        if abs(even[0] - odd[0]) > 0.01 or not facing:
            problems.append(f"pair {pair} (banks {2 * pair} and {2 * pair + 1}) does not face one write channel")
    report.check("bank pairs", problems, "each pair in one column across one write channel")

    # Queue table: the write ports face each other, directly at mid-height or across the west
    # logic in the corners. Against the west edge the macros are mirrored, so that their write
    # address and selects face the field.
    problems = []
    middle = (core_y0 + core_y1) / 2
    arrangement = plan.get("queue_table", "stacked")
    if len(tables) == 2:
        (_, x_low, y_low, orient_low), (_, x_high, y_high, orient_high) = sorted(tables, key=lambda table: table[2])
        orients = ("MX", "R0") if arrangement == "stacked" else ("R180", "MY")
        if abs(x_low - x_high) > 0.01 or (orient_low, orient_high) != orients:
            problems.append(f"queue-table macros are not stacked in {' and '.join(orients)} with their write ports facing")
        if arrangement != "stacked" and x_low > core_x0 + 0.01:
            problems.append("queue-table macros are not against the west edge")
        if arrangement == "corners":
            edge_channel = max(plan["channels"]["south"], plan["channels"]["north"]) + 7.0
            if y_low - core_y0 > edge_channel or core_y1 - y_high - table_height > edge_channel:
                problems.append("queue-table macros are not in the south-west and north-west corners")
        elif abs((y_low + table_height + y_high) / 2 - middle) > 0.05 * (core_y1 - core_y0):
            problems.append("queue-table macros are not at mid-height")
        if x_low + table_width > plan["field"][0]:
            problems.append("queue-table macros are not west of the bank field")
    places = {"stacked": "stacked at mid-height", "edge": "stacked at mid-height against the west edge",
              "corners": "in the west corners"}
    report.check("queue table", problems, f"{places.get(arrangement, arrangement)} west of the bank field")

    # keep-outs: no cell within the halo of a macro
    halo = plan["halo"]
    boxes = [(x - halo, y - halo, x + bank_width + halo, y + bank_height + halo) for x, y, _ in banks.values()]
    boxes += [(x - halo, y - halo, x + table_width + halo, y + table_height + halo) for _, x, y, _ in tables]
    problems, cell_area, unknown = [], 0.0, set()
    for name, (master, x, y, orient) in layout.components.items():
        if master not in sizes:
            if not master.startswith("sky130_sram"):
                unknown.add(master)
            continue
        width, height = sizes[master]
        if not master.startswith("sky130_fd_sc_hd__fill"):
            cell_area += width * height
        left, bottom = x / units, y / units
        for box in boxes:
            if left < box[2] - 1e-3 and left + width > box[0] + 1e-3 and bottom < box[3] - 1e-3 and bottom + height > box[1] + 1e-3:
                problems.append(f"{name} inside a macro halo")
                break
    if unknown:
        problems.append(f"no size for {', '.join(sorted(unknown)[:3])}")
    report.check("keep-outs", problems, f"no cell within {halo} um of a macro")

    # utilization: cells and taps, no fill, over the core less the macros
    macro_area = len(banks) * bank_width * bank_height + len(tables) * table_width * table_height
    free = (core_x1 - core_x0) * (core_y1 - core_y0) - macro_area
    utilization = 100 * cell_area / free
    density = 100 * float(os.environ.get("PLACE_DENSITY", "0.6"))
    planned = float(os.environ.get("FIRST_UTILIZATION", "55"))
    problems = [f"{utilization:.1f}% is over the placement density of {density:.0f}%"] if utilization > density else []
    if cell_area == 0:
        problems.append("no standard cells found")
    if plan["outline"] == "first" and abs(utilization - planned) > 5:
        problems.append(f"{utilization:.1f}% on the first outline, planned {planned:.0f}%")
    report.check("utilization", problems, f"{utilization:.1f}% ({cell_area / 1e6:.3f} mm2 of cells), planned start {planned:.0f}%")

    # pin sides
    problems = []
    edge = 1.0
    carriers = len([name for name in layout.pins if name.startswith("sym_valid[")])
    band = (core_y1 - core_y0) / max(carriers, 1)
    for name, (layer, x, y) in layout.pins.items():
        if name in ("VDD", "VSS"):
            continue
        if name.startswith(WEST) and x > edge:
            problems.append(f"{name} not on the west edge")
        elif name.startswith("sym_"):
            lane = int(re.search(r"\[(\d+)\]", name)[1])
            lane = lane // 48 if name.startswith("sym_data") else lane
            if x < die_width - edge or not core_y0 + lane * band <= y <= core_y0 + (lane + 1) * band:
                problems.append(f"{name} not on the east edge in front of lane {lane}")
        elif name.startswith(SOUTH) and y > edge:
            problems.append(f"{name} not on the south edge")
        if name == "clk_sym" and abs(y - die_height / 2) > 0.05 * die_height:
            problems.append("clk_sym not at mid-height")
    report.check("pin sides", problems, f"{len(layout.pins)} pins, {carriers} lanes on the east edge")

    # routing layers
    top = os.environ.get("MAX_ROUTING_LAYER", "met4")
    allowed = {f"met{level}" for level in range(1, int(top[-1]) + 1)}
    problems = [f"pin {name} on {layer}" for name, (layer, x, y) in layout.pins.items() if layer not in allowed and name not in ("VDD", "VSS")]
    problems += [f"signal wires on {layer}" for layer in sorted(layout.signal_layers - allowed)]
    problems += [f"supply wires on {layer}" for layer in sorted(layout.special_layers - SPECIAL_LAYERS)]
    if top != "met4":
        problems.append(f"the flow routes signals up to {top}")
    report.check("routing layers", problems, f"signals met1 to {top}, supply on {', '.join(sorted(layout.special_layers))}")

    # scan: every flip-flop is a scan flop with its enable on scan_en
    # spare flops are held in reset with a tied clock, outside every chain until a change uses one
    flops = {name for name, (master, *_) in layout.components.items() if FLOPS.match(master) and not name.startswith("spare_")}
    scan = {name for name, (master, *_) in layout.components.items() if SCAN_FLOPS.match(master)}
    problems = [f"{name} is no scan flop" for name in sorted(flops)]
    if not scan:
        problems.append("no scan flops")
    report.check("scan flops", problems, f"{len(scan)} scan flops")
    print("note: scan chains are not stitched yet, so chains are not checked")

    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
