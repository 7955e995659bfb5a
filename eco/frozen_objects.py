#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def components(path):
    text = Path(path).read_text()
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        sys.exit(f"FAIL {path} has no COMPONENTS section")
    placed = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body[1], re.M):
        placed[name.replace("\\", "")] = (master, int(x), int(y), orient)
    return placed


# flops are the Liberty cells with an ff group, latches and clock gates aside
def flop_cells(paths):
    cells = set()
    for path in paths:
        text = Path(path).read_text()
        starts = [(match.start(), match[1]) for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)]
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            if re.search(r"^\s*ff\s*\(", text[start:end], re.M):
                cells.add(name)
    return cells


def block_cells(paths):
    cells = set()
    for path in paths:
        text = Path(path).read_text()
        cells.update(re.findall(r"^MACRO (\S+)\s.*?^\s*CLASS BLOCK", text, re.S | re.M))
    return cells


def describe(state):
    master, x, y, orient = state
    return f"{master} at ({x}, {y}) {orient}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the frozen design")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the standard cells")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the macros")
    args = parser.parse_args()

    flops = flop_cells(args.lib)
    blocks = block_cells(args.lef)
    start = components(args.start)
    final = components(args.final)
    kinds = {"flop": flops, "macro": blocks}
    failed = 0
    for kind, masters in kinds.items():
        frozen = {name: state for name, state in start.items() if state[0] in masters}
        if not frozen:
            sys.exit(f"FAIL {args.start} holds no {kind}")
        changed = 0
        for name, state in sorted(frozen.items()):
            if name not in final:
                print(f"FAIL {kind} {name}: removed, was {describe(state)}")
                changed += 1
            elif final[name] != state:
                print(f"FAIL {kind} {name}: {describe(final[name])}, was {describe(state)}")
                changed += 1
        print(f"{kind}s: {len(frozen)} frozen, {changed} changed")
        failed += changed
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
