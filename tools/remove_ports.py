#!/usr/bin/env python3
"""Turn output ports of the top module of a netlist into plain wires."""

import re
import sys


def main():
    ports = set(sys.argv[1:])
    text = sys.stdin.read()

    # Drop the ports from the module's port list
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"remove_ports: not all of {sorted(ports)} are ports")
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    # Declare each as a wire, so that its driver stays connected
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s.*?\b{re.escape(port)}\s*;)", r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not declared as an output")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
