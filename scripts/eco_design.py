#!/usr/bin/env python3
# ===========================================================================
# eco_design.py  design description of a patched RTL copy
# ===========================================================================

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--src", required=True, help="folder of the patched rtl/ and tb/ copies")
    parser.add_argument("--plusarg", action="append", default=[], help="bench run added by the patch")
    parser.add_argument("--extend", action="append", default=[], metavar="RUN:PLUSARG",
                        help="plusarg added to an existing run, as the bench holds twelve runs at most")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as text:
        design = json.load(text)

    # Every RTL and bench file must exist in the copy, so that no file of
    # the release is read in its place
    def moved(path):
        copy = os.path.join(arguments.src, path)
        if not os.path.isfile(copy):
            sys.exit(f"{copy} is missing from the patched copy")
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

    for plusarg in arguments.plusarg:
        if plusarg in design["bench"]["plusargs"]:
            sys.exit(f"{plusarg} is already a bench run of {arguments.design}")
        design["bench"]["plusargs"].append(plusarg)

    runs = design["bench"]["plusargs"]
    for extension in arguments.extend:
        run, _, plusarg = extension.partition(":")
        if run not in runs or not plusarg:
            sys.exit(f"--extend {extension}: no run {run} in {arguments.design}")
        runs[runs.index(run)] = f"{run} {plusarg}"

    with open(arguments.out, "w") as text:
        json.dump(design, text, indent=2)
        text.write("\n")


if __name__ == "__main__":
    main()
