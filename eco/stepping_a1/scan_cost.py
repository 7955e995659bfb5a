#!/usr/bin/env python3
"""Share of the connected pins of A1's logic cells that sit on used spare cells."""
import argparse
import re
from pathlib import Path

NO_LOGIC = re.compile(r"__(fill|tapvpwrvgnd|decap|diode|conb)_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    text = Path(args.def_file).read_text()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
    nets = text[text.index("\nNETS"):text.index("END NETS")]

    pins = {}
    used = set()
    for net in nets.split(";"):
        connections = re.findall(r"\( (\S+) (\S+) \)", net)
        if len(connections) < 2:
            continue
        for instance, pin in connections:
            master = masters.get(instance, "")
            if not master.startswith("sky130_fd_sc_hd__") or NO_LOGIC.search(master):
                continue
            pins[instance] = pins.get(instance, 0) + 1
            if instance.startswith("spare_") and pin in ("X", "Y", "Q"):
                used.add(instance)

    total = sum(pins.values())
    spare = sum(pins[instance] for instance in used)
    if not total:
        raise SystemExit(f"{args.def_file}: no connected pins of logic cells")
    print(f"used spares {len(used)}, their connected pins {spare}, "
          f"connected pins of logic cells {total}, {100 * spare / total:.2f}%")


if __name__ == "__main__":
    main()
