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
    kind = os.environ.get("FLOORPLAN_OUTLINE", "working")
    if kind in ("limit", "area"):
        # The die, margins included, takes the whole area limit, or the die area that the
        # release sets. Width and height are snapped down to sites and rows so that it still holds.
        limit = setting("DIE_AREA_LIMIT" if kind == "limit" else "DIE_AREA")
        core_width = snap_down(math.sqrt(limit * aspect) - 2 * margin_x, SITE_WIDTH)
        core_height = snap_down(limit / (core_width + 2 * margin_x) - 2 * margin_y, ROW_HEIGHT)
        return margin_x, margin_y, core_width, core_height
    if kind == "first":
        macro_area = 12 * bank["width"] * bank["height"] + 2 * table["width"] * table["height"]
        core_area = macro_area + cell_area / (setting("FIRST_UTILIZATION") / 100)
        core_width = math.sqrt(core_area * aspect)
    elif kind == "working":
        core_width = setting("CORE_WIDTH")
    else:
        raise SystemExit(f"FLOORPLAN_OUTLINE {kind} is none of working, first, limit and area")
    core_width = snap(core_width, SITE_WIDTH)
    die_width = core_width + 2 * margin_x
    core_height = snap_down(die_width / aspect - 2 * margin_y, ROW_HEIGHT)
    return margin_x, margin_y, core_width, core_height


# Global routing counts a macro's top edge against a grid of gcells. An edge just above a grid
# line blocks little of the gcell row above it, so with MACRO_TOP_GRID ("pitch offset") every
# macro is moved to the nearest such place instead of onto a row boundary.
def macro_y(y, height, y0):
    if not os.environ.get("MACRO_TOP_GRID"):
        return snap(y, ROW_HEIGHT, y0)
    pitch, offset = map(float, os.environ["MACRO_TOP_GRID"].split())
    return snap(y + height - offset, pitch) + offset - height


