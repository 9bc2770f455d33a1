#!/usr/bin/env python3
"""Hold at FF of every endpoint of the leakage recovery's database, from the timing sessions' lists (one a mode):
every end below the listing bar goes to the report with its slack, and the check fails on any end below the bar."""
import argparse
import re
import sys

HEADER = re.compile(r"^hold (?P<mode>\S+) (?P<corner>\S+): (?P<endpoints>\d+) endpoints, (?P<timed>\d+) with a hold "
                    r"check, worst (?P<worst>-?\d+\.\d+) ps, (?P<listed>\d+) below (?P<list>-?[\d.]+) ps$")
END = re.compile(r"^\s*(?P<slack>-?\d+\.\d+) (?P<end>\S+)$")


def read_list(path, problems):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        problems.append(str(error))
        return None
    if not lines:
        problems.append(f"{path} is empty")
        return None
    header = HEADER.match(lines[0])
    if not header:
        problems.append(f"{path}: line not understood: {lines[0]}")
        return None
    ends = []
    for line in lines[1:]:
        match = END.match(line)
        if not match:
            problems.append(f"{path}: line not understood: {line}")
            continue
        ends.append((float(match["slack"]), match["end"]))
    if len(ends) != int(header["listed"]):
        problems.append(f"{path} lists {len(ends)} ends where its header gives {header['listed']}")
    if int(header["timed"]) == 0:
        problems.append(f"{path}: no endpoint with a hold check")
    return header, ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lists", nargs="+", help="the sessions' lists, one a mode")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--bar", type=float, required=True, help="least hold slack, in ps")
    parser.add_argument("--list", type=float, required=True, help="ends below this slack are reported, in ps")
    parser.add_argument("--name", default="jfe_lp")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    found = {}
    for path in args.lists:
        result = read_list(path, problems)
        if result is None:
            continue
        header, ends = result
        mode = header["mode"]
        if header["corner"] != args.corner:
            problems.append(f"{path} is timed at {header['corner']}, not {args.corner}")
        if float(header["list"]) < args.list:
            problems.append(f"{path} lists ends below {header['list']} ps only, not below {args.list:g} ps")
        if mode in found:
            problems.append(f"{mode} is listed twice")
        found[mode] = (header, ends)
    for mode in args.modes:
        if mode not in found:
            problems.append(f"no list of {mode}")

    lines = [f"hold at {args.corner} of {args.name}, every end below {args.list:g} ps, bar {args.bar:g} ps", "",
             f"{'mode':6s} {'endpoints':>9s} {'timed':>7s} {'worst ps':>9s} {'listed':>7s}"]
    for mode in args.modes:
        if mode in found:
            header = found[mode][0]
            lines.append(f"{mode:6s} {header['endpoints']:>9s} {header['timed']:>7s} {float(header['worst']):9.2f} "
                         f"{len(found[mode][1]):7d}")
    summary = list(lines)

    lines += ["", f"{'mode':6s} {'slack ps':>8s}  endpoint"]
    rows = sorted((slack, mode, end) for mode, (_, ends) in found.items() for slack, end in ends
                  if slack < args.list)
    for slack, mode, end in rows:
        lines.append(f"{mode:6s} {slack:8.2f}  {end}")
        if slack < args.bar:
            problems.append(f"{end} at {slack:.2f} ps in {mode}, below {args.bar:g} ps")
    if not rows:
        lines.append("none")

    verdict = [f"hold ends: {problem}" for problem in problems]
    verdict.append("HOLD ENDS FAIL" if problems else "HOLD ENDS PASS")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines + [""] + verdict) + "\n")
    print("\n".join(summary + [f"{len(rows)} ends below {args.list:g} ps, listed in {args.out}"] + verdict))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
