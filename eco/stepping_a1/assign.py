#!/usr/bin/env python3
import argparse
import math
import re
import random
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q"}


def read_problem(path):
    spares = []
    elements = []
    points = defaultdict(list)
    unit_flops = defaultdict(list)
    drivers = {}
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "spare":
                name, master, cluster, x, y = fields[1:6]
                spares.append((name, master, cluster, float(x), float(y)))
            elif fields[0] == "element":
                name, master, unit = fields[1:4]
                pins = dict(field.split("=", 1) for field in fields[4:])
                elements.append({"name": name, "master": master, "unit": None if unit == "-" else unit, "pins": pins})
            elif fields[0] == "point":
                points[fields[1]].append((float(fields[2]), float(fields[3])))
            elif fields[0] == "driver":
                drivers[fields[1]] = fields[2]
            elif fields[0] == "arrival":
                arrivals[fields[1]] = float(fields[2])
            elif fields[0] == "unit":
                unit_flops[fields[1]].append((float(fields[2]), float(fields[3])))
    return spares, elements, points, unit_flops, drivers, arrivals


# cells of one function and pin names, whatever their drive: nand2_1 and nand2_2
def family(master):
    return master.rsplit("_", 1)[0]


def drive_reach(master, reach_1x):
    strength = int(master.rsplit("_", 1)[1])
    if re.search(r"__(clk)?buf_", master):
        return max(strength, 2) * reach_1x
    return min(strength, 4) * reach_1x


# logic depth of every patch net: levels from a source plus levels to a register
def net_depths(elements):
    driver = {}
    loads = defaultdict(list)
    for index, element in enumerate(elements):
        for pin, net in element["pins"].items():
            if pin in OUTPUT_PINS:
                driver[net] = index
            else:
                loads[net].append(index)
    arrival = {}

    def arrive(net, stack=()):
        if net in arrival:
            return arrival[net]
        index = driver.get(net)
        if index is None or elements[index]["unit"] is not None or net in stack:
            arrival[net] = 0
            return 0
        inputs = [other for pin, other in elements[index]["pins"].items() if pin not in OUTPUT_PINS]
        arrival[net] = 1 + max((arrive(other, stack + (net,)) for other in inputs), default=0)
        return arrival[net]

    tail = {}

    def leave(net, stack=()):
        if net in tail:
            return tail[net]
        best = 0
        for index in loads.get(net, []):
            element = elements[index]
            if element["unit"] is not None:
                continue
            outputs = [other for pin, other in element["pins"].items() if pin in OUTPUT_PINS]
            for other in outputs:
                if other not in stack:
                    best = max(best, 1 + leave(other, stack + (net,)))
        tail[net] = best
        return best

    nets = set(driver) | set(loads)
    return {net: arrive(net) + leave(net) for net in nets}, driver, leave


