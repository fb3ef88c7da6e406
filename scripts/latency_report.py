#!/usr/bin/env python3
# Read-to-buffer latency report

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# bench lines that carry the latency
CHUNK = re.compile(r"^cycle (\d+): chunk (\d+), query (.+): row (\d+) on the output (\d+) cycles after the last beat, "
                   r"read to buffer write (-?\d+) cycles$")
QUERY = re.compile(r"^query (.+): read to buffer write (-?\d+) cycles, (\d+) chunks measured$")
FIGURE = re.compile(r"^FIGURE latency_cycles (-?\d+)$")
HEADER = re.compile(r"^test (\S+), seed (-?\d+)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b")
MENTION = re.compile(r"read to buffer write|latency", re.I)

# offset check lines
OFFSET_EXPECTED = re.compile(r"^latency offset: expecting an offset of (-?\d+) cycles")
OFFSET_CHUNK = re.compile(r"^cycle \d+: chunk (\d+), (.+): row (\d+) read at edge (\d+), written at edge (\d+) "
                          r"\((-?\d+) cycles\); last beat at edge (\d+), row on the port at edge (\d+); "
                          r"port (-?\d+) - 5 = (-?\d+), offset (-?\d+) \((-?\d+) \+ (-?\d+)\)$")
OFFSET_BUSY = re.compile(r"^cycle \d+: chunk (\d+), (.+): checked at the macro pins only, the block was busy$")
OFFSET_SETTING = re.compile(r"^OFFSET setting (.+): (\d+) chunks, (\d+) rows written, macro pins (-?\d+) to (-?\d+) "
                            r"cycles, (\d+) chunks at the ports, port (-?\d+) to (-?\d+), offset (-?\d+) to (-?\d+)$")
OFFSET_PASS = re.compile(r"^OFFSET PASS (\d+) chunks, offset (-?\d+)$")

# cycles between the port figure and the read-to-write latency
PORT_OFFSET = 5
READ_TO_WRITE = 21

# The gate-level runs start three times from random values and once from ones.
STARTS = ("seed1", "seed2", "seed3", "ones")

GROUPS = {
    "bench": ("RTL", "bench runs"),
    "coverage": ("RTL", "coverage runs"),
    "mutants": ("RTL", "mutant check, no mutant active"),
    "synth": ("synthesized netlist", "gate-level runs"),
    "final": ("routed netlist", "gate-level runs"),
    "activity": ("routed netlist", "power workload"),
}

errors = []


def error(message):
    errors.append(message)


def fail_now(message):
    print(f"latency report: FAIL {message}", flush=True)
    sys.exit(1)


def run_names(design):
    try:
        plusargs = json.loads(Path(design).read_text())["bench"]["plusargs"]
    except (OSError, ValueError, KeyError) as problem:
        fail_now(f"cannot read the bench runs from {design}: {problem}")
    names = []
    for entry in plusargs:
        words = [word.lstrip("+") for word in entry.split()]
        names.append(",".join(words))
    return names


def group_logs(group, run):
    if group == "bench":
        return [("", f"bench/run.{run}.log")]
    if group == "coverage":
        return [("", f"coverage/line0/{run}.log")]
    if group == "mutants":
        return [("", f"mutants/bench0/{run}.log"), ("again", f"mutants/bench0/{run}.again.log")]
    if group in ("synth", "final"):
        return [(start, f"gatesim/{group}/run.{run}.{start}.log") for start in STARTS]
    if group == "activity":
        return [("", "activity/run.log")] if "workload" in run else []
    raise ValueError(group)


