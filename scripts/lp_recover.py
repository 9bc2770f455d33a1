#!/usr/bin/env python3
"""Passes of the leakage recovery on a routed database: the hold step, the swaps judged at SS in func mode, then
every mode and corner timed and the swaps that break a bar undone, until a pass changes nothing."""

import argparse
import concurrent.futures
import os
import shlex
import subprocess
import functools
import sys

print = functools.partial(print, flush=True)


def run(command, env, log):
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(command), env={**os.environ, **env}, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    if status:
        tail = open(log).read().splitlines()[-20:]
        raise SystemExit(f"lp: session failed ({log}):\n" + "\n".join(tail))


def write_state(path, state):
    with open(path, "w") as handle:
        for name in sorted(state):
            handle.write(f"{name} {state[name]}\n")


def read_report(path):
    worst = None
    ends = []
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("worst "):
            words = line.split()
            worst = (float(words[4]), float(words[6]))
            continue
        kind, pin, slack, insts = line.split("\t")
        ends.append((kind, pin, float(slack), insts.split()))
    if worst is None:
        raise SystemExit(f"lp: no worst slacks in {path}")
    return worst, ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="command line of one session of the stage")
    parser.add_argument("--work", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--masters", required=True, help="command line of the candidate list, less --first and --out")
    parser.add_argument("--libs", nargs=3, required=True, metavar=("SS", "TT", "FF"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sdc", required=True, help="SDC path with MODE for the mode's name")
    parser.add_argument("--setup-bar", type=float, required=True)
    parser.add_argument("--hold-bar", type=float, required=True)
    parser.add_argument("--capture-margin", type=float, required=True)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--passes", type=int, default=8)
    args = parser.parse_args()

    work = args.work
    corners = dict(zip(("SS", "TT", "FF"), args.libs))
    tree = {line.strip() for line in open(os.path.join(work, "clock_tree.txt")) if line.strip()}
    state = {}
    locked = set()
    baseline = {}
    history = []

    def reports(label):
        write_state(os.path.join(work, f"{label}_state.txt"), state)
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            for mode in args.modes:
                for corner, libs in corners.items():
                    out = os.path.join(work, f"{label}_{mode}_{corner}.txt")
                    env = {"LP_PHASE": "report", "LP_LIBS": libs, "LP_SDC": args.sdc.replace("MODE", mode),
                           "LP_MODE": mode, "LP_CORNER": corner, "LP_OUT": out,
                           "LP_APPLY": os.path.join(work, f"{label}_state.txt"),
                           "LP_SETUP_LIST": str(args.setup_bar + 10),
                           "LP_HOLD_LIST": str(args.hold_bar + args.capture_margin)}
                    log = os.path.join(work, f"{label}_{mode}_{corner}.log")
                    jobs[(mode, corner)] = (pool.submit(run, args.run, env, log), out)
            return {key: (future.result(), read_report(out))[1] for key, (future, out) in jobs.items()}

    def summary(label, timing):
        for (mode, corner), (worst, _) in sorted(timing.items()):
            print(f"lp {label}: {mode} {corner} setup {worst[0]:.2f} ps, hold {worst[1]:.2f} ps")

    timing = reports("start")
    summary("start", timing)
    for (mode, corner), (_, ends) in timing.items():
        for kind, pin, slack, _ in ends:
            if kind == "hold":
                key = (mode, corner, pin)
                baseline[key] = slack

    for number in range(1, args.passes + 1):
        label = f"pass{number}"

        # hold step: launching flops and early-path gates of ends under the bar at FF
        first = []
        capture = set()
        for mode in args.modes:
            for kind, pin, slack, insts in timing[(mode, "FF")][1]:
                if kind != "hold":
                    continue
                if slack < args.hold_bar + args.capture_margin and "/" in pin:
                    capture.add(pin.rsplit("/", 1)[0].replace("\\", ""))
                # a path's instances run from its end back to its start, so the capturing cell comes first
                if slack < args.hold_bar:
                    first.extend(name for name in insts[1:] if name not in first)
        first_path = os.path.join(work, f"{label}_first.txt")
        with open(first_path, "w") as handle:
            handle.write("".join(f"{name}\n" for name in first))

        # candidates: every LVT logic cell not yet swapped, locked or capturing near the bar
        order_all = os.path.join(work, f"{label}_candidates.txt")
        command = f"{args.masters} --first {first_path} --out {order_all} --summary {work}/{label}_candidates_summary.txt"
        status = subprocess.run(shlex.split(command)).returncode
        if status:
            raise SystemExit("lp: the candidate list failed")
        order = os.path.join(work, f"{label}_order.txt")
        skipped_capture = 0
        with open(order, "w") as handle:
            for line in open(order_all):
                name = line.split()[0]
                if name in state or name in locked or name in tree:
                    continue
                if name.replace("\\", "") in capture:
                    skipped_capture += 1
                    continue
                handle.write(line)

        write_state(os.path.join(work, f"{label}_before.txt"), state)
        judged = os.path.join(work, f"{label}_judged.txt")
        env = {"LP_PHASE": "judge", "LP_LIBS": corners["SS"], "LP_SDC": args.sdc.replace("MODE", "func"),
               "LP_APPLY": os.path.join(work, f"{label}_before.txt"), "LP_ORDER": order, "LP_OUT": judged,
               "LP_SETUP_BAR": str(args.setup_bar)}
        run(args.run, env, os.path.join(work, f"{label}_judge.log"))
        added = {}
        for line in open(judged):
            name, old, new, before, after = line.split()
            added[name] = (old, new, float(before), float(after))
        for name, (old, new, before, after) in added.items():
            state[name] = new
        history.append(added)

        # every mode and corner; a swap on a path under a bar is undone
        timing = reports(label)
        summary(label, timing)
        undo = set()
        for (mode, corner), (_, ends) in timing.items():
            for kind, pin, slack, insts in ends:
                if kind == "setup" and corner in ("SS", "TT") and slack < args.setup_bar:
                    undo.update(name for name in insts if name in state)
                if kind == "hold":
                    floor = min(args.hold_bar, baseline.get((mode, corner, pin), args.hold_bar))
                    if slack < floor and "/" in pin:
                        capture_inst = insts[0] if insts else ""
                        if capture_inst in state:
                            undo.add(capture_inst)
        for name in undo:
            del state[name]
            locked.add(name)
        print(f"lp {label}: {len(first)} cells in the hold step, {skipped_capture} capturing flops near the hold "
              f"bar kept, {len(added)} swaps kept, {len(undo)} undone, {len(state)} in all")
        if undo:
            timing = reports(f"{label}_undone")
            summary(f"{label}_undone", timing)
        if not added and not undo:
            break
    else:
        raise SystemExit(f"lp: no pass of {args.passes} left the swaps unchanged")

    # the swaps that stand, with their slack before and after from the pass that made them
    with open(os.path.join(work, "swaps.txt"), "w") as handle:
        for added in history:
            for name, (old, new, before, after) in added.items():
                if state.get(name) == new:
                    handle.write(f"{name} {old} {new} {before:.2f} {after:.2f}\n")
    write_state(os.path.join(work, "state.txt"), state)
    failed = []
    for (mode, corner), (worst, ends) in timing.items():
        for kind, pin, slack, _ in ends:
            if kind == "setup" and corner in ("SS", "TT") and slack < args.setup_bar:
                failed.append(f"setup {mode} {corner} {pin} {slack:.2f}")
            if kind == "hold" and slack < args.hold_bar:
                failed.append(f"hold {mode} {corner} {pin} {slack:.2f}")
    with open(os.path.join(work, "ends_under_bar.txt"), "w") as handle:
        handle.write("".join(f"{line}\n" for line in failed))
    print(f"lp: {len(state)} swaps, {len(failed)} ends under a bar")
    return 0


if __name__ == "__main__":
    sys.exit(main())
