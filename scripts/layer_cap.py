#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scale_rc import FACTORS, FormatError, TABLE  # noqa: E402

POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
TOLERANCE = 0.005


def routed_lengths(def_path):
    """per-layer wire length in DEF units of every signal net"""
    nets = {}
    units = 1000
    inside = False
    name = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                nets[name] = {}
            match = re.match(r'^(?:\+ ROUTED|NEW)\s+(M\d+)\s+(.*)$', text)
            if not match or name is None:
                continue
            points = POINT.findall(match.group(2))
            if len(points) < 2:
                continue
            (x1, y1), (x2, y2) = points[0], points[1]
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            length = abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
            nets[name][match.group(1)] = nets[name].get(match.group(1), 0) + length
    return nets, units


def isolated_rules(source, target, layer):
    """the rules with every capacitance zeroed outside one layer"""
    current = None
    kind = None
    in_dist = False
    out = []
    with open(source) as handle:
        for line in handle:
            text = line.strip()
            table = TABLE.match(text)
            if table:
                current, kind = int(table.group(1)), table.group(2)
            elif text.startswith("DIST count"):
                in_dist = True
            elif text.startswith("END DIST"):
                in_dist = False
            elif in_dist and kind != "RESOVER":
                fields = text.split()
                if len(fields) != 4:
                    raise FormatError(f"{source}: DIST row is not four numbers: {text}")
                scale = 1.0 if current == layer else 0.0
                fields[1] = f"{float(fields[1]) * scale:g}"
                fields[2] = f"{float(fields[2]) * scale:g}"
                line = " ".join(fields) + "\n"
            out.append(line)
    with open(target, "w") as handle:
        handle.writelines(out)


def spef_total(path, net):
    """total capacitance of the net in fF"""
    scale = None
    units = {"PF": 1000.0, "FF": 1.0}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * units[words[2].upper()]
            if line.startswith("*D_NET"):
                if scale is None:
                    raise FormatError(f"{path}: no *C_UNIT before the net")
                return float(line.split()[2]) * scale
    raise FormatError(f"{path}: no *D_NET for {net}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--kit-rules", required=True)
    parser.add_argument("--eco-rules", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    failures = []

    try:
        nets, units = routed_lengths(arguments.def_path)
    except OSError as error:
        print(f"layer cap: {error}\nLAYER CAP FAIL")
        return 1
    candidates = [(len([layer for layer in lengths if layer in FACTORS]), sum(lengths.values()), name)
                  for name, lengths in nets.items()]
    if not candidates:
        print(f"layer cap: no routed net in {arguments.def_path}\nLAYER CAP FAIL")
        return 1
    layers, _, net = max(candidates)
    lengths = nets[net]
    print(f"net {net}: routed on {layers} signal layers, {sum(lengths.values()) / units:.1f} um")

    # rules: the kit's and the scaled set whole, then each layer alone from the kit's rules
    runs = [("kit", arguments.kit_rules), ("eco", arguments.eco_rules)]
    layer_numbers = sorted(int(layer[1:]) for layer in lengths)
    try:
        for number in layer_numbers:
            for label, source in (("kit", arguments.kit_rules), ("eco", arguments.eco_rules)):
                target = os.path.join(arguments.work, f"{label}_M{number}.rules")
                isolated_rules(source, target, number)
                runs.append((f"{label}_M{number}", target))
    except (OSError, FormatError) as error:
        print(f"layer cap: {error}\nLAYER CAP FAIL")
        return 1

    script = os.path.join(arguments.work, "extract.tcl")
    escaped = net.replace("\\", "\\\\")
    with open(script, "w") as handle:
        for lef in arguments.lefs:
            handle.write(f"read_lef {lef}\n")
        handle.write(f"read_def {os.path.abspath(arguments.def_path)}\n")
        handle.write("define_process_corner -ext_model_index 0 X\n")
        for label, rules in runs:
            handle.write(f"extract_parasitics -ext_model_file {os.path.abspath(rules)}\n")
            handle.write(f"write_spef -nets {{{escaped}}} {os.path.abspath(arguments.work)}/{label}.spef\n")
    log = os.path.join(arguments.work, "extract.log")
    with open(log, "w") as handle:
        status = subprocess.call(["openroad", "-exit", "-no_init", "-threads", arguments.threads, script],
                                 stdout=handle, stderr=subprocess.STDOUT)
    if status:
        print(f"layer cap: extraction failed, see {log}\nLAYER CAP FAIL")
        return 1

    try:
        totals = {label: spef_total(os.path.join(arguments.work, f"{label}.spef"), net) for label, _ in runs}
    except (OSError, FormatError) as error:
        print(f"layer cap: {error}\nLAYER CAP FAIL")
        return 1

    print(f"{'layer':6s} {'length_um':>10s} {'kit_fF':>9s} {'scaled_fF':>10s} {'ratio':>7s} {'factor':>7s}")
    for number in layer_numbers:
        layer = f"M{number}"
        kit, eco = totals[f"kit_{layer}"], totals[f"eco_{layer}"]
        factor = FACTORS.get(layer, 1.0)
        ratio = eco / kit if kit else float("nan")
        print(f"{layer:6s} {lengths[layer] / units:10.2f} {kit:9.3f} {eco:10.3f} {ratio:7.4f} {factor:7.2f}")
        if kit <= 0:
            failures.append(f"{layer}: no capacitance extracted with the kit's rules")
        elif abs(ratio - factor) > TOLERANCE * factor:
            failures.append(f"{layer}: scaled over kit {ratio:.4f}, expected {factor:.2f}")
    kit_sum = sum(totals[f"kit_M{number}"] for number in layer_numbers)
    eco_sum = sum(totals[f"eco_M{number}"] for number in layer_numbers)
    print(f"{'sum':6s} {sum(lengths.values()) / units:10.2f} {kit_sum:9.3f} {eco_sum:10.3f} {eco_sum / kit_sum:7.4f}")
    print(f"{'whole':6s} {'':10s} {totals['kit']:9.3f} {totals['eco']:10.3f} {totals['eco'] / totals['kit']:7.4f}")
    print("ground and coupling capacitance together; each layer is extracted with every other layer's set to zero")
    for text in failures:
        print(f"layer cap: {text}")
    print(f"LAYER CAP {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
