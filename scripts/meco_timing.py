#!/usr/bin/env python3
"""Table the metal-only ECO's timing against its base, from the lines that the layout stage's report sessions
write (one a database, mode and corner), and hold the ECO to the bars: setup and hold not negative in any mode at
any corner, and hold at FF at least the margin."""
import argparse
import re
import sys

LINE = re.compile(r'^(?P<label>\S+)\s+(?P<mode>\S+)\s+(?P<corner>\S+)\s+setup\s+(?P<setup>-?[\d.]+) ps, '
                  r'tns\s+(?P<tns>-?[\d.]+) ps, hold\s+(?P<hold>-?[\d.]+) ps, hold tns\s+(?P<hold_tns>-?[\d.]+) ps, '
                  r'patch setup (?P<patch_setup>none|-?[\d.]+ ps \(\S+\)), '
                  r'patch hold (?P<patch_hold>none|-?[\d.]+ ps \(\S+\)), '
                  r'(?P<ends>\d+) patch ends$')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--base", default="start")
    parser.add_argument("--eco", default="jfe")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--hold-margin", type=float, required=True, help="least hold slack at FF, in ps")
    parser.add_argument("--out")
    args = parser.parse_args()
    problems = []
    rows = {}
    for path in args.reports:
        try:
            with open(path) as handle:
                lines = [line.rstrip("\n") for line in handle if line.strip()]
        except OSError as error:
            problems.append(str(error))
            continue
        if not lines:
            problems.append(f"{path} is empty")
        for line in lines:
            match = LINE.match(line)
            if not match:
                problems.append(f"{path}: line not understood: {line}")
                continue
            key = (match["label"], match["mode"], match["corner"])
            if key in rows:
                problems.append(f"{path}: {' '.join(key)} is reported twice")
            rows[key] = match
    lines = [f"{'mode':6s} {'corner':6s} {'setup ps':>17s} {'hold ps':>15s}  patch ends of the ECO",
             f"{'':6s} {'':6s} {'base':>8s} {'ECO':>8s} {'base':>7s} {'ECO':>7s}"]
    for mode in args.modes:
        for corner in args.corners:
            base = rows.get((args.base, mode, corner))
            eco = rows.get((args.eco, mode, corner))
            for label, row in ((args.base, base), (args.eco, eco)):
                if row is None:
                    problems.append(f"no report of {label} in {mode} at {corner}")
            if eco is None:
                continue
            if base is not None:
                lines.append(f"{mode:6s} {corner:6s} {float(base['setup']):8.1f} {float(eco['setup']):8.1f} "
                             f"{float(base['hold']):7.1f} {float(eco['hold']):7.1f}  setup {eco['patch_setup']}, "
                             f"hold {eco['patch_hold']}, {eco['ends']} ends")
            if float(eco["setup"]) < 0:
                problems.append(f"setup in {mode} at {corner} is {eco['setup']} ps")
            least = args.hold_margin if corner == "FF" else 0.0
            if float(eco["hold"]) < least:
                problems.append(f"hold in {mode} at {corner} is {eco['hold']} ps, under {least:g} ps")
    for problem in problems:
        lines.append(f"meco timing: {problem}")
    lines.append("MECO TIMING FAIL" if problems else "MECO TIMING PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