def channel_plan(widths):
    names = ["south", "write_low", "middle", "write_high", "north"]
    planned = [{name: widths[name] for name in names} for column in range(3)]
    values = [float(value) for value in os.environ.get("CHANNEL_WIDTHS", "").split()]
    if len(values) == 5:
        for column in planned:
            column.update(zip(names, values))
    elif len(values) == 15:
        for index, name in enumerate(names):
            for column in range(3):
                planned[column][name] = values[3 * index + column]
    elif values:
        raise SystemExit("CHANNEL_WIDTHS takes five heights, or three for each channel (one a column)")
    return names, planned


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
    arrangement = os.environ.get("QUEUE_TABLE", "stacked")
    if arrangement not in ("stacked", "edge", "corners"):
        raise SystemExit(f"QUEUE_TABLE {arrangement} is none of stacked, edge and corners")

    widths = channel_widths(bank, table)
    margin_x, margin_y, core_width, core_height = outline(bank, table, cell_area)
    x0, y0 = margin_x, margin_y

    # rows of banks and the channels between them, scaled to the core height
    # CHANNEL_WIDTHS, from the global-route congestion map, replaces the widths from the pin map.
    # The edge channels take their largest height over the columns, so rows 1 and 4 stay straight.
    names, planned = channel_plan(widths)
    room = core_height - 4 * bank["height"]
    columns = []
    for column in planned:
        scale = room / sum(column[name] for name in names)
        columns.append({name: column[name] * scale for name in names})
    for edge in ("south", "north"):
        height = max(channels[edge] for channels in columns)
        if height < MIN_ROW_HEIGHT + 2 * halo:
            height = 0.0
        for channels in columns:
            channels[edge] = height
    inner = ["write_low", "middle", "write_high"]
    for column, channels in zip(planned, columns):
        spare = room - sum(channels.values())
        for name in inner:
            channels[name] += spare * column[name] / sum(column[n] for n in inner)

    gap = snap(setting("COLUMN_GAP") if os.environ.get("COLUMN_GAP") else widths["gap"], SITE_WIDTH)
    west_gap = snap(setting("WEST_GAP"), SITE_WIDTH) if os.environ.get("WEST_GAP") else gap
    # Against the west edge the queue table leaves no strip beside it.
    west_strip = setting("WEST_STRIP") if arrangement == "stacked" else 0.0
    field_width = 3 * bank["width"] + 2 * gap
    field_x = snap(x0 + west_strip + table["width"] + west_gap, SITE_WIDTH, x0)
    east_width = x0 + core_width - field_x - field_width
    if east_width < 0:
        raise SystemExit(f"core of {core_width:.1f} um leaves no room east of the bank field")

    # rows from the south: MX, R0, MX, R0, so rows 1 and 4 read into the edge channels
    # With heights by column, row 4 is set from the north edge so that it stays straight.
    by_column = any(column != planned[0] for column in planned)
    column_rows = []
    for channels in columns:
        row_y = []
        y = y0 + channels["south"]
        for channel in ["write_low", "middle", "write_high", "north"]:
            row_y.append(macro_y(y, bank["height"], y0))
            y = row_y[-1] + bank["height"] + channels[channel]
        if channels["north"] == 0 or row_y[3] + bank["height"] > y0 + core_height:
            row_y[3] = y0 + core_height - bank["height"]
        elif by_column:
            row_y[3] = macro_y(y0 + core_height - channels["north"] - bank["height"], bank["height"], y0)
        column_rows.append(row_y)
    orient = ["MX", "R0", "MX", "R0"]

    # pair k takes both banks of one column that face one write channel: pairs 0 to 2 the
    # channel between rows 1 and 2, pairs 3 to 5 the one between rows 3 and 4
    banks = {}
    for pair in range(6):
        column = pair % 3
        low_row = 0 if pair < 3 else 2
        x = field_x + column * (bank["width"] + gap)
        for word, row in enumerate((low_row, low_row + 1)):
            banks[2 * pair + word] = {"x": grid(x), "y": grid(column_rows[column][row]), "orient": orient[row],
                                      "column": column, "row": row + 1, "pair": pair}

    # queue table, word 0 in the lower macro
    # stacked: at mid-height beside the field, with the write ports facing each other.
    # edge: the same stack against the west edge, mirrored so that the write address and
    # selects face the field. The clocks and resets enter between the two macros.
    # corners: the macros in the south-west and north-west corners, across the field's edge
    # channels from the die edge, with their write ports towards the west logic between them.
    middle = y0 + core_height / 2
    table_channel = setting("TABLE_GAP") if os.environ.get("TABLE_GAP") else widths["table_write"]
    if arrangement == "stacked":
        table_x = field_x - west_gap - table["width"]
    else:
        table_x = x0
    if arrangement == "corners":
        low_y = y0 + columns[0]["south"]
        high_y = y0 + core_height - columns[0]["north"] - table["height"]
    else:
        low_y = middle - table_channel / 2 - table["height"]
        high_y = middle + table_channel / 2
    mirrored = arrangement != "stacked"
    tables = {
        0: {"x": grid(table_x), "y": grid(macro_y(low_y, table["height"], y0)), "orient": "R180" if mirrored else "MX"},
        1: {"x": grid(table_x), "y": grid(macro_y(high_y, table["height"], y0)), "orient": "MY" if mirrored else "R0"},
    }

    # channel spans in each column, as built
    column_spans = []
    for row_y in column_rows:
        column_spans.append([(y0, row_y[0])] + [(row_y[r] + bank["height"], row_y[r + 1]) for r in range(3)]
                            + [(row_y[3] + bank["height"], y0 + core_height)])
    straight = all(spans == column_spans[0] for spans in column_spans)
    spans = column_spans[0]

    # soft blockages at both mouths of every channel, used when the placer fills them
    mouth = setting("CHANNEL_MOUTH")
    mouths = []
    for west, east in zip(column_spans[0], column_spans[2]):
        if west[1] - west[0] > 1:
            mouths.append([grid(field_x - west_gap), grid(west[0]), grid(field_x), grid(west[1])])
        if east[1] - east[0] > 1:
            mouths.append([grid(field_x + field_width), grid(east[0]), grid(field_x + field_width + mouth), grid(east[1])])

    # channels and column gaps of the field, where placement density is capped
    if straight:
        channel_boxes = [[grid(field_x), grid(low), grid(field_x + field_width), grid(high)] for low, high in spans if high - low > 1]
    else:
        channel_boxes = []
        for column, column_span in enumerate(column_spans):
            left = field_x + column * (bank["width"] + gap)
            channel_boxes += [[grid(left), grid(low), grid(left + bank["width"]), grid(high)]
                              for low, high in column_span if high - low > 1]
    for column in range(4):
        right = field_x + column * (bank["width"] + gap)
        width = west_gap if column == 0 else gap
        channel_boxes.append([grid(right - width), grid(y0), grid(right), grid(y0 + core_height)])

    # In the corners the strips between each table and the die edge carry the wires of the table's
    # outer pin edge round to the logic, so they take the channels' density cap too.
    if arrangement == "corners":
        table_right = tables[0]["x"] + table["width"]
        channel_boxes.append([grid(x0), grid(y0), grid(table_right), tables[0]["y"]])
        channel_boxes.append([grid(x0), grid(tables[1]["y"] + table["height"]), grid(table_right), grid(y0 + core_height)])

    # With REGISTER_ROWS, a channel keeps that many rows along each bank pin edge, for the read
    # and address registers, and loses the rest, so that its met1 and met3 tracks carry no rails
    # and no via stacks of the grid.
    register_rows = int(os.environ.get("REGISTER_ROWS") or 0)
    routing_bands = []
    if register_rows:
        strip = halo + register_rows * ROW_HEIGHT
        for column, column_span in enumerate(column_spans):
            left = field_x + column * (bank["width"] + gap)
            for index, (low, high) in enumerate(column_span):
                bottom = low if index == 0 else low + strip
                top = high if index == 4 else high - strip
                if top - bottom > ROW_HEIGHT:
                    routing_bands.append([grid(left), grid(bottom), grid(left + bank["width"]), grid(top)])

    die = [0.0, 0.0, grid(core_width + 2 * margin_x), grid(core_height + 2 * margin_y)]
    core = [grid(x0), grid(y0), grid(x0 + core_width), grid(y0 + core_height)]
    area_name = {"limit": "DIE_AREA_LIMIT", "area": "DIE_AREA"}.get(os.environ.get("FLOORPLAN_OUTLINE"))
    if area_name and die[2] * die[3] > setting(area_name):
        raise SystemExit(f"die {die[2]} x {die[3]} um is over {area_name}")
    plan = {
        "outline": os.environ.get("FLOORPLAN_OUTLINE", "working"),
        "die": die,
        "core": core,
        "cell_area": round(cell_area),
        "macro_area": round(macro_area),
        "halo": halo,
        "channels": {name: round(value, 2) for name, value in columns[0].items()},
        "derived": {name: round(value, 2) for name, value in widths.items() if name != "signals"},
        "signals": widths["signals"],
        "gap": gap,
        "west_gap": west_gap,
        "field": [grid(field_x), grid(field_x + field_width)],
        "east_width": round(east_width, 2),
        "banks": banks,
        "queue_table": arrangement,
        "tables": tables,
        "mouths": mouths,
        "channel_boxes": channel_boxes,
        "bank_size": [bank["width"], bank["height"]],
        "table_size": [table["width"], table["height"]],
    }
    if area_name:
        plan["die_area_limit"] = setting(area_name)
    if not straight:
        plan["column_channels"] = [[round(high - low, 2) for low, high in column_span] for column_span in column_spans]
    if routing_bands:
        plan["routing_bands"] = routing_bands
    Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")

    lines = [
        f"initialize_floorplan -site unithd -die_area {{{' '.join(map(str, die))}}} -core_area {{{' '.join(map(str, core))}}}",
        f"set macro_halo {halo}",
        "set bank_sites [dict create " + " ".join(f"{i} {{{b['x']} {b['y']} {b['orient']}}}" for i, b in banks.items()) + "]",
        "set table_sites [dict create " + " ".join(f"{i} {{{t['x']} {t['y']} {t['orient']}}}" for i, t in tables.items()) + "]",
        "set channel_mouths {" + " ".join("{" + " ".join(map(str, box)) + "}" for box in mouths) + "}",
        "set channel_boxes {" + " ".join("{" + " ".join(map(str, box)) + "}" for box in channel_boxes) + "}",
    ]
    if routing_bands:
        lines.append("set routing_bands {" + " ".join("{" + " ".join(map(str, box)) + "}" for box in routing_bands) + "}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    die_area = (die[2] * die[3]) / 1e6
    print(f"outline {plan['outline']}: die {die[2]:.1f} x {die[3]:.1f} um ({die_area:.3f} mm2, {die[2] / die[3]:.4f}:1), "
          f"core {core_width:.1f} x {core_height:.1f} um, cells {cell_area / 1e6:.2f} mm2")
    for column, column_span in enumerate(column_spans if not straight else column_spans[:1]):
        label = f"column {column + 1} channels" if not straight else "channels"
        print(f"{label} " + ", ".join(f"{name} {high - low:.1f}" for name, (low, high) in zip(names, column_span)))
    print(f"column gaps {gap:.1f}, west gap {west_gap:.1f}, east region {east_width:.1f} um, queue table {arrangement}")
    print("derived from the pin map " + ", ".join(f"{name} {value:.1f}" for name, value in plan["derived"].items()))


if __name__ == "__main__":
    main()
