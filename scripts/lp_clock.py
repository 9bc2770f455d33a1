#!/usr/bin/env python3
"""Clock figures of a database, and the leakage recovery's clock check. 'collect' takes the insertion delay from
the project's insertion check and the clock and port register skew from sign-off's report, and writes them as one
figure a line in ps. 'compare' holds the figures after the recovery within a tolerance of those before, and the
latest sink under the insertion cap."""
import argparse
import json
import re
import sys

FIGURES = ["insertion_latest_ps", "insertion_earliest_ps", "clock_skew_ps", "port_skew_ps"]
ROW = re.compile(r"^register\+macro\s+(?P<count>\d+)\s+(?P<earliest>-?\d+\.\d+)\s+(?P<latest>-?\d+\.\d+)\s+"
                 r"(?P<spread>-?\d+\.\d+)$")
SIGNOFF = {"clock_skew_ps": "clock_skew_ns", "port_skew_ps": "port_skew_ns"}


def collect(args):
    problems = []
    figures = {}
    try:
        with open(args.insertion) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        lines = []
        problems.append(str(error))
    headers = [line for line in lines if line.startswith("clk_core insertion delay at SS")]
    rows = [ROW.match(line) for line in lines if line.startswith("register+macro")]
    if len(headers) != 1:
        problems.append(f"{args.insertion} has no table of the insertion check")
    elif "extracted from the routed wires" not in headers[0]:
        problems.append(f"{args.insertion} was not timed on extracted wires")
    if len(rows) != 1 or rows[0] is None:
        problems.append(f"{args.insertion}: the row of registers and macros is missing or not understood")
    else:
        figures["insertion_latest_ps"] = float(rows[0]["latest"])
        figures["insertion_earliest_ps"] = float(rows[0]["earliest"])
    if "INSERTION PASS" not in lines:
        problems.append(f"{args.insertion} has no passing verdict")

    try:
        with open(args.signoff) as handle:
            report = json.load(handle)
        if "clocks" not in report.get("checks", {}):
            problems.append(f"{args.signoff}: sign-off's clocks check did not run")
        for name, key in SIGNOFF.items():
            value = report.get("figures", {}).get(key)
            if not isinstance(value, (int, float)):
                problems.append(f"{args.signoff} has no figure {key}")
            else:
                figures[name] = value * 1000.0
    except (OSError, ValueError) as error:
        problems.append(f"{args.signoff}: {error}")

    for problem in problems:
        print(f"clock figures: {problem}")
    if problems:
        print("CLOCK FIGURES FAIL")
        return 1
    with open(args.out, "w") as handle:
        handle.write(f"# {args.name}: insertion from {args.insertion}, skews from {args.signoff}\n")
        for name in FIGURES:
            handle.write(f"{name} {figures[name]:.2f}\n")
    return 0


def read_figures(path, problems):
    figures = {}
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        problems.append(str(error))
        return figures
    for line in lines:
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in FIGURES or words[0] in figures:
            problems.append(f"{path}: line not understood: {line}")
            continue
        try:
            figures[words[0]] = float(words[1])
        except ValueError:
            problems.append(f"{path}: line not understood: {line}")
    for name in FIGURES:
        if name not in figures:
            problems.append(f"{path} has no {name}")
    return figures


def compare(args):
    problems = []
    before = read_figures(args.before, problems)
    after = read_figures(args.after, problems)
    print(f"{'figure':22s} {args.before_name:>10s} {args.after_name:>10s} {'change':>8s}")
    for name in FIGURES:
        if name not in before or name not in after:
            continue
        change = after[name] - before[name]
        print(f"{name:22s} {before[name]:10.2f} {after[name]:10.2f} {change:+8.2f}")
        if abs(change) > args.tolerance:
            problems.append(f"{name} moved by {change:+.2f} ps, more than {args.tolerance:g} ps")
    latest = after.get("insertion_latest_ps")
    if latest is not None and latest >= args.cap:
        problems.append(f"insertion delay of {args.after_name} is {latest:.2f} ps, not under {args.cap:g} ps")
    for problem in problems:
        print(f"clock check: {problem}")
    print("CLOCK CHECK FAIL" if problems else "CLOCK CHECK PASS")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    figures = commands.add_parser("collect")
    figures.add_argument("--insertion", required=True, help="log of the insertion check")
    figures.add_argument("--signoff", required=True, help="sign-off's report.json with its clocks check")
    figures.add_argument("--name", required=True)
    figures.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--before", required=True)
    check.add_argument("--after", required=True)
    check.add_argument("--before-name", default="before")
    check.add_argument("--after-name", default="after")
    check.add_argument("--tolerance", type=float, required=True, help="largest change of any figure, in ps")
    check.add_argument("--cap", type=float, required=True, help="insertion delay after must be under it, in ps")
    args = parser.parse_args()
    return collect(args) if args.command == "collect" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
