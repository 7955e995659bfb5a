#!/usr/bin/env python3

import argparse
import collections
import re

import odb
from openroad import Design, Tech

BANK = "sky130_sram_2kbyte_1rw1r_32x512_8"
PASS_THROUGH = re.compile(r"__(buf|bufbuf|inv|clkbuf|clkinv|clkinvlp|dlygate\w*|dlymetal\w*|clkdlybuf\w*)"
                          r"_\d+$")
SKIPPED = re.compile(r"__(diode|fill|tapvpwrvgnd|decap)")

CLASSES = ["read data", "read address", "write bus", "clock", "scan", "strobe and reset",
           "east-west control", "other"]

RULES = [
    ("read data", r"^(u_read_xbar\.read_word|u_bank_array\.(read_word|valid_word|group_read_data)|"
                  r"u_bank_array\..* dout1)"),
    ("read address", r"^(u_bank_array\.(bank_read_|macro_read_valid|.* (addr1|csb1))|"
                     r"u_read_xbar\.group_read_)"),
    ("write bus", r"^(u_bank_array\.(pair_write|.* (din0|addr0|csb0|wmask0))|u_ingress\.write_)"),
    ("clock", r"^(clk_sym|clk_fab|clknet|clkbuf)"),
    ("scan", r"^(scan_|scan chain|test_mode)"),
    ("strobe and reset", r"(^rst_|_rst_n|reset|strobe)"),
    ("east-west control", r"^(u_page_state|u_page_return|g_lane|u_lane_config|u_scheduler|u_ingress|"
                          r"u_read_xbar|u_queue_table|u_queue_busy|u_regs|u_sf_timing)"),
]


def bus_name(name):
    name = name.replace("\\", "")
    if name.startswith("clknet"):
        return re.sub(r"\d+", "N", name)
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"u_bank_\d+", "u_bank_N", name)
    return re.sub(r"_\d+$", "", name)


def is_pass_through(inst):
    return bool(PASS_THROUGH.search(inst.getMaster().getName()))


# registers keep their RTL names, while synthesis and repair give plain logic names of their own
def is_named(inst):
    return inst.getMaster().isBlock() or "." in inst.getName() or "$" in inst.getName()


def output_net(inst):
    return next((i.getNet() for i in inst.getITerms() if i.isOutputSignal() and i.getNet()), None)


def input_nets(inst):
    return [i.getNet() for i in inst.getITerms() if i.isInputSignal() and i.getNet()]


def pin_name(iterm):
    inst = iterm.getInst()
    if inst.getMaster().isBlock():
        return f"{inst.getName()} {iterm.getMTerm().getName()}"
    return inst.getName()


def sources(net, depth):
    found = [b.getName() for b in net.getBTerms() if b.getIoType() in ("INPUT", "INOUT")]
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_named(inst):
            found.append(pin_name(iterm))
        elif depth > 0:
            step = depth if is_pass_through(inst) else depth - 1
            for input_net in input_nets(inst):
                found += sources(input_net, step)
    return found


