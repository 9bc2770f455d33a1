#!/usr/bin/env python3
import argparse
import glob
import re
import sys
from collections import defaultdict

FLAVOURS = ("L", "R", "SL")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
UPRIGHT = ("N", "S", "FN", "FS")
SHOWN = 20


def lef_sizes(patterns):
    """(width, height) in um of every MACRO and SITE in the LEF files"""
    macros, sites = {}, {}
    for pattern in patterns:
        paths = glob.glob(pattern)
        if not paths:
            raise OSError(f"no LEF file matches {pattern}")
        for path in paths:
            kind, name = None, None
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) < 2:
                        continue
                    if words[0] in ("MACRO", "SITE") and words[-1] != ";":
                        kind, name = words[0], words[1]
                    elif words[0] == "SIZE" and kind and len(words) >= 4:
                        (macros if kind == "MACRO" else sites)[name] = (float(words[1]), float(words[3]))
                    elif words[0] == "END" and words[1] == name:
                        kind, name = None, None
    return macros, sites


def read_def(path):
    """the DEF's units, rows and component statements, and any fault in its form"""
    units, rows, declared, faults = None, [], None, []
    section = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                rows.append(line.split())
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                break
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            section.append(line)
        else:
            faults.append("no COMPONENTS section ending in END COMPONENTS")
    if units is None:
        faults.append("no UNITS DISTANCE MICRONS")
    statements = [text.strip() for text in "".join(section).split(";") if text.strip()]
    if declared is not None and declared != len(statements):
        faults.append(f"COMPONENTS declares {declared} components and holds {len(statements)}")
    return units, rows, statements, faults


def row_names(rows):
    """y -> [(x start, x end, name)] of the DEF's ROW statements"""
    names = defaultdict(list)
    for words in rows:
        if len(words) < 12 or words[6] != "DO":
            continue
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        names[y].append((x, x + count * step, words[1]))
    return names


def microns(value, units):
    return f"{value / units:.3f}"


def describe(run, units, names):
    x, y = run[0][0], run[0][3]
    row = next((name for start, end, name in names.get(y, []) if start <= x < end), "no row")
    if len(run) <= 3:
        cells = ", ".join(f"{cell[4]} ({cell[5]})" for cell in run)
    else:
        cells = f"{run[0][4]} to {run[-1][4]} ({len(run)} cells)"
    return f"at ({microns(x, units)}, {microns(y, units)}) in {row}: {cells}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    failures = []

    # cell and site sizes
    try:
        macros, sites = lef_sizes(arguments.lef)
    except OSError as error:
        print(f"vt runs: {error}")
        print("VT RUNS FAIL")
        return 1

    # components
    try:
        units, rows, statements, faults = read_def(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"vt runs: no DEF: {error}")
        print("VT RUNS FAIL")
        return 1
    failures += faults
    site_names = {words[2] for words in rows if len(words) > 2}
    if len(site_names) != 1 or next(iter(site_names)) not in sites:
        failures.append(f"rows name sites {sorted(site_names)}, not one site of the LEF files")
        site_width, site_height = None, None
    else:
        site_width, site_height = sites[next(iter(site_names))]

    # cells by row, each as (x, end, flavour, y, name, master)
    by_row = defaultdict(list)
    cells = dict.fromkeys(FLAVOURS, 0)
    others = 0
    row_height = round(site_height * units) if site_height and units else 0
    for statement in statements if site_width and units else []:
        words = statement.split(None, 3)
        if len(words) < 3 or words[0] != "-":
            failures.append(f"unparsed component statement: {statement[:80]}")
            continue
        name, master = words[1], words[2]
        suffix = FLAVOUR.search(master)
        if not suffix:
            others += 1
            continue
        place = PLACE.search(statement)
        if not place:
            failures.append(f"{name} ({master}) is not placed")
            continue
        if master not in macros:
            failures.append(f"{name}: no LEF size for {master}")
            continue
        cells[suffix.group(1)] += 1
        width, height = macros[master]
        if place.group(4) not in UPRIGHT:
            width, height = height, width
        x, y = int(place.group(2)), int(place.group(3))
        for row in range(max(1, round(height * units / row_height))):
            row_y = y + row * row_height
            by_row[row_y].append((x, x + round(width * units), suffix.group(1), row_y, name, master))

    # runs of one flavour in each row
    all_runs = []
    overlaps = []
    for y in sorted(by_row):
        run = []
        for cell in sorted(by_row[y]):
            if run and cell[0] < run[-1][1]:
                overlaps.append(f"{run[-1][4]} and {cell[4]} overlap at "
                                f"({microns(cell[0], units)}, {microns(y, units)})")
            if run and cell[2] == run[-1][2] and cell[0] == run[-1][1]:
                run.append(cell)
                continue
            if run:
                all_runs.append((run[-1][1] - run[0][0], run))
            run = [cell]
        if run:
            all_runs.append((run[-1][1] - run[0][0], run))
    minimum = 2 * round(site_width * units) if site_width and units else 0
    runs = dict.fromkeys(FLAVOURS, 0)
    narrowest = {}
    for width, run in all_runs:
        flavour = run[0][2]
        runs[flavour] += 1
        if flavour not in narrowest or width < narrowest[flavour][0]:
            narrowest[flavour] = (width, run)
    narrow = [(width, run) for width, run in all_runs if width < minimum]
    names = row_names(rows)

    # report
    print(f"{'flavour':8s} {'cells':>7s} {'runs':>6s} {'narrowest um':>13s}")
    for flavour in FLAVOURS:
        if flavour in narrowest:
            width, run = narrowest[flavour]
            print(f"{flavour:8s} {cells[flavour]:7d} {runs[flavour]:6d} {microns(width, units):>13s}  "
                  f"{describe(run, units, names)}")
        else:
            print(f"{flavour:8s} {0:7d} {0:6d} {'-':>13s}")
    print(f"{'other':8s} {others:7d}")
    if not sum(cells.values()) and not failures:
        failures.append("no placed cell of any flavour")
    for width, run in sorted(narrow, key=lambda item: (item[0], item[1][0][3], item[1][0][0]))[:SHOWN]:
        failures.append(f"{run[0][2]} run {microns(width, units)} um wide {describe(run, units, names)}")
    if len(narrow) > SHOWN:
        failures.append(f"narrow runs not listed: {len(narrow) - SHOWN}")
    failures += overlaps[:SHOWN]
    if len(overlaps) > SHOWN:
        failures.append(f"overlaps not listed: {len(overlaps) - SHOWN}")
    if narrow:
        failures.append(f"runs narrower than two sites ({microns(minimum, units)} um): {len(narrow)}")
    for text in failures:
        print(f"vt runs: {text}")
    print(f"VT RUNS {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
