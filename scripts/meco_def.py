#!/usr/bin/env python3
"""DEF steps of the metal-only ECO. splice puts the changed nets' new wiring from the router's scratch DEF into the
patched DEF. compare holds the ECO's DEF to the base's: every part but the NETS section equal, every net that the
patch did not change equal in pins and wiring, and only the changed nets new, gone or rewired; it also tables the
layers and length of each changed net's wiring before and after."""
import argparse
import re
import sys


class DefError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise DefError(str(error))


def split_nets(text, path):
    """text before the NETS section, the entries by name in their order, and the text after it"""
    start = re.search(r'^NETS (\d+) ;\n', text, re.M)
    end = text.find("\nEND NETS\n")
    if not start or end < 0:
        raise DefError(f"{path} has no NETS section")
    body = text[start.end():end + 1]
    entries = {}
    for entry in re.split(r'(?m)^(?=    - )', body):
        if not entry:
            continue
        match = re.match(r'    - (\S+) ', entry)
        if not match or not entry.rstrip().endswith(";"):
            raise DefError(f"{path}: a NETS entry is not understood: {entry[:80]!r}")
        if match.group(1) in entries:
            raise DefError(f"{path}: net {match.group(1)} is there twice")
        entries[match.group(1)] = entry
    if len(entries) != int(start.group(1)):
        raise DefError(f"{path}: NETS says {start.group(1)} nets and holds {len(entries)}")
    return text[:start.start()], entries, text[end + 1:]


def pin_count(entry):
    return len(re.findall(r'\( \S+ \S+ \)', header(entry)))


def header(entry):
    """the connections and properties of a net, without its wiring"""
    at = entry.find("+ ROUTED")
    return " ".join((entry if at < 0 else entry[:at]).split()).rstrip(" ;")


def via_layers(lef_text, def_text):
    """via name -> its layers, from the technology LEF and the DEF's VIAS section"""
    layers = {}
    for name, body in re.findall(r'^VIA (\S+).*?\n(.*?)^END \1', lef_text, re.M | re.S):
        layers[name] = re.findall(r'^\s*LAYER (\S+)', body, re.M)
    vias = re.search(r'^VIAS \d+ ;\n(.*?)^END VIAS', def_text, re.M | re.S)
    if vias:
        for definition in re.split(r'(?m)^(?=    - )', vias.group(1)):
            match = re.match(r'    - (\S+)', definition)
            if not match:
                continue
            found = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', definition)
            names = found.groups() if found else re.findall(r'RECT (\S+) \(', definition)
            layers[match.group(1)] = list(dict.fromkeys(names))
    return layers


def wiring(entry, vias, name):
    """layers and length in microns of a net's routed wiring"""
    at = entry.find("+ ROUTED")
    if at < 0:
        return set(), 0.0
    tokens = entry[at + 2:].replace(";", " ; ").split()
    layers = set()
    length = 0
    layer = None
    point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token in ("ROUTED", "NEW"):
            layer = tokens[index]
            layers.add(layer)
            point = None
            index += 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index:close]
            index = close + 1
            if len(values) not in (2, 3):
                raise DefError(f"{name}: point ( {' '.join(values)} ) is not understood")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                length += abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
        elif token == "RECT":
            index += 6
        elif token == ";":
            break
        elif token in vias:
            layers.update(vias[token])
        else:
            raise DefError(f"{name}: '{token}' in the wiring is not understood")
    return layers, length / 1000.0


def changed_names(path):
    names = [line.strip() for line in read(path).splitlines() if line.strip()]
    if not names:
        raise DefError(f"{path} names no net")
    return names


def splice(args):
    patched = read(args.patched)
    routed = read(args.routed)
    before, entries, after = split_nets(patched, args.patched)
    routed_before, routed_entries, _ = split_nets(routed, args.routed)
    vias = re.search(r'^VIAS.*?^END VIAS\n', patched, re.M | re.S)
    routed_vias = re.search(r'^VIAS.*?^END VIAS\n', routed_before, re.M | re.S)
    if (vias and vias.group(0)) != (routed_vias and routed_vias.group(0)):
        raise DefError(f"{args.routed} has other via definitions than {args.patched}")
    count = 0
    for name in changed_names(args.nets):
        if name not in entries:
            if name in routed_entries:
                raise DefError(f"{name} is in the router's DEF but not in the patched DEF")
            continue
        if name not in routed_entries:
            raise DefError(f"{name} is missing from the router's DEF")
        if header(routed_entries[name]) != header(entries[name]):
            raise DefError(f"{name} has other pins in the router's DEF than in the patched DEF")
        if "+ ROUTED" in entries[name]:
            raise DefError(f"{name} kept wiring in the patched DEF")
        if "+ ROUTED" not in routed_entries[name] and pin_count(entries[name]) > 1:
            raise DefError(f"{name} was not routed")
        entries[name] = routed_entries[name]
        count += 1
    with open(args.out, "w") as handle:
        handle.write(before + f"NETS {len(entries)} ;\n" + "".join(entries.values()) + after)
    print(f"meco splice: wiring of {count} nets from {args.routed} into {args.out}")


