#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"^(.*)_ASAP7_75t_([A-Z]+)$")
DRIVE = re.compile(r"^(.*)x(p?\d\w*)$")
PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
CLASSES = ("combinational", "sequential", "physical")
SHOWN = 20


def components(path, label, failures):
    """name -> (master, status, x, y, orientation) of every component in a DEF, and the DEF's units"""
    units, declared, section = None, None, []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                break
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            section.append(line)
        else:
            failures.append(f"{label} DEF has no COMPONENTS section ending in END COMPONENTS")
    if units is None:
        failures.append(f"{label} DEF has no UNITS DISTANCE MICRONS")
    placed = {}
    statements = [text.strip() for text in "".join(section).split(";") if text.strip()]
    if declared is not None and declared != len(statements):
        failures.append(f"{label} DEF declares {declared} components and holds {len(statements)}")
    for statement in statements:
        words = statement.split(None, 3)
        if len(words) < 3 or words[0] != "-":
            failures.append(f"{label} DEF: unparsed component statement: {statement[:80]}")
            continue
        if words[1] in placed:
            failures.append(f"{label} DEF holds {words[1]} twice")
        place = PLACE.search(statement)
        if place:
            placed[words[1]] = (words[2], place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
        else:
            placed[words[1]] = (words[2], "UNPLACED", None, None, None)
    return placed, units


def flavour(master):
    match = FLAVOUR.match(master)
    return match.groups() if match else (master, None)


def drive(stem):
    match = DRIVE.match(stem)
    return match.groups() if match else (stem, None)


def cell_class(stem):
    if stem.startswith(SEQUENTIAL):
        return "sequential"
    if stem.startswith(PHYSICAL):
        return "physical"
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("recovered")
    arguments = parser.parse_args()
    failures = {}
    reading = []

    # both layouts
    layouts = {}
    for label, path in (("base", arguments.base), ("recovered", arguments.recovered)):
        try:
            layouts[label] = components(path, label, reading)
        except (OSError, ValueError) as error:
            print(f"components: no {label} DEF: {error}")
            print("LP COMPONENTS FAIL")
            return 1
    (base, units), (recovered, recovered_units) = layouts["base"], layouts["recovered"]
    if units != recovered_units:
        reading.append(f"DEF units differ: {units} in the base, {recovered_units} in the recovered layout")
    if not base:
        reading.append("no component in the base DEF")

    def where(status, x, y, orientation):
        if status == "UNPLACED":
            return "unplaced"
        if not units:
            return f"{status} ({x}, {y}) {orientation}"
        return f"{status} ({x / units:.3f}, {y / units:.3f}) {orientation}"

    # component by component
    compared, equal = 0, 0
    swapped = Counter()
    for name, (master, status, x, y, orientation) in base.items():
        if name not in recovered:
            failures.setdefault("removed", []).append(
                f"{name} ({master}) removed from {where(status, x, y, orientation)}")
            continue
        compared += 1
        new_master, new_status, new_x, new_y, new_orientation = recovered[name]
        if (status, x, y) != (new_status, new_x, new_y):
            failures.setdefault("moved", []).append(
                f"{name} ({master}) moved from {where(status, x, y, orientation)} to "
                f"{where(new_status, new_x, new_y, new_orientation)}")
        elif orientation != new_orientation:
            failures.setdefault("turned", []).append(
                f"{name} ({master}) turned from {orientation} to {new_orientation}")
        if new_master == master:
            equal += 1
            continue
        (stem, old_flavour), (new_stem, new_flavour) = flavour(master), flavour(new_master)
        if stem != new_stem:
            function, new_function = drive(stem)[0], drive(new_stem)[0]
            kind = "function" if function != new_function else "drive"
            failures.setdefault(kind, []).append(f"{name} changed in {kind}: {master} to {new_master}")
        elif (old_flavour, new_flavour) != ("L", "R"):
            failures.setdefault("flavour", []).append(
                f"{name} changed in flavour from {old_flavour} to {new_flavour}: {master} to {new_master}")
        else:
            swapped[cell_class(stem)] += 1
    for name, (master, status, x, y, orientation) in recovered.items():
        if name not in base:
            failures.setdefault("added", []).append(f"{name} ({master}) added at {where(status, x, y, orientation)}")

    # report
    print(f"{'base components':24s} {len(base):7d}")
    print(f"{'recovered components':24s} {len(recovered):7d}")
    print(f"{'compared':24s} {compared:7d}")
    print(f"{'masters equal':24s} {equal:7d}")
    print("swapped to RVT")
    for name in CLASSES:
        print(f"  {name:22s} {swapped[name]:7d}")
    print(f"  {'all':22s} {sum(swapped.values()):7d}")
    lines = list(reading)
    for kind in ("removed", "added", "moved", "turned", "function", "drive", "flavour"):
        found = failures.get(kind, [])
        lines += found[:SHOWN]
        if len(found) > SHOWN:
            lines.append(f"{kind} components not listed: {len(found) - SHOWN}")
        if found:
            print(f"{kind:24s} {len(found):7d}")
    for text in lines:
        print(f"components: {text}")
    print(f"LP COMPONENTS {'FAIL' if lines else 'PASS'}")
    return 1 if lines else 0


if __name__ == "__main__":
    sys.exit(main())
