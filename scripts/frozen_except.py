#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def expected_names(changes_path):
    removed = []
    flops = []
    with open(changes_path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise SystemExit(f"{changes_path}: no changes")
    # sign-off prints names without the database's escapes of brackets
    for row in rows:
        name = row["instance"].replace("\\", "")
        if row["class"] == "removed":
            removed.append(name)
        elif row["class"] == "added" and row["new_master"].startswith("SDFH"):
            flops.append(name)
        elif row["class"] not in ("added", "repair buffer"):
            raise SystemExit(f"{changes_path}: unknown class '{row['class']}' of {row['instance']}")
    if not flops:
        raise SystemExit(f"{changes_path}: no added register")
    return sorted(removed), sorted(flops)


def listed_names(config_path):
    text = open(config_path).read()
    match = re.search(r"^\[frozen\]\n(.*?)(?=^\[)", text, re.S | re.M)
    if not match:
        raise SystemExit(f"{config_path}: no [frozen] table")
    block = re.search(r"^except = \[\n(.*?)^\]", match.group(1), re.S | re.M)
    if not block:
        raise SystemExit(f"{config_path}: [frozen] has no except list")
    names = []
    for line in block.group(1).splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        item = re.fullmatch(r'"([^"]+)",?', line)
        if not item:
            raise SystemExit(f"{config_path}: unread line in the except list: {line}")
        names.append(item.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True)
    parser.add_argument("--check", help="configuration whose [frozen] except list must equal the changes")
    args = parser.parse_args()

    removed, flops = expected_names(args.changes)

    if not args.check:
        print("except = [")
        print("  # removed by the patch: the old fan-in cones of the changed registers, whose logic the synthesized")
        print("  # cones replace")
        for name in removed:
            print(f'  "{name}",')
        print("  # added by the patch: the new registers, scan flops on existing ungated clk_core leaves, which are new")
        print("  # sinks of the tree")
        for name in flops:
            print(f'  "{name}",')
        print("]")
        return

    listed = listed_names(args.check)
    expected = removed + flops
    missing = sorted(set(expected) - set(listed))
    extra = sorted(set(listed) - set(expected))
    for name in missing:
        print(f"except: {name} is changed by the ECO but not listed")
    for name in extra:
        print(f"except: {name} is listed but not changed by the ECO")
    if missing or extra:
        print("EXCEPT FAIL")
        sys.exit(1)
    print(f"EXCEPT PASS ({len(removed)} removed cells, {len(flops)} added registers)")


if __name__ == "__main__":
    main()
