#!/usr/bin/env python3
# New wiring spliced into the mapped DEF

import argparse
import re
import sys


def fail(message):
    print(f"flags splice: FAIL {message}", flush=True)
    sys.exit(1)


# Net entries of a DEF's NETS section, by name, with the lines around them
def read_nets(path):
    lines = open(path).read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        fail(f"{path} has no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if current is None:
            if not match:
                fail(f"{path}: unparsed line in NETS: {line[:80]}")
            current = [match.group(1), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            entries[current[0]] = current[1]
            order.append(current[0])
            current = None
    if current is not None:
        fail(f"{path}: net {current[0]} has no end")
    return lines, start, end, entries, order


# Connections of an entry and its routing lines
def split_entry(lines):
    text = "\n".join(lines)
    routed = text.find("+ ROUTED")
    head = text if routed < 0 else text[:routed]
    connections = sorted(re.findall(r"\( (\S+) (\S+) \)", head))
    wiring = [] if routed < 0 else text[routed:].rstrip().rstrip(";").rstrip().split("\n")
    return connections, head.rstrip().rstrip(";").rstrip(), wiring


def read_plan(path):
    plan = {}
    for line in open(path):
        match = re.match(r"^set (\w+) \{(.*)\}$", line.strip())
        if match:
            plan[match.group(1)] = match.group(2)
    for name in ("route_new", "route_whole"):
        if name not in plan:
            fail(f"{path} has no {name}")
    return plan["route_new"].split(), plan["route_whole"].split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True, help="the mapped DEF with the released wiring")
    parser.add_argument("--scratch", required=True, help="the scratch session's DEF with the new wiring")
    parser.add_argument("--plan", required=True, help="route classes of the mapping stage")
    parser.add_argument("--branches", required=True, help="branch nets and the released nets that they join")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines, start, end, entries, order = read_nets(args.map)
    _, _, _, scratch, _ = read_nets(args.scratch)
    route_new, route_whole = read_plan(args.plan)
    branches = [line.split() for line in open(args.branches) if line.strip()]
    print(f"flags splice: {len(entries)} nets in {args.map}, {len(route_new)} new, {len(route_whole)} routed again, "
          f"{len(branches)} branches", flush=True)

    # Whole nets take the scratch session's wiring
    changed = {}
    for name in route_new + route_whole:
        if name not in entries or name not in scratch:
            fail(f"net {name} is missing from one of the DEFs")
        connections, head, wiring = split_entry(entries[name])
        scratch_connections, _, scratch_wiring = split_entry(scratch[name])
        if connections != scratch_connections:
            fail(f"net {name} connects differently in the two DEFs")
        if not scratch_wiring:
            fail(f"net {name} has no wiring in {args.scratch}")
        changed[name] = [head] + ["      " + line.strip() for line in scratch_wiring]

    # A branch's wiring goes on after its released net's own
    for branch, name in branches:
        if branch not in scratch or name not in entries:
            fail(f"branch {branch} or its net {name} is missing")
        _, _, branch_wiring = split_entry(scratch[branch])
        if not branch_wiring:
            fail(f"branch {branch} has no wiring")
        base = changed.get(name)
        if base is None:
            if not split_entry(entries[name])[2]:
                fail(f"released net {name} has no wiring to join")
            base = entries[name][:-1] + [re.sub(r"\s*;\s*$", "", entries[name][-1])]
        first = branch_wiring[0].strip()
        if not first.startswith("+ ROUTED "):
            fail(f"branch {branch} wiring starts with {first[:40]}")
        base.append("      NEW " + first[len("+ ROUTED "):])
        base += ["      " + line.strip() for line in branch_wiring[1:]]
        changed[name] = base

    with open(args.out, "w") as out:
        out.write("\n".join(lines[:start + 1]) + "\n")
        for name in order:
            if name in changed:
                out.write("\n".join(changed[name]) + " ;\n")
            else:
                out.write("\n".join(entries[name]) + "\n")
        out.write("\n".join(lines[end:]))
    print(f"flags splice: {len(changed)} nets take new wiring, written to {args.out}", flush=True)


if __name__ == "__main__":
    main()
