#!/usr/bin/env python3
# Planted faults in a sign-off report copy

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a sign-off report with one planted fault.")
    parser.add_argument("--fault", required=True, choices=("other-def", "no-ir"),
                        help="other-def: the report judged another DEF; no-ir: the IR check is missing")
    parser.add_argument("report")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)

    # plant the fault
    if args.fault == "other-def":
        names = [name for name in report.get("inputs", {}) if name.endswith(".def")]
        if not names:
            print(f"plant report fault: {args.report} names no DEF among its inputs")
            return 1
        for name in names:
            report["inputs"][name] = "0" * 64
    else:
        if "ir" not in report.get("checks", {}):
            print(f"plant report fault: {args.report} has no IR check to take out")
            return 1
        del report["checks"]["ir"]

    with open(args.copy, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"plant report fault: wrote {args.copy} with the fault {args.fault}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
