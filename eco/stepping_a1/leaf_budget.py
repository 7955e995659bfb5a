#!/usr/bin/env python3
"""Largest load that a clock leaf's driver takes within a given output transition.

Reads the rise and fall transition tables of each named cell from a Liberty file and, for
each request "name master input_slew" on standard input, writes "name load" with the load in fF
at which the worse of the two transitions, interpolated at that input slew, reaches --edge (ns).
A load beyond the table's last index is not extrapolated: the last index is written.
"""
import argparse
import re
import sys


def cell_text(library, master):
    start = library.find(f'cell ("{master}")')
    if start < 0:
        start = library.find(f"cell ({master})")
    if start < 0:
        raise SystemExit(f"leaf_budget: no cell {master} in the library")
    end = library.find("\n    cell (", start + 10)
    return library[start:end if end > 0 else len(library)]


def tables(text, kind):
    found = []
    pattern = kind + r'\s*\("?[^)"]*"?\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);\s*values\s*\((.*?)\);'
    for match in re.finditer(pattern, text, re.S):
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
            raise SystemExit(f"leaf_budget: a {kind} table does not match its indices")
        found.append((slews, loads, rows))
    return found


def between(points, values, x):
    if x <= points[0]:
        return values[0]
    for index in range(1, len(points)):
        if x <= points[index]:
            share = (x - points[index - 1]) / (points[index] - points[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[-1]


def largest_load(found, slew, edge):
    # worst transition at each load index, at this input slew
    loads = found[0][1]
    if any(table[1] != loads for table in found):
        raise SystemExit("leaf_budget: the transition tables of one cell have different loads")
    worst = [max(between(table[0], [row[column] for row in table[2]], slew) for table in found)
             for column in range(len(loads))]
    if worst[0] >= edge:
        return loads[0]
    for column in range(1, len(loads)):
        if worst[column] >= edge:
            share = (edge - worst[column - 1]) / (worst[column] - worst[column - 1])
            return loads[column - 1] + share * (loads[column] - loads[column - 1])
    return loads[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--edge", type=float, required=True, help="output transition (ns)")
    args = parser.parse_args()
    library = open(args.lib).read()
    unit = 1000.0 if re.search(r'capacitive_load_unit\s*\(\s*1(\.0*)?\s*,\s*"?pf"?\s*\)', library, re.I) else None
    if unit is None:
        raise SystemExit("leaf_budget: the library's load unit is not 1 pF")
    cached = {}
    for line in sys.stdin:
        fields = line.split()
        if not fields:
            continue
        name, master, slew = fields[0], fields[1], float(fields[2])
        if master not in cached:
            text = cell_text(library, master)
            found = tables(text, "rise_transition") + tables(text, "fall_transition")
            if not found:
                raise SystemExit(f"leaf_budget: no transition table for {master}")
            cached[master] = found
        print(f"{name} {unit * largest_load(cached[master], slew, args.edge):.2f}")


if __name__ == "__main__":
    main()
