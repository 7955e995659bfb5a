#!/usr/bin/env python3

import argparse
import json
import re
from pathlib import Path

# horizontal pins on met3, upright ones on met2, on the tracks of make_tracks
MET3 = ("met3", 0.34, 0.68)
MET2 = ("met2", 0.23, 0.46)


def ports(netlist, top):
    text = Path(netlist).read_text()
    module = re.search(rf"^module {top}\b.*?^endmodule", text, re.S | re.M)[0]
    found = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module, re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            bits = [f"{name}[{index}]" for index in range(low, high + 1)]
        else:
            bits = [name]
        found[name] = {"direction": direction, "bits": bits}
    return found


def on_track(value, layer):
    _, offset, pitch = layer
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def spread(names, low, high):
    if len(names) == 1:
        return [(names[0], (low + high) / 2)]
    step = (high - low) / (len(names) - 1)
    return [(name, low + index * step) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    _, _, die_width, die_height = plan["die"]
    _, core_low, _, core_high = plan["core"]
    core_span = core_high - core_low
    top = ports(args.netlist, args.top)
    placed = []

    def bits(*names):
        return [bit for name in names for bit in top[name]["bits"]]

    def west(names, low, high):
        for name, y in spread(names, low, high):
            placed.append((name, MET3, 0.0, on_track(y, MET3)))

    def east(names, low, high):
        for name, y in spread(names, low, high):
            placed.append((name, MET3, die_width, on_track(y, MET3)))

    def south(names):
        for name, at in names:
            placed.append((name, MET2, on_track(at, MET2), 0.0))

    # west edge, south to north: encoder stream, clocks and resets at mid-height, fabric
    # The pins keep clear of queue-table macros that stand against the west edge. Between the
    # stacked macros only the clocks, resets and strobe enter.
    encoder = bits("fec_tdata", "fec_tuser", "fec_tvalid", "fec_tlast", "fec_tready",
                   "fec_credit_valid", "fec_credit_carrier", "fec_link_up")
    fabric = bits("ahb_hsel", "ahb_htrans", "ahb_hready", "ahb_hwrite", "ahb_hsize", "ahb_haddr",
                  "ahb_hwdata", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata", "ahb_irq")
    controls = ["sf_strobe", "rst_sym_n", "clk_sym", "clk_fab", "rst_fab_n"]

    def at(fraction):
        return core_low + fraction * core_span

    arrangement = plan.get("queue_table", "stacked")
    if arrangement == "stacked":
        west(encoder, at(0.04), at(0.28))
        for name, fraction in zip(controls, (0.46, 0.48, 0.50, 0.54, 0.56)):
            west([name], at(fraction), at(fraction))
        west(fabric, at(0.72), at(0.96))
    else:
        table_height = plan["table_size"][1]
        clearance = plan["halo"] + 10.0
        low_table, high_table = sorted((table["y"] for table in plan["tables"].values()))
        low_top = low_table + table_height + clearance
        high_bottom = high_table - clearance
        middle = at(0.50)
        if arrangement == "edge":
            west(encoder, at(0.04), low_table - clearance)
            step = min((high_bottom - low_top) / 6, 0.02 * core_span)
            west(fabric, high_table + table_height + clearance, at(0.96))
        else:
            west(encoder, low_top, middle - 0.06 * core_span)
            step = 0.02 * core_span
            west(fabric, middle + 0.08 * core_span, high_bottom)
        for index, name in enumerate(controls):
            y = middle + (index - 2) * step
            west([name], y, y)

    # east edge: each lane's symbols, valid and start in front of it, lanes south to north
    carriers = len(top["sym_valid"]["bits"])
    band = core_span / carriers
    for lane in range(carriers):
        names = [f"sym_data[{48 * lane + bit}]" for bit in range(48)] + [f"sym_valid[{lane}]", f"sym_sof[{lane}]"]
        low = core_low + lane * band
        east(names, low + 0.1 * band, low + 0.9 * band)

    # south edge: the fabric chain 15 at the west end, then chains 0 to 14, the controls mid-way
    core_west, _, core_east, _ = plan["core"]
    chains = [15] + list(range(15))
    slots = spread(chains, core_west + 0.04 * (core_east - core_west), core_west + 0.96 * (core_east - core_west))
    for chain, x in slots:
        south([(f"scan_in[{chain}]", x - 2.0), (f"scan_out[{chain}]", x + 2.0)])
    middle = (core_west + core_east) / 2
    south([("test_mode", middle - 20.0), ("scan_en", middle + 20.0)])

    names = {name for name, *_ in placed}
    missing = sorted(set(bit for port in top.values() for bit in port["bits"]) - names)
    if missing:
        raise SystemExit(f"ports without a place: {', '.join(missing[:8])}")

    lines = [f"place_pin -pin_name {{{name}}} -layer {layer[0]} -location {{{x} {y}}} -force_to_die_boundary"
             for name, layer, x, y in placed]
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"{len(placed)} pins: {carriers} lanes on the east edge")


if __name__ == "__main__":
    main()
