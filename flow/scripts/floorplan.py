#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
from pathlib import Path

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
MET3_PITCH = 0.68
MET4_PITCH = 0.92
MIN_ROW_HEIGHT = 14.0

BANK = "sky130_sram_2kbyte_1rw1r_32x512_8"
TABLE = "sky130_sram_1kbyte_1rw1r_32x256_8"


def setting(name, kind=float):
    value = os.environ.get(name)
    if value is None:
        raise SystemExit(f"{name} is not set")
    return kind(value)


def read_macro(path):
    text = Path(path).read_text()
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
    pins = {}
    for name, body in re.findall(r"PIN (\S+)\n(.*?)END \1", text, re.S):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        x0, y0, x1, y1 = map(float, re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body).groups())
        if y0 < 1.5:
            side = "south"
        elif y1 > height - 1.5:
            side = "north"
        elif x0 < 1.5:
            side = "west"
        else:
            side = "east"
        pins[name] = side
    return {"width": width, "height": height, "pins": pins}


def bus(pin):
    return pin.split("[")[0]


def edge_pins(macro, side, buses):
    return sum(1 for pin, at in macro["pins"].items() if at == side and bus(pin) in buses)


# Wires leave a channel at its east mouth on met3, the only free horizontal layer over the
# cells, so a channel is as tall as the signals at its mouth on met3 tracks. Read data and the
# read address bits on the edge are each bank's own. The write data is one bus per word of a
# pair, and the write address and mask are one bus for all pairs.
def channel_widths(bank, table):
    read_own = edge_pins(bank, "north", {"dout1", "addr1"})
    read_side = 3 * read_own
    read_middle = 6 * read_own
    write_words = 2 * edge_pins(bank, "south", {"din0"})
    write_shared = edge_pins(bank, "south", {"addr0", "wmask0"})
    write_own = edge_pins(bank, "south", {"addr1"})
    write = write_words + write_shared + 6 * write_own
    table_write = (2 * edge_pins(table, "south", {"din0"}) + edge_pins(table, "south", {"addr0", "wmask0"})
                   + 2 * edge_pins(table, "south", {"addr1"}))
    # a column gap takes the side pins of the two banks of a row that face it, and those of
    # the row beyond on their way to its channel, upright on met4
    side = edge_pins(bank, "east", {"addr1", "csb1"}) + edge_pins(bank, "west", {"addr0", "csb0", "web0"})
    gap = 2 * side * MET4_PITCH
    return {
        "signals": {"read": read_side, "middle": read_middle, "write": write, "table_write": table_write, "gap": 2 * side},
        "south": read_side * MET3_PITCH,
        "write_low": write * MET3_PITCH,
        "middle": read_middle * MET3_PITCH,
        "write_high": write * MET3_PITCH,
        "north": read_side * MET3_PITCH,
        "table_write": table_write * MET3_PITCH,
        "gap": gap,
    }


def snap(value, step, origin=0.0):
    return origin + round((value - origin) / step) * step


def snap_down(value, step, origin=0.0):
    return origin + math.floor((value - origin) / step + 1e-9) * step


def grid(value):
    return round(value * 200) / 200


