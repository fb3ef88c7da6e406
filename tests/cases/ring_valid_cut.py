#!/usr/bin/env python3
# Netlist copy with ring_out_valid held low

import argparse
import re
import sys

PORT = "ring_out_valid"


def fail(message):
    print(f"ring valid cut: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error}")

    # Move the port's driver onto a wire of its own and tie the port low
    drivers = list(re.finditer(rf"\.(\w+)\(\s*{PORT}\s*\)", text))
    assigns = list(re.finditer(rf"^\s*assign\s+{PORT}\s*=", text, re.M))
    if len(drivers) + len(assigns) != 1:
        fail(f"{args.netlist} has {len(drivers)} pins and {len(assigns)} assigns on {PORT}, not one driver")
    if assigns:
        start = assigns[0].start()
        end = text.index(";", start) + 1
        text = text[:start] + f" assign {PORT} = 1'b0;" + text[end:]
    else:
        pin = drivers[0]
        text = text[:pin.start()] + f".{pin.group(1)}({PORT}_cut)" + text[pin.end():]
        port = re.search(rf"^\s*output\s+{PORT}\s*;\n", text, re.M)
        if port is None:
            fail(f"{args.netlist} declares no output {PORT}")
        text = text[:port.end()] + f" wire {PORT}_cut;\n assign {PORT} = 1'b0;\n" + text[port.end():]
    open(args.out, "w").write(text)
    print(f"ring valid cut: {PORT} held low in {args.out}", flush=True)


if __name__ == "__main__":
    main()
