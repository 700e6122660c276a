#!/usr/bin/env python3
"""Sorts the failing endpoints of each timing run into the classes of the
plan's section Speed grade 1,100 MHz and prints count, worst slack and total
negative slack for each class."""
import csv
import pathlib
import re
import sys

CLASSES = ["ports", "flush loop", "bank paths", "gather", "update unit", "crossings", "rest"]
UNITS = [
    ("bank paths", re.compile(r"(^|/)u_bank_\d")),
    ("flush loop", re.compile(r"(^|/)u_flush_\d")),
    ("gather", re.compile(r"(^|/)u_gather(_xbar)?[./]")),
    ("update unit", re.compile(r"(^|/)(u_update_unit|u_codes)[./]")),
]
RESETS = {"core_rst_n", "presetn", "trst_n"}
PORT_GROUPS = [
    ("phy", re.compile(r"^phy_")),
    ("mc", re.compile(r"^mc_")),
    ("apb", re.compile(r"^apb_")),
    ("jtag", re.compile(r"^jtag_")),
    ("scan", re.compile(r"^(scan_|test_mode)")),
    ("north", re.compile(r"^(win_|gth_|upd_|bist_)")),
]


def port_group(name):
    if "/" in name or "." in name.split("[")[0]:
        return None
    for group, pattern in PORT_GROUPS:
        if pattern.match(name):
            return group
    return "other"


def unit(name):
    for label, pattern in UNITS:
        if pattern.search(name):
            return label
    return None


def classify(row):
    start, end = row["startpoint"], row["endpoint"]
    if row["launch"] != row["capture"] or start in RESETS:
        return "crossings", None
    for name in (start, end):
        group = port_group(name)
        if group:
            return "ports", group
    return unit(end) or unit(start) or "rest", None


def main():
    folder = pathlib.Path(sys.argv[1])
    failed = False
    print(f"{'run':<22} {'check':<6} {'class':<18} {'count':>6} {'worst ps':>9} {'TNS ps':>10}")
    for run in sys.argv[2:]:
        path = folder / f"{run}.tsv"
        if not path.is_file():
            print(f"{run}: no endpoint list {path}")
            failed = True
            continue
        with path.open() as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if rows and set(rows[0]) != {"check", "slack_ps", "launch", "capture", "startpoint", "endpoint"}:
            print(f"{run}: unreadable endpoint list {path}")
            failed = True
            continue
        table = {}
        for row in rows:
            label, group = classify(row)
            key = (row["check"], CLASSES.index(label), label + (f" {group}" if group else ""))
            slack = float(row["slack_ps"])
            count, worst, total = table.get(key, (0, 0.0, 0.0))
            table[key] = (count + 1, min(worst, slack), total + slack)
        if not table:
            print(f"{run:<22} {'-':<6} {'none failing':<18} {0:>6}")
        for (check, _, label), (count, worst, total) in sorted(table.items()):
            print(f"{run:<22} {check:<6} {label:<18} {count:>6} {worst:>9.1f} {total:>10.1f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
