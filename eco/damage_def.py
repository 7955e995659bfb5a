#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# one flop moved by a site, another given the next drive strength, one macro turned


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    flop = r"^(\s*- \S+ sky130_fd_sc_hd__s?e?df\w+_)(\d)(\b[^;]*?\+ PLACED \( )(-?\d+)( -?\d+ \) \w+)"
    macro = r"^(\s*- \S+ sky130_sram_\w+[^;]*?\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)"
    flops = list(re.finditer(flop, text, re.M))[:2]
    macros = list(re.finditer(macro, text, re.M))[:1]
    if len(flops) < 2 or not macros:
        sys.exit(f"{args.def_file}: no flop or macro to damage")
    moved, resized = flops
    turned = macros[0]
    edits = [
        (moved, moved[1] + moved[2] + moved[3] + str(int(moved[4]) + 460) + moved[5]),
        (resized, resized[1] + ("2" if resized[2] == "1" else "1") + resized[3] + resized[4] + resized[5]),
        (turned, turned[1] + ("FS" if turned[2] == "N" else "N")),
    ]
    for match, replacement in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        text = text[:match.start()] + replacement + text[match.end():]
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