def parse_bench_log(path, run):
    name = str(path)
    try:
        lines = path.read_text(errors="replace").splitlines()
    except OSError as problem:
        error(f"{name}: cannot be read ({problem.strerror})")
        return None
    expected = dict(word.split("=", 1) for word in run.split(","))
    log = {"chunks": [], "queries": {}, "figure": None, "verdict": None}
    header = HEADER.match(lines[0]) if lines else None
    if not header:
        error(f"{name}: does not start with the bench's test line")
        return None
    if header.group(1) != expected.get("test") or header.group(2) != expected.get("seed", "1"):
        error(f"{name}: is the log of test {header.group(1)} seed {header.group(2)}, not of {run}")
        return None
    for number, line in enumerate(lines[1:], start=2):
        match = CHUNK.match(line)
        if match:
            port, row, latency = int(match.group(5)), int(match.group(4)), int(match.group(6))
            if port - row - PORT_OFFSET != latency:
                error(f"{name}:{number}: row {row} at {port} cycles gives {port - row - PORT_OFFSET}, "
                      f"the line says {latency}")
            log["chunks"].append({"chunk": int(match.group(2)), "query": match.group(3), "row": row,
                                  "port": port - row, "latency": latency})
            continue
        match = QUERY.match(line)
        if match:
            value, count = int(match.group(2)), int(match.group(3))
            query = log["queries"].setdefault(match.group(1), {"first": value, "count": 0})
            query["count"] += count
            continue
        match = FIGURE.match(line)
        if match:
            log["figure"] = int(match.group(1))
            continue
        if VERDICT.match(line):
            if MENTION.search(line):
                error(f"{name}:{number}: the bench reports a latency fault: {line}")
            if line == "BENCH PASS" or line.startswith("BENCH FAIL:"):
                log["verdict"] = line
            continue
        if MENTION.search(line):
            error(f"{name}:{number}: unparsed line where a latency should be: {line}")

    # the summaries must account for every chunk line
    if log["verdict"] is None:
        error(f"{name}: ends before the bench's verdict, so the log is cut short")
    if not log["chunks"]:
        error(f"{name}: no chunk was measured, the run has no latency")
    if log["figure"] is None:
        error(f"{name}: has no FIGURE latency_cycles line")
    for query in sorted({chunk["query"] for chunk in log["chunks"]}):
        measured = [chunk for chunk in log["chunks"] if chunk["query"] == query]
        summary = log["queries"].get(query)
        if summary is None:
            error(f"{name}: configuration {query} has chunk lines and no summary line")
        elif summary["count"] != len(measured) or summary["first"] != measured[0]["latency"]:
            error(f"{name}: configuration {query} sums up {summary['count']} chunks at {summary['first']} cycles, "
                  f"the log has {len(measured)} from {measured[0]['latency']}")
    for query in log["queries"]:
        if not any(chunk["query"] == query for chunk in log["chunks"]):
            error(f"{name}: configuration {query} has a summary line and no chunk line")
    if log["chunks"] and log["figure"] is not None:
        highest = max(chunk["latency"] for chunk in log["chunks"])
        if log["figure"] != highest:
            error(f"{name}: FIGURE latency_cycles {log['figure']} is not the highest chunk figure {highest}")
    return log


def parse_offset_log(path):
    name = str(path)
    try:
        lines = path.read_text(errors="replace").splitlines()
    except OSError as problem:
        error(f"{name}: cannot be read ({problem.strerror})")
        return None
    result = {"expected": None, "chunks": [], "busy": 0, "settings": [], "passed": None}
    for number, line in enumerate(lines, start=1):
        match = OFFSET_EXPECTED.match(line)
        if match:
            result["expected"] = int(match.group(1))
            continue
        match = OFFSET_CHUNK.match(line)
        if match:
            values = [int(match.group(index)) for index in (3, 6, 9, 11, 12, 13)]
            result["chunks"].append(dict(zip(("row", "interval", "port", "offset", "lead", "tail"), values),
                                         setting=match.group(2)))
            continue
        if OFFSET_BUSY.match(line):
            result["busy"] += 1
            continue
        match = OFFSET_SETTING.match(line)
        if match:
            values = [int(match.group(index)) for index in range(2, 11)]
            keys = ("chunks", "rows", "interval_low", "interval_high", "measured", "port_low", "port_high",
                    "offset_low", "offset_high")
            result["settings"].append(dict(zip(keys, values), name=match.group(1)))
            continue
        match = OFFSET_PASS.match(line)
        if match:
            result["passed"] = int(match.group(1))
            continue
        if "FAIL" in line:
            error(f"{name}:{number}: the offset check failed: {line}")
        elif line.startswith("OFFSET") or re.match(r"^cycle \d+: chunk", line):
            error(f"{name}:{number}: unparsed line of the offset check: {line}")
    if result["expected"] is None:
        error(f"{name}: does not say which offset it expected")
    elif result["expected"] != PORT_OFFSET:
        error(f"{name}: the check expected an offset of {result['expected']}, not {PORT_OFFSET}")
    if result["passed"] is None:
        error(f"{name}: has no OFFSET PASS line")
    if not result["settings"] or not result["chunks"]:
        error(f"{name}: has no settings or no chunk measured at both ends")
    return result


