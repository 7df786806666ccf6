#!/usr/bin/env python3
# ===========================================================================
# spare_eco_report.py  summary of a metal-only spare change
# ===========================================================================

import argparse
import glob
import os
import re
import sys

STEPS = [
    ("8_spare_eco", "edits and route of the changed nets"),
    ("8_antenna", "antenna rounds"),
    ("8_route", "route repair rounds"),
    ("8_1_min_area", "minimum-area rounds"),
    ("final", "finish"),
    ("final_gds", "GDS"),
]


def load_shapes(path):
    shapes = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}: cannot read '{line.strip()}'")
            shapes[fields[0]] = (fields[1], fields[2])
    if not shapes:
        sys.exit(f"{path} holds no net")
    return shapes


def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def nets_of_faults(paths):
    nets = set()
    for path in paths:
        for line in read_lines(path):
            nets.add(line.split()[0])
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    reports = os.path.join(args.build, "reports")

    start = load_shapes(os.path.join(reports, "shapes_start.txt"))
    final = load_shapes(os.path.join(reports, "shapes_final.txt"))
    changed = set(read_lines(os.path.join(args.build, "8_spare_eco_nets.txt")))
    if not changed:
        sys.exit("the stage rerouted no net")

    # Later rounds name the nets that they route again
    repaired = nets_of_faults(glob.glob(os.path.join(reports, "8_route_repair_*_found.rpt")))
    min_area = set()
    for path in glob.glob(os.path.join(args.build, "8_1_patch_*_nets.txt")):
        min_area.update(read_lines(path))

    # Only the change list's net edits may add a net, and none is removed
    declared = set()
    for line in read_lines(args.changes):
        fields = line.split("#")[0].split()
        if len(fields) == 2 and fields[0] == "net":
            declared.add(fields[1])
    added = sorted(set(final) - set(start) - declared)
    removed = sorted(set(start) - set(final))
    if added or removed:
        sys.exit(f"nets added {added[:5]} or removed {removed[:5]} by a metal-only change")
    missing = sorted(declared - set(final))
    if missing:
        sys.exit(f"new nets {missing[:5]} of {args.changes} have no wires")
    moved = sorted(name for name in start if start[name] != final[name])
    outside = [name for name in moved if name not in changed]

    with open(os.path.join(reports, "8_spare_eco.rpt")) as handle:
        stage_report = handle.read()
    with open(os.path.join(reports, "final.rpt")) as handle:
        final_report = handle.read()

    lines = []
    lines.append(f"Metal-only change {args.changes} on {os.path.join(args.build, 'start.odb')}")
    lines.append("")
    lines.append("Run time of each step")
    total = 0
    for step, label in STEPS:
        path = os.path.join(reports, f"time_{step}.txt")
        if not os.path.exists(path):
            sys.exit(f"{path} is missing")
        seconds = int(read_lines(path)[0])
        total += seconds
        lines.append(f"  {label:<40} {seconds:>6d} s")
    lines.append(f"  {'total':<40} {total:>6d} s")
    lines.append("")
    lines.append("Wires")
    lines.append(f"  {'nets routed':<40} {len(start):>6d}")
    lines.append(f"  {'new nets of the change list':<40} {len(declared):>6d}")
    lines.append(f"  {'nets of the change list':<40} {len(changed):>6d}")
    lines.append(f"  {'nets whose shapes changed':<40} {len(moved):>6d}")
    lines.append(f"  {'of them outside the change list':<40} {len(outside):>6d}")
    lines.append(f"  {'nets of the change list unchanged':<40} {len(changed - set(moved) - declared):>6d}")
    lines.append("")
    lines.append("Final figures (finish stage)")
    for line in final_report.splitlines():
        lines.append(f"  {line}")
    lines.append("")
    lines.append("Nets changed outside the change list")
    for name in outside:
        if name in repaired:
            cause = "route repair round"
        elif name in min_area:
            cause = "minimum-area reroute"
        else:
            cause = "moved by the router"
        lines.append(f"  {name:<56} {cause}")
    lines.append("")
    lines.append("Change stage")
    lines.extend(f"  {line}" for line in stage_report.splitlines())

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))


if __name__ == "__main__":
    main()
