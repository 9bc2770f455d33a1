#!/usr/bin/env python3
import argparse
import re
import sys

PLACE = re.compile(r'\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)')
SHAPE = re.compile(r'\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)')
FIELD = re.compile(r'\+\s*(NET|DIRECTION|USE)\s+(\S+)')

# a point of a pin's shape, turned by the pin's orientation
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def read_pins(path):
    """die area and name -> pin of a DEF, each pin with its fields, status and shapes in die coordinates"""
    with open(path) as handle:
        text = handle.read()
    die = re.search(r'^DIEAREA\s+(.*?);', text, re.M)
    section = re.search(r'^PINS\s+(\d+)\s*;(.*?)^END PINS', text, re.M | re.S)
    if not die or not section:
        raise DefError(f"{path} has no DIEAREA or no PINS section")
    pins = {}
    statements = [item.strip() for item in section.group(2).split(";") if item.strip()]
    if len(statements) != int(section.group(1)):
        raise DefError(f"{path}: {section.group(1)} pins announced, {len(statements)} read")
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 2:
            raise DefError(f"{path}: cannot read '{statement[:60]}'")
        name = words[1]
        fields = dict(FIELD.findall(statement))
        place = PLACE.search(statement)
        if not place:
            raise DefError(f"{path}: pin {name} is not placed")
        status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
        if orient not in TURNS:
            raise DefError(f"{path}: pin {name} has orientation {orient}")
        shapes = []
        for layer, *corners in SHAPE.findall(statement):
            x1, y1, x2, y2 = map(int, corners)
            (ax, ay), (bx, by) = TURNS[orient](x1, y1), TURNS[orient](x2, y2)
            shapes.append((layer, min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y))
        if not shapes:
            raise DefError(f"{path}: pin {name} has no shape")
        pins[name] = {"fields": fields, "special": "SPECIAL" in words, "status": status, "shapes": sorted(shapes)}
    return " ".join(die.group(1).split()), pins


def differences(name, reference, layout):
    found = []
    if reference["fields"] != layout["fields"] or reference["special"] != layout["special"]:
        found.append(f"{name}: net, direction or use {layout['fields']} against {reference['fields']}")
    ref_shapes, shapes = reference["shapes"], layout["shapes"]
    if [shape[0] for shape in ref_shapes] != [shape[0] for shape in shapes]:
        found.append(f"{name}: layer {' '.join(shape[0] for shape in shapes)} against "
                     f"{' '.join(shape[0] for shape in ref_shapes)}")
    elif [(s[3] - s[1], s[4] - s[2]) for s in ref_shapes] != [(s[3] - s[1], s[4] - s[2]) for s in shapes]:
        found.append(f"{name}: size {shapes} against {ref_shapes}")
    elif ref_shapes != shapes:
        found.append(f"{name}: place {shapes} against {ref_shapes}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--layout", required=True)
    arguments = parser.parse_args()
    failures = []
    try:
        ref_die, reference = read_pins(arguments.reference)
        die, layout = read_pins(arguments.layout)
    except (OSError, DefError) as error:
        print(f"pins: {error}")
        print("PINS FAIL")
        return 1
    if die != ref_die:
        failures.append(f"die area {die} against {ref_die}")
    for name in sorted(reference):
        if name not in layout:
            failures.append(f"{name}: missing")
        else:
            failures.extend(differences(name, reference[name], layout[name]))
    failures.extend(f"{name}: not in the reference" for name in sorted(set(layout) - set(reference)))

    # FIXED and PLACED pins stay where they are put, so the status is reported and not judged
    statuses = sorted({(reference[name]["status"], layout[name]["status"]) for name in layout if name in reference})
    print(f"pins: {len(layout)} in {arguments.layout}, {len(reference)} in {arguments.reference}")
    print("pins: status " + ", ".join(f"{before} as {after}" for before, after in statuses))
    for text in failures[:50]:
        print(f"pins: {text}")
    if len(failures) > 50:
        print(f"pins: {len(failures) - 50} more")
    print(f"PINS {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
