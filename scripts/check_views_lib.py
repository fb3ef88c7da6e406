#!/usr/bin/env python3
# Timing model check

import argparse
import re
import sys

# Ports whose arcs are compared, with the clock they belong to
PORT_CLOCKS = [
    (re.compile(r"(in|out)_t"), "core_clk"),
    (re.compile(r"ring_(in|out)_"), "ring_clk"),
]
CLOCK_PORTS = {"core_clk", "ring_clk"}

# Largest difference between a model arc and the timing report, in ps.
# The setup and hold arcs sit at the tables' first index (zero slew, as in
# the report), so they differ by rounding alone. The clock-to-output arcs
# are read between load points that enclose the port load, up to 20 fF
# apart, and that interpolation was seen to add up to 0.7 ps at SS. A port
# driver counted into the arcs moves them by about 20 ps, and a model of
# the wrong corner by 100 ps or more.
DEFAULT_MARGIN = 1.0


class CheckError(Exception):
    pass


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')
    return pattern.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    tokens = liberty_tokens(text)
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise CheckError(f"Liberty: expected '{token}' at token {position}, found '{tokens[position]}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        return values

    def group_body(group):
        nonlocal position
        expect("{")
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(unquote(tokens[position]))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    child = Group(name, values)
                    group_body(child)
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.complex[name] = values
            else:
                raise CheckError(f"Liberty: cannot read '{name} {tokens[position]}' at token {position}")
        position += 1

    name = tokens[position]
    position += 1
    if name != "library":
        raise CheckError(f"Liberty: the file begins with '{name}', not a library")
    library = Group(name, arguments())
    group_body(library)
    return library


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def interpolate(axis, values, at):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and at > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    share = (at - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


class Tables:
    def __init__(self, library):
        self.templates = {}
        for template in library.children("lu_table_template"):
            variables = [template.attributes.get(f"variable_{n}") for n in (1, 2)]
            indices = [numbers(template.complex[f"index_{n}"][0]) if f"index_{n}" in template.complex else None
                       for n in (1, 2)]
            self.templates[template.name()] = (variables, indices)

    def value(self, table, at):
        values = [numbers(row) for row in table.complex["values"]]
        if table.name() == "scalar":
            return values[0][0]
        if table.name() not in self.templates:
            raise CheckError(f"Liberty: table template {table.name()} is not defined")
        variables, indices = self.templates[table.name()]
        indices = [numbers(table.complex[f"index_{n}"][0]) if f"index_{n}" in table.complex else indices[n - 1]
                   for n in (1, 2)]
        points = []
        for variable in variables:
            if variable is None:
                continue
            if variable not in at:
                raise CheckError(f"Liberty: no value given for the table variable {variable}")
            points.append(at[variable])
        if len(points) == 1:
            return interpolate(indices[0], values[0] if len(values) == 1 else [row[0] for row in values], points[0])
        rows = [interpolate(indices[1], row, points[1]) for row in values]
        return interpolate(indices[0], rows, points[0])


def cell_pins(cell):
    pins = {}
    buses = {}

    def walk(group, bus):
        for child in group.groups:
            if child.kind == "pin":
                for name in child.args:
                    pins[name] = (child, bus)
            elif child.kind == "bus":
                buses[child.name()] = child
                walk(child, child)

    walk(cell, None)
    return pins, buses


# netlist

def netlist_ports(path, top):
    with open(path) as source:
        text = source.read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"netlist: no module {top} in {path}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              match.group(1), re.M):
        for name in (part.strip() for part in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise CheckError(f"netlist: module {top} declares no ports")
    return ports


# timing report

ROW = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+([v^]\s+)?(.*\S)\s*$")


def report_sections(path):
    sections = {}
    name = None
    with open(path) as report:
        for line in report:
            match = re.match(r"^port (\S+) (setup|hold)$", line.rstrip("\n"))
            if match:
                name = (match.group(1), match.group(2))
                sections[name] = []
            elif name:
                sections[name].append(line.rstrip("\n"))
    if not sections:
        raise CheckError(f"report: {path} holds no port sections")
    return sections


def path_rows(lines, where):
    rows = []
    started = False
    for line in lines:
        if re.match(r"^\s*Delay\s+Time\s+Description", line):
            started = True
            continue
        if not started or not line.strip() or set(line.strip()) == {"-"}:
            continue
        if re.search(r"slack \((MET|VIOLATED)\)", line):
            break
        match = ROW.match(line)
        if not match:
            raise CheckError(f"report: cannot read the line '{line.strip()}' of {where}")
        delay, time, edge, text = match.groups()
        rows.append((float(delay) if delay else None, float(time), edge.strip() if edge else "", text))
    if not started:
        raise CheckError(f"report: {where} has no path")
    return rows


def path_clock(lines, where):
    for line in lines:
        match = re.match(r"^Path Group: (\S+)", line)
        if match:
            return match.group(1)
    raise CheckError(f"report: {where} names no path group")


def input_arc(lines, check, where):
    rows = path_rows(lines, where)
    texts = [row[3] for row in rows]
    if "data arrival time" not in texts or "input external delay" not in texts:
        raise CheckError(f"report: {where} is no path from an input port to a register")
    arrival_row = texts.index("data arrival time")
    at_port = rows[texts.index("input external delay")][1]
    data_delay = rows[arrival_row][1] - at_port
    capture = rows[arrival_row + 1:]
    if not capture or not re.match(r"clock \S+ \((rise|fall) edge\)", capture[0][3]):
        raise CheckError(f"report: {where} has no capture clock edge after the data arrival")
    edge_time = capture[0][1]
    capture_texts = [row[3] for row in capture]
    if "clock uncertainty" not in capture_texts:
        raise CheckError(f"report: {where} has no clock uncertainty line")
    at_register = capture[capture_texts.index("clock uncertainty") - 1][1]
    checks = [row for row in capture if re.search(rf"\b{check} time$", row[3])]
    if len(checks) != 1:
        raise CheckError(f"report: {where} has {len(checks)} {check} time lines")
    library = checks[0][0]
    latency = at_register - edge_time
    if check == "setup":
        return data_delay - latency - library
    return latency + library - data_delay


def output_arc(lines, where):
    rows = path_rows(lines, where)
    texts = [row[3] for row in rows]
    if "data arrival time" not in texts or not re.match(r"clock \S+ \((rise|fall) edge\)", texts[0]):
        raise CheckError(f"report: {where} is no path from a clock edge to an output port")
    return rows[texts.index("data arrival time")][1] - rows[0][1]


# checks

def constraint_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as source:
            for line in source:
                line = line.split("#", 1)[0].strip()
                match = re.match(r"set_load\s+(\S+)\s+\[all_outputs\]$", line)
                if match:
                    settings["load"] = float(match.group(1))
                match = re.match(r"set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+(\S+)$", line)
                if match:
                    settings[(match.group(1), match.group(2))] = float(match.group(3))
    missing = [str(key) for key in ("load", ("early", "cell"), ("early", "net"), ("late", "cell"), ("late", "net"))
               if key not in settings]
    if missing:
        raise CheckError(f"constraints: no {', '.join(missing)} found in {', '.join(paths)}")
    for side in ("early", "late"):
        if settings[(side, "cell")] != settings[(side, "net")]:
            raise CheckError(f"constraints: the {side} cell and net derates differ, so no one factor scales a path")
    return settings["load"], {side: settings[(side, "cell")] for side in ("early", "late")}


def model_arcs(pin, clock, tables, timing_types, early, load=0.0):
    values = []
    for timing in pin.children("timing"):
        if unquote(timing.attributes.get("related_pin", "")) != clock:
            continue
        if timing.attributes.get("timing_type") not in timing_types:
            continue
        if early is not None and ("sdf_cond" in timing.attributes) != early:
            continue
        for table in timing.groups:
            if table.kind in ("rise_constraint", "fall_constraint"):
                at = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
            elif table.kind in ("cell_rise", "cell_fall"):
                at = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
            else:
                continue
            values.append(tables.value(table, at))
    return values


def check_ports(cell, netlist, failures, say):
    pins, buses = cell_pins(cell)
    model = {}
    for name, (pin, bus) in pins.items():
        direction = pin.attributes.get("direction") or (bus.attributes.get("direction") if bus else None)
        model[name] = direction
    for name in sorted(set(netlist) - set(model)):
        failures.append(f"port {name} of the netlist is missing from the model")
    for name in sorted(set(model) - set(netlist)):
        failures.append(f"pin {name} of the model is no port of the netlist")
    for name in sorted(set(model) & set(netlist)):
        if model[name] != netlist[name]:
            failures.append(f"{name} is {model[name]} in the model and {netlist[name]} in the netlist")
    for name in sorted(CLOCK_PORTS):
        if name in pins and pins[name][0].attributes.get("clock") != "true":
            failures.append(f"{name} is no clock pin in the model")
    say(f"{len(model)} model pins against {len(netlist)} netlist ports")
    return pins


def check_arcs(pins, tables, sections, settings, margin, failures, say):
    port_load, derates = settings
    compared = 0
    worst = (0.0, "")
    for name in sorted(pins):
        clock = next((clock for pattern, clock in PORT_CLOCKS if pattern.match(name)), None)
        if clock is None:
            continue
        pin = pins[name][0]
        direction = pin.attributes.get("direction") or (pins[name][1].attributes.get("direction")
                                                         if pins[name][1] else None)
        for check in ("setup", "hold"):
            where = f"the {check} path of {name}"
            if (name, check) not in sections:
                raise CheckError(f"report: no section for {where}")
            lines = sections[(name, check)]
            if any("No paths found" in line for line in lines):
                failures.append(f"{name}: the report has no {check} path")
                continue
            reported_clock = path_clock(lines, where)
            if reported_clock != clock:
                failures.append(f"{name}: the {check} path is timed on {reported_clock}, not {clock}")
                continue
            if direction == "input":
                reported = input_arc(lines, check, where)
                arcs = model_arcs(pin, clock, tables, {f"{check}_rising"}, None)
                label = f"{check} to {clock}"
                value = max(arcs) if arcs else None
            else:
                # The delay arcs carry no derate, and the net that they
                # drive holds the pin's own capacitance, as at the chip.
                reported = output_arc(lines, where)
                load = port_load + float(pin.attributes.get("capacitance", 0.0))
                side = "late" if check == "setup" else "early"
                arcs = [arc * derates[side] for arc in
                        model_arcs(pin, clock, tables, {"rising_edge"}, check == "hold", load)]
                label = f"{side} clock-to-output from {clock}"
                value = (max(arcs) if check == "setup" else min(arcs)) if arcs else None
            if value is None:
                failures.append(f"{name}: the model has no {label}")
                continue
            difference = value - reported
            compared += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{name} {label}")
            if abs(difference) > margin:
                failures.append(f"{name}: {label} is {value:.2f} ps in the model and {reported:.2f} ps "
                                f"in the report ({difference:+.2f} ps)")
    say(f"{compared} arcs at the stream and ring ports compared, largest difference "
        f"{worst[0]:+.2f} ps ({worst[1] or 'none'}), margin {margin} ps")
    if compared == 0:
        failures.append("no arc was compared")


def main():
    parser = argparse.ArgumentParser(description="Check a timing model of the block against its port report")
    parser.add_argument("--model", required=True, help="Liberty model of the block")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--report", required=True, help="port paths reported in the model's session")
    parser.add_argument("--sdc", required=True, nargs="+", help="constraints of that session")
    parser.add_argument("--top", default="qep")
    parser.add_argument("--margin", type=float, default=DEFAULT_MARGIN, help="largest difference in ps")
    args = parser.parse_args()

    prefix = f"check model {args.model.rsplit('/', 1)[-1]}:"

    def say(text):
        print(f"{prefix} {text}", flush=True)

    failures = []
    try:
        with open(args.model) as source:
            library = parse_liberty(source.read())
        if library.attributes.get("time_unit") != "1ps" or library.complex.get("capacitive_load_unit") != ["1", "fF"]:
            raise CheckError("Liberty: the model's units are not ps and fF")
        cells = [cell for cell in library.children("cell") if cell.name() == args.top]
        if len(cells) != 1:
            raise CheckError(f"Liberty: {len(cells)} cells named {args.top}")
        say(f"library {library.name()} read, cell {args.top}")
        pins = check_ports(cells[0], netlist_ports(args.netlist, args.top), failures, say)
        settings = constraint_settings(args.sdc)
        say(f"port load {settings[0]} fF, derates {settings[1]['early']} early and {settings[1]['late']} late")
        check_arcs(pins, Tables(library), report_sections(args.report), settings, args.margin, failures, say)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        failures.append(f"cannot check: {error}")
    for failure in failures[:40]:
        print(f"{prefix} FAIL {failure}")
    if len(failures) > 40:
        print(f"{prefix} and {len(failures) - 40} more like these")
    if failures:
        print(f"{prefix} {len(failures)} failures")
        return 1
    say("passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
