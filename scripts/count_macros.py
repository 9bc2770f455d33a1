#!/usr/bin/env python3
"""Count the instances of one macro in a gate netlist and fail unless the count is the one expected."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--master", required=True)
    parser.add_argument("--count", type=int, required=True)
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"macro count: {error}")
        print("MACRO COUNT FAIL")
        return 1
    if not re.search(r'^\s*module\s+\w+', text, re.M):
        print(f"macro count: {args.netlist} holds no module")
        print("MACRO COUNT FAIL")
        return 1
    names = re.findall(r'^\s*' + re.escape(args.master) + r'\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', text, re.M)
    print(f"macro count: {len(names)} {args.master} in {args.netlist}, {args.count} expected")
    for name in names:
        print(f"  {name}")
    if len(names) != args.count:
        print("MACRO COUNT FAIL")
        return 1
    print("MACRO COUNT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
