#!/usr/bin/env python3
# SLVT share check

import argparse
import re
import sys

LIMIT = 0.28
FLAVORS = ("R", "L", "SL")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_([A-Z]+)$")
MACROS = ("fakeram7_256x32", "fakeregfile_64x64")

# Taps, fillers and decaps carry no logic
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"check vt: FAIL {message}", flush=True)
    sys.exit(1)


def def_masters(path, text):
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    masters = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and {len(masters)} were read")
    return [master for _, master in masters]


def verilog_masters(path, text):
    if not re.search(r"^module \w+", text, re.M):
        fail(f"{path} has no module")
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign"}
    return [match.group(1) for match in instance.finditer(text) if match.group(1) not in keywords]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF or Verilog netlist")
    args = parser.parse_args()

    try:
        text = open(args.design).read()
    except OSError as error:
        fail(f"cannot read {args.design}: {error}")
    print(f"check vt: reading {args.design}", flush=True)
    masters = def_masters(args.design, text) if args.design.endswith(".def") else verilog_masters(args.design, text)

    # Count instances by the flavor that ends the master's name
    counts = dict.fromkeys(FLAVORS, 0)
    physical = 0
    macros = 0
    for master in masters:
        kit = KIT_CELL.match(master)
        if master in MACROS:
            macros += 1
        elif not kit or kit.group(2) not in FLAVORS:
            fail(f"{args.design} uses {master}, which is neither a kit cell of a known flavor nor a macro")
        elif PHYSICAL_ONLY.match(master):
            physical += 1
        else:
            counts[kit.group(2)] += 1
    cells = sum(counts.values())
    if not cells:
        fail(f"{args.design} holds no standard cells")

    print(f"check vt: {cells} cells, leaving out taps and fillers ({physical}) and macros ({macros})", flush=True)
    for flavor in FLAVORS:
        print(f"check vt: {NAMES[flavor]:5} {counts[flavor]:7} {100.0 * counts[flavor] / cells:5.1f}%", flush=True)
    share = counts["SL"] / cells
    if share > LIMIT:
        fail(f"SLVT is {100.0 * share:.1f}% of cells, above {100.0 * LIMIT:.0f}%")
    print(f"check vt: pass, SLVT {100.0 * share:.1f}% of cells, limit {100.0 * LIMIT:.0f}%", flush=True)


if __name__ == "__main__":
    main()
