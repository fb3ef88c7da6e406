#!/usr/bin/env python3
# Netlist copy with the used spare flops under their registers' names

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="spare flop and RTL register, one pair a line")
    parser.add_argument("--synth", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    synth = open(args.synth).read()
    for line in open(args.registers):
        if not line.strip():
            continue
        spare, register = line.split()
        names = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$\S*) ", synth)))
        if len(names) != 1:
            print(f"register names: FAIL {register} names {len(names)} flops in {args.synth}", flush=True)
            sys.exit(1)
        pattern = re.compile(r"(SDFHx1_ASAP7_75t_R\s+)" + re.escape(spare) + r"(\s+\()")
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + names[0] + " " + match.group(2), text)
        if count != 1:
            print(f"register names: FAIL {spare} is no scan flop of {args.netlist}", flush=True)
            sys.exit(1)
        print(f"register names: {spare} named {names[0]}", flush=True)
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
