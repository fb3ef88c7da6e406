# Table of used spares

import re

HEADER = ("instance", "kind", "group", "signal", "function", "leaf")
KINDS = ("inv", "buf", "nand2", "nor2", "and2", "or2", "ao21", "oa21", "xor2", "flop")
NAME = re.compile(r"^(spare_\d+)_(\w+)$")


class TableError(ValueError):
    pass


def read_used(path):
    """Rows of the table by instance name. Any line that does not parse is an error."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or tuple(lines[0].split("\t")) != HEADER:
        raise TableError(f"{path}: the first line must be the header {' '.join(HEADER)}, tab-separated")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not all(field.strip() for field in fields):
            raise TableError(f"{path}:{number}: a row needs {len(HEADER)} fields, none empty: {line!r}")
        row = dict(zip(HEADER, fields))
        match = NAME.match(row["instance"])
        if not match or match.group(2) != row["kind"] or match.group(1) != row["group"]:
            raise TableError(f"{path}:{number}: {row['instance']} is not kind {row['kind']} of group {row['group']}")
        if row["kind"] not in KINDS:
            raise TableError(f"{path}:{number}: {row['kind']} is no spare kind that can be used")
        if (row["kind"] == "flop") == (row["leaf"] == "-"):
            raise TableError(f"{path}:{number}: {row['instance']} gives the leaf {row['leaf']!r}, where a flop "
                             "names its clock net and a gate gives '-'")
        if row["instance"] in rows:
            raise TableError(f"{path}:{number}: {row['instance']} is listed twice")
        rows[row["instance"]] = row
    if not rows:
        raise TableError(f"{path} lists no used spare")
    return rows
