#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^([ \t]*)(\w+)\s*:\s*([^;]*);', re.MULTILINE)


class LibertyError(Exception):
    pass


# each group as kind, name, header start, body start, closing brace and parent index
def groups(text):
    found = []
    stack = []
    position = 0
    while position < len(text):
        character = text[position]
        if text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end < 0:
                raise LibertyError("comment without an end")
            position = end + 2
            continue
        if character == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise LibertyError("string without an end")
            position = end + 1
            continue
        if character == "{":
            header = GROUP.search(text, text.rfind("\n", 0, position) + 1, position + 1)
            if header is None or header.end() != position + 1:
                raise LibertyError(f"brace without a group name at line {text.count(chr(10), 0, position) + 1}")
            found.append([header.group(1), header.group(2).strip().strip('"'), header.start(), position + 1, None,
                          stack[-1] if stack else None])
            stack.append(len(found) - 1)
        elif character == "}":
            if not stack:
                raise LibertyError(f"unmatched closing brace at line {text.count(chr(10), 0, position) + 1}")
            found[stack.pop()][4] = position
        position += 1
    if stack:
        raise LibertyError(f"group {found[stack[-1]][0]}({found[stack[-1]][1]}) is never closed")
    return found


def own_attributes(text, index, found):
    body, end = found[index][3], found[index][4]
    nested = [(group[2], group[4]) for group in found if group[5] == index]
    attributes = {}
    for match in ATTRIBUTE.finditer(text, body, end):
        if any(low <= match.start() <= high for low, high in nested):
            continue
        attributes[match.group(2)] = match
    return attributes


def limit_pins(text, pins, limit, reason):
    found = groups(text)
    libraries = [index for index, group in enumerate(found) if group[0] == "library" and group[5] is None]
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} library groups at the top level, expected one")
    cells = [index for index, group in enumerate(found) if group[0] == "cell" and group[5] == libraries[0]]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the library, expected one")

    cell_pins = {group[1]: index for index, group in enumerate(found) if group[0] == "pin" and group[5] == cells[0]}
    clocks = set()
    for name, index in cell_pins.items():
        clock = own_attributes(text, index, found).get("clock")
        if clock is not None and clock.group(3).strip() == "true":
            clocks.add(name)
    missing = [name for name in pins if name not in cell_pins]
    if missing:
        raise LibertyError(f"no pin {', '.join(missing)} in the cell")
    if not clocks:
        raise LibertyError("no pin of the cell is a clock")
    not_clocks = [name for name in pins if name not in clocks]
    if not_clocks:
        raise LibertyError(f"{', '.join(not_clocks)} not marked as a clock")
    unlisted = sorted(clocks - set(pins))
    if unlisted:
        raise LibertyError(f"clock pin {', '.join(unlisted)} not given a limit")

    # edits from the end of the file, so that earlier offsets stay valid
    edits = []
    changes = []
    for name in pins:
        index = cell_pins[name]
        attributes = own_attributes(text, index, found)
        if "max_transition" in attributes:
            match = attributes["max_transition"]
            try:
                present = float(match.group(3))
            except ValueError:
                raise LibertyError(f"pin {name} has max_transition {match.group(3).strip()}")
            if present <= limit:
                changes.append(f"{name} kept at {present}")
                continue
            changes.append(f"{name} {present} to {limit}")
            edits.append((match.start(3), match.end(3), f"{limit}"))
        else:
            direction = attributes.get("direction")
            if direction is None:
                raise LibertyError(f"pin {name} has no direction")
            changes.append(f"{name} none to {limit}")
            edits.append((direction.end(), direction.end(), f"\n{direction.group(1)}max_transition : {limit};"))
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]

    note = f"/* max_transition of {', '.join(pins)} held to at most {limit} by liberty_limits.py: {reason} */\n"
    library_start = found[libraries[0]][2]
    line_start = text.rfind("\n", 0, library_start) + 1
    if note not in text:
        text = text[:line_start] + note + text[line_start:]
    return text, changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--max-transition", type=float, required=True)
    parser.add_argument("--reason", required=True)
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()

    failed = False
    for path in args.files:
        try:
            text, changes = limit_pins(path.read_text(), args.pins, args.max_transition, args.reason)
        except (LibertyError, OSError, UnicodeDecodeError) as error:
            print(f"FAIL {path}: {error}", file=sys.stderr)
            failed = True
            continue
        path.write_text(text)
        print(f"{path}: max_transition {'; '.join(changes)}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