# latest arrival at the registers of each patch net, from stepping A's arrivals and a fixed delay a
# level, which stands for a spare gate and its wire
def net_estimates(elements, arrivals, driver, leave, level, flop_arrival):
    estimate = {}

    def arrive(net, stack=()):
        if net in estimate:
            return estimate[net]
        index = driver.get(net)
        if index is None:
            estimate[net] = arrivals.get(net, flop_arrival)
        elif elements[index]["unit"] is not None or net in stack:
            estimate[net] = flop_arrival
        else:
            inputs = [other for pin, other in elements[index]["pins"].items() if pin not in OUTPUT_PINS]
            estimate[net] = level + max((arrive(other, stack + (net,)) for other in inputs), default=flop_arrival)
        return estimate[net]

    nets = {net for element in elements for net in element["pins"].values()}
    return {net: arrive(net) + level * leave(net) for net in nets}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--problem", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--steps", type=int, default=400000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--critical-weight", type=float, default=4.0)
    parser.add_argument("--reach-weight", type=float, default=2.0)
    parser.add_argument("--unit-weight", type=float, default=0.5)
    parser.add_argument("--local-share", type=float, default=0.8)
    parser.add_argument("--existing-share", type=float, default=0.5)
    parser.add_argument("--candidates", type=int, default=8)
    parser.add_argument("--tile", type=float, default=100.0)
    parser.add_argument("--level", type=float, default=0.45, help="delay of a spare gate and its wire at ss (ns)")
    parser.add_argument("--flop-arrival", type=float, default=4.6, help="arrival of a new flop's output at ss (ns)")
    parser.add_argument("--window", type=float, default=3.0,
                        help="nets whose estimate lies within this of the latest are weighted as critical (ns)")
    args = parser.parse_args()

    spares, elements, points, unit_flops, drivers, arrivals = read_problem(args.problem)
    random.seed(args.seed)

    # candidate spares of each function, of any drive
    # An element may take a stronger spare of its kind, which drives a longer net.
    spare_place = {}
    spare_master = {}
    by_master = defaultdict(list)
    for name, master, cluster, x, y in spares:
        spare_place[name] = (x, y)
        spare_master[name] = master
        by_master[family(master)].append(name)
    for element in elements:
        element["family"] = family(element["master"])
    demand = defaultdict(int)
    for element in elements:
        demand[element["family"]] += 1
    for kind, count in sorted(demand.items()):
        if count > len(by_master[kind]):
            raise SystemExit(f"assign: {count} elements of {kind} against {len(by_master[kind])} free spares")

    # net weights: deep nets count more, or with stepping A's arrivals, the nets on late paths
    depth, driver, leave = net_depths(elements)
    longest = max(depth.values(), default=1) or 1
    weight = {net: 1.0 + args.critical_weight * (depth.get(net, 0) / longest) ** 2 for net in depth}
    if arrivals:
        late = net_estimates(elements, arrivals, driver, leave, args.level, args.flop_arrival)
        latest = max(late.values())
        weight = {net: 1.0 + args.critical_weight * max(0.0, 1 - (latest - value) / args.window) ** 2
                  for net, value in late.items()}
        print(f"assign: {len(arrivals)} arrivals of A nets, latest estimate {latest:.2f} ns, "
              f"{sum(1 for value in late.values() if latest - value < args.window)} nets within {args.window} ns of it")
    nets = defaultdict(list)
    for index, element in enumerate(elements):
        for pin, net in element["pins"].items():
            nets[net].append(index)
    nets = {net: members for net, members in nets.items() if len(members) + len(points.get(net, [])) > 1}
    element_nets = defaultdict(list)
    for net, members in nets.items():
        for index in set(members):
            element_nets[index].append(net)
    reach = {}
    for net, master in drivers.items():
        if net in nets and re.search(r"_\d+$", master):
            reach[net] = args.existing_share * drive_reach(master, args.reach)

    # distance of each flop spare to the nearest flop of a unit, for the reset and clock hook-up
    unit_gap = {}
    for index, element in enumerate(elements):
        unit = element["unit"]
        if unit is None or unit in unit_gap or not unit_flops.get(unit):
            continue
        unit_gap[unit] = {}
        for name in by_master[element["family"]]:
            x, y = spare_place[name]
            unit_gap[unit][name] = min(abs(x - fx) + abs(y - fy) for fx, fy in unit_flops[unit])

    place = {}

    def reach_of(net):
        if net in driver:
            return drive_reach(spare_master[assigned[driver[net]]], args.reach)
        return reach.get(net)

    def net_cost(net):
        xs = [place[index][0] for index in nets[net]] + [p[0] for p in points.get(net, [])]
        ys = [place[index][1] for index in nets[net]] + [p[1] for p in points.get(net, [])]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        cost = length
        limit = reach_of(net)
        if limit is not None and length > limit:
            cost += args.reach_weight * (length - limit)
        return weight.get(net, 1.0) * cost

    def element_cost(index, spare):
        unit = elements[index]["unit"]
        if unit in unit_gap:
            return args.unit_weight * unit_gap[unit][spare]
        return 0.0

    # greedy start: places by repeated averaging over the nets, then the nearest free spare, deep
    # elements first
    estimate = {}
    everything = [p for net_points in points.values() for p in net_points]
    middle = (sum(p[0] for p in everything) / len(everything), sum(p[1] for p in everything) / len(everything))
    for index in range(len(elements)):
        estimate[index] = middle
    for _ in range(100):
        for index in range(len(elements)):
            anchors = []
            for net in element_nets[index]:
                anchors += points.get(net, [])
                anchors += [estimate[other] for other in nets[net] if other != index]
            if anchors:
                estimate[index] = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))
    owner = {}
    assigned = {}
    order = sorted(range(len(elements)), key=lambda index: -max((weight.get(net, 1.0) for net in element_nets[index]), default=1.0))
    for index in order:
        target = estimate[index]
        free = [name for name in by_master[elements[index]["family"]] if name not in owner]
        chosen = min(free, key=lambda name: abs(spare_place[name][0] - target[0]) + abs(spare_place[name][1] - target[1]))
        owner[chosen] = index
        assigned[index] = chosen
        place[index] = spare_place[chosen]

    cost = {net: net_cost(net) for net in nets}
    total = sum(cost.values()) + sum(element_cost(index, assigned[index]) for index in assigned)
    print(f"assign: {len(elements)} elements, {len(nets)} nets, greedy cost {total:.0f}")

    # free or taken spares near the mean place of what an element connects to
    def nearest(index):
        anchors = []
        for net in element_nets[index]:
            anchors += points.get(net, [])
            anchors += [place[other] for other in nets[net] if other != index]
        if not anchors:
            return by_master[elements[index]["family"]]
        x = sum(p[0] for p in anchors) / len(anchors)
        y = sum(p[1] for p in anchors) / len(anchors)
        grid = by_grid[elements[index]["family"]]
        key = (int(x // args.tile), int(y // args.tile))
        found = []
        radius = 0
        while len(found) < args.candidates and radius < 100:
            for column in range(key[0] - radius, key[0] + radius + 1):
                for row in range(key[1] - radius, key[1] + radius + 1):
                    if max(abs(column - key[0]), abs(row - key[1])) == radius:
                        found += grid.get((column, row), [])
            radius += 1
        return found or by_master[elements[index]["family"]]

    by_grid = defaultdict(lambda: defaultdict(list))
    for name, master, cluster, x, y in spares:
        by_grid[family(master)][(int(x // args.tile), int(y // args.tile))].append(name)

    # annealing: move an element to a free spare of its kind, or swap two elements of one kind
    movable = [index for index in range(len(elements)) if len(by_master[elements[index]["family"]]) > 1]
    temperature = max(total / max(len(nets), 1), 1.0)
    final_temperature = 0.05
    cooling = (final_temperature / temperature) ** (1.0 / max(args.steps, 1))
    accepted = 0
    for step in range(args.steps):
        index = random.choice(movable)
        if random.random() < args.local_share:
            spare = random.choice(nearest(index))
        else:
            spare = random.choice(by_master[elements[index]["family"]])
        if spare == assigned[index]:
            temperature *= cooling
            continue
        other = owner.get(spare)
        moved = [index] if other is None else [index, other]
        touched = set(element_nets[index])
        if other is not None:
            touched |= set(element_nets[other])
        before = sum(cost[net] for net in touched) + sum(element_cost(i, assigned[i]) for i in moved)
        old = assigned[index]
        assigned[index] = spare
        place[index] = spare_place[spare]
        if other is not None:
            assigned[other] = old
            place[other] = spare_place[old]
        new_costs = {net: net_cost(net) for net in touched}
        after = sum(new_costs.values()) + sum(element_cost(i, assigned[i]) for i in moved)
        delta = after - before
        if delta <= 0 or random.random() < math.exp(-delta / temperature):
            cost.update(new_costs)
            owner[spare] = index
            if other is not None:
                owner[old] = other
            else:
                del owner[old]
            total += delta
            accepted += 1
        else:
            assigned[index] = old
            place[index] = spare_place[old]
            if other is not None:
                assigned[other] = spare
                place[other] = spare_place[spare]
        temperature *= cooling
    total = sum(net_cost(net) for net in nets) + sum(element_cost(index, assigned[index]) for index in assigned)
    print(f"assign: {args.steps} steps, {accepted} accepted, final cost {total:.0f}")

    # longest nets left, for the report
    lengths = []
    for net in nets:
        xs = [place[index][0] for index in nets[net]] + [p[0] for p in points.get(net, [])]
        ys = [place[index][1] for index in nets[net]] + [p[1] for p in points.get(net, [])]
        lengths.append((max(xs) - min(xs) + max(ys) - min(ys), net))
    lengths.sort(reverse=True)
    over = sum(1 for length, net in lengths if reach_of(net) is not None and length > reach_of(net))
    print(f"assign: {over} nets over their driver's reach, longest: "
          + ", ".join(f"{net} {length:.0f}" for length, net in lengths[:5]))
    clusters = {name: cluster for name, master, cluster, x, y in spares}
    print(f"assign: {len({clusters[spare] for spare in assigned.values()})} clusters used")
    stronger = [index for index in assigned if spare_master[assigned[index]] != elements[index]["master"]]
    print(f"assign: {len(stronger)} elements on a spare of another drive")

    with open(args.out, "w") as handle:
        for index, element in enumerate(elements):
            handle.write(f"{element['name']} {assigned[index]}\n")


if __name__ == "__main__":
    main()
