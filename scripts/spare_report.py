#!/usr/bin/env python3
"""Spare cells of a routed DEF: count by master, islands, the largest distance from a cell row and from a placed
cell to the nearest island, and how each spare is connected.

With --base every spare must be unused (inputs on its island's tie net, output open); otherwise the spares in use
are listed. Exits 1 on any fault, and on a DEF that holds no spares.
"""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

import numpy

SPARE = re.compile(r"^spare_(r\d+c\d+)_(\w+)$")
OUTPUT_PINS = {"Y", "H", "L"}


def read_def(path):
    units = None
    rows = []
    components = {}
    nets = defaultdict(list)
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("ROW "):
                    fields = text.split()
                    x, y = int(fields[3]), int(fields[4])
                    count, step = int(fields[7]), int(fields[11])
                    rows.append((x, y, x + (count - 1) * step))
                elif text.startswith("COMPONENTS "):
                    section = "components"

                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END "):
                section = None
                statement = ""
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if not fields or fields[0] != "-":
                continue
            if section == "components":
                name, master = fields[1], fields[2]
                location = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(fields))
                if location is None:
                    raise SystemExit(f"spare report: {name} is not placed")
                components[name] = (master, int(location.group(1)), int(location.group(2)))
            else:
                name = fields[1]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(fields[2:]).split(" + ")[0]):
                    nets[name].append((inst, pin))
    if units is None or not rows or not components:
        raise SystemExit(f"spare report: {path} lacks units, rows or components")
    return units, rows, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--base", action="store_true", help="every spare must be unused")
    parser.add_argument("--max-distance", type=float, help="fail above this distance in um")
    parser.add_argument("--step", type=float, default=1.0, help="sample step along a row in um")
    args = parser.parse_args()

    units, rows, components, nets = read_def(args.def_file)

    spares = {name: value for name, value in components.items() if SPARE.match(name)}
    if not spares:
        print(f"spare report: no spare cells in {args.def_file}")
        return 1

    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in spares:
                pin_net[(inst, pin)] = net

    faults = []
    islands = defaultdict(list)
    for name, (master, x, y) in spares.items():
        islands[SPARE.match(name).group(1)].append((name, master, x, y))

    # islands and their centres
    centres = {}
    for island, cells in islands.items():
        types = Counter(SPARE.match(name).group(2) for name, *_ in cells)
        if types["tie"] != 1:
            faults.append(f"island {island} has {types['tie']} tie cells")
        xs = [x for *_, x, _ in cells]
        ys = [y for *_, y in cells]
        centres[island] = ((min(xs) + max(xs)) / 2 / units, (min(ys) + max(ys)) / 2 / units)

    # connections
    used = []
    for name, (master, x, y) in sorted(spares.items()):
        island, kind = SPARE.match(name).groups()
        tie_net = f"spare_{island}_low"
        pins = {pin: net for (inst, pin), net in pin_net.items() if inst == name}
        changed = []
        for pin, net in sorted(pins.items()):
            is_output = pin in OUTPUT_PINS
            if kind == "tie":
                if is_output and net != tie_net:
                    changed.append(f"{pin} on {net}")
            elif is_output:
                changed.append(f"{pin} on {net}")
            elif net != tie_net:
                changed.append(f"{pin} on {net}")
        if kind != "tie" and not any(pin not in OUTPUT_PINS for pin in pins):
            changed.append("no input on a net")
        if changed:
            used.append((name, master, changed))

    # the largest distance from a row to the nearest island
    worst = (0.0, None)
    for x0, y, x1 in rows:
        ry = y / units
        x = x0 / units
        while x <= x1 / units + 1e-9:
            distance = min(math.hypot(x - cx, ry - cy) for cx, cy in centres.values())
            if distance > worst[0]:
                worst = (distance, (x, ry))
            x += args.step

    # the largest distance from a placed logic cell to the nearest island
    physical = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram|fakeregfile)")
    worst_cell = (0.0, None)
    for name, (master, x, y) in components.items():
        if name in spares or physical.match(master):
            continue
        cx0, cy0 = x / units, y / units
        distance = min(math.hypot(cx0 - cx, cy0 - cy) for cx, cy in centres.values())
        if distance > worst_cell[0]:
            worst_cell = (distance, name)

    # the largest distance from a placed logic cell to the nearest spare of each type, since the legaliser may
    # pull a movable island apart
    cells = numpy.array([(x / units, y / units) for name, (master, x, y) in components.items()
                         if name not in spares and not physical.match(master)])
    reach = {}
    for kind in sorted({SPARE.match(name).group(2) for name in spares} - {"tie"}):
        places = numpy.array([(x / units, y / units) for name, (master, x, y) in spares.items()
                              if SPARE.match(name).group(2) == kind])
        nearest = numpy.full(len(cells), numpy.inf)
        for px, py in places:
            nearest = numpy.minimum(nearest, numpy.hypot(cells[:, 0] - px, cells[:, 1] - py))
        reach[kind] = float(nearest.max())
    spans = {island: max(math.hypot(x1 - x2, y1 - y2) / units for _, _, x1, y1 in cells_of for _, _, x2, y2 in cells_of)
             for island, cells_of in islands.items()}

    counts = Counter(master for master, *_ in spares.values())
    print(f"spare report: {args.def_file}")
    print(f"{'master':<24} {'cells':>6}")
    for master, count in sorted(counts.items()):
        print(f"{master:<24} {count:>6}")
    print(f"{'total':<24} {len(spares):>6}")
    print(f"islands {len(islands)}")
    gates = len([name for name in spares if not name.endswith('_tie')])
    print(f"spare gates {gates}, tie cells {len(spares) - gates}")
    location = worst[1]
    print(f"largest distance from a row to the nearest island {worst[0]:.1f} um, at ({location[0]:.1f}, {location[1]:.1f})")
    print(f"largest distance from a placed cell to the nearest island {worst_cell[0]:.1f} um, {worst_cell[1]}")
    widest = max(spans, key=spans.get)
    print(f"widest island {widest}, {spans[widest]:.1f} um between its farthest cells")
    print("largest distance from a placed cell to the nearest spare of a type, um: "
          + " ".join(f"{kind} {value:.1f}" for kind, value in reach.items()))
    print(f"spares in use {len(used)}")
    for name, master, changed in used:
        print(f"  {name} {master}: {', '.join(changed)}")

    if args.base and used:
        faults.append(f"{len(used)} spares are in use in a base layout, first {used[0][0]}")
    if args.max_distance is not None and worst[0] > args.max_distance:
        faults.append(f"a row lies {worst[0]:.1f} um from the nearest island, above {args.max_distance} um")
    if args.max_distance is not None and worst_cell[0] > args.max_distance:
        faults.append(f"{worst_cell[1]} lies {worst_cell[0]:.1f} um from the nearest island, above {args.max_distance} um")
    for fault in faults:
        print(f"spare report: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
