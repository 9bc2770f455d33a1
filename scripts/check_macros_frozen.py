#!/usr/bin/env python3
import argparse
import glob
import re
import sys

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)(.*)$')
PLACE = re.compile(r'\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)')


def block_masters(patterns):
    masters = set()
    for pattern in patterns:
        for path in glob.glob(pattern):
            current = None
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if words[:1] == ["MACRO"] and len(words) > 1:
                        current = words[1]
                    elif words[:2] == ["CLASS", "BLOCK"] and current:
                        masters.add(current)
    return masters


def macro_places(path, masters):
    """name -> (master, x, y, orientation) of every block instance in a DEF's COMPONENTS"""
    places = {}
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement.strip())
            statement = ""
            if not match or match.group(2) not in masters:
                continue
            place = PLACE.search(match.group(3))
            places[match.group(1)] = (match.group(2),) + (place.groups()[1:] if place else ("unplaced",))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    failures = []
    masters = block_masters(arguments.lef)
    if not masters:
        failures.append("no block master in the LEF files")
    frozen, eco = {}, {}
    for label, path in (("frozen", arguments.frozen), ("eco", arguments.eco)):
        try:
            places = macro_places(path, masters)
        except OSError as error:
            failures.append(f"no {label} DEF: {error}")
            continue
        if not places:
            failures.append(f"no macro in the {label} DEF {path}")
        (frozen if label == "frozen" else eco).update(places)
    for name in sorted(set(frozen) | set(eco)):
        before, after = frozen.get(name), eco.get(name)
        if before is None:
            failures.append(f"macro {name} is new")
        elif after is None:
            failures.append(f"macro {name} is missing")
        elif before != after:
            failures.append(f"macro {name} moved: {' '.join(before)} to {' '.join(after)}")
        else:
            print(f"{name:40s} {' '.join(after)}")
    print(f"macros: {len(eco)} in the ECO layout, {len(frozen)} frozen")
    for text in failures:
        print(f"macros: {text}")
    print(f"MACROS {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
