#!/usr/bin/env python3
"""Candidates of the leakage recovery: every placed LVT logic cell with an RVT twin that may be used, ordered by
leakage saved per ps of delay added."""

import argparse
import fnmatch
import glob
import gzip
import re
import sys


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Mean leakage (pW) and a mid-table delay (ps) of each cell."""
    cells = {}
    for path in paths:
        name = None
        leak = []
        delay = None
        group = None
        table = None
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell \((\S+)\)", line)
                if match:
                    if name:
                        cells[name] = (sum(leak) / len(leak) if leak else 0.0, delay)
                    name, leak, delay, group, table = match.group(1), [], None, None, None
                    continue
                if name is None:
                    continue
                if re.match(r"\s*leakage_power \(", line):
                    group = "leakage"
                elif re.match(r"\s*(pin|timing|internal_power) \(", line):
                    group = None
                match = re.match(r"\s*value : ([-0-9.eE]+);", line)
                if match and group == "leakage":
                    leak.append(float(match.group(1)))
                    group = None
                if delay is None and re.match(r"\s*cell_(rise|fall) \(", line):
                    table = None
                    group = "delay"
                elif group == "delay" and "values" in line:
                    table = []
                elif table is not None and '"' in line:
                    table.append([float(value) for value in line.split('"')[1].split(",")])
                    if len(table) == 4:
                        delay = table[3][3]
                        table = None
                        group = None
        if name:
            cells[name] = (sum(leak) / len(leak) if leak else 0.0, delay)
    return cells


def read_lef(paths):
    """Outline and pin rectangles of each macro."""
    macros = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (words[1], words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] in ("LAYER", "RECT"):
                macros[name]["pins"].append((pin, " ".join(words[1:])))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    for macro in macros.values():
        macro["pins"].sort()
    return macros


def read_components(path):
    components = []
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            components.append((words[1], words[2]))
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tt-libs", required=True, help="TT Liberty files of both flavours")
    parser.add_argument("--ss-libs", required=True, help="SS Liberty files of both flavours")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--clock-tree", required=True, help="names of the clock tree's cells")
    parser.add_argument("--first", help="cells of the hold step, tried first in this order")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    tt = read_liberty([path for pattern in args.tt_libs.split() for path in glob.glob(pattern)])
    ss = read_liberty([path for pattern in args.ss_libs.split() for path in glob.glob(pattern)])
    lef = read_lef([path for pattern in args.lefs.split() for path in glob.glob(pattern)])
    banned = {line.split()[0] for line in open(args.banned) if line.strip()}
    tree = {line.strip() for line in open(args.clock_tree) if line.strip()}
    first = [line.strip() for line in open(args.first)] if args.first else []

    kept = {}
    candidates = []
    for name, master in read_components(args.def_path):
        if not master.endswith("_ASAP7_75t_L"):
            continue
        twin = master[:-1] + "R"
        reason = None
        if re.match(r"(FILLER|TAPCELL|DECAP)", master):
            reason = "physical, follows its neighbours"
        elif master.startswith("TIE"):
            reason = "tie cell"
        elif name in tree:
            reason = "clock tree"
        elif twin not in lef or twin not in tt or twin not in ss:
            reason = "no RVT twin"
        elif twin in banned:
            reason = "RVT twin banned"
        elif any(fnmatch.fnmatch(twin, pattern) for pattern in args.dont_use):
            reason = "RVT twin on the don't-use list"
        elif lef[twin]["size"] != lef[master]["size"] or lef[twin]["pins"] != lef[master]["pins"]:
            reason = "RVT twin's outline or pins differ"
        if reason:
            kept[reason] = kept.get(reason, 0) + 1
            continue
        saved = tt[master][0] - tt[twin][0]
        cost = max(ss[twin][1] - ss[master][1], 0.1) if ss[master][1] and ss[twin][1] else 10.0
        candidates.append((name, twin, cost, saved))

    order = {name: index for index, name in enumerate(first)}
    candidates.sort(key=lambda item: (order.get(item[0], len(order)), -item[3] / item[2], item[0]))
    with open(args.out, "w") as handle:
        for name, twin, cost, saved in candidates:
            handle.write(f"{name} {twin} {cost:.2f} {saved:.1f}\n")
    with open(args.summary, "w") as handle:
        handle.write(f"candidates {len(candidates)}, TT leakage {sum(item[3] for item in candidates) / 1e3:.1f} nW "
                     f"to save at most\n")
        for reason, count in sorted(kept.items()):
            handle.write(f"kept LVT: {count} {reason}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
