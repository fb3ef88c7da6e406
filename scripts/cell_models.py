#!/usr/bin/env python3
# Simulation models of the kit cells

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

# Cells that Yosys cannot model from Liberty, with the project's own models
OWN_MODELS = {"ICGx1_ASAP7_75t_R": "models/ICGx1_ASAP7_75t_R.v"}
MACROS = {"fakeram7_256x32": "models/fakeram7_256x32.v",
          "fakeregfile_64x64": "models/fakeregfile_64x64.v"}


def fail(message):
    print(f"cell models: FAIL {message}", flush=True)
    sys.exit(1)


def liberty_files(platform):
    found = []
    for flavor in ("RVT", "LVT", "SLVT"):
        found += sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_{flavor}_SS_nldm_2[12]*.lib*"))
    if len(found) != 15:
        fail(f"expected 15 cell libraries under {platform}/lib/NLDM, found {len(found)}")
    return found


# Masters of the LEF that have no signal pin, such as taps and fillers
def physical_only(platform):
    names = []
    for flavor in ("R", "L", "SL"):
        path = f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef"
        if not os.path.exists(path):
            fail(f"missing {path}")
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            uses = re.findall(r"^\s*USE (\w+)", match.group(2), re.M)
            if all(use in ("POWER", "GROUND") for use in uses):
                names.append(match.group(1))
    return names


def netlist_masters(path):
    masters = set()
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--file-list", required=True)
    args = parser.parse_args()

    if not os.path.exists(args.netlist):
        fail(f"missing netlist {args.netlist}")

    # Write models of every Liberty cell
    libraries = liberty_files(args.platform)
    print(f"cell models: reading {len(libraries)} cell libraries", flush=True)
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    commands += f"write_verilog -noattr {args.out}"
    with tempfile.TemporaryDirectory() as scratch:
        result = subprocess.run(["yosys", "-q", "-p", commands], capture_output=True, text=True,
                                env=dict(os.environ, TMPDIR=scratch))
    if result.returncode:
        print(result.stdout + result.stderr)
        fail("yosys could not write the models")
    modeled = set(re.findall(r"^module (\S+)\(", open(args.out).read(), re.M))

    # Add empty modules for taps, fillers and decaps
    stubs = [name for name in physical_only(args.platform) if name not in modeled]
    with open(args.out, "a") as out:
        for name in stubs:
            out.write(f"\nmodule {name};\nendmodule\n")
    modeled |= set(stubs)
    print(f"cell models: {len(modeled)} cells, {len(stubs)} of them without logic", flush=True)

    # Stop on any master of the netlist that has no model
    files = [args.out]
    for name, path in {**OWN_MODELS, **MACROS}.items():
        if name in modeled:
            fail(f"{name} has a model from Liberty and one of its own")
        modeled.add(name)
        files.append(path)
    masters = netlist_masters(args.netlist)
    missing = sorted(masters - modeled)
    if missing:
        fail(f"{len(missing)} masters of {args.netlist} have no model: {' '.join(missing[:20])}")
    print(f"cell models: all {len(masters)} masters of {args.netlist} have models", flush=True)

    with open(args.file_list, "w") as listing:
        listing.write("\n".join(files) + "\n")


if __name__ == "__main__":
    main()
