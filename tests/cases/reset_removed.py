#!/usr/bin/env python3
# RTL copy with the reset of out_tlast removed

import argparse
import json
import os
import sys

SOURCE = "rtl/qep_obuf.sv"
RESET_LINE = "out_tlast <= 1'b0;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Drop the one reset assignment
    lines = open(SOURCE).read().splitlines(keepends=True)
    hits = [number for number, line in enumerate(lines) if line.strip() == RESET_LINE]
    if len(hits) != 1:
        sys.exit(f"reset removed: {SOURCE} has {len(hits)} lines '{RESET_LINE}', not one")
    os.makedirs(args.out, exist_ok=True)
    copy = os.path.join(args.out, os.path.basename(SOURCE))
    with open(copy, "w") as out:
        out.writelines(lines[:hits[0]] + lines[hits[0] + 1:])

    # List the RTL with the copy in place of the original
    files = [copy if path == SOURCE else path for path in json.load(open("design.json"))["files"]]
    with open(os.path.join(args.out, "rtl.f"), "w") as listing:
        listing.write("\n".join(files) + "\n")
    print(f"reset removed: {copy} has no reset for out_tlast (line {hits[0] + 1} of {SOURCE})")


if __name__ == "__main__":
    main()
