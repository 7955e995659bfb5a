#!/usr/bin/env python3

import argparse
import multiprocessing
import os
import re
import sys
from pathlib import Path

WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOKEN = re.compile(r"[()]|[^\s()]+")
WIRING_START = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b")


def plain(name):
    return name.replace("\\", "")


# Per-net work over many held nets runs in forked worker processes, THREADS of them, on slices of
# one list; the results come back in the list's order, so the output is the same for any count.
_SHARED = {}


def _run_slice(task):
    function, start, end = task
    return function(_SHARED, start, end)


def in_slices(function, count, shared):
    _SHARED.clear()
    _SHARED.update(shared)
    jobs = max(1, int(os.environ.get("THREADS", "1")))
    if jobs == 1 or count < 1000:
        return [function(_SHARED, 0, count)]
    size = -(-count // (jobs * 4))
    tasks = [(function, start, min(count, start + size)) for start in range(0, count, size)]
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        return pool.map(_run_slice, tasks)


# technology: routing layer widths, via layers and non-default rules
class Tech:
    def __init__(self, lef_paths, dbu):
        self.dbu = dbu
        self.order = []
        self.width = {}
        self.spacing = {}
        self.extension = {}
        self.via_layers = {}
        self.rules = {}
        self.macros = {}
        for path in lef_paths:
            self.read_lef(Path(path).read_text())

    def units(self, value):
        return int(round(float(value) * self.dbu))

    def read_lef(self, text):
        for match in re.finditer(r"^\s*LAYER (\S+)\s*$(.*?)^\s*END \1\b", text, re.S | re.M):
            name, body = match[1], match[2]
            if name in self.order:
                continue
            self.order.append(name)
            if not re.search(r"^\s*TYPE ROUTING\b", body, re.M):
                continue
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            self.width[name] = self.units(width[1])
            spacing = re.search(r"^\s*(?:SPACING|WIDTH 0)\s+([\d.]+)\s*;?\s*$", body, re.M)
            self.spacing[name] = self.units(spacing[1]) if spacing else 0
            extension = re.search(r"^\s*WIREEXTENSION\s+([\d.]+)\s*;", body, re.M)
            if extension:
                self.extension[name] = self.units(extension[1])
        for match in re.finditer(r"^\s*VIA (\S+)[^\n]*$(.*?)^\s*END \1\b", text, re.S | re.M):
            self.via_layers[match[1]] = re.findall(r"^\s*LAYER (\S+)\s*;", match[2], re.M)
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2], re.M)
            if not size:
                continue
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\b", match[2], re.S | re.M):
                rects = []
                layer = None
                for line in pin[2].split("\n"):
                    found = re.match(r"\s*LAYER (\S+)", line)
                    if found:
                        layer = found[1]
                    found = re.match(r"\s*RECT\s+(?:MASK \d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                    if found and layer:
                        rects.append((layer,) + tuple(self.units(value) for value in found.groups()))
                pins[pin[1]] = rects
            self.macros[match[1]] = (self.units(size[1]), self.units(size[2]), pins)

    def read_def_vias(self, lines):
        for line in lines:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            if layers:
                self.via_layers[match[1]] = list(layers.groups())
            else:
                self.via_layers[match[1]] = re.findall(r"\+ (?:RECT|POLYGON) (\S+)", line)

    def read_def_rules(self, lines):
        rule = None
        for line in lines:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                rule = self.rules.setdefault(match[1], {})
                continue
            layer = re.search(r"\+ LAYER (\S+) WIDTH (\d+)", line)
            if layer and rule is not None:
                spacing = re.search(r"SPACING (\d+)", line)
                extension = re.search(r"WIREEXT (\d+)", line)
                rule[layer[1]] = (int(layer[2]), int(extension[1]) if extension else None,
                                  int(spacing[1]) if spacing else None)

    # width and default end extension of a regular wire
    def wire(self, layer, rule):
        if layer not in self.width:
            raise ValueError(f"layer {layer} is no routing layer of the LEF")
        width = self.width[layer]
        extension = self.extension.get(layer)
        if rule is not None:
            if rule not in self.rules:
                raise ValueError(f"non-default rule {rule} is not in the DEF")
            width, rule_extension, _ = self.rules[rule].get(layer, (width, None, None))
            if rule_extension is not None:
                extension = rule_extension
        if width % 2:
            raise ValueError(f"width {width} on {layer} has no whole half")
        return width, width // 2 if extension is None else extension

    # what a non-default rule's spacing adds to the layer's own
    def guard(self, layer, rule):
        if rule is None:
            return 0
        spacing = self.rules[rule].get(layer, (0, None, None))[2]
        return max(0, spacing - self.spacing[layer]) if spacing else 0

    def routing_layers(self, via):
        if via not in self.via_layers:
            raise ValueError(f"via {via} is in neither the LEF nor the DEF")
        layers = [layer for layer in self.via_layers[via] if layer in self.width]
        return sorted(layers, key=self.order.index)


# DEF file cut into sections, with NETS cut into entries
class Def:
    def __init__(self, path):
        self.path = path
        self.lines = Path(path).read_text().split("\n")
        self.sections = {}
        starts = {}
        for index, line in enumerate(self.lines):
            # a section starts and ends at the line's first column, in capitals
            if not line[:1].isupper():
                continue
            match = re.match(r"([A-Z]+) (\d+) ;\s*$", line)
            if match and match[1] not in starts:
                starts[match[1]] = index
                continue
            match = re.match(r"END ([A-Z]+)\s*$", line)
            if match and match[1] in starts and match[1] not in self.sections:
                self.sections[match[1]] = (starts[match[1]], index)
        if "NETS" not in self.sections:
            raise SystemExit(f"FAIL {path} has no NETS section")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", "\n".join(self.lines[:50]), re.M)
        self.dbu = int(units[1])
        start, end = self.sections["NETS"]
        self.entries = []
        entry = []
        for line in self.lines[start + 1:end]:
            if not entry and not line.strip():
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                self.entries.append(Entry(entry))
                entry = []
        if entry:
            raise SystemExit(f"FAIL {path}: the last net of NETS has no end")

    def section(self, name):
        if name not in self.sections:
            return []
        start, end = self.sections[name]
        return self.lines[start + 1:end]

    def before(self, name):
        return self.lines[:self.sections[name][0]]

    def outside_nets(self):
        start, end = self.sections["NETS"]
        return self.lines[:start], self.lines[end + 1:]


class Entry:
    def __init__(self, lines):
        self.text = "\n".join(lines)
        self.name = lines[0].split()[1]
        wiring = WIRING_START.search(self.text)
        if wiring:
            self.head = self.text[:wiring.start()].rstrip()
            self.wiring = self.text[wiring.start():].rstrip()
            if not self.wiring.endswith(";"):
                raise SystemExit(f"FAIL net {self.name}: its wiring does not end the entry")
            self.wiring = self.wiring[:-1].rstrip()
        else:
            self.head = self.text.rstrip()[:-1].rstrip()
            self.wiring = ""
        self.connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", self.head)
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", self.head)
        self.rule = rule[1] if rule else None


# rectangles and vias of regular wiring; with guard set, the wires of a non-default rule are
# widened by what its spacing adds, so that the router keeps that spacing from them
def regular_shapes(wiring, rule, tech, guard=False):
    tokens = TOKEN.findall(wiring)
    shapes = []
    index = 0

    def point(previous):
        nonlocal index
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        index = close + 1
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        return x, y, int(values[2]) if len(values) > 2 else None

    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in WIRE_STATUS:
            index += 2
        elif token == "NEW":
            index += 1
        else:
            raise ValueError(f"unexpected '{token}' in regular wiring")
        layer = tokens[index]
        index += 1
        wire_rule = rule
        if tokens[index] == "TAPER":
            wire_rule = None
            index += 1
        elif tokens[index] == "TAPERRULE":
            wire_rule = tokens[index + 1]
            index += 2
        if tokens[index] in ("STYLE", "+"):
            raise ValueError(f"{tokens[index]} in regular wiring is not supported")
        width, default_extension = tech.wire(layer, wire_rule)
        margin = tech.guard(layer, wire_rule) if guard else 0
        last = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "(":
                x, y, extension = point(last)
                extension = default_extension if extension is None else extension
                if last is not None:
                    shapes.append(("rect", layer) + widen(segment(last, (x, y, extension), width), margin))
                last = (x, y, extension)
            elif token == "MASK":
                index += 2
            elif token == "VIRTUAL":
                index += 1
                x, y, _ = point(last)
                last = (x, y, default_extension)
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = map(int, tokens[index + 2:close])
                index = close + 1
                rect = (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
                shapes.append(("rect", layer) + widen(rect, margin))
            else:
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTS:
                    if tokens[index] != "N":
                        raise ValueError(f"via {token} turned {tokens[index]} is not supported")
                    index += 1
                layers = tech.routing_layers(token)
                if layer not in layers:
                    raise ValueError(f"via {token} does not reach {layer}")
                shapes.append(("via", token, last[0], last[1]))
                layer = layers[-1] if layer == layers[0] else layers[0]
                width, default_extension = tech.wire(layer, wire_rule)
                margin = tech.guard(layer, wire_rule) if guard else 0
                last = (last[0], last[1], default_extension)
    return shapes


def widen(rect, margin):
    x1, y1, x2, y2 = rect
    return x1 - margin, y1 - margin, x2 + margin, y2 + margin


def segment(start, end, width):
    (x1, y1, e1), (x2, y2, e2) = sorted([start, end])
    half = width // 2
    if y1 == y2:
        return x1 - e1, y1 - half, x2 + e2, y1 + half
    if x1 == x2:
        return x1 - half, y1 - e1, x1 + half, y2 + e2
    raise ValueError(f"diagonal wire from {start[:2]} to {end[:2]}")


# special wiring as written back by the router's DEF writer: paths end flush unless given
def special_shapes(wiring, tech):
    tokens = TOKEN.findall(wiring)
    shapes = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] == "RECT":
            values = [value for value in tokens[index + 3:index + 11] if value not in "()"]
            x1, y1, x2, y2 = map(int, values)
            shapes.append(("rect", tokens[index + 2], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index += 11
            continue
        if token == "+" and tokens[index + 1] in WIRE_STATUS:
            index += 2
        elif token == "NEW":
            index += 1
        else:
            raise ValueError(f"unexpected '{token}' in special wiring")
        layer, width = tokens[index], int(tokens[index + 1])
        index += 2
        while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        last = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = (x, y, int(values[2]) if len(values) > 2 else 0)
                if last is not None:
                    shapes.append(("rect", layer) + segment(last, point, width))
                last = point
            elif token == "MASK":
                index += 2
            else:
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTS:
                    index += 1
                if index < len(tokens) and tokens[index] == "DO":
                    raise ValueError(f"via array of {token} is not supported")
                shapes.append(("via", token, last[0], last[1]))
                layers = tech.routing_layers(token)
                layer = layers[-1] if layer == layers[0] else layers[0]
    return shapes


# one special path per rectangle; a DEF path cannot end on a half unit, so a rectangle odd in
# both sides is written as two overlapping ones
def special_lines(shapes, tech):
    lines = []
    for shape in shapes:
        if shape[0] == "via":
            _, via, x, y = shape
            lines.append(f"{tech.routing_layers(via)[0]} 0 ( {x} {y} ) {via}")
            continue
        _, layer, x1, y1, x2, y2 = shape
        width, height = x2 - x1, y2 - y1
        if width % 2 and height % 2:
            parts = [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
        else:
            parts = [(x1, y1, x2, y2)]
        for x1, y1, x2, y2 in parts:
            if (y2 - y1) % 2 == 0 and (x2 - x1 >= y2 - y1 or (x2 - x1) % 2):
                middle = (y1 + y2) // 2
                lines.append(f"{layer} {y2 - y1} ( {x1} {middle} 0 ) ( {x2} {middle} 0 )")
            else:
                middle = (x1 + x2) // 2
                lines.append(f"{layer} {x2 - x1} ( {middle} {y1} 0 ) ( {middle} {y2} 0 )")
    return lines


def read_changed(path, design, extra=None):
    names = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    if extra and Path(extra).exists():
        names += [line.strip() for line in Path(extra).read_text().splitlines() if line.strip()]
    known = {plain(entry.name) for entry in design.entries}
    missing = [name for name in names if plain(name) not in known]
    if missing:
        raise SystemExit(f"FAIL {len(missing)} changed nets are not in {design.path}: {' '.join(missing[:10])}")
    return {plain(name) for name in names}


def load_tech(design, lef_paths):
    tech = Tech(lef_paths, design.dbu)
    tech.read_def_vias(design.section("VIAS"))
    tech.read_def_rules(design.section("NONDEFAULTRULES"))
    return tech


def scratch(args):
    design = Def(args.def_file)
    changed = read_changed(args.changed, design, args.extra)
    tech = load_tech(design, args.lef)
    if "SPECIALNETS" not in design.sections:
        raise SystemExit(f"FAIL {args.def_file} has no SPECIALNETS section")

    # held nets become special nets with their shapes fixed
    held_entries = [entry for entry in design.entries if plain(entry.name) not in changed]
    converted = [item for part in in_slices(_special_wiring, len(held_entries), {"entries": held_entries, "tech": tech})
                 for item in part]
    held_lines = []
    held = routed = shapes_count = 0
    for entry, (error, lines, count) in zip(held_entries, converted):
        head = re.sub(r"\s*\+\s*NONDEFAULTRULE\s+\S+", "", entry.head)
        held_lines.append(head)
        held += 1
        if error:
            raise SystemExit(f"FAIL net {entry.name}: {error}")
        if entry.wiring and lines:
            held_lines.append(f"      + ROUTED {lines[0]}")
            held_lines += [f"      NEW {line}" for line in lines[1:]]
            routed += 1
            shapes_count += count
        held_lines[-1] += " ;"

    # Changed nets keep their connections and lose their wiring. After a round that routed, they
    # take that round's wiring instead and the held nets freed beside its violations keep theirs,
    # all as regular wiring that the router repairs where it must.
    previous = {}
    if args.previous:
        last_round = Def(args.previous)
        defined = set(via_definitions(design.section("VIAS")))
        routed_vias = set(via_definitions(last_round.section("VIAS")))
        previous = {plain(entry.name): entry.wiring for entry in last_round.entries if entry.wiring}
        strange = {token for wiring in previous.values() for token in TOKEN.findall(wiring)} & (routed_vias - defined)
        if strange:
            raise SystemExit(f"FAIL {args.previous} uses vias that {args.def_file} does not define: {' '.join(sorted(strange))}")
    first = set(read_changed(args.changed, design))
    changed_lines = []
    kept = 0
    for entry in design.entries:
        if plain(entry.name) not in changed:
            continue
        wiring = previous.get(plain(entry.name)) if args.previous else None
        if wiring is None and args.previous and plain(entry.name) not in first:
            wiring = entry.wiring or None
        if wiring:
            changed_lines.append(f"{entry.head}\n      {wiring.lstrip()} ;")
            kept += 1
        else:
            changed_lines.append(entry.head + " ;")

    start, end = design.sections["SPECIALNETS"]
    specials = int(re.match(r"SPECIALNETS (\d+)", design.lines[start])[1])
    before, after = design.outside_nets()
    lines = design.lines[:start] + [f"SPECIALNETS {specials + held} ;"] + design.lines[start + 1:end] + held_lines
    lines += design.lines[end:len(before)] + [f"NETS {len(changed_lines)} ;"] + changed_lines + ["END NETS"] + after
    Path(args.out).write_text("\n".join(lines))
    print(f"held nets {held} ({routed} with wiring, {shapes_count} shapes), changed nets {len(changed_lines)}"
          + (f", {kept} with wiring from the last round" if args.previous else ""))


# a held net's wiring as special paths: (error, lines, shape count) for each net of a slice
def _special_wiring(shared, start, end):
    results = []
    for entry in shared["entries"][start:end]:
        if not entry.wiring:
            results.append((None, [], 0))
            continue
        try:
            shapes = regular_shapes(entry.wiring, entry.rule, shared["tech"], guard=True)
        except (ValueError, IndexError) as error:
            results.append((str(error), [], 0))
            continue
        results.append((None, special_lines(shapes, shared["tech"]), len(shapes)))
    return results


def via_definitions(lines):
    definitions = {}
    for line in lines:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            definitions[match[1]] = line.strip()
    return definitions


def special_entries(design, names):
    entries = {}
    entry = []
    for line in design.section("SPECIALNETS"):
        if not entry and not line.strip():
            continue
        entry.append(line)
        if line.rstrip().endswith(";"):
            text = "\n".join(entry)
            name = plain(entry[0].split()[1])
            if name in names:
                wiring = re.search(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON)\b", text)
                entries[name] = text[wiring.start():].rstrip()[:-1] if wiring else ""
            entry = []
    return entries


def splice(args):
    design = Def(args.def_file)
    changed = read_changed(args.changed, design, args.extra)
    tech = load_tech(design, args.lef)
    held_scratch = Def(args.scratch)
    routed = Def(args.routed)
    failures = []

    # the router may add no cell and move none
    def placed(lines):
        return {plain(match[1]): match[2] for match in
                (re.match(r"\s*- (\S+) (.*?)\s*;?\s*$", line) for line in lines) if match}
    before_cells, routed_cells = placed(design.section("COMPONENTS")), placed(routed.section("COMPONENTS"))
    if before_cells != routed_cells:
        added = set(routed_cells) - set(before_cells)
        moved = [name for name in before_cells if routed_cells.get(name, before_cells[name]) != before_cells[name]]
        failures.append(f"the router changed cells: {len(added)} added ({' '.join(sorted(added)[:5])}), "
                        f"{len(set(before_cells) - set(routed_cells))} removed, {len(moved)} moved or resized")

    # held shapes as the router left them
    held_names = {plain(entry.name) for entry in design.entries} - changed
    given = special_entries(held_scratch, held_names)
    kept = special_entries(routed, held_names)
    names = sorted(held_names)
    differ = []
    for part in in_slices(_held_differ, len(names), {"names": names, "given": given, "kept": kept, "tech": tech}):
        for name, error in part:
            if error:
                raise SystemExit(f"FAIL held net {name} in the router's DEF: {error}")
            differ.append(name)
    if differ:
        failures.append(f"the router changed the shapes of {len(differ)} held nets: {' '.join(differ[:10])}")

    # routed wiring of the changed nets, and the vias it brings
    routed_entries = {plain(entry.name): entry for entry in routed.entries}
    design_vias = via_definitions(design.section("VIAS"))
    routed_vias = via_definitions(routed.section("VIAS"))
    new_vias = {}
    for name in changed:
        entry = routed_entries.get(name)
        if entry is None:
            failures.append(f"changed net {name} is missing from the router's DEF")
            continue
        for token in set(TOKEN.findall(entry.wiring)) & set(routed_vias):
            if token not in design_vias:
                new_vias[token] = routed_vias[token]
            elif design_vias[token] != routed_vias[token]:
                failures.append(f"via {token} of the router's DEF differs from the one of the same name")
    if failures:
        raise SystemExit("\n".join(f"FAIL {failure}" for failure in failures))

    # the input with only the changed nets' wiring replaced
    if new_vias:
        if "VIAS" in design.sections:
            start, end = design.sections["VIAS"]
            count = int(design.lines[start].split()[1]) + len(new_vias)
            lines = design.lines[:start] + [f"VIAS {count} ;"] + design.lines[start + 1:end]
            lines += [f"    {new_vias[via]}" for via in sorted(new_vias)] + design.lines[end:design.sections["NETS"][0]]
        else:
            start = design.sections["COMPONENTS"][0]
            lines = design.lines[:start] + [f"VIAS {len(new_vias)} ;"] + [f"    {new_vias[via]}" for via in sorted(new_vias)]
            lines += ["END VIAS"] + design.lines[start:design.sections["NETS"][0]]
    else:
        lines = design.lines[:design.sections["NETS"][0]]
    lines.append(design.lines[design.sections["NETS"][0]])
    unrouted = []
    for entry in design.entries:
        if plain(entry.name) not in changed:
            lines.append(entry.text)
            continue
        wiring = routed_entries[plain(entry.name)].wiring
        if wiring:
            lines.append(f"{entry.head}\n      {wiring.lstrip()} ;")
        else:
            lines.append(f"{entry.head} ;")
            if len(entry.connections) > 1:
                unrouted.append(entry.name)
    lines += design.lines[design.sections["NETS"][1]:]
    if unrouted:
        raise SystemExit(f"FAIL {len(unrouted)} changed nets have no wiring: {' '.join(unrouted[:10])}")
    part = Path(f"{args.out}.part")
    part.write_text("\n".join(lines))
    verify(args.def_file, part, changed, sorted(new_vias))
    part.replace(args.out)
    if args.extra and Path(args.extra).exists():
        extra = [line.strip() for line in Path(args.extra).read_text().splitlines() if line.strip()]
        print(f"held nets routed again: {len(extra)}" + (f" ({' '.join(extra)})" if extra else ""))


# held nets of a slice whose shapes the router changed, with an error where a net can't be read
def _held_differ(shared, start, end):
    results = []
    given, kept, tech = shared["given"], shared["kept"], shared["tech"]
    for name in shared["names"][start:end]:
        try:
            if sorted(special_shapes(given.get(name, ""), tech)) != sorted(special_shapes(kept.get(name, ""), tech)):
                results.append((name, None))
        except (ValueError, IndexError) as error:
            results.append((name, str(error)))
    return results


# the written DEF read back against the input
def verify(input_path, output_path, changed, new_vias):
    before, after = Def(input_path), Def(output_path)
    failures = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS"):
        if before.section(name) != after.section(name):
            failures.append(f"{name} differ")
    vias_before, vias_after = via_definitions(before.section("VIAS")), via_definitions(after.section("VIAS"))
    if any(vias_after.get(via) != text for via, text in vias_before.items()) or \
            sorted(set(vias_after) - set(vias_before)) != new_vias:
        failures.append("VIAS differ beyond the added vias")
    start = min(before.sections[name][0] for name in ("VIAS", "COMPONENTS") if name in before.sections)
    if before.lines[:start] != after.lines[:start]:
        failures.append("the header differs")
    if [entry.name for entry in before.entries] != [entry.name for entry in after.entries]:
        failures.append("the nets differ in name or order")
    held_same = 0
    for old, new in zip(before.entries, after.entries):
        if plain(old.name) in changed:
            if old.head != new.head:
                failures.append(f"changed net {old.name} lost its connections")
        elif old.text != new.text:
            failures.append(f"held net {old.name} differs")
        else:
            held_same += 1
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    routed_count = sum(1 for entry in after.entries if plain(entry.name) in changed and entry.wiring)
    print(f"held nets: {held_same}, wiring as in the input")
    print(f"changed nets: {routed_count} routed")
    print("COMPONENTS, PINS and SPECIALNETS as in the input")
    print(f"vias added: {len(new_vias)}")


# a pin's rectangles on the die, from its cell's placement and orientation
def placed_pin(tech, master, origin, orient, term):
    if master not in tech.macros:
        raise SystemExit(f"FAIL cell {master} is not in the LEF")
    width, height, pins = tech.macros[master]
    if term not in pins:
        raise SystemExit(f"FAIL cell {master} has no pin {term}")
    flips = {"N": (False, False), "S": (True, True), "FN": (True, False), "FS": (False, True)}
    if orient not in flips:
        raise SystemExit(f"FAIL orientation {orient} is not supported")
    flip_x, flip_y = flips[orient]
    rects = []
    for layer, x1, y1, x2, y2 in pins[term]:
        if flip_x:
            x1, x2 = width - x2, width - x1
        if flip_y:
            y1, y2 = height - y2, height - y1
        rects.append((layer, origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2))
    return rects


# held nets whose wiring comes within the margin of the given pins on the pin's layer or the two
# above it, which the router needs to reach the pin, or of the places of violations on changed
# nets on the same layers
# held nets of a slice with a shape in one of the boxes
def _near_boxes(shared, start, end):
    tech, bins, bin_size = shared["tech"], shared["bins"], shared["bin_size"]
    found = []
    for entry in shared["entries"][start:end]:
        for shape in regular_shapes(entry.wiring, entry.rule, tech, guard=True):
            if shape[0] == "via":
                layers = set(tech.routing_layers(shape[1]))
                x1 = x2 = shape[2]
                y1 = y2 = shape[3]
            else:
                layers = {shape[1]}
                x1, y1, x2, y2 = shape[2:]
            near = [box for column in range(x1 // bin_size, x2 // bin_size + 1)
                    for row in range(y1 // bin_size, y2 // bin_size + 1) for box in bins.get((column, row), ())]
            if any((box[5] or entry.rule is None) and layers & box[0] and x1 <= box[3] and x2 >= box[1]
                   and y1 <= box[4] and y2 >= box[2] for box in near):
                found.append(entry.name)
                break
    return found


def neighbours(args):
    design = Def(args.def_file)
    changed = read_changed(args.changed, design, args.extra)
    tech = load_tech(design, args.lef)
    margin = tech.units(args.margin)
    boxes = []
    places = Path(args.places).read_text().split("\n") if args.places else []
    for place in filter(None, places):
        layer, *corners = place.split()
        x1, y1, x2, y2 = (tech.units(value) for value in corners)
        index = tech.order.index(layer)
        if layer in tech.width:
            layers = {layer}
        else:
            layers = {tech.order[index - 1], tech.order[index + 1]}
        boxes.append((layers, x1 - margin, y1 - margin, x2 + margin, y2 + margin, False))
    # Wires of a non-default rule beside a pin without access are moved too, and beside a walled-in
    # pin they are not: in run 45 a walled-in pin freed clk_sym_trunk_net_1, whose new route took
    # every clk_sym sink 0.44 ns later, out of the insertion window.
    wanted = {}
    for pins, rules in ((args.pins, True), (args.walled, False)):
        for pin in pins:
            wanted.setdefault(pin.rpartition("/")[0], []).append((pin.rpartition("/")[2], rules))
    for line in design.section("COMPONENTS"):
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not match or plain(match[1]) not in wanted:
            continue
        for term, rules in wanted.pop(plain(match[1])):
            for layer, x1, y1, x2, y2 in placed_pin(tech, match[2], (int(match[3]), int(match[4])), match[5], term):
                index = tech.order.index(layer)
                layers = {name for name in tech.order[index:] if name in tech.width}
                layers = set(sorted(layers, key=tech.order.index)[:3])
                boxes.append((layers, x1 - margin, y1 - margin, x2 + margin, y2 + margin, rules))
    if wanted:
        raise SystemExit(f"FAIL cells not in {args.def_file}: {' '.join(sorted(wanted))}")
    # boxes by bin, so that each shape meets only the boxes near it
    bin_size = tech.units(20)
    bins = {}
    for box in boxes:
        for column in range(box[1] // bin_size, box[3] // bin_size + 1):
            for row in range(box[2] // bin_size, box[4] // bin_size + 1):
                bins.setdefault((column, row), []).append(box)

    # the clock tree's wires of a non-default rule are moved only to reach a pin
    # supply nets keep their wiring, and the scratch DEF cannot route them
    candidates = [entry for entry in design.entries if plain(entry.name) not in changed and entry.wiring
                  and not re.search(r"\+\s*USE\s+(POWER|GROUND)", entry.head)]
    found = set()
    for part in in_slices(_near_boxes, len(candidates), {"entries": candidates, "tech": tech, "bins": bins,
                                                          "bin_size": bin_size}):
        found.update(part)
    # Nets that the router's report names beside violations are routed again as well, apart from
    # the tree's wires of a non-default rule: in run 45 a short against clk_sym_trunk_net_1 freed
    # it, and its new route took every clk_sym sink 0.44 ns later.
    named = set(Path(args.named).read_text().split()) if args.named else set()
    for entry in design.entries:
        if plain(entry.name) in named and plain(entry.name) not in changed and entry.rule is None \
                and not re.search(r"\+\s*USE\s+(POWER|GROUND)", entry.head):
            found.add(entry.name)
    Path(args.out).write_text("".join(f"{name}\n" for name in sorted(found)))
    print(f"held nets beside {len(args.pins)} pins without access, {len(args.walled)} walled in and {len(list(filter(None, places)))} "
          f"violations: {len(found)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("scratch", "splice", "neighbours"):
        command = commands.add_parser(name)
        command.add_argument("--def", dest="def_file", required=True, help="the patched DEF with A's wiring")
        command.add_argument("--changed", required=True, help="changed nets, one a line")
        command.add_argument("--extra", help="held nets to route again with the changed nets, one a line")
        command.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    commands.choices["scratch"].add_argument("--out", required=True, help="scratch DEF to route")
    commands.choices["scratch"].add_argument("--previous", help="the router's DEF of the last round, whose wiring the changed nets keep")
    commands.choices["splice"].add_argument("--scratch", required=True, help="scratch DEF given to the router")
    commands.choices["splice"].add_argument("--routed", required=True, help="scratch DEF after routing")
    commands.choices["splice"].add_argument("--out", required=True)
    commands.choices["neighbours"].add_argument("--pins", nargs="*", default=[], help="pins without access, as CELL/PIN")
    commands.choices["neighbours"].add_argument("--walled", nargs="*", default=[], help="pins walled in, as CELL/PIN")
    commands.choices["neighbours"].add_argument("--named", help="nets that the router's report names beside violations")
    commands.choices["neighbours"].add_argument("--places", help="violations on changed nets: layer and corners in um")
    commands.choices["neighbours"].add_argument("--margin", default="0.5", help="distance from the pin in um")
    commands.choices["neighbours"].add_argument("--out", required=True, help="held nets found, one a line")
    args = parser.parse_args()
    {"scratch": scratch, "splice": splice, "neighbours": neighbours}[args.command](args)


if __name__ == "__main__":
    main()
