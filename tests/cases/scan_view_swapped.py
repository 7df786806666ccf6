#!/usr/bin/env python3
# ===========================================================================
# scan_view_swapped.py  scan DEF with two flops of a chain swapped
# ===========================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("copy")
    parser.add_argument("--chain", default="chain_3")
    parser.add_argument("--position", type=int, default=100)
    arguments = parser.parse_args()

    lines = open(arguments.view).readlines()

    # Lines of the chain's flops, in order
    members = []
    inside = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["-", arguments.chain]:
            inside = True
        elif inside and re.match(r"\S+ \( IN \S+ \) \( OUT \S+ \)$", line.strip()):
            members.append(number)
        elif inside and words[:1] == ["+"] and members:
            break
    if len(members) < arguments.position + 2:
        sys.exit(f"{arguments.chain} has {len(members)} flops, too few to swap at position {arguments.position}")

    # Neighbours are swapped, since they are the closest pair to tell apart
    first = members[arguments.position]
    second = members[arguments.position + 1]
    lines[first], lines[second] = lines[second], lines[first]
    with open(arguments.copy, "w") as copy:
        copy.writelines(lines)

    for number in (first, second):
        print(f"changed {lines[number].split()[0]}")


if __name__ == "__main__":
    main()