def sinks(net, depth, seen):
    if net.getId() in seen:
        return []
    seen.add(net.getId())
    found = [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or SKIPPED.search(inst.getMaster().getName()):
            continue
        if iterm.getMTerm().getName() in ("SCD", "SCE"):
            found.append("scan chain")
        elif is_named(inst):
            found.append(pin_name(iterm))
        elif depth > 0 and output_net(inst):
            step = depth if is_pass_through(inst) else depth - 1
            found += sinks(output_net(inst), step, seen)
    return found


def kind_of(label):
    for kind, pattern in RULES:
        if re.search(pattern, label):
            return kind
    return "other"


# Repair renames the nets, so a net takes the name of the register, port or macro pin that drives
# it through buffers. A net driven by plain logic takes the first class, in the order of RULES,
# among the registers a few gates behind it and its loads a few gates ahead.
def classify(net):
    name = net.getName()
    if net.getSigType() == "CLOCK" or name.startswith(("clknet", "clkbuf")):
        return "clock", bus_name(name)
    if "." in name or net.getBTerms():
        label = bus_name(name)
        return kind_of(label), label
    driving = sources(net, 0)
    if driving:
        label = bus_name(driving[0])
        return kind_of(label), label
    labels = collections.Counter(bus_name(n) for n in sources(net, 4) + sinks(net, 4, set()))
    functional = [label for label, _ in labels.most_common() if label != "scan chain"]
    if not functional:
        return ("scan", "scan chain") if labels else ("other", bus_name(name))
    label = min(functional, key=lambda label: CLASSES.index(kind_of(label)))
    return kind_of(label), label


def segments(block):
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        path_iter = odb.dbWirePathItr()
        path_iter.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while path_iter.getNextPath(path):
            while path_iter.getNextShape(shape):
                if shape.shape.isSegment():
                    yield net, shape.shape


def sections(block):
    banks = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == BANK]
    columns = sorted({(box.xMin(), box.xMax()) for box in banks})
    rows = sorted({(box.yMin(), box.yMax()) for box in banks})
    core = block.getCoreArea()
    field_west = columns[0][0]
    table_east = max(inst.getBBox().xMax() for inst in block.getInsts()
                     if inst.getMaster().isBlock() and inst.getBBox().xMax() <= field_west)
    column_gap = columns[1][0] - columns[0][1]

    edges = [core.yMin()] + [y for row in rows for y in row] + [core.yMax()]
    cuts = []
    for channel in range(len(rows) + 1):
        low, high = edges[2 * channel], edges[2 * channel + 1]
        places = [("west mouth", (table_east + field_west) // 2)]
        places += [(f"column {i + 1}", (x0 + x1) // 2) for i, (x0, x1) in enumerate(columns)]
        places.append(("east mouth", columns[-1][1] + column_gap // 2))
        for place, x in places:
            cuts.append((f"C{channel}", place, "x", x, low, high))
    gaps = [("west gap", table_east, field_west)]
    gaps += [(f"gap {i + 1}", columns[i][1], columns[i + 1][0]) for i in range(len(columns) - 1)]
    for gap, low, high in gaps:
        for number, (y0, y1) in enumerate(rows):
            cuts.append((gap, f"row {number + 1}", "y", (y0 + y1) // 2, low, high))
    return cuts


def crossings(block, cuts):
    nets = [set() for _ in cuts]
    for net, box in segments(block):
        horizontal = box.getDX() > box.getDY()
        for index, (_, _, axis, at, low, high) in enumerate(cuts):
            if axis == "x" and horizontal and box.xMin() < at < box.xMax():
                if low < (box.yMin() + box.yMax()) // 2 < high:
                    nets[index].add(net)
            elif axis == "y" and not horizontal and box.yMin() < at < box.yMax():
                if low < (box.xMin() + box.xMax()) // 2 < high:
                    nets[index].add(net)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--csv", help="write the table here as well")
    args = parser.parse_args()

    tech = Tech()
    for lef in args.lef_files:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()

    cuts = sections(block)
    labels = {}
    prefixes = collections.defaultdict(collections.Counter)
    rows = []
    for cut, nets in zip(cuts, crossings(block, cuts)):
        counts = collections.Counter()
        for net in nets:
            if net.getId() not in labels:
                labels[net.getId()] = classify(net)
            kind, label = labels[net.getId()]
            counts[kind] += 1
            prefixes[kind][label] += 1
        rows.append([cut[0], cut[1], len(nets)] + [counts[kind] for kind in CLASSES])

    header = ["section", "cut", "nets"] + CLASSES
    lines = [",".join(header)] + [",".join(str(value) for value in row) for row in rows]
    print("\n".join(lines))
    if args.csv:
        with open(args.csv, "w") as out:
            out.write("\n".join(lines) + "\n")
    print()
    for kind in CLASSES:
        listed = ", ".join(f"{label} ({count})" for label, count in prefixes[kind].most_common())
        print(f"{kind}: {listed}")


main()
