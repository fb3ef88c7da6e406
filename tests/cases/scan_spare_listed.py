#!/usr/bin/env python3
# Chain list with a spare flop listed

import argparse
import re
import sys


def fail(message):
    print(f"spare listed: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--spare", default="spare_07_flop")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lines = open(args.chains).read().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read {args.chains}: {error}")

    # Put the spare in the middle of the chain and count it in the header
    header = next((i for i, line in enumerate(lines) if re.match(rf"chain {args.chain} \w+ \d+\n?$", line)), None)
    if header is None:
        fail(f"{args.chains} has no chain {args.chain}")
    words = lines[header].split()
    length = int(words[3])
    lines[header] = f"chain {args.chain} {words[2]} {length + 1}\n"
    lines.insert(header + 1 + length // 2, f"  {args.spare}\n")
    open(args.out, "w").writelines(lines)
    print(f"spare listed: {args.spare} put into chain {args.chain} at place {length // 2} in {args.out}", flush=True)


if __name__ == "__main__":
    main()
