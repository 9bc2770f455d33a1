#!/usr/bin/env python3
import argparse
import re
import sys

# wire capacitance per unit length after the kit update
FACTORS = {f"M{layer}": 1.10 for layer in range(1, 5)}
FACTORS.update({f"M{layer}": 1.06 for layer in range(5, 8)})

# set_wire_rc names no layer. Signal wires take the larger factor as a bound. Clock wires are routed on M5 to
# M7 and estimated as M5, so they take that layer's factor.
WIRE_FACTORS = {"-signal": 1.10, "-clock": 1.06}

NUMBER = r'[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?'


class FormatError(Exception):
    pass


def scale_layer_rc(source, target):
    seen = set()
    out = []
    with open(source) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            out.append(line)
            continue
        words = text.split()
        if words[0] == "set_layer_rc" and "-via" in words:
            out.append(line)
            continue
        if words[0] == "set_layer_rc" and "-layer" in words:
            layer = words[words.index("-layer") + 1]
            factor = FACTORS.get(layer, 1.0)
            key = layer
        elif words[0] == "set_wire_rc":
            kinds = [word for word in words if word in WIRE_FACTORS]
            if len(kinds) != 1:
                raise FormatError(f"{source}:{number}: set_wire_rc without -signal or -clock: {text}")
            factor = WIRE_FACTORS[kinds[0]]
            key = kinds[0]
        else:
            raise FormatError(f"{source}:{number}: line not read: {text}")
        if "-capacitance" not in words:
            raise FormatError(f"{source}:{number}: no -capacitance: {text}")
        index = words.index("-capacitance") + 1
        if index >= len(words) or not re.fullmatch(NUMBER, words[index]):
            raise FormatError(f"{source}:{number}: capacitance is not a number: {text}")
        old = float(words[index])
        words[index] = f"{old * factor:.6E}"
        out.append(" ".join(words))
        seen.add(key)
        print(f"{key:8s} capacitance {old:.6E} -> {words[index]} (x{factor:.2f})")
    missing = [key for key in list(FACTORS) + list(WIRE_FACTORS) if key not in seen]
    if missing:
        raise FormatError(f"{source}: no capacitance given for {', '.join(missing)}")
    with open(target, "w") as handle:
        handle.write("\n".join(out) + "\n")


# OpenRCX rules: a table starts with 'Metal N KIND [n [UNDER m]]', and each row of its DIST blocks holds four
# numbers. In OVER, UNDER, DIAGUNDER and OVERUNDER tables they are spacing, coupling, fringe and resistance,
# and coupling and fringe are scaled. RESOVER rows hold two spacings, a zero and resistance, and stay.
TABLE = re.compile(r'^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b')


def scale_rules(source, target):
    out = []
    layer = None
    kind = None
    in_dist = False
    scaled = {}
    with open(source) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        table = TABLE.match(text)
        if table:
            layer, kind = int(table.group(1)), table.group(2)
            in_dist = False
            out.append(line)
            continue
        if text.startswith("DIST count"):
            if layer is None:
                raise FormatError(f"{source}:{number}: DIST block outside a table")
            in_dist = True
            out.append(line)
            continue
        if text.startswith("END DIST"):
            in_dist = False
            out.append(line)
            continue
        if not in_dist:
            out.append(line)
            continue
        fields = text.split()
        if len(fields) != 4 or not all(re.fullmatch(NUMBER, field) for field in fields):
            raise FormatError(f"{source}:{number}: DIST row is not four numbers: {text}")
        factor = FACTORS.get(f"M{layer}", 1.0)
        if kind == "RESOVER" or factor == 1.0:
            out.append(line)
            continue
        fields[1] = f"{float(fields[1]) * factor:g}"
        fields[2] = f"{float(fields[2]) * factor:g}"
        out.append(" ".join(fields))
        scaled[f"M{layer}"] = scaled.get(f"M{layer}", 0) + 1
    missing = [layer for layer in FACTORS if not scaled.get(layer)]
    if missing:
        raise FormatError(f"{source}: no capacitance rows for {', '.join(missing)}")
    with open(target, "w") as handle:
        handle.write("\n".join(out) + "\n")
    for name in FACTORS:
        print(f"{name}: {scaled[name]} rows, coupling and fringe x{FACTORS[name]:.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["layer_rc", "rules"])
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    try:
        if arguments.kind == "layer_rc":
            scale_layer_rc(arguments.source, arguments.target)
        else:
            scale_rules(arguments.source, arguments.target)
    except (OSError, FormatError) as error:
        print(f"scale rc: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
