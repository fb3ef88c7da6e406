# Verdict of a wrap flags proof

import argparse
import csv
import io
import re
import subprocess
import sys
from pathlib import Path

KINDS = {"prove": "ASSERT", "cover": "COVER"}


def fail(message):
    print(f"wrap flags: FAIL {message}")
    return 1


def wrapper_labels(wrapper, kind):
    keyword = "assert" if kind == "ASSERT" else "cover"
    pattern = re.compile(rf"^\s*(\w+):\s*{keyword}\s*\(", re.MULTILINE)
    return set(pattern.findall(Path(wrapper).read_text()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="work folder of one task")
    parser.add_argument("--mode", required=True, choices=sorted(KINDS))
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--exit-code", type=int, required=True, help="exit code of the run")
    parser.add_argument("--expect-fail", default="", help="labels that must fail, comma-separated")
    args = parser.parse_args()

    run = Path(args.run)
    kind = KINDS[args.mode]
    expect_fail = set(filter(None, args.expect_fail.split(",")))
    errors = 0

    # read the task's verdict and mode
    status_file = run / "status"
    if not status_file.is_file():
        return fail(f"{status_file} is missing, so the run did not finish")
    status = status_file.read_text().split()
    verdict = status[0] if status else "EMPTY"
    config = (run / "config.sby").read_text() if (run / "config.sby").is_file() else ""
    if not re.search(rf"^mode\s+{args.mode}\s*$", config, re.MULTILINE):
        errors += fail(f"{run} did not run in {args.mode} mode")

    # hold the start state to free registers without assumptions
    model = run / "model" / "design.il"
    if not model.is_file():
        return fail(f"{model} is missing")
    text = model.read_text()
    initialized = re.findall(r"attribute \\init [^\n]*\n(?:\s*attribute [^\n]*\n)*\s*wire (?:width \d+ )?\\?(\S+)", text)
    unit_registers = re.findall(r"cell \$\w*dff\w* \$driver\$dut\.(\w+)", text)
    assumptions = text.count('\\FLAVOR "assume"')
    if initialized != ["past_valid"]:
        errors += fail(f"registers with a start value: {', '.join(initialized) or 'none'}, where only past_valid may have one")
    if not unit_registers:
        errors += fail("no register of the unit found in the model")
    if assumptions:
        errors += fail(f"assumptions in the model: {assumptions}, where none may be")
    print(f"wrap flags: registers of the unit without a start value: {', '.join(sorted(unit_registers))};"
          f" assumptions: {assumptions}")

    # list the property results of the run
    listing = subprocess.run(["sby", "--statusfmt", "csv", str(run)], capture_output=True, text=True)
    if listing.returncode != 0:
        return fail(f"the status of {run} could not be read: {listing.stderr.strip()}")
    results = {}
    for row in csv.DictReader(io.StringIO(listing.stdout)):
        name = row["name"].split(".")[-1]
        if row["mode"] != args.mode or row["kind"] != kind:
            errors += fail(f"{name} was checked as {row['kind'].lower()} in {row['mode']} mode")
            row["status"] = "WRONG MODE"
        results[name] = row["status"]

    # compare every label of the wrapper with its result
    labels = wrapper_labels(args.wrapper, kind)
    if not labels:
        errors += fail(f"no {kind.lower()} label in {args.wrapper}")
    for name in sorted(expect_fail - labels):
        errors += fail(f"{name} is expected to fail but is no label of the wrapper")
    for name in sorted(labels | set(results)):
        result = results.get(name, "MISSING")
        expected = "FAIL" if name in expect_fail else "PASS"
        if kind == "COVER":
            word = {"PASS": "reached", "FAIL": "unreached"}.get(result, result.lower())
        else:
            word = {"PASS": "proved" if args.mode == "prove" else "passed", "FAIL": "failed"}.get(result, result.lower())
        print(f"wrap flags: {name} {word}")
        if name not in labels:
            errors += fail(f"{name} is reported but is no label of the wrapper")
        elif result != expected:
            errors += fail(f"{name} is {result}, expected {expected}")

    # hold the task's verdict to the expected one
    expected_verdict = "FAIL" if expect_fail else "PASS"
    if verdict != expected_verdict:
        errors += fail(f"the {args.mode} task ended {verdict}, expected {expected_verdict}")
    if (args.exit_code == 0) != (expected_verdict == "PASS"):
        errors += fail(f"the run's exit code is {args.exit_code}")
    if errors:
        return 1

    passed = sum(1 for name in labels if results[name] == "PASS")
    print(f"wrap flags: {args.mode} {verdict}, {passed} of {len(labels)} {kind.lower()}s pass"
          + (f", {', '.join(sorted(expect_fail))} fail as expected" if expect_fail else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
