#!/usr/bin/env python3
# Design description of a patched copy of the sources, for the sign-off of
# ECO 1 and of a speed grade, with the grade's clock periods

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True, help="folder that holds the patched copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=PS",
                        help="state this clock's period and target in ps")
    args = parser.parse_args()

    path = os.path.join(args.sources, "design.json")
    if not os.path.exists(path):
        print(f"eco design: FAIL missing {path}", flush=True)
        sys.exit(1)
    design = json.load(open(path))

    # Point every source of the copy at its place below the project's root
    def moved(name):
        return os.path.join(args.sources, name)

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for entry in args.clock:
        port, _, value = entry.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not value:
            print(f"eco design: FAIL --clock {entry} names no clock of the design", flush=True)
            sys.exit(1)
        period_ns = round(float(value) / 1000.0, 6)
        clocks[0]["period_ns"] = period_ns
        clocks[0]["target_ns"] = period_ns
    missing = [name for name in design["files"] + design["bench"]["files"] if not os.path.exists(name)]
    if missing:
        print(f"eco design: FAIL missing {', '.join(missing)}", flush=True)
        sys.exit(1)
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    clocks = ", ".join(f"{clock['port']} {clock['period_ns']} ns" for clock in design["clocks"])
    print(f"eco design: {len(design['files'])} RTL files, {clocks}, wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
