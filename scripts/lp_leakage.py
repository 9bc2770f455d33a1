#!/usr/bin/env python3
"""Leakage of the standard cells before and after the leakage recovery, macros apart: at TT from sign-off's power of
the workload, at SS and 100 C from the project's own timing sessions. 'table' writes a session's power of every
instance in sign-off's columns, and 'report' compares the two databases."""
import argparse
import gzip
import json
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
# the share by which the instances may miss sign-off's leakage figure
FIGURE_TOLERANCE = 0.001


def table(args):
    problems = []
    cells = {}
    with open(args.cells) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) != 2:
                problems.append(f"{args.cells}: line not understood: {line.rstrip()}")
                continue
            cells[words[0].replace("\\", "")] = words[1]
    with open(args.power) as handle:
        power = json.load(handle)
    rows = []
    for entry in power:
        name = entry["name"].replace("\\", "")
        if name not in cells:
            problems.append(f"{args.power}: {name} is not in {args.cells}")
            continue
        rows.append([name, cells.pop(name)] + [repr(float(entry[key]))
                                               for key in ("internal", "switching", "leakage", "total")])
    if cells:
        problems.append(f"{len(cells)} instances have no power, first {sorted(cells)[:3]}")
    for problem in problems[:10]:
        print(f"leakage table: {problem}")
    if problems:
        print("LEAKAGE TABLE FAIL")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    return 0


def leakage(path, macros, problems):
    """Leakage in mW of the standard cells and of the macros, and the count of each."""
    sums = {"cells": 0.0, "macros": 0.0}
    counts = {"cells": 0, "macros": 0}
    try:
        handle = open(path)
    except OSError as error:
        problems.append(str(error))
        return None
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            problems.append(f"{path}: header is not {' '.join(COLUMNS)}")
            return None
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            try:
                value = float(words[4])
            except (IndexError, ValueError):
                problems.append(f"{path}:{number}: line not understood: {line.rstrip()}")
                continue
            kind = "macros" if words[1] in macros else "cells"
            sums[kind] += value * 1000.0
            counts[kind] += 1
    if not counts["cells"] or not counts["macros"]:
        problems.append(f"{path} has {counts['cells']} standard cells and {counts['macros']} macros")
    return sums, counts


