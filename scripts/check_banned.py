#!/usr/bin/env python3
import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
VT_SUFFIXES = {"smallest_drive": ["L", "R", "SL", "SRAM"], "series_stack": ["L", "R", "SL", "SRAM"],
               "slvt_sequential": ["SL"]}


def finish(label, failures):
    for text in failures:
        print(f"{label}: {text}")
    print(f"{label.upper()} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def read_banned(path, failures):
    banned = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2:
                    banned[words[0]] = words[1]
    except OSError as error:
        failures.append(f"no banned list: {error}")
        return banned
    if not banned:
        failures.append(f"banned list {path} is empty")
    return banned


def check_netlist(arguments):
    failures = []
    banned = read_banned(arguments.banned, failures)
    if failures:
        return finish("banned", failures)
    instances = 0
    found = []
    try:
        with open(arguments.netlist) as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if not match or match.group(1) in KEYWORDS:
                    continue
                instances += 1
                if match.group(1) in banned:
                    found.append((match.group(2), match.group(1)))
    except OSError as error:
        return finish("banned", [f"no netlist: {error}"])
    if not instances:
        failures.append(f"no instance read from {arguments.netlist}")
    for name, master in found:
        print(f"banned instance {name} {master} ({banned[master]})")
    print(f"banned: {instances} instances in {arguments.netlist}, {len(found)} of {len(banned)} banned masters' "
          f"instances")
    if found:
        failures.append(f"{len(found)} banned instances")
    return finish("banned", failures)


def check_list(arguments):
    """the generated list against the specification's families, typed in without the Vt suffix"""
    failures = []
    banned = read_banned(arguments.banned, failures)
    expected = {}
    try:
        with open(arguments.expected) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2:
                    expected[words[1]] = words[0]
    except OSError as error:
        failures.append(f"no expected list: {error}")
    if failures:
        return finish("banned list", failures)
    wanted = {f"{stem}_ASAP7_75t_{suffix}": rule
              for stem, rule in expected.items() for suffix in VT_SUFFIXES[rule]}
    for name in sorted(set(wanted) - set(banned)):
        failures.append(f"{name} ({wanted[name]}) is not banned")
    for name in sorted(set(banned) - set(wanted)):
        failures.append(f"{name} ({banned[name]}) is banned but not expected")
    for name in sorted(set(banned) & set(wanted)):
        if banned[name] != wanted[name]:
            failures.append(f"{name} is banned by {banned[name]}, expected {wanted[name]}")
    print(f"banned list: {len(banned)} cells, {len(wanted)} expected")
    return finish("banned list", failures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["netlist", "list"])
    parser.add_argument("--banned", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--expected")
    arguments = parser.parse_args()
    if arguments.kind == "netlist":
        return check_netlist(arguments)
    return check_list(arguments)


if __name__ == "__main__":
    sys.exit(main())