def parse_offset_bad_log(path):
    name = str(path)
    try:
        text = path.read_text(errors="replace")
    except OSError as problem:
        error(f"{name}: cannot be read ({problem.strerror})")
        return None
    expected = re.search(r"^latency offset: expecting an offset of (-?\d+) cycles", text, re.M)
    misses = re.findall(r"^latency offset: FAIL .*: port figure (-?\d+) less the macro interval (-?\d+) is (-?\d+), "
                        r"expected offset (-?\d+)$", text, re.M)
    if not expected or int(expected.group(1)) == PORT_OFFSET:
        error(f"{name}: the bad case does not expect a wrong offset")
        return None
    if not re.search(r"^OFFSET FAIL \d+ errors$", text, re.M) or not misses:
        error(f"{name}: the bad case did not fail on the offset")
        return None
    return {"expected": int(expected.group(1)), "misses": len(misses)}


def git(*words):
    try:
        done = subprocess.run(["git", *words], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as problem:
        fail_now(f"git {' '.join(words)} failed: {problem}")
    return done.stdout.strip()


def span(values):
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low} to {high}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Collect the read-to-buffer latency of every bench run of a sign-off.")
    parser.add_argument("--signoff", required=True, help="sign-off output folder, such as build/signoff/qep")
    parser.add_argument("--run", required=True, help="name of the sign-off run, such as signoff-4")
    parser.add_argument("--commit", help="commit the sign-off run was made of (default: HEAD)")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--groups", default=",".join(GROUPS), help="comma-separated, from " + ", ".join(GROUPS))
    parser.add_argument("--offset-log", required=True, help="log of the offset check at the macro pins")
    parser.add_argument("--offset-bad-log", help="log of the same check told to expect a wrong offset")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.signoff)
    if not folder.is_dir():
        fail_now(f"no sign-off output folder {folder}")
    groups = [group for group in args.groups.split(",") if group]
    for group in groups:
        if group not in GROUPS:
            fail_now(f"unknown group {group}")
    runs = run_names(args.design)
    print(f"latency report: reading {len(runs)} runs in {len(groups)} groups of {folder}", flush=True)

    # read every log of every group
    logs = []
    for group in groups:
        count = 0
        for run in runs:
            for label, relative in group_logs(group, run):
                path = folder / relative
                if not path.is_file():
                    error(f"{path}: missing")
                    continue
                log = parse_bench_log(path, run)
                count += 1
                if log:
                    logs.append(dict(log, group=group, run=run, label=label, path=relative))
                    figures = span([chunk["latency"] for chunk in log["chunks"]]) if log["chunks"] else "no"
                    print(f"latency report: {relative}: {len(log['chunks'])} chunks, {figures} cycles", flush=True)
        print(f"latency report: {group}: {count} logs", flush=True)
    offset = parse_offset_log(Path(args.offset_log))
    offset_bad = parse_offset_bad_log(Path(args.offset_bad_log)) if args.offset_bad_log else None
    if errors:
        for message in errors:
            print(f"latency report: FAIL {message}", flush=True)
        print(f"latency report: FAIL {len(errors)} problems, no report written", flush=True)
        sys.exit(1)

    head = git("rev-parse", "--short", "HEAD")
    commit = args.commit or head
    commit = git("rev-parse", "--short", commit)
    sources = ("rtl", "models", "tb/qep_model.sv")
    local_rtl = git("status", "--porcelain", "--", *sources)
    same_rtl = subprocess.run(["git", "diff", "--quiet", commit, head, "--", *sources]).returncode == 0
    mutant_runs = len(list(folder.glob("mutants/runs/*.log")))

    # figures by group, run and configuration
    chunks = [dict(chunk, group=log["group"], run=log["run"]) for log in logs for chunk in log["chunks"]]
    latencies = [chunk["latency"] for chunk in chunks]
    ports = [chunk["port"] for chunk in chunks]
    configurations = {}
    for chunk in chunks:
        configurations.setdefault((chunk["run"], chunk["query"]), []).append(chunk)
    spread = max(latencies) - min(latencies)
    uneven = [key for key, items in configurations.items() if len({item["latency"] for item in items}) > 1]
    failed = [log for log in logs if log["verdict"] != "BENCH PASS"]
    print(f"latency report: {len(logs)} logs, {len(configurations)} configurations, {len(chunks)} chunks, "
          f"latency {span(latencies)} cycles, spread {spread}", flush=True)

    text = []
    text.append(".. Generated by scripts/latency_report.py, do not edit. Rebuild it with make latency-report.")
    text.append("")
    text.append("Read-to-buffer latency")
    text.append("======================")
    text.append("")
    text.append(f"This report is generated by ``scripts/latency_report.py`` from the bench logs of sign-off run "
                f"{args.run}, made of commit ``{commit}``. It collects the read-to-buffer latency that the "
                f"testbench measures at the ports, for every configuration of every bench run that the sign-off "
                f"makes on the RTL and on both netlists.")
    text.append("")
    text.append(f"The latency is {span(latencies)} cycles in all {len(chunks)} measured chunks of "
                f"{len(configurations)} configurations, read from {len(logs)} logs. The spread over all of them "
                f"is {spread} cycles, and {len(uneven)} configurations differ between runs or chunks. The port "
                f"interval, from the last accepted beat to the first surviving row less that row's number, is "
                f"{span(ports)} cycles, and the latency is that interval less {PORT_OFFSET}, as the Mangaia-QEP "
                f"interface gives in its section Latency.")
    if failed:
        text.append("")
        text.append("These runs did not end in ``BENCH PASS``: " +
                    ", ".join(f"{log['path']} ({log['verdict']})" for log in failed) + ".")
    text.append("")

    text.append("Runs")
    text.append("----")
    text.append("")
    text.append("Each group is one kind of run that the sign-off makes. A gate-level run is repeated from three "
                "random starts and from all ones, and the mutant check runs each test twice without a mutant, "
                "the second time from random values.")
    text.append("")
    rows = []
    for group in groups:
        items = [chunk for chunk in chunks if chunk["group"] == group]
        group_logs_read = [log for log in logs if log["group"] == group]
        design, kind = GROUPS[group]
        rows.append([group, design, kind, len(group_logs_read), len({(item["run"], item["query"]) for item in items}),
                     len(items), span([item["latency"] for item in items])])
    text.append(table(["Group", "Design", "Kind", "Logs", "Configurations", "Chunks", "Latency"], rows))
    text.append("")
    rows = []
    for run in runs:
        row = [run]
        for group in groups:
            values = [chunk["latency"] for chunk in chunks if chunk["run"] == run and chunk["group"] == group]
            row.append(span(values) if values else "not run")
        rows.append(row)
    text.append("Latency in cycles by bench run and group, over every log and chunk of that run. The power "
                "workload runs only the workload test.")
    text.append("")
    text.append(table(["Bench run"] + groups, rows))
    text.append("")

    text.append("Configurations")
    text.append("--------------")
    text.append("")
    text.append("A configuration is a query of one bench run, named as the bench names it. Logs counts the logs "
                "that measured it, and Chunks the measured chunks in all of them.")
    text.append("")
    rows = []
    for (run, query), items in configurations.items():
        values = [item["latency"] for item in items]
        measured_in = sum(1 for log in logs if log["run"] == run and any(c["query"] == query for c in log["chunks"]))
        rows.append([run, query, measured_in, len(items), span(values), max(values) - min(values)])
    text.append(table(["Bench run", "Configuration", "Logs", "Chunks", "Latency", "Spread"], rows))
    text.append("")

    text.append("Offset at the macro pins")
    text.append("------------------------")
    text.append("")
    text.append(f"The port figure rests on a fixed offset of {PORT_OFFSET} cycles, 3 from the last accepted beat "
                f"to the column-buffer read and 2 from the output-buffer write to ``out_tvalid``. The offset check "
                f"(``tests/latency_offset_tb.sv``, ``make latency-offset``) measures it once in an RTL run of the "
                f"simulator. It drives the block at its pins as the testbench does, and every row carries a tag of "
                f"its chunk and row in column 0, which output lane 0 passes in every setting. Each row is followed "
                f"at the macro pins:")
    text.append("")
    text.append(table(["Event", "Macros", "Pins", "Row taken from"], [
        ["column-buffer read", "16 ``fakeram7_256x32``", "``ce_in`` 1, ``we_in`` 0",
         "bank addresses, checked against the tag on ``rd_out`` one edge later"],
        ["output-buffer write", "4 ``fakeregfile_64x64``", "``wen_in`` 1",
         "the tag in ``wdata_in``, or zeros for a dropped row 255"],
    ]))
    text.append("")
    text.append(f"Every row must be written {READ_TO_WRITE} cycles after its read, and every written row must be "
                f"one that the reference model keeps. For each chunk that met an idle block, the port interval less "
                f"the macro interval of its first surviving row must be {PORT_OFFSET}.")
    text.append("")
    if same_rtl and not local_rtl:
        where = (f"The check ran on the RTL, macro models and reference model of commit ``{head}``, which are "
                 f"the same as in "
                 f"commit ``{commit}``." if head != commit else f"The check ran on the RTL of commit ``{commit}``.")
    elif local_rtl:
        where = f"The check ran on commit ``{head}`` with local changes to the RTL or models."
    else:
        where = f"The check ran on commit ``{head}``, whose RTL or models differ from commit ``{commit}``."
    text.append(where)
    text.append("")
    rows = []
    for setting in offset["settings"]:
        rows.append([setting["name"], setting["chunks"], setting["rows"],
                     span([setting["interval_low"], setting["interval_high"]]), setting["measured"],
                     span([setting["port_low"], setting["port_high"]]),
                     span([setting["offset_low"], setting["offset_high"]])])
    text.append(table(["Setting", "Chunks", "Rows", "Macro pins", "At the ports", "Port", "Offset"], rows))
    text.append("")
    leads = [chunk["lead"] for chunk in offset["chunks"]]
    tails = [chunk["tail"] for chunk in offset["chunks"]]
    if offset_bad:
        bad = (f"The same check told to expect an offset of {offset_bad['expected']} failed on "
               f"{offset_bad['misses']} chunks (``make latency-offset-bad``).")
    else:
        bad = "The same check told to expect a wrong offset was not run for this report."
    text.append(f"Rows counts the rows written to the output buffer, each checked at the macro pins, and At the "
                f"ports the chunks whose port interval was compared. In those {len(offset['chunks'])} chunks the "
                f"offset splits into {span(leads)} cycles before the read and {span(tails)} after the write. The "
                f"other {offset['busy']} chunks came in while the block was busy, some of them with ``out_tready`` "
                f"low at random, and were checked at the macro pins only. {bad}")
    text.append("")
    text.append("The offset was not checked this way for:")
    text.append("")
    text.append("- the netlists, whose logs give the port figure alone, with the offset taken as given")
    text.append("- the configurations of the sign-off's bench runs, whose rows carry no tag. The settings above "
                "cover a stage-4 cell and a tap as predicate, delays of 0, 12, 19 and 31, a dropped row 255 and "
                "a chunk with no row kept.")
    text.append("- markers of discarded chunks, which read no macro")
    text.append("- a chunk that meets a busy reader or a held output register, whose lead or tail is longer and "
                "which the bench does not measure")
    text.append("")

    text.append("Logs not read")
    text.append("-------------")
    text.append("")
    left = [group for group in GROUPS if group not in groups]
    text.append(f"The {mutant_runs} logs of mutant runs under ``mutants/runs`` are not read, because each runs a "
                f"design with one planted change. Build and compile logs hold no bench output." +
                (f" The groups {', '.join(left)} were left out on the command line." if left else ""))

    Path(args.out).write_text("\n".join(text) + "\n")
    print(f"latency report: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