def signoff_figures(path, problems):
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        problems.append(f"{path}: {error}")
        return None
    for key in ("power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            problems.append(f"{path} has no figure {key}")
            return None
    return figures


def temperature(path, problems):
    """The library's nominal temperature, which must equal that of its default operating conditions."""
    opener = gzip.open if path.endswith(".gz") else open
    text = ""
    try:
        with opener(path, "rt") as handle:
            for line in handle:
                text += line
                if re.match(r"\s*cell\s*\(", line):
                    break
    except OSError as error:
        problems.append(str(error))
        return None
    nominal = re.search(r"\bnom_temperature\s*:\s*(-?[\d.]+)\s*;", text)
    default = re.search(r"\bdefault_operating_conditions\s*:\s*\"?(\w+)\"?\s*;", text)
    if not nominal or not default:
        problems.append(f"{path} states no nominal temperature or default operating conditions")
        return None
    block = re.search(r"\boperating_conditions\s*\(\s*\"?" + default[1] + r"\"?\s*\)\s*\{([^}]*)\}", text)
    stated = re.search(r"\btemperature\s*:\s*(-?[\d.]+)\s*;", block[1]) if block else None
    if not stated or float(stated[1]) != float(nominal[1]):
        problems.append(f"{path}: operating conditions {default[1]} give no temperature equal to the nominal one")
        return None
    return float(nominal[1])


def report(args):
    problems = []
    macros = set(args.macros)
    temperatures = {lib: temperature(lib, problems) for lib in args.ss_libs}
    for lib, degrees in temperatures.items():
        if degrees is not None and degrees != args.ss_temperature:
            problems.append(f"{lib} is at {degrees:g} C, not {args.ss_temperature:g} C")

    inputs = {"TT": (args.tt_before, args.tt_after), "SS": (args.ss_before, args.ss_after)}
    measured = {}
    for corner, paths in inputs.items():
        for side, path in zip(("before", "after"), paths):
            measured[corner, side] = leakage(path, macros, problems)
    figures = {side: signoff_figures(path, problems)
               for side, path in (("before", args.tt_before_report), ("after", args.tt_after_report))}
    for side, path in (("before", args.tt_before), ("after", args.tt_after)):
        result, stated = measured["TT", side], figures[side]
        if result is None or stated is None:
            continue
        total = result[0]["cells"] + result[0]["macros"]
        if abs(total - stated["leakage_power_mw"]) > FIGURE_TOLERANCE * stated["leakage_power_mw"]:
            problems.append(f"{path} adds up to {total:.6f} mW of leakage, sign-off's figure is "
                            f"{stated['leakage_power_mw']:.6f} mW")

    names = (args.before_name, args.after_name)
    degrees = sorted(set(f"{value:g} C" for value in temperatures.values() if value is not None))
    lines = [f"leakage of {names[0]} before and {names[1]} after, standard cells and macros apart",
             f"TT: sign-off's power of the workload, {args.tt_before} and {args.tt_after}",
             f"SS: the project's sessions, {len(args.ss_libs)} cell libraries whose headers give "
             f"{' and '.join(degrees) or 'no temperature'}, the macros' typical-only views, {args.ss_before} and "
             f"{args.ss_after}", "",
             f"{'figure':34s} {names[0]:>12s} {names[1]:>12s} {'after/before':>12s}"]

    def row(label, before, after, digits=3):
        ratio = after / before if before else float("inf")
        lines.append(f"{label:34s} {before:12.{digits}f} {after:12.{digits}f} {ratio:12.4f}")
        return ratio

    for corner in ("TT", "SS"):
        before, after = measured[corner, "before"], measured[corner, "after"]
        if before is None or after is None:
            continue
        ratio = row(f"{corner} leakage, standard cells (uW)", 1000.0 * before[0]["cells"], 1000.0 * after[0]["cells"])
        row(f"{corner} leakage, macros (uW)", 1000.0 * before[0]["macros"], 1000.0 * after[0]["macros"])
        row(f"{corner} leakage, all (uW)", 1000.0 * (before[0]["cells"] + before[0]["macros"]),
            1000.0 * (after[0]["cells"] + after[0]["macros"]))
        shares = [100.0 * side[0]["cells"] / (side[0]["cells"] + side[0]["macros"]) for side in (before, after)]
        lines.append(f"{corner + ' standard cells share (%)':34s} {shares[0]:12.2f} {shares[1]:12.2f}")
        counts = [f"{side[1]['cells']} + {side[1]['macros']}" for side in (before, after)]
        lines.append(f"{corner + ' instances, cells + macros':34s} {counts[0]:>12s} {counts[1]:>12s}")
        if ratio > args.most:
            problems.append(f"standard cells leak {ratio:.4f} times as much after at {corner}, more than {args.most:g}")
    if figures["before"] and figures["after"]:
        row("TT power, all (mW, sign-off)", figures["before"]["power_mw"], figures["after"]["power_mw"], 4)
        if figures["after"]["power_mw"] > figures["before"]["power_mw"]:
            problems.append(f"total power at TT is {figures['after']['power_mw']:.4f} mW after, "
                            f"above {figures['before']['power_mw']:.4f} mW before")
    lines.append("")
    lines += [f"leakage: {problem}" for problem in problems]
    lines.append("LEAKAGE FAIL" if problems else "LEAKAGE PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(args.out, "w") as handle:
        handle.write(text)
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    convert = commands.add_parser("table")
    convert.add_argument("--power", required=True, help="the session's power of every instance, as JSON")
    convert.add_argument("--cells", required=True, help="the session's instance and cell, one a line")
    convert.add_argument("--out", required=True)
    compare = commands.add_parser("report")
    compare.add_argument("--before-name", required=True)
    compare.add_argument("--after-name", required=True)
    compare.add_argument("--tt-before", required=True, help="sign-off's power/instances.tsv")
    compare.add_argument("--tt-after", required=True)
    compare.add_argument("--tt-before-report", required=True, help="sign-off's report.json of the same run")
    compare.add_argument("--tt-after-report", required=True)
    compare.add_argument("--ss-before", required=True, help="the SS session's table")
    compare.add_argument("--ss-after", required=True)
    compare.add_argument("--ss-libs", nargs="+", required=True, help="the standard cells' SS Liberty files")
    compare.add_argument("--ss-temperature", type=float, required=True)
    compare.add_argument("--macros", nargs="+", required=True, help="macro cells, counted apart")
    compare.add_argument("--most", type=float, required=True, help="largest ratio of the cells' leakage")
    compare.add_argument("--out", required=True)
    args = parser.parse_args()
    return table(args) if args.command == "table" else report(args)


if __name__ == "__main__":
    sys.exit(main())
