#!/usr/bin/env python3
# Design description of the patched sources, for the ECO's sign-off

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True, help="folder that holds the patched copy")
    parser.add_argument("--out", required=True)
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
    missing = [name for name in design["files"] + design["bench"]["files"] if not os.path.exists(name)]
    if missing:
        print(f"eco design: FAIL missing {', '.join(missing)}", flush=True)
        sys.exit(1)
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"eco design: {len(design['files'])} RTL files, wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
