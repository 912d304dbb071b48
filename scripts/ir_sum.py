#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import sys


def fail(message):
    print(f"ir_sum: {message}")
    sys.exit(1)


# Drop of every supply net of one level, in percent of the supply, from the
# items drop/NET of the sign-off report's ir check.
def level_drops(level, report_file):
    if not report_file.is_file():
        fail(f"no sign-off report for {level} ({report_file})")
    try:
        report = json.loads(report_file.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report_file} is not JSON: {error}")

    if report.get("early"):
        fail(f"{report_file} is an early run, which has no ir check")
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{report_file} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none listed'})")

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not found:
            fail(f"{level} {name} has no figure: {item.get('text', '')!r}")
        drops[name[len("drop/"):]] = float(found[1])
    if not drops:
        fail(f"{report_file} has an ir check with no drop figure (status {check.get('status')})")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="LEVEL=REPORT of the top")
    parser.add_argument("--partition", action="append", default=[], required=True,
                        help="LEVEL=REPORT of a partition")
    parser.add_argument("--limit", type=float, required=True, help="drop allowed on each rail, in percent")
    parser.add_argument("--top-own", help="the top's drop by top_ir.tcl, which replaces the sign-off figure")
    arguments = parser.parse_args()

    top_level, _, top_report = arguments.top.partition("=")
    top = level_drops(top_level, pathlib.Path(top_report))
    if arguments.top_own:
        # Sign-off draws each partition's whole current at its centre, so its
        # figure for the top rests on that point's distance to a strap.
        own_file = pathlib.Path(arguments.top_own)
        if not own_file.is_file():
            fail(f"no drop figure of the top's own cells ({own_file})")
        own = {}
        for line in own_file.read_text().splitlines():
            found = re.fullmatch(r"(\S+) ([0-9.]+)", line.strip())
            if not found:
                fail(f"{own_file}: unreadable line {line!r}")
            own[found[1]] = float(found[2])
        if own.keys() != top.keys():
            fail(f"{own_file} has rails {sorted(own)}, sign-off {sorted(top)}")
        for rail in sorted(top):
            print(f"ir_sum: {top_level} {rail} {own[rail]:.3f}% by its own cells (sign-off {top[rail]:.3f}%)")
        top = own
    partitions = {}
    for entry in arguments.partition:
        level, _, report = entry.partition("=")
        partitions[level] = level_drops(level, pathlib.Path(report))

    # Rails
    # A cell inside a partition sees the top's drop at the partition's pins
    # plus the partition's own, so the worst partition adds to the top.
    failures = 0
    levels = [top_level, *partitions]
    print(f"{'rail':<8}" + "".join(f"{level:>16}" for level in levels) + f"{'sum':>10}{'limit':>8}")
    for rail in sorted(top):
        missing = [level for level, drops in partitions.items() if rail not in drops]
        if missing:
            print(f"{rail:<8} no figure in {' '.join(missing)}")
            failures += 1
            continue
        worst = max(drops[rail] for drops in partitions.values())
        total = top[rail] + worst
        status = "ok" if total <= arguments.limit else "FAIL"
        if total > arguments.limit:
            failures += 1
        figures = [top[rail]] + [drops[rail] for drops in partitions.values()]
        print(f"{rail:<8}" + "".join(f"{value:>15.3f}%" for value in figures)
              + f"{total:>9.3f}%{arguments.limit:>7.2f}% {status}")
    extra = sorted({rail for drops in partitions.values() for rail in drops} - top.keys())
    if extra:
        print(f"rails of the partitions that the top does not report: {' '.join(extra)}")
        failures += 1

    if failures:
        fail(f"{failures} rails fail or lack a figure")
    print(f"ir_sum: every rail within {arguments.limit:g}% with the worst partition added to the top")


if __name__ == "__main__":
    main()
