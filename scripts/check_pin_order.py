#!/usr/bin/env python3
"""Pin order of a layout against a reference layout: every signal pin on the same edge, on the same layer, and in
the same order along each edge, from west to east on the north and south edges and from south to north on the
west and east edges. The offsets are free, so a layout of another size can keep the reference's order."""
import argparse
import re
import sys

from check_pins import DefError, read_pins

EDGES = ("west", "east", "south", "north")


def die_box(text):
    numbers = [int(value) for value in re.findall(r'-?\d+', text)]
    if len(numbers) != 4:
        raise DefError(f"the die area '{text}' is not a rectangle")
    return numbers


def edges_of(path):
    """edge -> list of (place along the edge, name, layer) and the problems of reading them"""
    die, pins = read_pins(path)
    lx, ly, ux, uy = die_box(die)
    result = {edge: [] for edge in EDGES}
    problems = []
    for name, pin in pins.items():
        if pin["special"]:
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        x1 = min(shape[1] for shape in pin["shapes"])
        y1 = min(shape[2] for shape in pin["shapes"])
        x2 = max(shape[3] for shape in pin["shapes"])
        y2 = max(shape[4] for shape in pin["shapes"])
        touched = [edge for edge, on in (("west", x1 <= lx), ("east", x2 >= ux), ("south", y1 <= ly),
                                          ("north", y2 >= uy)) if on]
        if len(touched) != 1:
            problems.append(f"{path}: {name} touches {len(touched)} edges of the die")
            continue
        edge = touched[0]
        along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
        result[edge].append((along, name, "/".join(layers)))
    for edge in EDGES:
        result[edge].sort()
        places = [item[0] for item in result[edge]]
        if len(set(places)) != len(places):
            problems.append(f"{path}: two pins share a place on the {edge} edge")
    return result, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="DEF whose pin order is kept")
    parser.add_argument("--layout", required=True, help="DEF to check")
    args = parser.parse_args()
    try:
        reference, failures = edges_of(args.reference)
        layout, problems = edges_of(args.layout)
    except (OSError, DefError) as error:
        print(f"pin order: {error}")
        print("PIN ORDER FAIL")
        return 1
    failures += problems
    for edge in EDGES:
        ref_names = [item[1] for item in reference[edge]]
        names = [item[1] for item in layout[edge]]
        ref_layers = {item[1]: item[2] for item in reference[edge]}
        layers = {item[1]: item[2] for item in layout[edge]}
        for name in sorted(set(ref_names) - set(names)):
            failures.append(f"{edge}: {name} is not on this edge")
        for name in sorted(set(names) - set(ref_names)):
            failures.append(f"{edge}: {name} is not on this edge in the reference")
        common = [name for name in names if name in ref_layers]
        ref_common = [name for name in ref_names if name in layers]
        for index, (name, ref_name) in enumerate(zip(common, ref_common)):
            if name != ref_name:
                failures.append(f"{edge}: place {index} holds {name}, the reference has {ref_name} there")
                break
        for name in common:
            if layers[name] != ref_layers[name]:
                failures.append(f"{edge}: {name} is on {layers[name]}, the reference has {ref_layers[name]}")
        print(f"{edge:6s} {len(names):4d} pins, reference {len(ref_names):4d}, "
              f"{'same order' if common == ref_common and len(names) == len(ref_names) else 'differs'}")
    if not any(layout[edge] for edge in EDGES):
        failures.append("the layout has no signal pin")
    for text in failures:
        print(f"pin order: {text}")
    if failures:
        print("PIN ORDER FAIL")
        return 1
    print("PIN ORDER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
