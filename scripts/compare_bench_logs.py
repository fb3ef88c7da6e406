#!/usr/bin/env python3
"""Compare the testbench logs of two sign-off bench runs, run by run.

Each BEFORE and AFTER is a sign-off output folder (or its bench/ folder)
that holds run.*.log and run.*.log.cmd for every bench run. A run passes
when its command line names the same plusargs and its log is the same line
for line, except the simulator's own figures of wall time, speed, CPU time
and memory in its closing report. Every run in either folder is compared;
a run found in only one, a log without the bench's verdict, or any other
difference fails.

    compare_bench_logs.py --pair LABEL BEFORE AFTER [--pair ...]
                          [--shift LABEL:FILE:LINE:BY ...] [--rst OUT]

--shift LABEL:FILE:LINE:BY says that in the pair LABEL the source FILE
gained BY lines above its line LINE between the two runs: a reference
FILE:N in a log before, with N at least LINE, is then read as FILE:N+BY. With --rst the table of the
comparison is written as reStructuredText.
"""

import argparse
import hashlib
import pathlib
import re
import sys

# the simulator's closing figures, which vary from run to run
VARYING = [
    (re.compile(r"walltime [0-9.]+ s; speed [0-9.]+ [a-z]+/s"), "walltime - s; speed - /s"),
    (re.compile(r"cpu [0-9.]+ s on (\d+) threads?; allocated [0-9]+ [KMG]B"), r"cpu - s on \1 threads; allocated - MB"),
]
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b")


def bench_folder(path):
    path = pathlib.Path(path)
    return path / "bench" if (path / "bench").is_dir() else path


def shifted(line, shifts):
    for name, first, by in shifts:
        def move(match):
            number = int(match.group(2))
            return f"{match.group(1)}:{number + by if number >= first else number}"
        line = re.sub(r"(\b" + re.escape(name) + r"):(\d+)", move, line)
    return line


def normalized(path, shifts=()):
    lines = []
    for line in path.read_text(errors="replace").splitlines():
        for pattern, replacement in VARYING:
            line = pattern.sub(replacement, line)
        lines.append(shifted(line, shifts))
    return lines


def plusargs(path):
    words = path.read_text().split()
    return [word for word in words if word.startswith("+") and not word.startswith("+verilator+seed")] + \
        [word for word in words if word.startswith("+verilator+seed")]


def compare(label, before, after, shifts):
    rows, failures = [], []
    before, after = bench_folder(before), bench_folder(after)
    names_before = {p.name for p in before.glob("run.*.log")}
    names_after = {p.name for p in after.glob("run.*.log")}
    if not names_before:
        failures.append(f"{label}: no run logs in {before}")
    for name in sorted(names_before ^ names_after):
        failures.append(f"{label}: {name} is in only one of the two runs")
    for name in sorted(names_before & names_after):
        log_before, log_after = normalized(before / name, shifts), normalized(after / name)
        cmd_before, cmd_after = before / (name + ".cmd"), after / (name + ".cmd")
        problems = []
        if not cmd_before.is_file() or not cmd_after.is_file():
            problems.append("command line missing")
        elif plusargs(cmd_before) != plusargs(cmd_after):
            problems.append(f"plusargs differ: {' '.join(plusargs(cmd_before))} / {' '.join(plusargs(cmd_after))}")
        if not any(VERDICT.search(line) for line in log_before):
            problems.append("no verdict in the log before")
        if log_before != log_after:
            for number, (a, b) in enumerate(zip(log_before + [""] * len(log_after), log_after + [""] * len(log_before)), 1):
                if a != b:
                    problems.append(f"first difference at line {number}: {a[:80]!r} / {b[:80]!r}")
                    break
        digest = hashlib.md5("\n".join(log_before).encode()).hexdigest()[:12]
        test = name[len("run."):-len(".log")]
        args = " ".join(plusargs(cmd_before)) if cmd_before.is_file() else "-"
        rows.append((label, test, args, len(log_before), digest, "same" if not problems else "DIFFERENT"))
        for problem in problems:
            failures.append(f"{label}: {name}: {problem}")
    return rows, failures


def rst_table(rows):
    header = ("Bench", "Run", "Plusargs", "Lines", "Log digest", "Before and after")
    cells = [header] + [tuple(str(c) for c in row) for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    out = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        out.append(" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "BEFORE", "AFTER"))
    parser.add_argument("--shift", action="append", default=[], metavar="LABEL:FILE:LINE:BY")
    parser.add_argument("--rst", help="write the table here")
    args = parser.parse_args()
    shifts = {}
    for shift in args.shift:
        label, name, first, by = shift.split(":")
        shifts.setdefault(label, []).append((name, int(first), int(by)))
    rows, failures = [], []
    for label, before, after in args.pair:
        pair_rows, pair_failures = compare(label, before, after, shifts.get(label, []))
        rows += pair_rows
        failures += pair_failures
    for label, test, plus, lines, digest, verdict in rows:
        print(f"bench logs: {label} {test}: {lines} lines, {verdict}")
    for failure in failures:
        print(f"bench logs: FAIL {failure}")
    if args.rst:
        pathlib.Path(args.rst).write_text(
            ".. generated by scripts/compare_bench_logs.py; do not edit\n\n" + rst_table(rows))
    if failures:
        return 1
    print(f"bench logs: PASS {len(rows)} runs the same before and after")
    return 0


if __name__ == "__main__":
    sys.exit(main())