def outline(bank, table, cell_area):
    aspect = setting("CORE_ASPECT_RATIO")
    margin_x = setting("CORE_MARGIN_SITES", int) * SITE_WIDTH
    margin_y = setting("CORE_MARGIN_ROWS", int) * ROW_HEIGHT
    if os.environ.get("FLOORPLAN_OUTLINE") == "first":
        macro_area = 12 * bank["width"] * bank["height"] + 2 * table["width"] * table["height"]
        core_area = macro_area + cell_area / (setting("FIRST_UTILIZATION") / 100)
        core_width = math.sqrt(core_area * aspect)
    else:
        core_width = setting("CORE_WIDTH")
    core_width = snap(core_width, SITE_WIDTH)
    die_width = core_width + 2 * margin_x
    core_height = snap_down(die_width / aspect - 2 * margin_y, ROW_HEIGHT)
    return margin_x, margin_y, core_width, core_height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--table-lef", required=True)
    parser.add_argument("--synth-stat", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    bank = read_macro(args.bank_lef)
    table = read_macro(args.table_lef)
    synth_area = float(re.search(r"^\s*\d+\s+([\d.]+) cells", Path(args.synth_stat).read_text(), re.M)[1])
    macro_area = 12 * bank["width"] * bank["height"] + 2 * table["width"] * table["height"]
    cell_area = max(setting("PLANNED_CELL_AREA"), synth_area - macro_area)
    halo = setting("MACRO_HALO")
    west_strip = setting("WEST_STRIP")

    widths = channel_widths(bank, table)
    margin_x, margin_y, core_width, core_height = outline(bank, table, cell_area)
    x0, y0 = margin_x, margin_y

    # rows of banks and the channels between them, scaled to the core height
    # CHANNEL_WIDTHS, from the global-route congestion map, replaces the widths from the pin map.
    names = ["south", "write_low", "middle", "write_high", "north"]
    planned = dict(widths)
    if os.environ.get("CHANNEL_WIDTHS"):
        planned.update(zip(names, map(float, os.environ["CHANNEL_WIDTHS"].split())))
    room = core_height - 4 * bank["height"]
    scale = room / sum(planned[name] for name in names)
    channels = {name: planned[name] * scale for name in names}
    for edge in ("south", "north"):
        if channels[edge] < MIN_ROW_HEIGHT + 2 * halo:
            channels[edge] = 0.0
    spare = room - sum(channels.values())
    inner = ["write_low", "middle", "write_high"]
    for name in inner:
        channels[name] += spare * planned[name] / sum(planned[n] for n in inner)

    gap = snap(widths["gap"], SITE_WIDTH)
    west_gap = snap(setting("WEST_GAP"), SITE_WIDTH) if os.environ.get("WEST_GAP") else gap
    field_width = 3 * bank["width"] + 2 * gap
    field_x = snap(x0 + west_strip + table["width"] + west_gap, SITE_WIDTH, x0)
    east_width = x0 + core_width - field_x - field_width
    if east_width < 0:
        raise SystemExit(f"core of {core_width:.1f} um leaves no room east of the bank field")

    # rows from the south: MX, R0, MX, R0, so rows 1 and 4 read into the edge channels
    row_y = []
    y = y0 + channels["south"]
    for channel in ["write_low", "middle", "write_high", "north"]:
        row_y.append(snap(y, ROW_HEIGHT, y0))
        y = row_y[-1] + bank["height"] + channels[channel]
    if channels["north"] == 0 or row_y[3] + bank["height"] > y0 + core_height:
        row_y[3] = y0 + core_height - bank["height"]
    orient = ["MX", "R0", "MX", "R0"]

    # pair k takes both banks of one column that face one write channel: pairs 0 to 2 the
    # channel between rows 1 and 2, pairs 3 to 5 the one between rows 3 and 4
    banks = {}
    for pair in range(6):
        column = pair % 3
        low_row = 0 if pair < 3 else 2
        x = field_x + column * (bank["width"] + gap)
        for word, row in enumerate((low_row, low_row + 1)):
            banks[2 * pair + word] = {"x": grid(x), "y": grid(row_y[row]), "orient": orient[row],
                                      "column": column, "row": row + 1, "pair": pair}

    # queue table: stacked at mid-height with the write ports facing each other
    table_x = field_x - west_gap - table["width"]
    table_channel = widths["table_write"]
    middle = y0 + core_height / 2
    tables = {
        0: {"x": grid(table_x), "y": grid(snap(middle - table_channel / 2 - table["height"], ROW_HEIGHT, y0)), "orient": "MX"},
        1: {"x": grid(table_x), "y": grid(snap(middle + table_channel / 2, ROW_HEIGHT, y0)), "orient": "R0"},
    }

    # soft blockages at both mouths of every channel, used when the placer fills them
    mouth = setting("CHANNEL_MOUTH")
    mouths = []
    spans = [(y0, row_y[0])] + [(row_y[r] + bank["height"], row_y[r + 1]) for r in range(3)] + [(row_y[3] + bank["height"], y0 + core_height)]
    for low, high in spans:
        if high - low > 1:
            mouths.append([grid(field_x - west_gap), grid(low), grid(field_x), grid(high)])
            mouths.append([grid(field_x + field_width), grid(low), grid(field_x + field_width + mouth), grid(high)])

    # channels and column gaps of the field, where placement density is capped
    channel_boxes = [[grid(field_x), grid(low), grid(field_x + field_width), grid(high)] for low, high in spans if high - low > 1]
    for column in range(4):
        right = field_x + column * (bank["width"] + gap)
        width = west_gap if column == 0 else gap
        channel_boxes.append([grid(right - width), grid(y0), grid(right), grid(y0 + core_height)])

    die = [0.0, 0.0, grid(core_width + 2 * margin_x), grid(core_height + 2 * margin_y)]
    core = [grid(x0), grid(y0), grid(x0 + core_width), grid(y0 + core_height)]
    plan = {
        "outline": os.environ.get("FLOORPLAN_OUTLINE", "working"),
        "die": die,
        "core": core,
        "cell_area": round(cell_area),
        "macro_area": round(macro_area),
        "halo": halo,
        "channels": {name: round(value, 2) for name, value in channels.items()},
        "derived": {name: round(value, 2) for name, value in widths.items() if name != "signals"},
        "signals": widths["signals"],
        "gap": gap,
        "west_gap": west_gap,
        "field": [grid(field_x), grid(field_x + field_width)],
        "east_width": round(east_width, 2),
        "banks": banks,
        "tables": tables,
        "mouths": mouths,
        "channel_boxes": channel_boxes,
        "bank_size": [bank["width"], bank["height"]],
        "table_size": [table["width"], table["height"]],
    }
    Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")

    lines = [
        f"initialize_floorplan -site unithd -die_area {{{' '.join(map(str, die))}}} -core_area {{{' '.join(map(str, core))}}}",
        f"set macro_halo {halo}",
        "set bank_sites [dict create " + " ".join(f"{i} {{{b['x']} {b['y']} {b['orient']}}}" for i, b in banks.items()) + "]",
        "set table_sites [dict create " + " ".join(f"{i} {{{t['x']} {t['y']} {t['orient']}}}" for i, t in tables.items()) + "]",
        "set channel_mouths {" + " ".join("{" + " ".join(map(str, box)) + "}" for box in mouths) + "}",
        "set channel_boxes {" + " ".join("{" + " ".join(map(str, box)) + "}" for box in channel_boxes) + "}",
    ]
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    die_area = (die[2] * die[3]) / 1e6
    print(f"outline {plan['outline']}: die {die[2]:.1f} x {die[3]:.1f} um ({die_area:.2f} mm2), "
          f"core {core_width:.1f} x {core_height:.1f} um, cells {cell_area / 1e6:.2f} mm2")
    print("channels " + ", ".join(f"{name} {value:.1f}" for name, value in channels.items())
          + f", column gaps {gap:.1f}, east region {east_width:.1f} um")
    print("derived from the pin map " + ", ".join(f"{name} {value:.1f}" for name, value in plan["derived"].items()))


if __name__ == "__main__":
    main()