def compare(args):
    start = read(args.start)
    eco = read(args.eco)
    names = changed_names(args.nets)
    changed = set(names)
    problems = []
    start_before, start_entries, start_after = split_nets(start, args.start)
    eco_before, eco_entries, eco_after = split_nets(eco, args.eco)
    if start_before != eco_before:
        lines = [line for line in zip(start_before.splitlines(), eco_before.splitlines()) if line[0] != line[1]]
        first = lines[0] if lines else ("(shorter)", "(longer)")
        problems.append(f"the DEF before NETS differs from the base, first '{first[0][:70]}' "
                        f"against '{first[1][:70]}'")
    if start_after != eco_after:
        problems.append("the DEF after NETS differs from the base")
    same = 0
    for name, entry in start_entries.items():
        if name in changed:
            continue
        if name not in eco_entries:
            problems.append(f"held net {name} is missing")
        elif eco_entries[name] != entry:
            kind = "pins" if header(eco_entries[name]) != header(entry) else "wiring"
            problems.append(f"held net {name} has other {kind} than in the base")
        else:
            same += 1
    for name in eco_entries:
        if name not in start_entries and name not in changed:
            problems.append(f"net {name} is new but not among the changed nets")
    vias = via_layers(read(args.tech_lef), eco)
    rows = []
    for name in names:
        old = start_entries.get(name)
        new = eco_entries.get(name)
        if old is not None and new is not None and old == new:
            problems.append(f"changed net {name} is the same as in the base")
        old_layers, old_length = wiring(old, vias, name) if old else (set(), 0.0)
        new_layers, new_length = wiring(new, vias, name) if new else (set(), 0.0)
        if new is not None and "+ ROUTED" not in new and pin_count(new) > 1:
            problems.append(f"changed net {name} has no wiring")
        rows.append((name, old_layers, old_length, new_layers, new_length))
    order = {}
    for index in range(10):
        order[f"M{index}"] = 2 * index
        order[f"V{index}"] = 2 * index + 1

    def layer_list(layers):
        return " ".join(sorted(layers, key=lambda layer: order.get(layer, 99))) or "none"
    lines = ["wiring of the changed nets, base and ECO",
             f"  {'net':40s} {'base um':>8s} {'ECO um':>8s}  base layers / ECO layers"]
    for name, old_layers, old_length, new_layers, new_length in rows:
        lines.append(f"  {name:40s} {old_length:8.2f} {new_length:8.2f}  "
                     f"{layer_list(old_layers)} / {layer_list(new_layers)}")
    # a mask from V5 up changes only through a changed net that had wire there in the base or has it now
    for layer in sorted(order, key=order.get):
        if order[layer] < order["V5"]:
            continue
        before = [name for name, old_layers, _, _, _ in rows if layer in old_layers]
        after = [name for name, _, _, new_layers, _ in rows if layer in new_layers]
        if before or after:
            lines.append(f"{layer} in the wiring of changed nets: base {' '.join(before) or 'none'}, "
                         f"ECO {' '.join(after) or 'none'}")
    held = len(start_entries) - len(changed & set(start_entries))
    lines.append(f"held nets with the base's pins and wiring: {same} of {held}")
    for problem in problems:
        lines.append(f"def compare: {problem}")
    lines.append("MECO DEF FAIL" if problems else "MECO DEF PASS")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    one = steps.add_parser("splice")
    one.add_argument("--patched", required=True)
    one.add_argument("--routed", required=True)
    one.add_argument("--nets", required=True)
    one.add_argument("--out", required=True)
    two = steps.add_parser("compare")
    two.add_argument("--start", required=True)
    two.add_argument("--eco", required=True)
    two.add_argument("--nets", required=True)
    two.add_argument("--tech-lef", required=True)
    two.add_argument("--out")
    args = parser.parse_args()
    try:
        if args.step == "splice":
            splice(args)
            return 0
        return compare(args)
    except DefError as error:
        print(f"meco {args.step}: {error}")
        print("MECO DEF FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
