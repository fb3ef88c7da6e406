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


# Elements of a routing statement list: wires, vias and patches, each
# with the points at which it touches others
def parse_wiring(lines):
    elements = []
    for line in lines:
        text = line.strip()
        text = re.sub(r"^(\+ ROUTED|NEW)\s+", "", text)
        tokens = re.findall(r"\(\s*[^()]*\)|\S+", text)
        layer = tokens[0]
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    elements.append(("wire", layer, point, (x, y)))
                point = (x, y)
            elif token == "RECT":
                elements.append(("patch", layer, point, tokens[index + 1]))
                index += 1
            else:
                match = re.match(r"^VIA(\d)(\d)", token)
                if not match:
                    fail(f"unknown element {token} in {text[:60]}")
                low, high = f"M{match.group(1)}", f"M{match.group(2)}"
                if layer not in (low, high):
                    fail(f"via {token} on {layer} in {text[:60]}")
                elements.append(("via", token, point, (low, high)))
                layer = high if layer == low else low
            index += 1
    return elements


# Points of released wiring, by layer
def wiring_points(lines):
    points = set()
    for kind, name, first, second in parse_wiring(lines):
        if kind == "wire":
            points |= {(name, first), (name, second)}
        elif kind == "via":
            points |= {(second[0], first), (second[1], first)}
    return points


# A branch's wiring as statements that each start where the net already
# reaches: from a point of the released wiring on the joined segment
# through the branch, so that readers join every piece into one tree
def ordered_branch(branch, branch_lines, released_lines, segment):
    layer, x1, y1, x2, y2 = segment
    inside = lambda point: x1 <= point[0] <= x2 and y1 <= point[1] <= y2
    elements = parse_wiring(branch_lines)
    released = {point for point in wiring_points(released_lines) if point[0] == layer and inside(point[1])}
    landings = set()
    for kind, name, first, second in elements:
        if kind == "wire" and name == layer:
            landings |= {point for point in (first, second) if inside(point)}
        elif kind == "via" and layer in second and inside(first):
            landings.add(first)
    if not landings or not released:
        fail(f"branch {branch} does not land on its segment, or the segment has no released point")
    # Sorted, so that ties fall the same way in every run
    start, landing = min(((a[1], b) for a in sorted(released) for b in sorted(landings)),
                         key=lambda pair: (abs(pair[0][0] - pair[1][0]) + abs(pair[0][1] - pair[1][1]), pair))
    statements = []
    if start != landing:
        if start[0] != landing[0] and start[1] != landing[1]:
            fail(f"branch {branch} lands off the line of its segment")
        statements.append(f"NEW {layer} ( {start[0]} {start[1]} ) ( {landing[0]} {landing[1]} )")
    reached = {(layer, start), (layer, landing)}
    pending = list(elements)
    while pending:
        progress = False
        for element in list(pending):
            kind, name, first, second = element
            if kind == "wire":
                if (name, first) in reached or (name, second) in reached:
                    a, b = (first, second) if (name, first) in reached else (second, first)
                    statements.append(f"NEW {name} ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )")
                    reached.add((name, b))
                else:
                    continue
            elif kind == "via":
                low, high = second
                if (low, first) in reached or (high, first) in reached:
                    side = low if (low, first) in reached else high
                    statements.append(f"NEW {side} ( {first[0]} {first[1]} ) {name}")
                    reached |= {(low, first), (high, first)}
                else:
                    continue
            else:
                if (name, first) not in reached:
                    continue
                statements.append(f"NEW {name} ( {first[0]} {first[1]} ) RECT {second}")
            pending.remove(element)
            progress = True
        if not progress:
            fail(f"branch {branch} has {len(pending)} pieces that do not join the rest")
    return statements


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
    for branch, name, *segment in branches:
        if branch not in scratch or name not in entries:
            fail(f"branch {branch} or its net {name} is missing")
        _, _, branch_wiring = split_entry(scratch[branch])
        if not branch_wiring:
            fail(f"branch {branch} has no wiring")
        released_wiring = split_entry(entries[name])[2]
        if not released_wiring:
            fail(f"released net {name} has no wiring to join")
        base = changed.get(name)
        if base is None:
            base = entries[name][:-1] + [re.sub(r"\s*;\s*$", "", entries[name][-1])]
        segment = [segment[0]] + [int(value) for value in segment[1:]]
        base += ["      " + statement for statement in
                 ordered_branch(branch, branch_wiring, released_wiring, segment)]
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
