#!/usr/bin/env python3
"""Worst slack of each port group from a sign-off run's timing tables."""
import argparse
import csv
import fnmatch
import sys
from pathlib import Path

GROUPS = [("cmd", "cmd_*"), ("rec", "rec*"), ("ref", "ref*"), ("chr", "chr*"),
          ("s_axil", "s_axil_*"), ("scan", "scan_*")]


def port_of(pin):
    return pin if "/" not in pin else None


def worst(table, kind):
    found = {}
    with open(table, newline="") as rows:
        for row in csv.reader(rows, delimiter="\t"):
            if len(row) < 7 or row[0] != "slack" or row[1] != kind:
                continue
            slack = float(row[4]) * 1000.0
            for direction, pin in (("in", row[6]), ("out", row[5])):
                port = port_of(pin)
                if port is None:
                    continue
                name = port.split("[")[0]
                for group, pattern in GROUPS:
                    if fnmatch.fnmatch(name, pattern):
                        key = (group, direction)
                        found[key] = min(found.get(key, slack), slack)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="a sign-off run's timing/MODE folder")
    args = parser.parse_args()
    folder = Path(args.timing)
    tables = {"setup": folder / "SS" / "sta.tsv", "hold": folder / "FF" / "sta.tsv"}
    for table in tables.values():
        if not table.is_file():
            sys.exit(f"port_margins: {table} is missing")
    setup = worst(tables["setup"], "max")
    hold = worst(tables["hold"], "min")
    if not setup or not hold:
        sys.exit("port_margins: no port paths in the tables")
    for group, _ in GROUPS:
        parts = []
        for direction in ("in", "out"):
            if (group, direction) in setup or (group, direction) in hold:
                parts.append("%s setup %s hold %s" % (
                    direction,
                    "%+.1f" % setup[(group, direction)] if (group, direction) in setup else "untimed",
                    "%+.1f" % hold[(group, direction)] if (group, direction) in hold else "untimed"))
        print("%-7s %s" % (group, ", ".join(parts) if parts else "no timed paths"))


if __name__ == "__main__":
    main()
